# RELEASED CONSTRAINTS
source constraints/spu_slice_shift.sdc

# SRAM CHECKS OF RELEASE 1.4
source constraints/spu_sram_checks.sdc
