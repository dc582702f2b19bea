# Retry buffer top sign-off
include = "signoff/bitonto_rrb.limits.toml"
design = "design.json"

[files]
synth = "build/bitonto_rrb/synth.v"
odb = "build/bitonto_rrb/final.odb"
gds = "build/bitonto_rrb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bitonto_rrb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bitonto_rrb_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rrb_port"
lef = "build/rrb_port/rrb_port.lef"
gds = "build/rrb_port/final.gds"
lib = { slow = "build/rrb_port/rrb_port_slow.lib", typical = "build/rrb_port/rrb_port_typical.lib", fast = "build/rrb_port/rrb_port_fast.lib" }

# Scan inputs in functional mode, where they reach only muxes that scan_en holds
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"

# Scan outputs in functional mode carry the last flop of a chain, which nothing samples
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 10

# In shift mode every data pin is timed on scan_clk
[[timing.port]]
name = ["ing0_*", "ing1_*", "ing2_*", "ing3_*", "egr0_*", "egr1_*", "egr2_*", "egr3_*", "rx0_*", "rx1_*", "rx2_*", "rx3_*", "axi_*", "cfg_sync", "core_rst_n", "cfg_rst_n", "rx_rst_n*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_rst_n", "cfg_rst_n", "rx_rst_n*", "test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins, asserted at once and released through rrb_reset_sync in the clock root"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds the resets during shift"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
modes = ["func"]
reason = "receive reset pins pass straight to the partitions, which synchronize them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

[power]
# Full-load power of one partition: 4 mW in its two descriptor macros and about 16 mW in some
# 24,000 cells at 1.125 GHz. This is an estimate until the partition's own run measures it.
macro_mw = { rrb_port = 20.0 }

# Bumps of 16 um on M9, whose straps run north to south. VDD and VSS columns alternate every 25 um
# from x = 20, so each rail has a column every 50 um. Along a column the pads repeat every 50 um
# over the partitions and the band, and every 25 um over the macro row (y 160 to 245). Each pad
# feeds its strap at its centre and 6 um either side.
sources.VDD = [
  ["M9", 20.0, 16.0], ["M9", 20.0, 22.0], ["M9", 20.0, 28.0],
  ["M9", 70.0, 16.0], ["M9", 70.0, 22.0], ["M9", 70.0, 28.0],
  ["M9", 120.0, 16.0], ["M9", 120.0, 22.0], ["M9", 120.0, 28.0],
  ["M9", 170.0, 16.0], ["M9", 170.0, 22.0], ["M9", 170.0, 28.0],
  ["M9", 220.0, 16.0], ["M9", 220.0, 22.0], ["M9", 220.0, 28.0],
  ["M9", 270.0, 16.0], ["M9", 270.0, 22.0], ["M9", 270.0, 28.0],
  ["M9", 320.0, 16.0], ["M9", 320.0, 22.0], ["M9", 320.0, 28.0],
  ["M9", 370.0, 16.0], ["M9", 370.0, 22.0], ["M9", 370.0, 28.0],
  ["M9", 420.0, 16.0], ["M9", 420.0, 22.0], ["M9", 420.0, 28.0],
  ["M9", 470.0, 16.0], ["M9", 470.0, 22.0], ["M9", 470.0, 28.0],
  ["M9", 20.0, 66.0], ["M9", 20.0, 72.0], ["M9", 20.0, 78.0],
  ["M9", 70.0, 66.0], ["M9", 70.0, 72.0], ["M9", 70.0, 78.0],
  ["M9", 120.0, 66.0], ["M9", 120.0, 72.0], ["M9", 120.0, 78.0],
  ["M9", 170.0, 66.0], ["M9", 170.0, 72.0], ["M9", 170.0, 78.0],
  ["M9", 220.0, 66.0], ["M9", 220.0, 72.0], ["M9", 220.0, 78.0],
  ["M9", 270.0, 66.0], ["M9", 270.0, 72.0], ["M9", 270.0, 78.0],
  ["M9", 320.0, 66.0], ["M9", 320.0, 72.0], ["M9", 320.0, 78.0],
  ["M9", 370.0, 66.0], ["M9", 370.0, 72.0], ["M9", 370.0, 78.0],
  ["M9", 420.0, 66.0], ["M9", 420.0, 72.0], ["M9", 420.0, 78.0],
  ["M9", 470.0, 66.0], ["M9", 470.0, 72.0], ["M9", 470.0, 78.0],
  ["M9", 20.0, 116.0], ["M9", 20.0, 122.0], ["M9", 20.0, 128.0],
  ["M9", 70.0, 116.0], ["M9", 70.0, 122.0], ["M9", 70.0, 128.0],
  ["M9", 120.0, 116.0], ["M9", 120.0, 122.0], ["M9", 120.0, 128.0],
  ["M9", 170.0, 116.0], ["M9", 170.0, 122.0], ["M9", 170.0, 128.0],
  ["M9", 220.0, 116.0], ["M9", 220.0, 122.0], ["M9", 220.0, 128.0],
  ["M9", 270.0, 116.0], ["M9", 270.0, 122.0], ["M9", 270.0, 128.0],
  ["M9", 320.0, 116.0], ["M9", 320.0, 122.0], ["M9", 320.0, 128.0],
  ["M9", 370.0, 116.0], ["M9", 370.0, 122.0], ["M9", 370.0, 128.0],
  ["M9", 420.0, 116.0], ["M9", 420.0, 122.0], ["M9", 420.0, 128.0],
  ["M9", 470.0, 116.0], ["M9", 470.0, 122.0], ["M9", 470.0, 128.0],
  ["M9", 20.0, 166.0], ["M9", 20.0, 172.0], ["M9", 20.0, 178.0],
  ["M9", 70.0, 166.0], ["M9", 70.0, 172.0], ["M9", 70.0, 178.0],
  ["M9", 120.0, 166.0], ["M9", 120.0, 172.0], ["M9", 120.0, 178.0],
  ["M9", 170.0, 166.0], ["M9", 170.0, 172.0], ["M9", 170.0, 178.0],
  ["M9", 220.0, 166.0], ["M9", 220.0, 172.0], ["M9", 220.0, 178.0],
  ["M9", 270.0, 166.0], ["M9", 270.0, 172.0], ["M9", 270.0, 178.0],
  ["M9", 320.0, 166.0], ["M9", 320.0, 172.0], ["M9", 320.0, 178.0],
  ["M9", 370.0, 166.0], ["M9", 370.0, 172.0], ["M9", 370.0, 178.0],
  ["M9", 420.0, 166.0], ["M9", 420.0, 172.0], ["M9", 420.0, 178.0],
  ["M9", 470.0, 166.0], ["M9", 470.0, 172.0], ["M9", 470.0, 178.0],
  ["M9", 20.0, 191.0], ["M9", 20.0, 197.0], ["M9", 20.0, 203.0],
  ["M9", 70.0, 191.0], ["M9", 70.0, 197.0], ["M9", 70.0, 203.0],
  ["M9", 120.0, 191.0], ["M9", 120.0, 197.0], ["M9", 120.0, 203.0],
  ["M9", 170.0, 191.0], ["M9", 170.0, 197.0], ["M9", 170.0, 203.0],
  ["M9", 220.0, 191.0], ["M9", 220.0, 197.0], ["M9", 220.0, 203.0],
  ["M9", 270.0, 191.0], ["M9", 270.0, 197.0], ["M9", 270.0, 203.0],
  ["M9", 320.0, 191.0], ["M9", 320.0, 197.0], ["M9", 320.0, 203.0],
  ["M9", 370.0, 191.0], ["M9", 370.0, 197.0], ["M9", 370.0, 203.0],
  ["M9", 420.0, 191.0], ["M9", 420.0, 197.0], ["M9", 420.0, 203.0],
  ["M9", 470.0, 191.0], ["M9", 470.0, 197.0], ["M9", 470.0, 203.0],
  ["M9", 20.0, 216.0], ["M9", 20.0, 222.0], ["M9", 20.0, 228.0],
  ["M9", 70.0, 216.0], ["M9", 70.0, 222.0], ["M9", 70.0, 228.0],
  ["M9", 120.0, 216.0], ["M9", 120.0, 222.0], ["M9", 120.0, 228.0],
  ["M9", 170.0, 216.0], ["M9", 170.0, 222.0], ["M9", 170.0, 228.0],
  ["M9", 220.0, 216.0], ["M9", 220.0, 222.0], ["M9", 220.0, 228.0],
  ["M9", 270.0, 216.0], ["M9", 270.0, 222.0], ["M9", 270.0, 228.0],
  ["M9", 320.0, 216.0], ["M9", 320.0, 222.0], ["M9", 320.0, 228.0],
  ["M9", 370.0, 216.0], ["M9", 370.0, 222.0], ["M9", 370.0, 228.0],
  ["M9", 420.0, 216.0], ["M9", 420.0, 222.0], ["M9", 420.0, 228.0],
  ["M9", 470.0, 216.0], ["M9", 470.0, 222.0], ["M9", 470.0, 228.0],
]
sources.VSS = [
  ["M9", 45.0, 16.0], ["M9", 45.0, 22.0], ["M9", 45.0, 28.0],
  ["M9", 95.0, 16.0], ["M9", 95.0, 22.0], ["M9", 95.0, 28.0],
  ["M9", 145.0, 16.0], ["M9", 145.0, 22.0], ["M9", 145.0, 28.0],
  ["M9", 195.0, 16.0], ["M9", 195.0, 22.0], ["M9", 195.0, 28.0],
  ["M9", 245.0, 16.0], ["M9", 245.0, 22.0], ["M9", 245.0, 28.0],
  ["M9", 295.0, 16.0], ["M9", 295.0, 22.0], ["M9", 295.0, 28.0],
  ["M9", 345.0, 16.0], ["M9", 345.0, 22.0], ["M9", 345.0, 28.0],
  ["M9", 395.0, 16.0], ["M9", 395.0, 22.0], ["M9", 395.0, 28.0],
  ["M9", 445.0, 16.0], ["M9", 445.0, 22.0], ["M9", 445.0, 28.0],
  ["M9", 45.0, 66.0], ["M9", 45.0, 72.0], ["M9", 45.0, 78.0],
  ["M9", 95.0, 66.0], ["M9", 95.0, 72.0], ["M9", 95.0, 78.0],
  ["M9", 145.0, 66.0], ["M9", 145.0, 72.0], ["M9", 145.0, 78.0],
  ["M9", 195.0, 66.0], ["M9", 195.0, 72.0], ["M9", 195.0, 78.0],
  ["M9", 245.0, 66.0], ["M9", 245.0, 72.0], ["M9", 245.0, 78.0],
  ["M9", 295.0, 66.0], ["M9", 295.0, 72.0], ["M9", 295.0, 78.0],
  ["M9", 345.0, 66.0], ["M9", 345.0, 72.0], ["M9", 345.0, 78.0],
  ["M9", 395.0, 66.0], ["M9", 395.0, 72.0], ["M9", 395.0, 78.0],
  ["M9", 445.0, 66.0], ["M9", 445.0, 72.0], ["M9", 445.0, 78.0],
  ["M9", 45.0, 116.0], ["M9", 45.0, 122.0], ["M9", 45.0, 128.0],
  ["M9", 95.0, 116.0], ["M9", 95.0, 122.0], ["M9", 95.0, 128.0],
  ["M9", 145.0, 116.0], ["M9", 145.0, 122.0], ["M9", 145.0, 128.0],
  ["M9", 195.0, 116.0], ["M9", 195.0, 122.0], ["M9", 195.0, 128.0],
  ["M9", 245.0, 116.0], ["M9", 245.0, 122.0], ["M9", 245.0, 128.0],
  ["M9", 295.0, 116.0], ["M9", 295.0, 122.0], ["M9", 295.0, 128.0],
  ["M9", 345.0, 116.0], ["M9", 345.0, 122.0], ["M9", 345.0, 128.0],
  ["M9", 395.0, 116.0], ["M9", 395.0, 122.0], ["M9", 395.0, 128.0],
  ["M9", 445.0, 116.0], ["M9", 445.0, 122.0], ["M9", 445.0, 128.0],
  ["M9", 45.0, 166.0], ["M9", 45.0, 172.0], ["M9", 45.0, 178.0],
  ["M9", 95.0, 166.0], ["M9", 95.0, 172.0], ["M9", 95.0, 178.0],
  ["M9", 145.0, 166.0], ["M9", 145.0, 172.0], ["M9", 145.0, 178.0],
  ["M9", 195.0, 166.0], ["M9", 195.0, 172.0], ["M9", 195.0, 178.0],
  ["M9", 245.0, 166.0], ["M9", 245.0, 172.0], ["M9", 245.0, 178.0],
  ["M9", 295.0, 166.0], ["M9", 295.0, 172.0], ["M9", 295.0, 178.0],
  ["M9", 345.0, 166.0], ["M9", 345.0, 172.0], ["M9", 345.0, 178.0],
  ["M9", 395.0, 166.0], ["M9", 395.0, 172.0], ["M9", 395.0, 178.0],
  ["M9", 445.0, 166.0], ["M9", 445.0, 172.0], ["M9", 445.0, 178.0],
  ["M9", 45.0, 191.0], ["M9", 45.0, 197.0], ["M9", 45.0, 203.0],
  ["M9", 95.0, 191.0], ["M9", 95.0, 197.0], ["M9", 95.0, 203.0],
  ["M9", 145.0, 191.0], ["M9", 145.0, 197.0], ["M9", 145.0, 203.0],
  ["M9", 195.0, 191.0], ["M9", 195.0, 197.0], ["M9", 195.0, 203.0],
  ["M9", 245.0, 191.0], ["M9", 245.0, 197.0], ["M9", 245.0, 203.0],
  ["M9", 295.0, 191.0], ["M9", 295.0, 197.0], ["M9", 295.0, 203.0],
  ["M9", 345.0, 191.0], ["M9", 345.0, 197.0], ["M9", 345.0, 203.0],
  ["M9", 395.0, 191.0], ["M9", 395.0, 197.0], ["M9", 395.0, 203.0],
  ["M9", 445.0, 191.0], ["M9", 445.0, 197.0], ["M9", 445.0, 203.0],
  ["M9", 45.0, 216.0], ["M9", 45.0, 222.0], ["M9", 45.0, 228.0],
  ["M9", 95.0, 216.0], ["M9", 95.0, 222.0], ["M9", 95.0, 228.0],
  ["M9", 145.0, 216.0], ["M9", 145.0, 222.0], ["M9", 145.0, 228.0],
  ["M9", 195.0, 216.0], ["M9", 195.0, 222.0], ["M9", 195.0, 228.0],
  ["M9", 245.0, 216.0], ["M9", 245.0, 222.0], ["M9", 245.0, 228.0],
  ["M9", 295.0, 216.0], ["M9", 295.0, 222.0], ["M9", 295.0, 228.0],
  ["M9", 345.0, 216.0], ["M9", 345.0, 222.0], ["M9", 345.0, 228.0],
  ["M9", 395.0, 216.0], ["M9", 395.0, 222.0], ["M9", 395.0, 228.0],
  ["M9", 445.0, 216.0], ["M9", 445.0, 222.0], ["M9", 445.0, 228.0],
]
