# RELEASE 1.3 TOP SETTINGS
source flow/spu_top/setup.tcl

# The 1.2 block's pin shapes, listed from its final layout by pin_list.tcl
set pin_list flow/spu_top_lp/pins.csv
