# MACROS
# The slice's views are named by each configuration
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
# Written by make cp-top-power-sources from the bump list of the pdn stage: three points on each M9
# strap of a rail under each 16 um pad.
[power]
sources.VDD = [
  ["M9", 21.789, 19.000], ["M9", 21.789, 25.000], ["M9", 21.789, 31.000], ["M9", 11.789, 19.000], ["M9", 11.789, 25.000], ["M9", 11.789, 31.000],
  ["M9", 21.789, 69.000], ["M9", 21.789, 75.000], ["M9", 21.789, 81.000], ["M9", 11.789, 69.000], ["M9", 11.789, 75.000], ["M9", 11.789, 81.000],
  ["M9", 21.789, 119.000], ["M9", 21.789, 125.000], ["M9", 21.789, 131.000], ["M9", 11.789, 119.000], ["M9", 11.789, 125.000], ["M9", 11.789, 131.000],
  ["M9", 21.789, 169.000], ["M9", 21.789, 175.000], ["M9", 21.789, 181.000], ["M9", 11.789, 169.000], ["M9", 11.789, 175.000], ["M9", 11.789, 181.000],
  ["M9", 21.789, 219.000], ["M9", 21.789, 225.000], ["M9", 21.789, 231.000], ["M9", 11.789, 219.000], ["M9", 11.789, 225.000], ["M9", 11.789, 231.000],
  ["M9", 21.789, 269.000], ["M9", 21.789, 275.000], ["M9", 21.789, 281.000], ["M9", 11.789, 269.000], ["M9", 11.789, 275.000], ["M9", 11.789, 281.000],
  ["M9", 21.789, 319.000], ["M9", 21.789, 325.000], ["M9", 21.789, 331.000], ["M9", 11.789, 319.000], ["M9", 11.789, 325.000], ["M9", 11.789, 331.000],
  ["M9", 21.789, 369.000], ["M9", 21.789, 375.000], ["M9", 21.789, 381.000], ["M9", 11.789, 369.000], ["M9", 11.789, 375.000], ["M9", 11.789, 381.000],
  ["M9", 21.789, 419.000], ["M9", 21.789, 425.000], ["M9", 21.789, 431.000], ["M9", 11.789, 419.000], ["M9", 11.789, 425.000], ["M9", 11.789, 431.000],
  ["M9", 21.789, 469.000], ["M9", 21.789, 475.000], ["M9", 21.789, 481.000], ["M9", 11.789, 469.000], ["M9", 11.789, 475.000], ["M9", 11.789, 481.000],
  ["M9", 71.789, 19.000], ["M9", 71.789, 25.000], ["M9", 71.789, 31.000], ["M9", 61.789, 19.000], ["M9", 61.789, 25.000], ["M9", 61.789, 31.000],
  ["M9", 71.789, 69.000], ["M9", 71.789, 75.000], ["M9", 71.789, 81.000], ["M9", 61.789, 69.000], ["M9", 61.789, 75.000], ["M9", 61.789, 81.000],
  ["M9", 71.789, 119.000], ["M9", 71.789, 125.000], ["M9", 71.789, 131.000], ["M9", 61.789, 119.000], ["M9", 61.789, 125.000], ["M9", 61.789, 131.000],
  ["M9", 71.789, 169.000], ["M9", 71.789, 175.000], ["M9", 71.789, 181.000], ["M9", 61.789, 169.000], ["M9", 61.789, 175.000], ["M9", 61.789, 181.000],
  ["M9", 71.789, 219.000], ["M9", 71.789, 225.000], ["M9", 71.789, 231.000], ["M9", 61.789, 219.000], ["M9", 61.789, 225.000], ["M9", 61.789, 231.000],
  ["M9", 71.789, 269.000], ["M9", 71.789, 275.000], ["M9", 71.789, 281.000], ["M9", 61.789, 269.000], ["M9", 61.789, 275.000], ["M9", 61.789, 281.000],
  ["M9", 71.789, 319.000], ["M9", 71.789, 325.000], ["M9", 71.789, 331.000], ["M9", 61.789, 319.000], ["M9", 61.789, 325.000], ["M9", 61.789, 331.000],
  ["M9", 71.789, 369.000], ["M9", 71.789, 375.000], ["M9", 71.789, 381.000], ["M9", 61.789, 369.000], ["M9", 61.789, 375.000], ["M9", 61.789, 381.000],
  ["M9", 71.789, 419.000], ["M9", 71.789, 425.000], ["M9", 71.789, 431.000], ["M9", 61.789, 419.000], ["M9", 61.789, 425.000], ["M9", 61.789, 431.000],
  ["M9", 71.789, 469.000], ["M9", 71.789, 475.000], ["M9", 71.789, 481.000], ["M9", 61.789, 469.000], ["M9", 61.789, 475.000], ["M9", 61.789, 481.000],
  ["M9", 121.789, 19.000], ["M9", 121.789, 25.000], ["M9", 121.789, 31.000], ["M9", 111.789, 19.000], ["M9", 111.789, 25.000], ["M9", 111.789, 31.000],
  ["M9", 121.789, 69.000], ["M9", 121.789, 75.000], ["M9", 121.789, 81.000], ["M9", 111.789, 69.000], ["M9", 111.789, 75.000], ["M9", 111.789, 81.000],
  ["M9", 121.789, 119.000], ["M9", 121.789, 125.000], ["M9", 121.789, 131.000], ["M9", 111.789, 119.000], ["M9", 111.789, 125.000], ["M9", 111.789, 131.000],
  ["M9", 121.789, 169.000], ["M9", 121.789, 175.000], ["M9", 121.789, 181.000], ["M9", 111.789, 169.000], ["M9", 111.789, 175.000], ["M9", 111.789, 181.000],
  ["M9", 121.789, 219.000], ["M9", 121.789, 225.000], ["M9", 121.789, 231.000], ["M9", 111.789, 219.000], ["M9", 111.789, 225.000], ["M9", 111.789, 231.000],
  ["M9", 121.789, 269.000], ["M9", 121.789, 275.000], ["M9", 121.789, 281.000], ["M9", 111.789, 269.000], ["M9", 111.789, 275.000], ["M9", 111.789, 281.000],
  ["M9", 121.789, 319.000], ["M9", 121.789, 325.000], ["M9", 121.789, 331.000], ["M9", 111.789, 319.000], ["M9", 111.789, 325.000], ["M9", 111.789, 331.000],
  ["M9", 121.789, 369.000], ["M9", 121.789, 375.000], ["M9", 121.789, 381.000], ["M9", 111.789, 369.000], ["M9", 111.789, 375.000], ["M9", 111.789, 381.000],
  ["M9", 121.789, 419.000], ["M9", 121.789, 425.000], ["M9", 121.789, 431.000], ["M9", 111.789, 419.000], ["M9", 111.789, 425.000], ["M9", 111.789, 431.000],
  ["M9", 121.789, 469.000], ["M9", 121.789, 475.000], ["M9", 121.789, 481.000], ["M9", 111.789, 469.000], ["M9", 111.789, 475.000], ["M9", 111.789, 481.000],
  ["M9", 171.789, 19.000], ["M9", 171.789, 25.000], ["M9", 171.789, 31.000], ["M9", 161.789, 19.000], ["M9", 161.789, 25.000], ["M9", 161.789, 31.000],
  ["M9", 171.789, 69.000], ["M9", 171.789, 75.000], ["M9", 171.789, 81.000], ["M9", 161.789, 69.000], ["M9", 161.789, 75.000], ["M9", 161.789, 81.000],
  ["M9", 171.789, 119.000], ["M9", 171.789, 125.000], ["M9", 171.789, 131.000], ["M9", 161.789, 119.000], ["M9", 161.789, 125.000], ["M9", 161.789, 131.000],
  ["M9", 171.789, 169.000], ["M9", 171.789, 175.000], ["M9", 171.789, 181.000], ["M9", 161.789, 169.000], ["M9", 161.789, 175.000], ["M9", 161.789, 181.000],
  ["M9", 171.789, 219.000], ["M9", 171.789, 225.000], ["M9", 171.789, 231.000], ["M9", 161.789, 219.000], ["M9", 161.789, 225.000], ["M9", 161.789, 231.000],
  ["M9", 171.789, 269.000], ["M9", 171.789, 275.000], ["M9", 171.789, 281.000], ["M9", 161.789, 269.000], ["M9", 161.789, 275.000], ["M9", 161.789, 281.000],
  ["M9", 171.789, 319.000], ["M9", 171.789, 325.000], ["M9", 171.789, 331.000], ["M9", 161.789, 319.000], ["M9", 161.789, 325.000], ["M9", 161.789, 331.000],
  ["M9", 171.789, 369.000], ["M9", 171.789, 375.000], ["M9", 171.789, 381.000], ["M9", 161.789, 369.000], ["M9", 161.789, 375.000], ["M9", 161.789, 381.000],
  ["M9", 171.789, 419.000], ["M9", 171.789, 425.000], ["M9", 171.789, 431.000], ["M9", 161.789, 419.000], ["M9", 161.789, 425.000], ["M9", 161.789, 431.000],
  ["M9", 171.789, 469.000], ["M9", 171.789, 475.000], ["M9", 171.789, 481.000], ["M9", 161.789, 469.000], ["M9", 161.789, 475.000], ["M9", 161.789, 481.000]
]
sources.VSS = [
  ["M9", 16.789, 44.000], ["M9", 16.789, 50.000], ["M9", 16.789, 56.000], ["M9", 6.789, 44.000], ["M9", 6.789, 50.000], ["M9", 6.789, 56.000],
  ["M9", 16.789, 94.000], ["M9", 16.789, 100.000], ["M9", 16.789, 106.000], ["M9", 6.789, 94.000], ["M9", 6.789, 100.000], ["M9", 6.789, 106.000],
  ["M9", 16.789, 144.000], ["M9", 16.789, 150.000], ["M9", 16.789, 156.000], ["M9", 6.789, 144.000], ["M9", 6.789, 150.000], ["M9", 6.789, 156.000],
  ["M9", 16.789, 194.000], ["M9", 16.789, 200.000], ["M9", 16.789, 206.000], ["M9", 6.789, 194.000], ["M9", 6.789, 200.000], ["M9", 6.789, 206.000],
  ["M9", 16.789, 244.000], ["M9", 16.789, 250.000], ["M9", 16.789, 256.000], ["M9", 6.789, 244.000], ["M9", 6.789, 250.000], ["M9", 6.789, 256.000],
  ["M9", 16.789, 294.000], ["M9", 16.789, 300.000], ["M9", 16.789, 306.000], ["M9", 6.789, 294.000], ["M9", 6.789, 300.000], ["M9", 6.789, 306.000],
  ["M9", 16.789, 344.000], ["M9", 16.789, 350.000], ["M9", 16.789, 356.000], ["M9", 6.789, 344.000], ["M9", 6.789, 350.000], ["M9", 6.789, 356.000],
  ["M9", 16.789, 394.000], ["M9", 16.789, 400.000], ["M9", 16.789, 406.000], ["M9", 6.789, 394.000], ["M9", 6.789, 400.000], ["M9", 6.789, 406.000],
  ["M9", 16.789, 444.000], ["M9", 16.789, 450.000], ["M9", 16.789, 456.000], ["M9", 6.789, 444.000], ["M9", 6.789, 450.000], ["M9", 6.789, 456.000],
  ["M9", 16.789, 494.000], ["M9", 16.789, 500.000], ["M9", 16.789, 506.000], ["M9", 6.789, 494.000], ["M9", 6.789, 500.000], ["M9", 6.789, 506.000],
  ["M9", 66.789, 44.000], ["M9", 66.789, 50.000], ["M9", 66.789, 56.000], ["M9", 56.789, 44.000], ["M9", 56.789, 50.000], ["M9", 56.789, 56.000],
  ["M9", 66.789, 94.000], ["M9", 66.789, 100.000], ["M9", 66.789, 106.000], ["M9", 56.789, 94.000], ["M9", 56.789, 100.000], ["M9", 56.789, 106.000],
  ["M9", 66.789, 144.000], ["M9", 66.789, 150.000], ["M9", 66.789, 156.000], ["M9", 56.789, 144.000], ["M9", 56.789, 150.000], ["M9", 56.789, 156.000],
  ["M9", 66.789, 194.000], ["M9", 66.789, 200.000], ["M9", 66.789, 206.000], ["M9", 56.789, 194.000], ["M9", 56.789, 200.000], ["M9", 56.789, 206.000],
  ["M9", 66.789, 244.000], ["M9", 66.789, 250.000], ["M9", 66.789, 256.000], ["M9", 56.789, 244.000], ["M9", 56.789, 250.000], ["M9", 56.789, 256.000],
  ["M9", 66.789, 294.000], ["M9", 66.789, 300.000], ["M9", 66.789, 306.000], ["M9", 56.789, 294.000], ["M9", 56.789, 300.000], ["M9", 56.789, 306.000],
  ["M9", 66.789, 344.000], ["M9", 66.789, 350.000], ["M9", 66.789, 356.000], ["M9", 56.789, 344.000], ["M9", 56.789, 350.000], ["M9", 56.789, 356.000],
  ["M9", 66.789, 394.000], ["M9", 66.789, 400.000], ["M9", 66.789, 406.000], ["M9", 56.789, 394.000], ["M9", 56.789, 400.000], ["M9", 56.789, 406.000],
  ["M9", 66.789, 444.000], ["M9", 66.789, 450.000], ["M9", 66.789, 456.000], ["M9", 56.789, 444.000], ["M9", 56.789, 450.000], ["M9", 56.789, 456.000],
  ["M9", 66.789, 494.000], ["M9", 66.789, 500.000], ["M9", 66.789, 506.000], ["M9", 56.789, 494.000], ["M9", 56.789, 500.000], ["M9", 56.789, 506.000],
  ["M9", 116.789, 44.000], ["M9", 116.789, 50.000], ["M9", 116.789, 56.000], ["M9", 106.789, 44.000], ["M9", 106.789, 50.000], ["M9", 106.789, 56.000],
  ["M9", 116.789, 94.000], ["M9", 116.789, 100.000], ["M9", 116.789, 106.000], ["M9", 106.789, 94.000], ["M9", 106.789, 100.000], ["M9", 106.789, 106.000],
  ["M9", 116.789, 144.000], ["M9", 116.789, 150.000], ["M9", 116.789, 156.000], ["M9", 106.789, 144.000], ["M9", 106.789, 150.000], ["M9", 106.789, 156.000],
  ["M9", 116.789, 194.000], ["M9", 116.789, 200.000], ["M9", 116.789, 206.000], ["M9", 106.789, 194.000], ["M9", 106.789, 200.000], ["M9", 106.789, 206.000],
  ["M9", 116.789, 244.000], ["M9", 116.789, 250.000], ["M9", 116.789, 256.000], ["M9", 106.789, 244.000], ["M9", 106.789, 250.000], ["M9", 106.789, 256.000],
  ["M9", 116.789, 294.000], ["M9", 116.789, 300.000], ["M9", 116.789, 306.000], ["M9", 106.789, 294.000], ["M9", 106.789, 300.000], ["M9", 106.789, 306.000],
  ["M9", 116.789, 344.000], ["M9", 116.789, 350.000], ["M9", 116.789, 356.000], ["M9", 106.789, 344.000], ["M9", 106.789, 350.000], ["M9", 106.789, 356.000],
  ["M9", 116.789, 394.000], ["M9", 116.789, 400.000], ["M9", 116.789, 406.000], ["M9", 106.789, 394.000], ["M9", 106.789, 400.000], ["M9", 106.789, 406.000],
  ["M9", 116.789, 444.000], ["M9", 116.789, 450.000], ["M9", 116.789, 456.000], ["M9", 106.789, 444.000], ["M9", 106.789, 450.000], ["M9", 106.789, 456.000],
  ["M9", 116.789, 494.000], ["M9", 116.789, 500.000], ["M9", 116.789, 506.000], ["M9", 106.789, 494.000], ["M9", 106.789, 500.000], ["M9", 106.789, 506.000],
  ["M9", 166.789, 44.000], ["M9", 166.789, 50.000], ["M9", 166.789, 56.000], ["M9", 156.789, 44.000], ["M9", 156.789, 50.000], ["M9", 156.789, 56.000],
  ["M9", 166.789, 94.000], ["M9", 166.789, 100.000], ["M9", 166.789, 106.000], ["M9", 156.789, 94.000], ["M9", 156.789, 100.000], ["M9", 156.789, 106.000],
  ["M9", 166.789, 144.000], ["M9", 166.789, 150.000], ["M9", 166.789, 156.000], ["M9", 156.789, 144.000], ["M9", 156.789, 150.000], ["M9", 156.789, 156.000],
  ["M9", 166.789, 194.000], ["M9", 166.789, 200.000], ["M9", 166.789, 206.000], ["M9", 156.789, 194.000], ["M9", 156.789, 200.000], ["M9", 156.789, 206.000],
  ["M9", 166.789, 244.000], ["M9", 166.789, 250.000], ["M9", 166.789, 256.000], ["M9", 156.789, 244.000], ["M9", 156.789, 250.000], ["M9", 156.789, 256.000],
  ["M9", 166.789, 294.000], ["M9", 166.789, 300.000], ["M9", 166.789, 306.000], ["M9", 156.789, 294.000], ["M9", 156.789, 300.000], ["M9", 156.789, 306.000],
  ["M9", 166.789, 344.000], ["M9", 166.789, 350.000], ["M9", 166.789, 356.000], ["M9", 156.789, 344.000], ["M9", 156.789, 350.000], ["M9", 156.789, 356.000],
  ["M9", 166.789, 394.000], ["M9", 166.789, 400.000], ["M9", 166.789, 406.000], ["M9", 156.789, 394.000], ["M9", 156.789, 400.000], ["M9", 156.789, 406.000],
  ["M9", 166.789, 444.000], ["M9", 166.789, 450.000], ["M9", 166.789, 456.000], ["M9", 156.789, 444.000], ["M9", 156.789, 450.000], ["M9", 156.789, 456.000],
  ["M9", 166.789, 494.000], ["M9", 166.789, 500.000], ["M9", 166.789, 506.000], ["M9", 156.789, 494.000], ["M9", 156.789, 500.000], ["M9", 156.789, 506.000]
]
