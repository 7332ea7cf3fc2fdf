#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/owncheck/xcheck}
bench=tb/msq_xcheck_tb.sv
macro=macros/fakeregfile_64x64.sv
fault=tests/cases/xcheck/dec_valid_reset.patch
sim_limit=${XCHECK_TIME_LIMIT:-600}

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

need() {
  for tool in "$@"; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
  done
}

# SIMULATION
# Prints the bench's verdict and returns 0 on XCHECK PASS, 1 on the bench's
# own XCHECK FAIL, 2 when it could not run.
simulate() {
  local dir=$1
  shift
  need iverilog vvp
  local sources=("$@")
  grep -qs "^module fakeregfile_64x64" "${sources[@]}" || sources+=("$root/$macro")
  sources+=("$root/$bench")
  if ! iverilog -g2012 -o "$dir/xcheck.vvp" -s msq_xcheck_tb "${sources[@]}" >"$dir/compile.log" 2>&1; then
    echo "xcheck: iverilog failed, see $dir/compile.log"
    tail -n 5 "$dir/compile.log"
    return 2
  fi
  timeout "$sim_limit" vvp -n "$dir/xcheck.vvp" >"$dir/sim.log" 2>&1
  local status=$?
  grep -E "unknown|^xcheck:|XCHECK|cycle [0-9]+:" "$dir/sim.log" | tail -n 16
  if [ $status -eq 0 ] && grep -qx "XCHECK PASS" "$dir/sim.log" && ! grep -q "XCHECK FAIL" "$dir/sim.log"; then
    return 0
  fi
  if grep -q "XCHECK FAIL" "$dir/sim.log"; then
    return 1
  fi
  echo "xcheck: simulation ended without a verdict (exit $status), see $dir/sim.log"
  return 2
}

# RTL
# Icarus reads the RTL files as written, where an if or case on an unknown
# select takes one branch. A second run simulates a Yosys conversion of the
# same files in which every branch is a ?: mux, so that an unknown select
# reaches the outputs too. Both runs must pass.
rtl_files() {
  local tree=$1
  (cd "$tree" && python3 -c '
import json, os, sys
design = json.load(open("designs/msq.json"))
for name in design["files"]:
    if not os.path.isfile(name):
        sys.exit("missing RTL file " + name)
    print(os.path.abspath(name))
')
}

convert_rtl() {
  local tree=$1 dir=$2
  shift 2
  need yosys
  cat >"$dir/convert.ys" <<EOF
read_slang $tree/$macro $* --top msq --keep-hierarchy --blackboxed-module fakeregfile_64x64
hierarchy -top msq
proc
bwmuxmap
bmuxmap
demuxmap
write_verilog -noattr $dir/msq_rtl.v
EOF
  TMPDIR=/tmp yosys -q -l "$dir/convert.log" "$dir/convert.ys" >/dev/null 2>&1
}

check_rtl() {
  local tree=$1 dir=$2
  need python3
  rm -rf "$dir"
  mkdir -p "$dir/written" "$dir/muxes"
  local files sources status
  files=$(rtl_files "$tree") || fail "cannot read the file list of designs/msq.json"
  mapfile -t sources <<<"$files"

  echo "xcheck: RTL as written"
  simulate "$dir/written" "$tree/$macro" "${sources[@]}"
  status=$?

  echo "xcheck: RTL with branches as muxes"
  if ! convert_rtl "$tree" "$dir/muxes" "${sources[@]}"; then
    echo "xcheck: yosys could not convert the RTL, see $dir/muxes/convert.log"
    return 2
  fi
  simulate "$dir/muxes" "$dir/muxes/msq_rtl.v"
  local muxes=$?
  [ $muxes -gt $status ] && status=$muxes
  return $status
}

# SELF-TEST
# The patch removes the reset of the decode valid register, which must show
# as unknown ready outputs after reset. A build failure does not count.
selftest() {
  need patch
  [ -f "$root/$fault" ] || fail "missing $fault"

  check_rtl "$root" "$out/clean"
  [ $? -eq 0 ] || fail "the clean RTL does not pass"

  local tree=$out/faulty/tree
  rm -rf "$out/faulty"
  mkdir -p "$tree"
  cp -r "$root/rtl" "$root/macros" "$root/designs" "$tree/"
  patch -s -p1 -d "$tree" <"$root/$fault" || fail "$fault does not apply"
  check_rtl "$tree" "$out/faulty/sim"
  local status=$?
  [ $status -eq 1 ] || fail "the faulty copy was not caught (status $status)"
  grep -q "is unknown" "$out/faulty/sim/written/sim.log" || fail "the faulty copy failed without an unknown output"
  echo "xcheck: PASS: self-test, the clean RTL passes and the lost reset is caught"
  exit 0
}

# MAIN
mkdir -p "$out"
case "${1:-}" in
  --selftest)
    selftest
    ;;
  -h|--help)
    echo "usage: scripts/xcheck.sh                      check the RTL of designs/msq.json"
    echo "       scripts/xcheck.sh NETLIST.v CELLS.v ...  check a netlist with the models of its cells"
    echo "       scripts/xcheck.sh --selftest            the RTL must pass and a copy with a lost reset must fail"
    exit 0
    ;;
  "")
    check_rtl "$root" "$out/rtl"
    status=$?
    what="RTL"
    ;;
  *)
    for file in "$@"; do
      [ -f "$file" ] || fail "missing file $file"
    done
    rm -rf "$out/netlist"
    mkdir -p "$out/netlist"
    sources=()
    for file in "$@"; do
      sources+=("$(cd "$(dirname "$file")" && pwd)/$(basename "$file")")
    done
    simulate "$out/netlist" "${sources[@]}"
    status=$?
    what="netlist $1"
    ;;
esac

case $status in
  0) echo "xcheck: PASS: $what" ;;
  1) fail "$what has unknown outputs or unfinished traffic" ;;
  *) fail "$what could not be simulated" ;;
esac
