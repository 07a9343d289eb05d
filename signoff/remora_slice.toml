include = "signoff/remora_slice.limits.toml"
design = "designs/remora_slice.json"

[files]
synth = "build/remora_slice/base/results/1_2_yosys.v"
odb = "build/remora_slice/signed/results/6_final.odb"
gds = "build/remora_slice/signed/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched by location after global placement, so the synthesized netlist has none"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice keeps test_mode in its port list so that all four slices and the top share one test interface, but only the top's reset synchronizers use it"

[[allow]]
what = "constant_output"
names = ["punt_data[55]", "punt_data[56]", "punt_data[57]", "punt_data[58]", "punt_data[59]", "punt_data[60]",
  "punt_data[61]", "punt_data[62]", "punt_data[63]", "res_result[29]", "res_result[30]", "res_result[31]"]
reason = "Remora-ACC interface, Result and Punt record: result bits 31:29 and punt record bits 63:55 and 127:112 are 0, so synthesis ties these beat bits low"

[[mode]]
name = "func"
sdc = ["flow/sdc/remora_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/remora_slice.sdc"]

# slice budgets, from the top's
# Data ports go straight to or from flip-flops, so the top keeps 70% of the
# cycle (784 ps) on them. "*" holds every other port, the reset and the chain
# ends among them, to at least 600 ps.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.784]
output_ns = [0.0, 0.784]

[[timing.port]]
name = "tbl_*"
modes = ["func"]
input_ns = [0.0, 0.784]

[[timing.port]]
name = "rbk_*"
modes = ["func"]
output_ns = [0.0, 0.784]

# res_ready and punt_ready act in the cycle in which they arrive. The top keeps
# its 450 ps result budget plus 250 ps for its port gate, the strip wire and the
# clock derates that the two levels do not share.
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.784]

[[timing.port]]
name = "punt_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.784]

# the top's testbench drives the slice as dut.u_slice0
[power]
workload = "test=workload"
