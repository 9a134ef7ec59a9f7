# RELEASED CONSTRAINTS
source constraints/spu_slice_func.sdc

# SRAM CHECKS OF RELEASE 1.4
source constraints/spu_sram_checks.sdc
