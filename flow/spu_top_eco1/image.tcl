# openroad -exit flow/spu_top_eco1/image.tcl, with IMAGE and IMAGE_AREA set
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/spu_top_eco1"}]
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/spu_slice/views"}]
source flow/common/platform.tcl
read_kit_lefs
read_lef $slice_views/spu_slice.lef
read_def $build_dir/8_final.def

# NEW CELLS
# Every cell that the ECO added is highlighted: gates and repair buffers carry its prefix, flops their register names
set base {}
set stream [open $build_dir/base_cells.txt]
while {[gets $stream line] >= 0} { dict set base $line 1 }
close $stream
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [dict exists $base [$inst getName]]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  gui::highlight_inst [$inst getName] 0
  incr added
}
puts "image: $added new cells highlighted"

file mkdir [file dirname $::env(IMAGE)]
save_image -area $::env(IMAGE_AREA) -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(IMAGE)
