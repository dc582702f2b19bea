# Retry buffer top: pool, crossbars, clock root and AXI4-Lite decoder
kind = "block"
kit = "asap7"
# Twice the top's own estimate of 50,000 cells, which counts the line data held in the
# bank write entries (66 lines, 16,896 flops) that the first estimate of 17,000 left out
cells = 100000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 8.0 }

[timing]
max_delay_ns = 0.88889

# Clocks: shift mode first, since the first matching entry binds
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.06656
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

# Clock ports, driven from the chip trunk and the receive PCS
[[timing.port]]
name = ["core_clk", "rx_clk*", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

# North: ingress streams and the divider phase
[[timing.port]]
name = ["ing0_*", "ing1_*", "ing2_*", "ing3_*", "cfg_sync"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# South: egress streams
[[timing.port]]
name = ["egr0_*", "egr1_*", "egr2_*", "egr3_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# South: receive streams, each on its own rx clock
[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# West: AXI4-Lite on cfg_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.880]
output_ns = [0.0, 0.880]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# West: scan chains on scan_clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_line_rate_permille"
min = 1000

[[goal]]
figure = "bench_nak_replay_cycles"
max = 13

# Outline at 52% starting utilization of the partitions
[[goal]]
figure = "die_area_um2"
max = 141540
