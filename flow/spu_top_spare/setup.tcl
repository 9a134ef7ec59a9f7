# SPARE CELLS OF THE TOP
# The 1.1 top with spare clusters over the spine and the channels; TOP_BUILD names this folder and SLICE_VIEWS
# the spare slice's views
source flow/spu_top/setup.tcl
source flow/spares/mix.tcl
set spare_base [expr {[info exists ::env(SPARE_BASE)] ? $::env(SPARE_BASE) : "build/spu_top_eco1/8_final.odb"}]
# The pitch is a quarter of the slice pitch, and the origin the spine's centre on the first channel, so that a line
# of clusters runs along each channel and a column down the spine
set spare_pitch {37.26 37.26}
set spare_origin {94.257 143.64}
# A third of the pitch over the register block, the links and the crossbar, where the spine is three columns wide
set spare_dense_units {u_apb_regs.* u_link* u_crossbar*}
set spare_dense_pitch {12.42 12.42}
set spare_dense_margin 6.21
set spare_keepout 1.0              ;# clear of the slices' halos
set spare_edge 1.0
set spare_flop_reach 4.0
set spare_top_layer M7
set spare_fill_cells $filler_cells
