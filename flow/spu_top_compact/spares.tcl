# SPARE CELLS OF THE COMPACT TOP
# The released spare settings, with the grid scaled to the compact row pitch of 131.76 um: a quarter of it, from
# the spine's centre on the first channel, and a third of that over the register block, links and crossbar
source flow/spu_top_spare/setup.tcl
set spare_pitch {32.94 32.94}
set spare_origin {89.289 129.06}
set spare_dense_pitch {10.98 10.98}
set spare_dense_margin 5.49
