include = ["signoff/cpa_slice_eco.limits.toml", "signoff/cpa_slice.feed.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/syn/cpa_slice.v"
def = "build/eco/final/cpa_slice.def"
gds = "build/eco/final/cpa_slice.gds"

# route-10 as the base build writes it; only the new cones' cells are placed, and their nets routed
[frozen]
start = "build/flow/final/cpa_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_host_if._04564_", "u_host_if._05628_", "u_host_if._05632_", "u_host_if._05679_", "u_host_if._05680_",
  "u_host_if._07148_", "u_host_if._07406_", "u_host_if._07407_", "u_host_if._07408_", "u_host_if._07758_",
]
reason = "the gates of the four handshake state registers' old data cones, which drive nothing once the new cones take the data pins, are removed"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the flow writes run-time copies of the SRAM views: the LEF with the supply-ring obstruction opened where the
# corner stubs enter and with antenna gate area on the inputs, the Liberty with 0.1 ns in place of the 0.04 ns pin limit
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty sets 0.04 ns on address and mask pins, which no cell meets at the slow corner (a buf_16 alone gives 46 ps), so the run-time Liberty copy holds these pins to 0.1 ns, which a driver next to the pin meets"

[[timing.port]]
name = "*clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*rst_n"
driver = "sky130_fd_sc_hd__buf_4"

# scan ports in functional mode, where scan_en holds them out of every register path
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.25]
load_ff = 20

# scan shift at 20 MHz, with the functional interfaces held to their functional budgets
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 20

[[timing.port]]
name = "cnv_*"
modes = ["shift"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "tu_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "host_rx_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "host_tx_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_request_fifo.write_gray", "u_host_if.u_request_fifo.retire_gray", "u_host_if.u_response_fifo.write_gray", "u_host_if.u_response_fifo.retire_gray"]
reason = "Gray pointers of the request and response FIFOs, each bit through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_core_state.state", "u_host_if.u_host_state.state"]
reason = "link handshake states, which step through a Gray sequence, each bit through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.u_request_fifo.g_row[*].word", "u_host_if.u_response_fifo.g_row[*].word"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]", "u_host_if.u_host_reset.stage[1]"]
modes = ["func"]
reason = "each side's synchronized reset, passed through sync_2ff so that the other side knows it is out of reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "host_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives the asynchronous resets directly and holds them inactive while it shifts"

# clock insertion delay, from the statement of work (Targets)
[[goal]]
figure = "clock_latency_ns"
max = 3.5

# release 1.1: 15% below release 1.0.2's 120.35 mW on the bench workload (specification, Power of release 1.1)
[[goal]]
figure = "power_mw"
max = 102.2

# the ECO leaves the tree, hold and power of route-10 (run full-17: 2.876 ns, +0.061 ns, 91.233 mW) within 10 ps and 0.1 mW
[[goal]]
figure = "clock_latency_ns"
min = 2.866
max = 2.886

[[goal]]
figure = "hold_slack_ns"
min = 0.051
max = 0.071

[[goal]]
figure = "power_mw"
min = 91.13
max = 91.33
