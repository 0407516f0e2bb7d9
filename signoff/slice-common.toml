# Slice partition: what every configuration of it shares
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# Derived port budget: the top level keeps 550 ps of the cycle for the spine,
# and its launch registers change an input no sooner than 40 ps after the
# slice's own edge, in either mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.040, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.040, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The scan inputs come from other chains and carry no such promise.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Bits 14 to 10 of every result slot are 0 in the slice's slot format; the
# result merge fills bits 12 to 10 with the slice number.
[[allow]]
what = "constant_output"
names = ["res_data[10]", "res_data[11]", "res_data[12]", "res_data[13]", "res_data[14]", "res_data[26]", "res_data[27]", "res_data[28]", "res_data[29]", "res_data[30]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[74]", "res_data[75]", "res_data[76]", "res_data[77]", "res_data[78]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]", "res_data[94]", "res_data[106]", "res_data[107]", "res_data[108]", "res_data[109]", "res_data[110]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]"]
reason = "slot bits 14 to 10 are zero in the slice's slot format"
