# Top level: what every configuration of it shares
related_clocks = [["clk", "reg_clk"]]
patience = 4

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Scan pins in functional mode: the chip holds them still, so a small
# outside delay is budgeted.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clock and reset pins in functional mode: the resets have their own bound.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every response is OKAY, and byte addresses are word aligned, as the
# register map states.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_resets.u_core_sync.stage1_q"]
reason = "the core reset pin is sampled by its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_resets.u_reg_sync.stage1_q"]
reason = "the register reset pin is sampled by its two-flop synchronizer on reg_clk"

# The slice's timing view has no arc for the slot bits that its slot format
# holds at 0 (bits 14 to 10 of each slot), so they read as asynchronous.
[[crossing]]
scheme = "static"
from = ["u_slice*.res_data"]
to = ["u_merge.east_data_q", "u_merge.west_data_q"]
reason = "bits 14 to 10 of every slot are constant 0 in the slice; the other bits are timed through the slice's view"
