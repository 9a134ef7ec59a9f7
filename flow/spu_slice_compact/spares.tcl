# SPARE CELLS OF THE COMPACT SLICE
# The released spare settings, with the clusters' grid centred on the compact core
source flow/spu_slice_spare/setup.tcl
set spare_origin {32.616 63.18}    ;# the core's centre
