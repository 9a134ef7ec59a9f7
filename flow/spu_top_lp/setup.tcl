# RELEASE 1.3 TOP SETTINGS
source flow/spu_top/setup.tcl

# The 1.2 block's pin shapes, listed from its final layout by pin_list.tcl
set pin_list flow/spu_top_lp/pins.csv

# The 1.2 places of the APB bridge's registers and gates and of the pclk reset synchronizer, listed from the 1.2
# top's final layout by place_list.tcl
set apb_place_list flow/spu_top_lp/apb_places.csv

# CLOCK
# The buffers at the root of each clock's tree, whose flavour the clock stage picks, and how close to 1.2's its means
# must come. The flow's means stand a few ps under sign-off's on both releases alike, so 3 ps here leaves room in the
# 5 ps of the drop-in.
set clock_root_buffers {
  clk {clock_trunk_west clock_trunk_centre}
  pclk {clkbuf_0_pclk clkbuf_leaf_0_pclk}
}
set port_clock_tolerance 3.0
# Each clock tree's first stage, ahead of which a delay buffer goes where the clock arrives early, and the cells
# tried as that buffer
set clock_root_stages {clk clock_trunk_west pclk clkbuf_0_pclk}
set root_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R}
