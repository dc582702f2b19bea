# Port partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 2.0 }

[timing]
max_delay_ns = 0.88889

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.06656
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

# Outline at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12700
