# RELEASE 1.3 SLICE SETTINGS
# The released slice settings, and those of 1.3's own clock tree script
source flow/spu_slice/setup.tcl

# Each SRAM's clock gate takes the place of the SRAM's own leaf buffer of 1.2, beside the SRAM's clock pin. It
# is sized up from the netlist's x1 so that it drives the pin with the slew of a leaf buffer, and is of the
# tree's threshold flavour.
set ram_gate_master ICGx3_ASAP7_75t_L
