# openroad -exit flow/spu_top/image.tcl, with IMAGE_STAGE and IMAGE set
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/spu_top"}]
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/spu_slice/views"}]
source flow/common/platform.tcl
read_kit_lefs
read_lef $slice_views/spu_slice.lef
read_def $build_dir/$::env(IMAGE_STAGE).def

# placed cells, slices and pins, with the M8 and M9 mesh faint over them
file mkdir [file dirname $::env(IMAGE)]
if {[info exists ::env(IMAGE_AREA)]} {
  # a window of the die in um (x0 y0 x1 y1), drawn finer
  save_image -area $::env(IMAGE_AREA) -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
} else {
  save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
}
