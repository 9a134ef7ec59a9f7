# SRAM CHECKS
# The SRAM's setup and hold times come from its typical view only, so they take the same 10% margin as its delay
# arcs. The late derate scales the setup checks and the early one the hold checks, so both are above 1.
# The run stops where the SRAM's cell is not loaded, because a derate on no cell would pass without a message.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells] == 0} {
  error "constraints: no library cell fakeram_256x64 is loaded, so the SRAM derates would match nothing"
}
set_timing_derate -late 1.10 -cell_check $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
