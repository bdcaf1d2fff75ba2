# the 100 MHz speed grade, on the same layout as signoff/cpa_slice.toml
include = ["signoff/cpa_slice_100mhz.limits.toml", "signoff/cpa_slice.feed.toml"]
design = "design_100mhz.json"

[files]
synth = "build/syn/cpa_slice.v"
def = "build/flow/final/cpa_slice.def"
gds = "build/flow/final/cpa_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_100mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_100mhz.sdc"]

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
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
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
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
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
