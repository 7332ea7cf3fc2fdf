# Breaks the spare cells of a level's final database in the check's own session, one fault of each kind that the
# spare check names, except the share. Sourced by flow/common/spare_check.tcl with MSQ_SPARE_BREAK.
set block [ord::get_db_block]
set db [ord::get_db]
proc must_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare check test: the database has no $name"
  }
  return $inst
}
# dont_touch guards the spares, their tie cells and tie nets against the edits below, so each edit lifts it first.
proc free {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
# A signal net of the design with loads: the data input of the first register that is not a spare
set signal NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set signal [[$inst findITerm D] getNet]
  if {$signal ne "NULL"} break
}
if {$signal eq "NULL"} {
  error "spare check test: no register with a connected D"
}
# removed
set nand [must_find spare_g01_nand2_0]
free $nand
odb::dbInst_destroy $nand
# resized
set nor [must_find spare_g01_nor2_0]
free $nor
$nor swapMaster [$db findMaster NOR2x2_ASAP7_75t_R]
$nor setDoNotTouch 1
# touchable
[must_find spare_g01_inv_0] setDoNotTouch 0
# unplaced
[must_find spare_g01_aoi21_0] setPlacementStatus NONE
# connected: the buffer's output joins a design net
set buf [must_find spare_g01_buf_0]
free $buf
[$buf findITerm Y] connect $signal
$buf setDoNotTouch 1
# untied: one input of the XOR leaves its tie net for a design net
set xor [must_find spare_g01_xor2_0]
free $xor
[$xor findITerm A] disconnect
[$xor findITerm A] connect $signal
$xor setDoNotTouch 1
# unplanned
odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_R] spare_g99_nand2_0
# reach: every group but the first is removed with its tie cells
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName]] && ![string match spare_g01_* [$inst getName]] \
      && ![string match spare_g99_* [$inst getName]]} {
    free $inst
    odb::dbInst_destroy $inst
  }
}
puts "spare check test: database broken"
