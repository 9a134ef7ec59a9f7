# LAYOUT PICTURE
# PICTURE_DEF names the layout and PICTURE_PNG the picture
source flow/common/platform.tcl
read_kit_lefs
read_def $::env(PICTURE_DEF)

# placed cells, macros and pins, without the power grid
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
