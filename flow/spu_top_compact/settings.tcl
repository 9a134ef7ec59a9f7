# RELEASE 1.4 COMPACT TOP
# Read after the released top settings (TOP_SETTINGS), in every stage of the compact top

# FLOORPLAN
# Slice height and channel make 131.76 um, 61 steps of the 2.16 um grid, so the block is 178.58 x 521.64 um
# with the released strips and spine; derived in the floorplan notes
set channel_width 5.4

# PINS
# Stream ports face the compact slice's own pins
set slice_pin_order flow/spu_slice_compact/pin_order.csv
