# ==============================================================================
# chevrotain.common.toml : modes, ports, structure and power of the block
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The clock ports are driven by the chip's clock buffers, the other inputs by
# ordinary buffers, and every output drives a short wire to its neighbour.
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "axil_clk"
driver = "sg13g2_buf_8"

# Scan ports are timed in func only against their clock, since the tester
# owns them in shift and capture.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In both scan modes the tester drives every input within 10 ns of a clock
# edge and strobes every output 10 ns before the next one.
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register interface answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every access is one aligned 32-bit word, so the byte address bits are not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axis_sample_tdata[19]", "s_axis_sample_tdata[20]", "s_axis_sample_tdata[21]", "s_axis_sample_tdata[22]", "s_axis_sample_tdata[23]"]
reason = "sample word bits 23 to 19 are unused by the data mover's format and ignored"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "reset ports are asynchronous and enter a two-stage synchronizer of their own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift", "capture"]
reason = "in scan shift and capture test_mode routes each reset port around its synchronizer, and the tester holds it high"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
to_ns    = "sustained_end_ns"

# The drop is fed only where the chip's TopMetal2 straps cross the TopMetal1
# straps of the same net. The chip grid is taken as TopMetal2 straps 10 um
# wide at 150 um per net, VDD and VSS alternating and centred on the outline.
# scripts/power_sources.tcl writes the points from the TopMetal1 straps of the
# final database, which it holds to the grid's width and pitch.
sources.VDD = [
  ["TopMetal1", 38.08, 33.36], ["TopMetal1", 113.68, 33.36], ["TopMetal1", 189.28, 33.36], ["TopMetal1", 264.88, 33.36],
  ["TopMetal1", 340.48, 33.36], ["TopMetal1", 416.08, 33.36], ["TopMetal1", 491.68, 33.36], ["TopMetal1", 567.28, 33.36],
  ["TopMetal1", 642.88, 33.36], ["TopMetal1", 718.48, 33.36], ["TopMetal1", 794.08, 33.36], ["TopMetal1", 869.68, 33.36],
  ["TopMetal1", 945.28, 33.36], ["TopMetal1", 1020.88, 33.36], ["TopMetal1", 1096.48, 33.36], ["TopMetal1", 1172.08, 33.36],
  ["TopMetal1", 1247.68, 33.36], ["TopMetal1", 1323.28, 33.36], ["TopMetal1", 1398.88, 33.36], ["TopMetal1", 1474.48, 33.36],
  ["TopMetal1", 1550.08, 33.36], ["TopMetal1", 1625.68, 33.36], ["TopMetal1", 1701.28, 33.36], ["TopMetal1", 1776.88, 33.36],
  ["TopMetal1", 1852.48, 33.36], ["TopMetal1", 1928.08, 33.36], ["TopMetal1", 2003.68, 33.36], ["TopMetal1", 2079.28, 33.36],
  ["TopMetal1", 2154.88, 33.36], ["TopMetal1", 2230.48, 33.36], ["TopMetal1", 2306.08, 33.36], ["TopMetal1", 38.08, 183.36],
  ["TopMetal1", 113.68, 183.36], ["TopMetal1", 189.28, 183.36], ["TopMetal1", 264.88, 183.36], ["TopMetal1", 340.48, 183.36],
  ["TopMetal1", 416.08, 183.36], ["TopMetal1", 491.68, 183.36], ["TopMetal1", 567.28, 183.36], ["TopMetal1", 642.88, 183.36],
  ["TopMetal1", 718.48, 183.36], ["TopMetal1", 794.08, 183.36], ["TopMetal1", 869.68, 183.36], ["TopMetal1", 945.28, 183.36],
  ["TopMetal1", 1020.88, 183.36], ["TopMetal1", 1096.48, 183.36], ["TopMetal1", 1172.08, 183.36], ["TopMetal1", 1247.68, 183.36],
  ["TopMetal1", 1323.28, 183.36], ["TopMetal1", 1398.88, 183.36], ["TopMetal1", 1474.48, 183.36], ["TopMetal1", 1550.08, 183.36],
  ["TopMetal1", 1625.68, 183.36], ["TopMetal1", 1701.28, 183.36], ["TopMetal1", 1776.88, 183.36], ["TopMetal1", 1852.48, 183.36],
  ["TopMetal1", 1928.08, 183.36], ["TopMetal1", 2003.68, 183.36], ["TopMetal1", 2079.28, 183.36], ["TopMetal1", 2154.88, 183.36],
  ["TopMetal1", 2230.48, 183.36], ["TopMetal1", 2306.08, 183.36], ["TopMetal1", 38.08, 333.36], ["TopMetal1", 113.68, 333.36],
  ["TopMetal1", 189.28, 333.36], ["TopMetal1", 264.88, 333.36], ["TopMetal1", 340.48, 333.36], ["TopMetal1", 416.08, 333.36],
  ["TopMetal1", 491.68, 333.36], ["TopMetal1", 567.28, 333.36], ["TopMetal1", 642.88, 333.36], ["TopMetal1", 718.48, 333.36],
  ["TopMetal1", 794.08, 333.36], ["TopMetal1", 869.68, 333.36], ["TopMetal1", 945.28, 333.36], ["TopMetal1", 1020.88, 333.36],
  ["TopMetal1", 1096.48, 333.36], ["TopMetal1", 1172.08, 333.36], ["TopMetal1", 1247.68, 333.36], ["TopMetal1", 1323.28, 333.36],
  ["TopMetal1", 1398.88, 333.36], ["TopMetal1", 1474.48, 333.36], ["TopMetal1", 1550.08, 333.36], ["TopMetal1", 1625.68, 333.36],
  ["TopMetal1", 1701.28, 333.36], ["TopMetal1", 1776.88, 333.36], ["TopMetal1", 1852.48, 333.36], ["TopMetal1", 1928.08, 333.36],
  ["TopMetal1", 2003.68, 333.36], ["TopMetal1", 2079.28, 333.36], ["TopMetal1", 2154.88, 333.36], ["TopMetal1", 2230.48, 333.36],
  ["TopMetal1", 2306.08, 333.36], ["TopMetal1", 38.08, 483.36], ["TopMetal1", 113.68, 483.36], ["TopMetal1", 189.28, 483.36],
  ["TopMetal1", 264.88, 483.36], ["TopMetal1", 340.48, 483.36], ["TopMetal1", 416.08, 483.36], ["TopMetal1", 491.68, 483.36],
  ["TopMetal1", 567.28, 483.36], ["TopMetal1", 642.88, 483.36], ["TopMetal1", 718.48, 483.36], ["TopMetal1", 794.08, 483.36],
  ["TopMetal1", 869.68, 483.36], ["TopMetal1", 945.28, 483.36], ["TopMetal1", 1020.88, 483.36], ["TopMetal1", 1096.48, 483.36],
  ["TopMetal1", 1172.08, 483.36], ["TopMetal1", 1247.68, 483.36], ["TopMetal1", 1323.28, 483.36], ["TopMetal1", 1398.88, 483.36],
  ["TopMetal1", 1474.48, 483.36], ["TopMetal1", 1550.08, 483.36], ["TopMetal1", 1625.68, 483.36], ["TopMetal1", 1701.28, 483.36],
  ["TopMetal1", 1776.88, 483.36], ["TopMetal1", 1852.48, 483.36], ["TopMetal1", 1928.08, 483.36], ["TopMetal1", 2003.68, 483.36],
  ["TopMetal1", 2079.28, 483.36], ["TopMetal1", 2154.88, 483.36], ["TopMetal1", 2230.48, 483.36], ["TopMetal1", 2306.08, 483.36],
  ["TopMetal1", 38.08, 633.36], ["TopMetal1", 113.68, 633.36], ["TopMetal1", 189.28, 633.36], ["TopMetal1", 264.88, 633.36],
  ["TopMetal1", 340.48, 633.36], ["TopMetal1", 416.08, 633.36], ["TopMetal1", 491.68, 633.36], ["TopMetal1", 567.28, 633.36],
  ["TopMetal1", 642.88, 633.36], ["TopMetal1", 718.48, 633.36], ["TopMetal1", 794.08, 633.36], ["TopMetal1", 869.68, 633.36],
  ["TopMetal1", 945.28, 633.36], ["TopMetal1", 1020.88, 633.36], ["TopMetal1", 1096.48, 633.36], ["TopMetal1", 1172.08, 633.36],
  ["TopMetal1", 1247.68, 633.36], ["TopMetal1", 1323.28, 633.36], ["TopMetal1", 1398.88, 633.36], ["TopMetal1", 1474.48, 633.36],
  ["TopMetal1", 1550.08, 633.36], ["TopMetal1", 1625.68, 633.36], ["TopMetal1", 1701.28, 633.36], ["TopMetal1", 1776.88, 633.36],
  ["TopMetal1", 1852.48, 633.36], ["TopMetal1", 1928.08, 633.36], ["TopMetal1", 2003.68, 633.36], ["TopMetal1", 2079.28, 633.36],
  ["TopMetal1", 2154.88, 633.36], ["TopMetal1", 2230.48, 633.36], ["TopMetal1", 2306.08, 633.36], ["TopMetal1", 38.08, 783.36],
  ["TopMetal1", 113.68, 783.36], ["TopMetal1", 189.28, 783.36], ["TopMetal1", 264.88, 783.36], ["TopMetal1", 340.48, 783.36],
  ["TopMetal1", 416.08, 783.36], ["TopMetal1", 491.68, 783.36], ["TopMetal1", 567.28, 783.36], ["TopMetal1", 642.88, 783.36],
  ["TopMetal1", 718.48, 783.36], ["TopMetal1", 794.08, 783.36], ["TopMetal1", 869.68, 783.36], ["TopMetal1", 945.28, 783.36],
  ["TopMetal1", 1020.88, 783.36], ["TopMetal1", 1096.48, 783.36], ["TopMetal1", 1172.08, 783.36], ["TopMetal1", 1247.68, 783.36],
  ["TopMetal1", 1323.28, 783.36], ["TopMetal1", 1398.88, 783.36], ["TopMetal1", 1474.48, 783.36], ["TopMetal1", 1550.08, 783.36],
  ["TopMetal1", 1625.68, 783.36], ["TopMetal1", 1701.28, 783.36], ["TopMetal1", 1776.88, 783.36], ["TopMetal1", 1852.48, 783.36],
  ["TopMetal1", 1928.08, 783.36], ["TopMetal1", 2003.68, 783.36], ["TopMetal1", 2079.28, 783.36], ["TopMetal1", 2154.88, 783.36],
  ["TopMetal1", 2230.48, 783.36], ["TopMetal1", 2306.08, 783.36], ["TopMetal1", 38.08, 933.36], ["TopMetal1", 113.68, 933.36],
  ["TopMetal1", 189.28, 933.36], ["TopMetal1", 264.88, 933.36], ["TopMetal1", 340.48, 933.36], ["TopMetal1", 416.08, 933.36],
  ["TopMetal1", 491.68, 933.36], ["TopMetal1", 567.28, 933.36], ["TopMetal1", 642.88, 933.36], ["TopMetal1", 718.48, 933.36],
  ["TopMetal1", 794.08, 933.36], ["TopMetal1", 869.68, 933.36], ["TopMetal1", 945.28, 933.36], ["TopMetal1", 1020.88, 933.36],
  ["TopMetal1", 1096.48, 933.36], ["TopMetal1", 1172.08, 933.36], ["TopMetal1", 1247.68, 933.36], ["TopMetal1", 1323.28, 933.36],
  ["TopMetal1", 1398.88, 933.36], ["TopMetal1", 1474.48, 933.36], ["TopMetal1", 1550.08, 933.36], ["TopMetal1", 1625.68, 933.36],
  ["TopMetal1", 1701.28, 933.36], ["TopMetal1", 1776.88, 933.36], ["TopMetal1", 1852.48, 933.36], ["TopMetal1", 1928.08, 933.36],
  ["TopMetal1", 2003.68, 933.36], ["TopMetal1", 2079.28, 933.36], ["TopMetal1", 2154.88, 933.36], ["TopMetal1", 2230.48, 933.36],
  ["TopMetal1", 2306.08, 933.36], ["TopMetal1", 38.08, 1083.36], ["TopMetal1", 113.68, 1083.36], ["TopMetal1", 189.28, 1083.36],
  ["TopMetal1", 264.88, 1083.36], ["TopMetal1", 340.48, 1083.36], ["TopMetal1", 416.08, 1083.36], ["TopMetal1", 491.68, 1083.36],
  ["TopMetal1", 567.28, 1083.36], ["TopMetal1", 642.88, 1083.36], ["TopMetal1", 718.48, 1083.36], ["TopMetal1", 794.08, 1083.36],
  ["TopMetal1", 869.68, 1083.36], ["TopMetal1", 945.28, 1083.36], ["TopMetal1", 1020.88, 1083.36], ["TopMetal1", 1096.48, 1083.36],
  ["TopMetal1", 1172.08, 1083.36], ["TopMetal1", 1247.68, 1083.36], ["TopMetal1", 1323.28, 1083.36], ["TopMetal1", 1398.88, 1083.36],
  ["TopMetal1", 1474.48, 1083.36], ["TopMetal1", 1550.08, 1083.36], ["TopMetal1", 1625.68, 1083.36], ["TopMetal1", 1701.28, 1083.36],
  ["TopMetal1", 1776.88, 1083.36], ["TopMetal1", 1852.48, 1083.36], ["TopMetal1", 1928.08, 1083.36], ["TopMetal1", 2003.68, 1083.36],
  ["TopMetal1", 2079.28, 1083.36], ["TopMetal1", 2154.88, 1083.36], ["TopMetal1", 2230.48, 1083.36], ["TopMetal1", 2306.08, 1083.36],
  ["TopMetal1", 38.08, 1233.36], ["TopMetal1", 113.68, 1233.36], ["TopMetal1", 189.28, 1233.36], ["TopMetal1", 264.88, 1233.36],
  ["TopMetal1", 340.48, 1233.36], ["TopMetal1", 416.08, 1233.36], ["TopMetal1", 491.68, 1233.36], ["TopMetal1", 567.28, 1233.36],
  ["TopMetal1", 642.88, 1233.36], ["TopMetal1", 718.48, 1233.36], ["TopMetal1", 794.08, 1233.36], ["TopMetal1", 869.68, 1233.36],
  ["TopMetal1", 945.28, 1233.36], ["TopMetal1", 1020.88, 1233.36], ["TopMetal1", 1096.48, 1233.36], ["TopMetal1", 1172.08, 1233.36],
  ["TopMetal1", 1247.68, 1233.36], ["TopMetal1", 1323.28, 1233.36], ["TopMetal1", 1398.88, 1233.36], ["TopMetal1", 1474.48, 1233.36],
  ["TopMetal1", 1550.08, 1233.36], ["TopMetal1", 1625.68, 1233.36], ["TopMetal1", 1701.28, 1233.36], ["TopMetal1", 1776.88, 1233.36],
  ["TopMetal1", 1852.48, 1233.36], ["TopMetal1", 1928.08, 1233.36], ["TopMetal1", 2003.68, 1233.36], ["TopMetal1", 2079.28, 1233.36],
  ["TopMetal1", 2154.88, 1233.36], ["TopMetal1", 2230.48, 1233.36], ["TopMetal1", 2306.08, 1233.36], ["TopMetal1", 38.08, 1383.36],
  ["TopMetal1", 113.68, 1383.36], ["TopMetal1", 189.28, 1383.36], ["TopMetal1", 264.88, 1383.36], ["TopMetal1", 340.48, 1383.36],
  ["TopMetal1", 416.08, 1383.36], ["TopMetal1", 491.68, 1383.36], ["TopMetal1", 567.28, 1383.36], ["TopMetal1", 642.88, 1383.36],
  ["TopMetal1", 718.48, 1383.36], ["TopMetal1", 794.08, 1383.36], ["TopMetal1", 869.68, 1383.36], ["TopMetal1", 945.28, 1383.36],
  ["TopMetal1", 1020.88, 1383.36], ["TopMetal1", 1096.48, 1383.36], ["TopMetal1", 1172.08, 1383.36], ["TopMetal1", 1247.68, 1383.36],
  ["TopMetal1", 1323.28, 1383.36], ["TopMetal1", 1398.88, 1383.36], ["TopMetal1", 1474.48, 1383.36], ["TopMetal1", 1550.08, 1383.36],
  ["TopMetal1", 1625.68, 1383.36], ["TopMetal1", 1701.28, 1383.36], ["TopMetal1", 1776.88, 1383.36], ["TopMetal1", 1852.48, 1383.36],
  ["TopMetal1", 1928.08, 1383.36], ["TopMetal1", 2003.68, 1383.36], ["TopMetal1", 2079.28, 1383.36], ["TopMetal1", 2154.88, 1383.36],
  ["TopMetal1", 2230.48, 1383.36], ["TopMetal1", 2306.08, 1383.36], ["TopMetal1", 38.08, 1533.36], ["TopMetal1", 113.68, 1533.36],
  ["TopMetal1", 189.28, 1533.36], ["TopMetal1", 264.88, 1533.36], ["TopMetal1", 340.48, 1533.36], ["TopMetal1", 416.08, 1533.36],
  ["TopMetal1", 491.68, 1533.36], ["TopMetal1", 567.28, 1533.36], ["TopMetal1", 642.88, 1533.36], ["TopMetal1", 718.48, 1533.36],
  ["TopMetal1", 794.08, 1533.36], ["TopMetal1", 869.68, 1533.36], ["TopMetal1", 945.28, 1533.36], ["TopMetal1", 1020.88, 1533.36],
  ["TopMetal1", 1096.48, 1533.36], ["TopMetal1", 1172.08, 1533.36], ["TopMetal1", 1247.68, 1533.36], ["TopMetal1", 1323.28, 1533.36],
  ["TopMetal1", 1398.88, 1533.36], ["TopMetal1", 1474.48, 1533.36], ["TopMetal1", 1550.08, 1533.36], ["TopMetal1", 1625.68, 1533.36],
  ["TopMetal1", 1701.28, 1533.36], ["TopMetal1", 1776.88, 1533.36], ["TopMetal1", 1852.48, 1533.36], ["TopMetal1", 1928.08, 1533.36],
  ["TopMetal1", 2003.68, 1533.36], ["TopMetal1", 2079.28, 1533.36], ["TopMetal1", 2154.88, 1533.36], ["TopMetal1", 2230.48, 1533.36],
  ["TopMetal1", 2306.08, 1533.36], ["TopMetal1", 38.08, 1683.36], ["TopMetal1", 113.68, 1683.36], ["TopMetal1", 189.28, 1683.36],
  ["TopMetal1", 264.88, 1683.36], ["TopMetal1", 340.48, 1683.36], ["TopMetal1", 416.08, 1683.36], ["TopMetal1", 491.68, 1683.36],
  ["TopMetal1", 567.28, 1683.36], ["TopMetal1", 642.88, 1683.36], ["TopMetal1", 718.48, 1683.36], ["TopMetal1", 794.08, 1683.36],
  ["TopMetal1", 869.68, 1683.36], ["TopMetal1", 945.28, 1683.36], ["TopMetal1", 1020.88, 1683.36], ["TopMetal1", 1096.48, 1683.36],
  ["TopMetal1", 1172.08, 1683.36], ["TopMetal1", 1247.68, 1683.36], ["TopMetal1", 1323.28, 1683.36], ["TopMetal1", 1398.88, 1683.36],
  ["TopMetal1", 1474.48, 1683.36], ["TopMetal1", 1550.08, 1683.36], ["TopMetal1", 1625.68, 1683.36], ["TopMetal1", 1701.28, 1683.36],
  ["TopMetal1", 1776.88, 1683.36], ["TopMetal1", 1852.48, 1683.36], ["TopMetal1", 1928.08, 1683.36], ["TopMetal1", 2003.68, 1683.36],
  ["TopMetal1", 2079.28, 1683.36], ["TopMetal1", 2154.88, 1683.36], ["TopMetal1", 2230.48, 1683.36], ["TopMetal1", 2306.08, 1683.36],
]
sources.VSS = [
  ["TopMetal1", 30.08, 108.36], ["TopMetal1", 105.68, 108.36], ["TopMetal1", 181.28, 108.36], ["TopMetal1", 256.88, 108.36],
  ["TopMetal1", 332.48, 108.36], ["TopMetal1", 408.08, 108.36], ["TopMetal1", 483.68, 108.36], ["TopMetal1", 559.28, 108.36],
  ["TopMetal1", 634.88, 108.36], ["TopMetal1", 710.48, 108.36], ["TopMetal1", 786.08, 108.36], ["TopMetal1", 861.68, 108.36],
  ["TopMetal1", 937.28, 108.36], ["TopMetal1", 1012.88, 108.36], ["TopMetal1", 1088.48, 108.36], ["TopMetal1", 1164.08, 108.36],
  ["TopMetal1", 1239.68, 108.36], ["TopMetal1", 1315.28, 108.36], ["TopMetal1", 1390.88, 108.36], ["TopMetal1", 1466.48, 108.36],
  ["TopMetal1", 1542.08, 108.36], ["TopMetal1", 1617.68, 108.36], ["TopMetal1", 1693.28, 108.36], ["TopMetal1", 1768.88, 108.36],
  ["TopMetal1", 1844.48, 108.36], ["TopMetal1", 1920.08, 108.36], ["TopMetal1", 1995.68, 108.36], ["TopMetal1", 2071.28, 108.36],
  ["TopMetal1", 2146.88, 108.36], ["TopMetal1", 2222.48, 108.36], ["TopMetal1", 2298.08, 108.36], ["TopMetal1", 2373.68, 108.36],
  ["TopMetal1", 30.08, 258.36], ["TopMetal1", 105.68, 258.36], ["TopMetal1", 181.28, 258.36], ["TopMetal1", 256.88, 258.36],
  ["TopMetal1", 332.48, 258.36], ["TopMetal1", 408.08, 258.36], ["TopMetal1", 483.68, 258.36], ["TopMetal1", 559.28, 258.36],
  ["TopMetal1", 634.88, 258.36], ["TopMetal1", 710.48, 258.36], ["TopMetal1", 786.08, 258.36], ["TopMetal1", 861.68, 258.36],
  ["TopMetal1", 937.28, 258.36], ["TopMetal1", 1012.88, 258.36], ["TopMetal1", 1088.48, 258.36], ["TopMetal1", 1164.08, 258.36],
  ["TopMetal1", 1239.68, 258.36], ["TopMetal1", 1315.28, 258.36], ["TopMetal1", 1390.88, 258.36], ["TopMetal1", 1466.48, 258.36],
  ["TopMetal1", 1542.08, 258.36], ["TopMetal1", 1617.68, 258.36], ["TopMetal1", 1693.28, 258.36], ["TopMetal1", 1768.88, 258.36],
  ["TopMetal1", 1844.48, 258.36], ["TopMetal1", 1920.08, 258.36], ["TopMetal1", 1995.68, 258.36], ["TopMetal1", 2071.28, 258.36],
  ["TopMetal1", 2146.88, 258.36], ["TopMetal1", 2222.48, 258.36], ["TopMetal1", 2298.08, 258.36], ["TopMetal1", 2373.68, 258.36],
  ["TopMetal1", 30.08, 408.36], ["TopMetal1", 105.68, 408.36], ["TopMetal1", 181.28, 408.36], ["TopMetal1", 256.88, 408.36],
  ["TopMetal1", 332.48, 408.36], ["TopMetal1", 408.08, 408.36], ["TopMetal1", 483.68, 408.36], ["TopMetal1", 559.28, 408.36],
  ["TopMetal1", 634.88, 408.36], ["TopMetal1", 710.48, 408.36], ["TopMetal1", 786.08, 408.36], ["TopMetal1", 861.68, 408.36],
  ["TopMetal1", 937.28, 408.36], ["TopMetal1", 1012.88, 408.36], ["TopMetal1", 1088.48, 408.36], ["TopMetal1", 1164.08, 408.36],
  ["TopMetal1", 1239.68, 408.36], ["TopMetal1", 1315.28, 408.36], ["TopMetal1", 1390.88, 408.36], ["TopMetal1", 1466.48, 408.36],
  ["TopMetal1", 1542.08, 408.36], ["TopMetal1", 1617.68, 408.36], ["TopMetal1", 1693.28, 408.36], ["TopMetal1", 1768.88, 408.36],
  ["TopMetal1", 1844.48, 408.36], ["TopMetal1", 1920.08, 408.36], ["TopMetal1", 1995.68, 408.36], ["TopMetal1", 2071.28, 408.36],
  ["TopMetal1", 2146.88, 408.36], ["TopMetal1", 2222.48, 408.36], ["TopMetal1", 2298.08, 408.36], ["TopMetal1", 2373.68, 408.36],
  ["TopMetal1", 30.08, 558.36], ["TopMetal1", 105.68, 558.36], ["TopMetal1", 181.28, 558.36], ["TopMetal1", 256.88, 558.36],
  ["TopMetal1", 332.48, 558.36], ["TopMetal1", 408.08, 558.36], ["TopMetal1", 483.68, 558.36], ["TopMetal1", 559.28, 558.36],
  ["TopMetal1", 634.88, 558.36], ["TopMetal1", 710.48, 558.36], ["TopMetal1", 786.08, 558.36], ["TopMetal1", 861.68, 558.36],
  ["TopMetal1", 937.28, 558.36], ["TopMetal1", 1012.88, 558.36], ["TopMetal1", 1088.48, 558.36], ["TopMetal1", 1164.08, 558.36],
  ["TopMetal1", 1239.68, 558.36], ["TopMetal1", 1315.28, 558.36], ["TopMetal1", 1390.88, 558.36], ["TopMetal1", 1466.48, 558.36],
  ["TopMetal1", 1542.08, 558.36], ["TopMetal1", 1617.68, 558.36], ["TopMetal1", 1693.28, 558.36], ["TopMetal1", 1768.88, 558.36],
  ["TopMetal1", 1844.48, 558.36], ["TopMetal1", 1920.08, 558.36], ["TopMetal1", 1995.68, 558.36], ["TopMetal1", 2071.28, 558.36],
  ["TopMetal1", 2146.88, 558.36], ["TopMetal1", 2222.48, 558.36], ["TopMetal1", 2298.08, 558.36], ["TopMetal1", 2373.68, 558.36],
  ["TopMetal1", 30.08, 708.36], ["TopMetal1", 105.68, 708.36], ["TopMetal1", 181.28, 708.36], ["TopMetal1", 256.88, 708.36],
  ["TopMetal1", 332.48, 708.36], ["TopMetal1", 408.08, 708.36], ["TopMetal1", 483.68, 708.36], ["TopMetal1", 559.28, 708.36],
  ["TopMetal1", 634.88, 708.36], ["TopMetal1", 710.48, 708.36], ["TopMetal1", 786.08, 708.36], ["TopMetal1", 861.68, 708.36],
  ["TopMetal1", 937.28, 708.36], ["TopMetal1", 1012.88, 708.36], ["TopMetal1", 1088.48, 708.36], ["TopMetal1", 1164.08, 708.36],
  ["TopMetal1", 1239.68, 708.36], ["TopMetal1", 1315.28, 708.36], ["TopMetal1", 1390.88, 708.36], ["TopMetal1", 1466.48, 708.36],
  ["TopMetal1", 1542.08, 708.36], ["TopMetal1", 1617.68, 708.36], ["TopMetal1", 1693.28, 708.36], ["TopMetal1", 1768.88, 708.36],
  ["TopMetal1", 1844.48, 708.36], ["TopMetal1", 1920.08, 708.36], ["TopMetal1", 1995.68, 708.36], ["TopMetal1", 2071.28, 708.36],
  ["TopMetal1", 2146.88, 708.36], ["TopMetal1", 2222.48, 708.36], ["TopMetal1", 2298.08, 708.36], ["TopMetal1", 2373.68, 708.36],
  ["TopMetal1", 30.08, 858.36], ["TopMetal1", 105.68, 858.36], ["TopMetal1", 181.28, 858.36], ["TopMetal1", 256.88, 858.36],
  ["TopMetal1", 332.48, 858.36], ["TopMetal1", 408.08, 858.36], ["TopMetal1", 483.68, 858.36], ["TopMetal1", 559.28, 858.36],
  ["TopMetal1", 634.88, 858.36], ["TopMetal1", 710.48, 858.36], ["TopMetal1", 786.08, 858.36], ["TopMetal1", 861.68, 858.36],
  ["TopMetal1", 937.28, 858.36], ["TopMetal1", 1012.88, 858.36], ["TopMetal1", 1088.48, 858.36], ["TopMetal1", 1164.08, 858.36],
  ["TopMetal1", 1239.68, 858.36], ["TopMetal1", 1315.28, 858.36], ["TopMetal1", 1390.88, 858.36], ["TopMetal1", 1466.48, 858.36],
  ["TopMetal1", 1542.08, 858.36], ["TopMetal1", 1617.68, 858.36], ["TopMetal1", 1693.28, 858.36], ["TopMetal1", 1768.88, 858.36],
  ["TopMetal1", 1844.48, 858.36], ["TopMetal1", 1920.08, 858.36], ["TopMetal1", 1995.68, 858.36], ["TopMetal1", 2071.28, 858.36],
  ["TopMetal1", 2146.88, 858.36], ["TopMetal1", 2222.48, 858.36], ["TopMetal1", 2298.08, 858.36], ["TopMetal1", 2373.68, 858.36],
  ["TopMetal1", 30.08, 1008.36], ["TopMetal1", 105.68, 1008.36], ["TopMetal1", 181.28, 1008.36], ["TopMetal1", 256.88, 1008.36],
  ["TopMetal1", 332.48, 1008.36], ["TopMetal1", 408.08, 1008.36], ["TopMetal1", 483.68, 1008.36], ["TopMetal1", 559.28, 1008.36],
  ["TopMetal1", 634.88, 1008.36], ["TopMetal1", 710.48, 1008.36], ["TopMetal1", 786.08, 1008.36], ["TopMetal1", 861.68, 1008.36],
  ["TopMetal1", 937.28, 1008.36], ["TopMetal1", 1012.88, 1008.36], ["TopMetal1", 1088.48, 1008.36], ["TopMetal1", 1164.08, 1008.36],
  ["TopMetal1", 1239.68, 1008.36], ["TopMetal1", 1315.28, 1008.36], ["TopMetal1", 1390.88, 1008.36], ["TopMetal1", 1466.48, 1008.36],
  ["TopMetal1", 1542.08, 1008.36], ["TopMetal1", 1617.68, 1008.36], ["TopMetal1", 1693.28, 1008.36], ["TopMetal1", 1768.88, 1008.36],
  ["TopMetal1", 1844.48, 1008.36], ["TopMetal1", 1920.08, 1008.36], ["TopMetal1", 1995.68, 1008.36], ["TopMetal1", 2071.28, 1008.36],
  ["TopMetal1", 2146.88, 1008.36], ["TopMetal1", 2222.48, 1008.36], ["TopMetal1", 2298.08, 1008.36], ["TopMetal1", 2373.68, 1008.36],
  ["TopMetal1", 30.08, 1158.36], ["TopMetal1", 105.68, 1158.36], ["TopMetal1", 181.28, 1158.36], ["TopMetal1", 256.88, 1158.36],
  ["TopMetal1", 332.48, 1158.36], ["TopMetal1", 408.08, 1158.36], ["TopMetal1", 483.68, 1158.36], ["TopMetal1", 559.28, 1158.36],
  ["TopMetal1", 634.88, 1158.36], ["TopMetal1", 710.48, 1158.36], ["TopMetal1", 786.08, 1158.36], ["TopMetal1", 861.68, 1158.36],
  ["TopMetal1", 937.28, 1158.36], ["TopMetal1", 1012.88, 1158.36], ["TopMetal1", 1088.48, 1158.36], ["TopMetal1", 1164.08, 1158.36],
  ["TopMetal1", 1239.68, 1158.36], ["TopMetal1", 1315.28, 1158.36], ["TopMetal1", 1390.88, 1158.36], ["TopMetal1", 1466.48, 1158.36],
  ["TopMetal1", 1542.08, 1158.36], ["TopMetal1", 1617.68, 1158.36], ["TopMetal1", 1693.28, 1158.36], ["TopMetal1", 1768.88, 1158.36],
  ["TopMetal1", 1844.48, 1158.36], ["TopMetal1", 1920.08, 1158.36], ["TopMetal1", 1995.68, 1158.36], ["TopMetal1", 2071.28, 1158.36],
  ["TopMetal1", 2146.88, 1158.36], ["TopMetal1", 2222.48, 1158.36], ["TopMetal1", 2298.08, 1158.36], ["TopMetal1", 2373.68, 1158.36],
  ["TopMetal1", 30.08, 1308.36], ["TopMetal1", 105.68, 1308.36], ["TopMetal1", 181.28, 1308.36], ["TopMetal1", 256.88, 1308.36],
  ["TopMetal1", 332.48, 1308.36], ["TopMetal1", 408.08, 1308.36], ["TopMetal1", 483.68, 1308.36], ["TopMetal1", 559.28, 1308.36],
  ["TopMetal1", 634.88, 1308.36], ["TopMetal1", 710.48, 1308.36], ["TopMetal1", 786.08, 1308.36], ["TopMetal1", 861.68, 1308.36],
  ["TopMetal1", 937.28, 1308.36], ["TopMetal1", 1012.88, 1308.36], ["TopMetal1", 1088.48, 1308.36], ["TopMetal1", 1164.08, 1308.36],
  ["TopMetal1", 1239.68, 1308.36], ["TopMetal1", 1315.28, 1308.36], ["TopMetal1", 1390.88, 1308.36], ["TopMetal1", 1466.48, 1308.36],
  ["TopMetal1", 1542.08, 1308.36], ["TopMetal1", 1617.68, 1308.36], ["TopMetal1", 1693.28, 1308.36], ["TopMetal1", 1768.88, 1308.36],
  ["TopMetal1", 1844.48, 1308.36], ["TopMetal1", 1920.08, 1308.36], ["TopMetal1", 1995.68, 1308.36], ["TopMetal1", 2071.28, 1308.36],
  ["TopMetal1", 2146.88, 1308.36], ["TopMetal1", 2222.48, 1308.36], ["TopMetal1", 2298.08, 1308.36], ["TopMetal1", 2373.68, 1308.36],
  ["TopMetal1", 30.08, 1458.36], ["TopMetal1", 105.68, 1458.36], ["TopMetal1", 181.28, 1458.36], ["TopMetal1", 256.88, 1458.36],
  ["TopMetal1", 332.48, 1458.36], ["TopMetal1", 408.08, 1458.36], ["TopMetal1", 483.68, 1458.36], ["TopMetal1", 559.28, 1458.36],
  ["TopMetal1", 634.88, 1458.36], ["TopMetal1", 710.48, 1458.36], ["TopMetal1", 786.08, 1458.36], ["TopMetal1", 861.68, 1458.36],
  ["TopMetal1", 937.28, 1458.36], ["TopMetal1", 1012.88, 1458.36], ["TopMetal1", 1088.48, 1458.36], ["TopMetal1", 1164.08, 1458.36],
  ["TopMetal1", 1239.68, 1458.36], ["TopMetal1", 1315.28, 1458.36], ["TopMetal1", 1390.88, 1458.36], ["TopMetal1", 1466.48, 1458.36],
  ["TopMetal1", 1542.08, 1458.36], ["TopMetal1", 1617.68, 1458.36], ["TopMetal1", 1693.28, 1458.36], ["TopMetal1", 1768.88, 1458.36],
  ["TopMetal1", 1844.48, 1458.36], ["TopMetal1", 1920.08, 1458.36], ["TopMetal1", 1995.68, 1458.36], ["TopMetal1", 2071.28, 1458.36],
  ["TopMetal1", 2146.88, 1458.36], ["TopMetal1", 2222.48, 1458.36], ["TopMetal1", 2298.08, 1458.36], ["TopMetal1", 2373.68, 1458.36],
  ["TopMetal1", 30.08, 1608.36], ["TopMetal1", 105.68, 1608.36], ["TopMetal1", 181.28, 1608.36], ["TopMetal1", 256.88, 1608.36],
  ["TopMetal1", 332.48, 1608.36], ["TopMetal1", 408.08, 1608.36], ["TopMetal1", 483.68, 1608.36], ["TopMetal1", 559.28, 1608.36],
  ["TopMetal1", 634.88, 1608.36], ["TopMetal1", 710.48, 1608.36], ["TopMetal1", 786.08, 1608.36], ["TopMetal1", 861.68, 1608.36],
  ["TopMetal1", 937.28, 1608.36], ["TopMetal1", 1012.88, 1608.36], ["TopMetal1", 1088.48, 1608.36], ["TopMetal1", 1164.08, 1608.36],
  ["TopMetal1", 1239.68, 1608.36], ["TopMetal1", 1315.28, 1608.36], ["TopMetal1", 1390.88, 1608.36], ["TopMetal1", 1466.48, 1608.36],
  ["TopMetal1", 1542.08, 1608.36], ["TopMetal1", 1617.68, 1608.36], ["TopMetal1", 1693.28, 1608.36], ["TopMetal1", 1768.88, 1608.36],
  ["TopMetal1", 1844.48, 1608.36], ["TopMetal1", 1920.08, 1608.36], ["TopMetal1", 1995.68, 1608.36], ["TopMetal1", 2071.28, 1608.36],
  ["TopMetal1", 2146.88, 1608.36], ["TopMetal1", 2222.48, 1608.36], ["TopMetal1", 2298.08, 1608.36], ["TopMetal1", 2373.68, 1608.36],
  ["TopMetal1", 30.08, 1758.36], ["TopMetal1", 105.68, 1758.36], ["TopMetal1", 181.28, 1758.36], ["TopMetal1", 256.88, 1758.36],
  ["TopMetal1", 332.48, 1758.36], ["TopMetal1", 408.08, 1758.36], ["TopMetal1", 483.68, 1758.36], ["TopMetal1", 559.28, 1758.36],
  ["TopMetal1", 634.88, 1758.36], ["TopMetal1", 710.48, 1758.36], ["TopMetal1", 786.08, 1758.36], ["TopMetal1", 861.68, 1758.36],
  ["TopMetal1", 937.28, 1758.36], ["TopMetal1", 1012.88, 1758.36], ["TopMetal1", 1088.48, 1758.36], ["TopMetal1", 1164.08, 1758.36],
  ["TopMetal1", 1239.68, 1758.36], ["TopMetal1", 1315.28, 1758.36], ["TopMetal1", 1390.88, 1758.36], ["TopMetal1", 1466.48, 1758.36],
  ["TopMetal1", 1542.08, 1758.36], ["TopMetal1", 1617.68, 1758.36], ["TopMetal1", 1693.28, 1758.36], ["TopMetal1", 1768.88, 1758.36],
  ["TopMetal1", 1844.48, 1758.36], ["TopMetal1", 1920.08, 1758.36], ["TopMetal1", 1995.68, 1758.36], ["TopMetal1", 2071.28, 1758.36],
  ["TopMetal1", 2146.88, 1758.36], ["TopMetal1", 2222.48, 1758.36], ["TopMetal1", 2298.08, 1758.36], ["TopMetal1", 2373.68, 1758.36],
]
