# SPARE CELLS OF THE SLICE
# The 1.0 slice with spare clusters in its free sites; SLICE_BUILD names this folder
source flow/spu_slice/setup.tcl
source flow/spares/mix.tcl
set spare_base [expr {[info exists ::env(SPARE_BASE)] ? $::env(SPARE_BASE) : "build/spu_slice/8_final.odb"}]
set spare_pitch {13.5 13.5}        ;# about 2% of the placed cells
set spare_origin {36.18 70.2}      ;# the core's centre
set spare_dense_units {}
set spare_dense_pitch {}
set spare_dense_margin 0
set spare_keepout 2.0              ;# clear of the SRAMs' halos
set spare_edge 1.0
set spare_flop_reach 4.0           ;# a flop's clock neighbour lies within this distance
set spare_top_layer M6
set spare_fill_cells $fill_cells
