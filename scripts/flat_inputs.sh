root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${MSQ_FLAT_WORK:-$root/build/flat}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export MSQ_THREADS=${MSQ_THREADS:-2}
macro_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Flow stages, most advanced first
stages="6_final 5_route 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place 3_6_place_repair_timing 3_5_place_dp"

fail() {
  echo "$tool: FAIL: $*"
  exit 1
}

# LIBRARIES
# The platform's lists for the corner, with the flows' Vt flavours, and the register file's typical-only view.
corner_libraries() {
  local list
  case $1 in
    SS) list=WC ;;
    FF) list=BC ;;
    *) fail "unknown corner $1 (SS or FF)" ;;
  esac
  libraries=$(make -s --no-print-directory -f - libraries <<EOF
include $root/flow/common/synth.mk
PLATFORM_DIR = \$(FLOW_HOME)/platforms/asap7
include \$(FLOW_HOME)/platforms/asap7/config.mk
libraries: ; @echo \$(${list}_NLDM_LIB_FILES)
EOF
  ) || fail "cannot read the platform's Liberty lists"
  [ -n "$libraries" ] || fail "the platform names no Liberty files for $1"
  export MSQ_LIBS="$libraries $macro_lib"
}

# LEVELS
# Each level's netlist and SPEF: those given, else a whole sign-off run's, else a database of its flow with
# parasitics estimated from placement. A later stage is taken only if no earlier one was written after it. A
# database given by name is read even where a sign-off run exists.
latest_stage() {
  local results=$1 chosen="" newest=0 stage time
  for stage in $(echo $stages | tr ' ' '\n' | tac); do
    [ -f "$results/$stage.odb" ] || continue
    time=$(stat -c %Y "$results/$stage.odb")
    if [ "$time" -ge "$newest" ]; then
      chosen=$results/$stage.odb
      newest=$time
    fi
  done
  echo "$chosen"
}

level_inputs() {
  local level=$1 prefix=$2 corner=$3 netlist=$4 spef=$5 odb=$6 rc=$7
  local signoff=$root/build/signoff/$level kind
  if [ -n "$netlist" ] || [ -n "$spef" ]; then
    [ -n "$netlist" ] && [ -n "$spef" ] || fail "$level: give both a netlist and a SPEF"
    kind="given"
    [ -f "${spef%.spef}.source" ] && kind="$(cat "${spef%.spef}.source")"
  elif [ -z "$odb" ] && [ -f "$signoff/layout/final.v" ]; then
    netlist=$signoff/layout/final.v
    spef=$signoff/parasitics/$corner.spef
    [ -f "$spef" ] || fail "$level: the sign-off run has no $spef (found: $(ls "$signoff/parasitics" 2>/dev/null | xargs))"
    kind="extracted by the sign-off run of $(date -r "$spef" '+%F %T')"
  else
    [ -n "$odb" ] || odb=$(latest_stage "$root/build/flow/$level/results/asap7/$level/base")
    [ -n "$odb" ] || fail "$level: no sign-off run and no flow database"
    [ -f "$odb" ] || fail "$level: no database $odb"
    local stage=$(basename "$odb" .odb) export_dir=$work/export/$level
    netlist=$export_dir/$stage.v
    spef=$export_dir/$stage.spef
    if [ ! -s "$spef" ] || [ ! -s "$netlist" ] || [ ! -s "$export_dir/$stage.source" ] || [ "$odb" -nt "$spef" ]; then
      mkdir -p "$export_dir"
      echo "$tool: writing the netlist and estimated parasitics of $odb"
      MSQ_ODB=$odb MSQ_RC=$rc MSQ_NETLIST=$netlist.part MSQ_SPEF=$spef.part \
        openroad -no_splash -exit -threads "$MSQ_THREADS" "$root/scripts/flat_export.tcl" > "$export_dir/$stage.log" 2>&1 \
        || fail "$level: export failed, see $export_dir/$stage.log"
      mv "$netlist.part" "$netlist"
      mv "$spef.part" "$spef"
      echo "estimated from placement ($odb, $(date -r "$odb" '+%F %T'))" > "$export_dir/$stage.source"
    fi
    kind=$(cat "$export_dir/$stage.source")
  fi
  [ -f "$netlist" ] || fail "$level: no netlist $netlist"
  [ -f "$spef" ] || fail "$level: no SPEF $spef"
  eval "export MSQ_${prefix}_NETLIST=\$netlist MSQ_${prefix}_SPEF=\$spef MSQ_${prefix}_KIND=\"\$kind\""
}

# OPTIONS
top_netlist="" top_spef="" top_odb="" bank_netlist="" bank_spef="" bank_odb="" out=""
export MSQ_CLOCKS=propagated
parse_inputs() {
  while [ $# -gt 0 ]; do
    if [ "$1" = --ideal-clocks ]; then
      MSQ_CLOCKS=ideal
      shift
      continue
    fi
    case $1 in
      --top-netlist) top_netlist=$2 ;;
      --top-spef) top_spef=$2 ;;
      --top-odb) top_odb=$2 ;;
      --bank-netlist) bank_netlist=$2 ;;
      --bank-spef) bank_spef=$2 ;;
      --bank-odb) bank_odb=$2 ;;
      --out) out=$2 ;;
      *) fail "unknown option $1" ;;
    esac
    [ $# -ge 2 ] || fail "option $1 needs a value"
    shift 2
  done
}

# Both levels' flows estimate their clock wires on M5.
bank_rc=$root/flow/common/wire_rc.tcl
top_rc=$root/flow/common/wire_rc.tcl

resolve_inputs() {
  local corner=$1
  corner_libraries "$corner"
  level_inputs msq_bank BANK "$corner" "$bank_netlist" "$bank_spef" "$bank_odb" "$bank_rc"
  level_inputs msq TOP "$corner" "$top_netlist" "$top_spef" "$top_odb" "$top_rc"
}
