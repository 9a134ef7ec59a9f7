# SPARE MIX
# One mix for every cluster, from the cell types that ECO 1's netlist update and repair used. The kit has no
# multiplexer, so AO22 stands in for one.
set spare_mix {
  inv_1  INVx1_ASAP7_75t_R
  inv_2  INVx2_ASAP7_75t_R
  buf_2  BUFx2_ASAP7_75t_R
  buf_4  BUFx4_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  and2   AND2x2_ASAP7_75t_R
  or2    OR2x2_ASAP7_75t_R
  aoi21  AOI21x1_ASAP7_75t_R
  oai21  OAI21x1_ASAP7_75t_R
  ao22   AO22x1_ASAP7_75t_R
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
# Gates whose inputs take the tie-high; the rest and the flop's D, SI and SE take the tie-low
set spare_tied_high {nand2 and2 ao22}
