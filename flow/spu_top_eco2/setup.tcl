# ECO 2 SETTINGS
# The ECO's stages write into their own folder and start from the routed top with spare cells
source flow/spu_top/setup.tcl
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/spu_top_spare"}]
set patch_file flow/spu_top_eco2/patch.tcl
file mkdir $build_dir/reports
