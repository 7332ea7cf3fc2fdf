# Content of one spare group, shared by the spare cells' placement and their check: kind, master, count.
# The kit has no 2:1 multiplexer, so the group's mux is an AO22 whose select takes one of the group's inverters.
# XOR with an inverter makes XNOR. Drive x1 (BUFx2, the smallest buffer not on the do-not-use list) and the kit's
# regular Vt, as the flow's own tie and buffer cells are.
set ::msq_spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R   1
  mux2  AO22x1_ASAP7_75t_R   1
  dff   DFFHQNx1_ASAP7_75t_R 1
}
set ::msq_spare_tie TIELOx1_ASAP7_75t_R
# Registers, whose distance to the nearest group is planned and checked: flops and latches of the kit
set ::msq_spare_register_masters {^(SDF|DFF|DHL|DLL)}
