# Port partition sign-off
include = "signoff/rrb_port.limits.toml"
design = "designs/rrb_port.json"

[files]
synth = "build/rrb_port/synth.v"
odb = "build/rrb_port/final.odb"
gds = "build/rrb_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrb_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrb_port_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# The partition is tested where it stands, so the bench builds the pool too
[[macro]]
name = "fakeram7_256x256"

# Partition budgets, derived from the top's in the two SDC files
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rx_valid", "rx_data"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pw_*", "pr_*", "csr_*", "port_enable", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan inputs in functional mode, where they reach only muxes that scan_en holds
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 10

# In shift mode every data pin is timed on scan_clk
[[timing.port]]
name = ["ing_*", "egr_*", "rx_valid", "rx_data", "rx_rst_n", "pw_*", "pr_*", "csr_*", "port_enable", "core_rst_n", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_clk", "rx_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["rx_rst_n", "test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# Receive FIFO
[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.write_gray", "*u_fifo.read_gray"]
reason = "Gray pointers of the receive FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.write_request", "*u_fifo.write_ack", "*u_fifo.read_request", "*u_fifo.read_ack"]
reason = "reset handshake of the receive FIFO, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

# Receive status toward the registers
[[crossing]]
scheme = "synchroniser"
from = ["*drop_gray"]
reason = "RX_DROPPED count, Gray coded in the receive domain"

[[crossing]]
scheme = "synchroniser"
from = ["*reset_flag"]
reason = "receive side in reset, a level held for the whole reset"

# Resets
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "receive reset pin, asserted at once and released through rrb_reset_sync"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds the reset during shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"
