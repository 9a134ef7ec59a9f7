# MACROS
# The slice's views are named by each configuration, since 1.2's top holds the spare slice
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and stitched into chains 32 to 35 after global placement"

# CLOCK CROSSINGS
# The APB bridge hands each transfer between pclk and clk over a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_regs.acknowledge", "u_apb_regs.armed"]
reason = "request into clk, acknowledge and the core half's ready into pclk, each through a two-flop spu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address", "u_apb_bridge.write_data", "u_apb_bridge.write"]
to = ["u_apb_regs.word", "u_apb_regs.data", "u_apb_regs.writing"]
reason = "held stable while the request is high; the core half captures them through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data", "u_apb_regs.error"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "held stable while the acknowledge is high; the APB half takes them only when the synchronized acknowledge ends the transfer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin enters u_core_reset_sync, a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset pin enters u_apb_reset_sync, a two-flop synchronizer in pclk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit at word addresses, so the byte offset is ignored, and no register field lies above bit 23, so the upper write byte is ignored on write (interface notes, Registers)"

# POWER SOURCES
# Written by make top-power-sources from the bump list of the pdn stage: three points on each M9
# strap of a rail under each 16 um pad.
[power]
sources.VDD = [
  ["M9", 26.973, 19.000], ["M9", 26.973, 25.000], ["M9", 26.973, 31.000], ["M9", 16.973, 19.000], ["M9", 16.973, 25.000], ["M9", 16.973, 31.000],
  ["M9", 26.973, 69.000], ["M9", 26.973, 75.000], ["M9", 26.973, 81.000], ["M9", 16.973, 69.000], ["M9", 16.973, 75.000], ["M9", 16.973, 81.000],
  ["M9", 26.973, 119.000], ["M9", 26.973, 125.000], ["M9", 26.973, 131.000], ["M9", 16.973, 119.000], ["M9", 16.973, 125.000], ["M9", 16.973, 131.000],
  ["M9", 26.973, 169.000], ["M9", 26.973, 175.000], ["M9", 26.973, 181.000], ["M9", 16.973, 169.000], ["M9", 16.973, 175.000], ["M9", 16.973, 181.000],
  ["M9", 26.973, 219.000], ["M9", 26.973, 225.000], ["M9", 26.973, 231.000], ["M9", 16.973, 219.000], ["M9", 16.973, 225.000], ["M9", 16.973, 231.000],
  ["M9", 26.973, 269.000], ["M9", 26.973, 275.000], ["M9", 26.973, 281.000], ["M9", 16.973, 269.000], ["M9", 16.973, 275.000], ["M9", 16.973, 281.000],
  ["M9", 26.973, 319.000], ["M9", 26.973, 325.000], ["M9", 26.973, 331.000], ["M9", 16.973, 319.000], ["M9", 16.973, 325.000], ["M9", 16.973, 331.000],
  ["M9", 26.973, 369.000], ["M9", 26.973, 375.000], ["M9", 26.973, 381.000], ["M9", 16.973, 369.000], ["M9", 16.973, 375.000], ["M9", 16.973, 381.000],
  ["M9", 26.973, 419.000], ["M9", 26.973, 425.000], ["M9", 26.973, 431.000], ["M9", 16.973, 419.000], ["M9", 16.973, 425.000], ["M9", 16.973, 431.000],
  ["M9", 26.973, 469.000], ["M9", 26.973, 475.000], ["M9", 26.973, 481.000], ["M9", 16.973, 469.000], ["M9", 16.973, 475.000], ["M9", 16.973, 481.000],
  ["M9", 26.973, 519.000], ["M9", 26.973, 525.000], ["M9", 26.973, 531.000], ["M9", 16.973, 519.000], ["M9", 16.973, 525.000], ["M9", 16.973, 531.000],
  ["M9", 26.973, 569.000], ["M9", 26.973, 575.000], ["M9", 26.973, 581.000], ["M9", 16.973, 569.000], ["M9", 16.973, 575.000], ["M9", 16.973, 581.000],
  ["M9", 76.973, 19.000], ["M9", 76.973, 25.000], ["M9", 76.973, 31.000], ["M9", 66.973, 19.000], ["M9", 66.973, 25.000], ["M9", 66.973, 31.000],
  ["M9", 76.973, 69.000], ["M9", 76.973, 75.000], ["M9", 76.973, 81.000], ["M9", 66.973, 69.000], ["M9", 66.973, 75.000], ["M9", 66.973, 81.000],
  ["M9", 76.973, 119.000], ["M9", 76.973, 125.000], ["M9", 76.973, 131.000], ["M9", 66.973, 119.000], ["M9", 66.973, 125.000], ["M9", 66.973, 131.000],
  ["M9", 76.973, 169.000], ["M9", 76.973, 175.000], ["M9", 76.973, 181.000], ["M9", 66.973, 169.000], ["M9", 66.973, 175.000], ["M9", 66.973, 181.000],
  ["M9", 76.973, 219.000], ["M9", 76.973, 225.000], ["M9", 76.973, 231.000], ["M9", 66.973, 219.000], ["M9", 66.973, 225.000], ["M9", 66.973, 231.000],
  ["M9", 76.973, 269.000], ["M9", 76.973, 275.000], ["M9", 76.973, 281.000], ["M9", 66.973, 269.000], ["M9", 66.973, 275.000], ["M9", 66.973, 281.000],
  ["M9", 76.973, 319.000], ["M9", 76.973, 325.000], ["M9", 76.973, 331.000], ["M9", 66.973, 319.000], ["M9", 66.973, 325.000], ["M9", 66.973, 331.000],
  ["M9", 76.973, 369.000], ["M9", 76.973, 375.000], ["M9", 76.973, 381.000], ["M9", 66.973, 369.000], ["M9", 66.973, 375.000], ["M9", 66.973, 381.000],
  ["M9", 76.973, 419.000], ["M9", 76.973, 425.000], ["M9", 76.973, 431.000], ["M9", 66.973, 419.000], ["M9", 66.973, 425.000], ["M9", 66.973, 431.000],
  ["M9", 76.973, 469.000], ["M9", 76.973, 475.000], ["M9", 76.973, 481.000], ["M9", 66.973, 469.000], ["M9", 66.973, 475.000], ["M9", 66.973, 481.000],
  ["M9", 76.973, 519.000], ["M9", 76.973, 525.000], ["M9", 76.973, 531.000], ["M9", 66.973, 519.000], ["M9", 66.973, 525.000], ["M9", 66.973, 531.000],
  ["M9", 76.973, 569.000], ["M9", 76.973, 575.000], ["M9", 76.973, 581.000], ["M9", 66.973, 569.000], ["M9", 66.973, 575.000], ["M9", 66.973, 581.000],
  ["M9", 126.973, 19.000], ["M9", 126.973, 25.000], ["M9", 126.973, 31.000], ["M9", 116.973, 19.000], ["M9", 116.973, 25.000], ["M9", 116.973, 31.000],
  ["M9", 126.973, 69.000], ["M9", 126.973, 75.000], ["M9", 126.973, 81.000], ["M9", 116.973, 69.000], ["M9", 116.973, 75.000], ["M9", 116.973, 81.000],
  ["M9", 126.973, 119.000], ["M9", 126.973, 125.000], ["M9", 126.973, 131.000], ["M9", 116.973, 119.000], ["M9", 116.973, 125.000], ["M9", 116.973, 131.000],
  ["M9", 126.973, 169.000], ["M9", 126.973, 175.000], ["M9", 126.973, 181.000], ["M9", 116.973, 169.000], ["M9", 116.973, 175.000], ["M9", 116.973, 181.000],
  ["M9", 126.973, 219.000], ["M9", 126.973, 225.000], ["M9", 126.973, 231.000], ["M9", 116.973, 219.000], ["M9", 116.973, 225.000], ["M9", 116.973, 231.000],
  ["M9", 126.973, 269.000], ["M9", 126.973, 275.000], ["M9", 126.973, 281.000], ["M9", 116.973, 269.000], ["M9", 116.973, 275.000], ["M9", 116.973, 281.000],
  ["M9", 126.973, 319.000], ["M9", 126.973, 325.000], ["M9", 126.973, 331.000], ["M9", 116.973, 319.000], ["M9", 116.973, 325.000], ["M9", 116.973, 331.000],
  ["M9", 126.973, 369.000], ["M9", 126.973, 375.000], ["M9", 126.973, 381.000], ["M9", 116.973, 369.000], ["M9", 116.973, 375.000], ["M9", 116.973, 381.000],
  ["M9", 126.973, 419.000], ["M9", 126.973, 425.000], ["M9", 126.973, 431.000], ["M9", 116.973, 419.000], ["M9", 116.973, 425.000], ["M9", 116.973, 431.000],
  ["M9", 126.973, 469.000], ["M9", 126.973, 475.000], ["M9", 126.973, 481.000], ["M9", 116.973, 469.000], ["M9", 116.973, 475.000], ["M9", 116.973, 481.000],
  ["M9", 126.973, 519.000], ["M9", 126.973, 525.000], ["M9", 126.973, 531.000], ["M9", 116.973, 519.000], ["M9", 116.973, 525.000], ["M9", 116.973, 531.000],
  ["M9", 126.973, 569.000], ["M9", 126.973, 575.000], ["M9", 126.973, 581.000], ["M9", 116.973, 569.000], ["M9", 116.973, 575.000], ["M9", 116.973, 581.000],
  ["M9", 176.973, 19.000], ["M9", 176.973, 25.000], ["M9", 176.973, 31.000], ["M9", 166.973, 19.000], ["M9", 166.973, 25.000], ["M9", 166.973, 31.000],
  ["M9", 176.973, 69.000], ["M9", 176.973, 75.000], ["M9", 176.973, 81.000], ["M9", 166.973, 69.000], ["M9", 166.973, 75.000], ["M9", 166.973, 81.000],
  ["M9", 176.973, 119.000], ["M9", 176.973, 125.000], ["M9", 176.973, 131.000], ["M9", 166.973, 119.000], ["M9", 166.973, 125.000], ["M9", 166.973, 131.000],
  ["M9", 176.973, 169.000], ["M9", 176.973, 175.000], ["M9", 176.973, 181.000], ["M9", 166.973, 169.000], ["M9", 166.973, 175.000], ["M9", 166.973, 181.000],
  ["M9", 176.973, 219.000], ["M9", 176.973, 225.000], ["M9", 176.973, 231.000], ["M9", 166.973, 219.000], ["M9", 166.973, 225.000], ["M9", 166.973, 231.000],
  ["M9", 176.973, 269.000], ["M9", 176.973, 275.000], ["M9", 176.973, 281.000], ["M9", 166.973, 269.000], ["M9", 166.973, 275.000], ["M9", 166.973, 281.000],
  ["M9", 176.973, 319.000], ["M9", 176.973, 325.000], ["M9", 176.973, 331.000], ["M9", 166.973, 319.000], ["M9", 166.973, 325.000], ["M9", 166.973, 331.000],
  ["M9", 176.973, 369.000], ["M9", 176.973, 375.000], ["M9", 176.973, 381.000], ["M9", 166.973, 369.000], ["M9", 166.973, 375.000], ["M9", 166.973, 381.000],
  ["M9", 176.973, 419.000], ["M9", 176.973, 425.000], ["M9", 176.973, 431.000], ["M9", 166.973, 419.000], ["M9", 166.973, 425.000], ["M9", 166.973, 431.000],
  ["M9", 176.973, 469.000], ["M9", 176.973, 475.000], ["M9", 176.973, 481.000], ["M9", 166.973, 469.000], ["M9", 166.973, 475.000], ["M9", 166.973, 481.000],
  ["M9", 176.973, 519.000], ["M9", 176.973, 525.000], ["M9", 176.973, 531.000], ["M9", 166.973, 519.000], ["M9", 166.973, 525.000], ["M9", 166.973, 531.000],
  ["M9", 176.973, 569.000], ["M9", 176.973, 575.000], ["M9", 176.973, 581.000], ["M9", 166.973, 569.000], ["M9", 166.973, 575.000], ["M9", 166.973, 581.000]
]
sources.VSS = [
  ["M9", 21.973, 44.000], ["M9", 21.973, 50.000], ["M9", 21.973, 56.000], ["M9", 11.973, 44.000], ["M9", 11.973, 50.000], ["M9", 11.973, 56.000],
  ["M9", 21.973, 94.000], ["M9", 21.973, 100.000], ["M9", 21.973, 106.000], ["M9", 11.973, 94.000], ["M9", 11.973, 100.000], ["M9", 11.973, 106.000],
  ["M9", 21.973, 144.000], ["M9", 21.973, 150.000], ["M9", 21.973, 156.000], ["M9", 11.973, 144.000], ["M9", 11.973, 150.000], ["M9", 11.973, 156.000],
  ["M9", 21.973, 194.000], ["M9", 21.973, 200.000], ["M9", 21.973, 206.000], ["M9", 11.973, 194.000], ["M9", 11.973, 200.000], ["M9", 11.973, 206.000],
  ["M9", 21.973, 244.000], ["M9", 21.973, 250.000], ["M9", 21.973, 256.000], ["M9", 11.973, 244.000], ["M9", 11.973, 250.000], ["M9", 11.973, 256.000],
  ["M9", 21.973, 294.000], ["M9", 21.973, 300.000], ["M9", 21.973, 306.000], ["M9", 11.973, 294.000], ["M9", 11.973, 300.000], ["M9", 11.973, 306.000],
  ["M9", 21.973, 344.000], ["M9", 21.973, 350.000], ["M9", 21.973, 356.000], ["M9", 11.973, 344.000], ["M9", 11.973, 350.000], ["M9", 11.973, 356.000],
  ["M9", 21.973, 394.000], ["M9", 21.973, 400.000], ["M9", 21.973, 406.000], ["M9", 11.973, 394.000], ["M9", 11.973, 400.000], ["M9", 11.973, 406.000],
  ["M9", 21.973, 444.000], ["M9", 21.973, 450.000], ["M9", 21.973, 456.000], ["M9", 11.973, 444.000], ["M9", 11.973, 450.000], ["M9", 11.973, 456.000],
  ["M9", 21.973, 494.000], ["M9", 21.973, 500.000], ["M9", 21.973, 506.000], ["M9", 11.973, 494.000], ["M9", 11.973, 500.000], ["M9", 11.973, 506.000],
  ["M9", 21.973, 544.000], ["M9", 21.973, 550.000], ["M9", 21.973, 556.000], ["M9", 11.973, 544.000], ["M9", 11.973, 550.000], ["M9", 11.973, 556.000],
  ["M9", 71.973, 44.000], ["M9", 71.973, 50.000], ["M9", 71.973, 56.000], ["M9", 61.973, 44.000], ["M9", 61.973, 50.000], ["M9", 61.973, 56.000],
  ["M9", 71.973, 94.000], ["M9", 71.973, 100.000], ["M9", 71.973, 106.000], ["M9", 61.973, 94.000], ["M9", 61.973, 100.000], ["M9", 61.973, 106.000],
  ["M9", 71.973, 144.000], ["M9", 71.973, 150.000], ["M9", 71.973, 156.000], ["M9", 61.973, 144.000], ["M9", 61.973, 150.000], ["M9", 61.973, 156.000],
  ["M9", 71.973, 194.000], ["M9", 71.973, 200.000], ["M9", 71.973, 206.000], ["M9", 61.973, 194.000], ["M9", 61.973, 200.000], ["M9", 61.973, 206.000],
  ["M9", 71.973, 244.000], ["M9", 71.973, 250.000], ["M9", 71.973, 256.000], ["M9", 61.973, 244.000], ["M9", 61.973, 250.000], ["M9", 61.973, 256.000],
  ["M9", 71.973, 294.000], ["M9", 71.973, 300.000], ["M9", 71.973, 306.000], ["M9", 61.973, 294.000], ["M9", 61.973, 300.000], ["M9", 61.973, 306.000],
  ["M9", 71.973, 344.000], ["M9", 71.973, 350.000], ["M9", 71.973, 356.000], ["M9", 61.973, 344.000], ["M9", 61.973, 350.000], ["M9", 61.973, 356.000],
  ["M9", 71.973, 394.000], ["M9", 71.973, 400.000], ["M9", 71.973, 406.000], ["M9", 61.973, 394.000], ["M9", 61.973, 400.000], ["M9", 61.973, 406.000],
  ["M9", 71.973, 444.000], ["M9", 71.973, 450.000], ["M9", 71.973, 456.000], ["M9", 61.973, 444.000], ["M9", 61.973, 450.000], ["M9", 61.973, 456.000],
  ["M9", 71.973, 494.000], ["M9", 71.973, 500.000], ["M9", 71.973, 506.000], ["M9", 61.973, 494.000], ["M9", 61.973, 500.000], ["M9", 61.973, 506.000],
  ["M9", 71.973, 544.000], ["M9", 71.973, 550.000], ["M9", 71.973, 556.000], ["M9", 61.973, 544.000], ["M9", 61.973, 550.000], ["M9", 61.973, 556.000],
  ["M9", 121.973, 44.000], ["M9", 121.973, 50.000], ["M9", 121.973, 56.000], ["M9", 111.973, 44.000], ["M9", 111.973, 50.000], ["M9", 111.973, 56.000],
  ["M9", 121.973, 94.000], ["M9", 121.973, 100.000], ["M9", 121.973, 106.000], ["M9", 111.973, 94.000], ["M9", 111.973, 100.000], ["M9", 111.973, 106.000],
  ["M9", 121.973, 144.000], ["M9", 121.973, 150.000], ["M9", 121.973, 156.000], ["M9", 111.973, 144.000], ["M9", 111.973, 150.000], ["M9", 111.973, 156.000],
  ["M9", 121.973, 194.000], ["M9", 121.973, 200.000], ["M9", 121.973, 206.000], ["M9", 111.973, 194.000], ["M9", 111.973, 200.000], ["M9", 111.973, 206.000],
  ["M9", 121.973, 244.000], ["M9", 121.973, 250.000], ["M9", 121.973, 256.000], ["M9", 111.973, 244.000], ["M9", 111.973, 250.000], ["M9", 111.973, 256.000],
  ["M9", 121.973, 294.000], ["M9", 121.973, 300.000], ["M9", 121.973, 306.000], ["M9", 111.973, 294.000], ["M9", 111.973, 300.000], ["M9", 111.973, 306.000],
  ["M9", 121.973, 344.000], ["M9", 121.973, 350.000], ["M9", 121.973, 356.000], ["M9", 111.973, 344.000], ["M9", 111.973, 350.000], ["M9", 111.973, 356.000],
  ["M9", 121.973, 394.000], ["M9", 121.973, 400.000], ["M9", 121.973, 406.000], ["M9", 111.973, 394.000], ["M9", 111.973, 400.000], ["M9", 111.973, 406.000],
  ["M9", 121.973, 444.000], ["M9", 121.973, 450.000], ["M9", 121.973, 456.000], ["M9", 111.973, 444.000], ["M9", 111.973, 450.000], ["M9", 111.973, 456.000],
  ["M9", 121.973, 494.000], ["M9", 121.973, 500.000], ["M9", 121.973, 506.000], ["M9", 111.973, 494.000], ["M9", 111.973, 500.000], ["M9", 111.973, 506.000],
  ["M9", 121.973, 544.000], ["M9", 121.973, 550.000], ["M9", 121.973, 556.000], ["M9", 111.973, 544.000], ["M9", 111.973, 550.000], ["M9", 111.973, 556.000],
  ["M9", 171.973, 44.000], ["M9", 171.973, 50.000], ["M9", 171.973, 56.000], ["M9", 161.973, 44.000], ["M9", 161.973, 50.000], ["M9", 161.973, 56.000],
  ["M9", 171.973, 94.000], ["M9", 171.973, 100.000], ["M9", 171.973, 106.000], ["M9", 161.973, 94.000], ["M9", 161.973, 100.000], ["M9", 161.973, 106.000],
  ["M9", 171.973, 144.000], ["M9", 171.973, 150.000], ["M9", 171.973, 156.000], ["M9", 161.973, 144.000], ["M9", 161.973, 150.000], ["M9", 161.973, 156.000],
  ["M9", 171.973, 194.000], ["M9", 171.973, 200.000], ["M9", 171.973, 206.000], ["M9", 161.973, 194.000], ["M9", 161.973, 200.000], ["M9", 161.973, 206.000],
  ["M9", 171.973, 244.000], ["M9", 171.973, 250.000], ["M9", 171.973, 256.000], ["M9", 161.973, 244.000], ["M9", 161.973, 250.000], ["M9", 161.973, 256.000],
  ["M9", 171.973, 294.000], ["M9", 171.973, 300.000], ["M9", 171.973, 306.000], ["M9", 161.973, 294.000], ["M9", 161.973, 300.000], ["M9", 161.973, 306.000],
  ["M9", 171.973, 344.000], ["M9", 171.973, 350.000], ["M9", 171.973, 356.000], ["M9", 161.973, 344.000], ["M9", 161.973, 350.000], ["M9", 161.973, 356.000],
  ["M9", 171.973, 394.000], ["M9", 171.973, 400.000], ["M9", 171.973, 406.000], ["M9", 161.973, 394.000], ["M9", 161.973, 400.000], ["M9", 161.973, 406.000],
  ["M9", 171.973, 444.000], ["M9", 171.973, 450.000], ["M9", 171.973, 456.000], ["M9", 161.973, 444.000], ["M9", 161.973, 450.000], ["M9", 161.973, 456.000],
  ["M9", 171.973, 494.000], ["M9", 171.973, 500.000], ["M9", 171.973, 506.000], ["M9", 161.973, 494.000], ["M9", 161.973, 500.000], ["M9", 161.973, 506.000],
  ["M9", 171.973, 544.000], ["M9", 171.973, 550.000], ["M9", 171.973, 556.000], ["M9", 161.973, 544.000], ["M9", 161.973, 550.000], ["M9", 161.973, 556.000]
]
