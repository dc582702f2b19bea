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

# Runs beyond the twelve of the design file. two_port_replay seed 1 underran with a
# caught-frame lead of 12 lines, and frame_mix holds short-frame mixes to line rate.
# The runs from long_frame_timeout on each hold one rule of the retry, replay, probe and
# egress logic that a run of the design file does not reach. queued_descriptors names
# frames whose descriptors waited two deep in a write queue, so that the replay takes their
# start lines from the macro. ready_at_core_reset and axi_at_resets hold channels valid
# across the resets, probe_after_stop stops a port with a probe held at the pins, and
# ack_during_replay_timeout leaves nothing unacknowledged while a replay runs.
[[extra_bench]]
top = "rrb_tb"
files = ["rtl/rrb_sram_256x256.sv", "rtl/rrb_clock_mux.sv", "rtl/rrb_clock_root.sv", "rtl/rrb_bank.sv", "rtl/rrb_pair_return.sv", "rtl/rrb_bank_pair.sv", "rtl/rrb_pool_column.sv", "rtl/rrb_pool_bus.sv", "rtl/rrb_axi_lite.sv", "rtl/rrb_csr.sv", "rtl/bitonto_rrb.sv", "tb/rrb_ref_model.sv", "tb/rrb_tb.sv"]
plusargs = ["+test=two_port_replay +seed=1", "+test=frame_mix +seed=13",
            "+test=long_frame_timeout +seed=13",
            "+test=nak_next_sequence +seed=14",
            "+test=nak_arriving_frame +seed=15",
            "+test=one_line_rewind +seed=16",
            "+test=stop_at_echo +seed=17",
            "+test=long_timeout +seed=18",
            "+test=echo_pair +seed=19",
            "+test=probe_rewind +seed=20",
            "+test=start_probe_wait +seed=21",
            "+test=unsent_nak +seed=1",
            "+test=queued_descriptors +seed=25",
            "+test=ready_at_core_reset +seed=26",
            "+test=axi_at_resets +seed=27",
            "+test=probe_after_stop +seed=28",
            "+test=ack_during_replay_timeout +seed=29"]

# Partition budgets, derived from the top's in the two SDC files
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.030, 0.550]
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
input_ns = [0.010, 0.444]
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
name = ["scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 10

# The receive chain ends on a lockup latch that opens half a receive period after the edge
[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

# In shift mode every data pin is timed on scan_clk, with the functional minimum delays
[[timing.port]]
name = ["ing_*"]
modes = ["shift"]
input_ns = [0.030, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pw_*", "pr_*", "csr_*", "port_enable", "core_rst_n"]
modes = ["shift"]
input_ns = [0.010, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["egr_*", "rx_valid", "rx_data", "rx_rst_n", "scan_in", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The receive chain's lockup latch launches half a scan period after the edge
[[timing.port]]
name = ["scan_out[0]"]
modes = ["shift"]
output_ns = [0.0, 4.5]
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
from = ["*u_fifo.u_write_pointer_sync.d[*", "*u_fifo.read_gray[*", "*u_fifo.read_bin[3]_reg"]
reason = "Gray pointers of the receive FIFO. Synthesis names the write pointer after the synchronizer's input, and merges the read pointer's top Gray bit with the equal binary bit"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.u_write_request_sync.d_reg", "*u_fifo.u_write_ack_sync.d_reg", "*u_fifo.read_request_reg", "*u_fifo.read_ack_reg"]
reason = "reset handshake of the receive FIFO, levels held until the other side answers. Synthesis names the write side's registers after the synchronizers' inputs"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

# Receive status toward the registers
[[crossing]]
scheme = "synchroniser"
from = ["*drop_gray[*", "*drop_count[15]_reg"]
reason = "RX_DROPPED count, Gray coded in the receive domain. Synthesis merges the top Gray bit with the equal binary bit"

[[crossing]]
scheme = "synchroniser"
from = ["*reset_flag_reg"]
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

# Input bits that carry nothing for the partition
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "register accesses are whole words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the partition's writable registers are 16 bits wide at most, and the upper bits are ignored on write"

[[allow]]
what = "unread_input"
names = ["rx_data[17]", "rx_data[18]", "rx_data[19]", "rx_data[20]", "rx_data[21]", "rx_data[22]", "rx_data[23]", "rx_data[24]", "rx_data[25]", "rx_data[26]", "rx_data[27]", "rx_data[28]", "rx_data[29]", "rx_data[30]", "rx_data[31]", "rx_data[44]", "rx_data[45]", "rx_data[46]", "rx_data[47]", "rx_data[48]", "rx_data[49]", "rx_data[50]", "rx_data[51]", "rx_data[52]", "rx_data[53]", "rx_data[54]", "rx_data[55]", "rx_data[56]", "rx_data[57]", "rx_data[58]", "rx_data[59]"]
reason = "bits of a receive word that no word type defines (the receive word table of the interface document)"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch ending the receive chain ahead of scan_out[0], inserted at stitching"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"
