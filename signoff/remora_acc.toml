include = "signoff/remora_acc.limits.toml"
design = "design.json"
patience = 4

# CI points slice_views at views written from the slice's global placement. slice_layout is the slice GDS that the
# top's own GDS merged, the ECO's result.
[vars]
slice_views = "build/remora_slice/base/views"
slice_layout = "build/remora_slice/base_eco/results/6_final.gds"

[files]
synth = "build/remora_acc/results/1_2_yosys.v"
odb = "build/remora_acc/results/6_final.odb"
gds = "build/remora_acc/results/6_final.gds"

# feed points on the M9 straps under each rail's bumps, from make acc-power-sources
[power]
sources.VDD = [
  ["M9", 7.940, 12.500], ["M9", 7.940, 62.500], ["M9", 7.940, 112.500], ["M9", 7.940, 162.500],
  ["M9", 7.940, 212.500], ["M9", 7.940, 262.500], ["M9", 18.740, 12.500], ["M9", 18.740, 62.500],
  ["M9", 18.740, 112.500], ["M9", 18.740, 162.500], ["M9", 18.740, 212.500], ["M9", 18.740, 262.500],
  ["M9", 61.940, 12.500], ["M9", 61.940, 62.500], ["M9", 61.940, 112.500], ["M9", 61.940, 162.500],
  ["M9", 61.940, 212.500], ["M9", 61.940, 262.500], ["M9", 105.140, 12.500], ["M9", 105.140, 62.500],
  ["M9", 105.140, 112.500], ["M9", 105.140, 162.500], ["M9", 105.140, 212.500], ["M9", 105.140, 262.500],
  ["M9", 115.940, 12.500], ["M9", 115.940, 62.500], ["M9", 115.940, 112.500], ["M9", 115.940, 162.500],
  ["M9", 115.940, 212.500], ["M9", 115.940, 262.500], ["M9", 159.140, 12.500], ["M9", 159.140, 62.500],
  ["M9", 159.140, 112.500], ["M9", 159.140, 162.500], ["M9", 159.140, 212.500], ["M9", 159.140, 262.500],
  ["M9", 169.940, 12.500], ["M9", 169.940, 62.500], ["M9", 169.940, 112.500], ["M9", 169.940, 162.500],
  ["M9", 169.940, 212.500], ["M9", 169.940, 262.500], ["M9", 213.140, 12.500], ["M9", 213.140, 62.500],
  ["M9", 213.140, 112.500], ["M9", 213.140, 162.500], ["M9", 213.140, 212.500], ["M9", 213.140, 262.500],
  ["M9", 256.340, 12.500], ["M9", 256.340, 62.500], ["M9", 256.340, 112.500], ["M9", 256.340, 162.500],
  ["M9", 256.340, 212.500], ["M9", 256.340, 262.500], ["M9", 267.140, 12.500], ["M9", 267.140, 62.500],
  ["M9", 267.140, 112.500], ["M9", 267.140, 162.500], ["M9", 267.140, 212.500], ["M9", 267.140, 262.500],
  ["M9", 310.340, 12.500], ["M9", 310.340, 62.500], ["M9", 310.340, 112.500], ["M9", 310.340, 162.500],
  ["M9", 310.340, 212.500], ["M9", 310.340, 262.500], ["M9", 364.340, 12.500], ["M9", 364.340, 62.500],
  ["M9", 364.340, 112.500], ["M9", 407.540, 12.500], ["M9", 407.540, 62.500], ["M9", 407.540, 112.500],
  ["M9", 418.340, 12.500], ["M9", 418.340, 62.500], ["M9", 418.340, 112.500], ["M9", 461.540, 12.500],
  ["M9", 461.540, 62.500], ["M9", 461.540, 112.500], ["M9", 504.740, 12.500], ["M9", 504.740, 62.500],
  ["M9", 504.740, 112.500], ["M9", 515.540, 12.500], ["M9", 515.540, 62.500], ["M9", 515.540, 112.500],
  ["M9", 558.740, 12.500], ["M9", 558.740, 62.500], ["M9", 558.740, 112.500], ["M9", 569.540, 12.500],
  ["M9", 569.540, 62.500], ["M9", 569.540, 112.500],
]
sources.VSS = [
  ["M9", 34.940, 37.500], ["M9", 34.940, 87.500], ["M9", 34.940, 137.500], ["M9", 34.940, 187.500],
  ["M9", 34.940, 237.500], ["M9", 88.940, 37.500], ["M9", 88.940, 87.500], ["M9", 88.940, 137.500],
  ["M9", 88.940, 187.500], ["M9", 88.940, 237.500], ["M9", 132.140, 37.500], ["M9", 132.140, 87.500],
  ["M9", 132.140, 137.500], ["M9", 132.140, 187.500], ["M9", 132.140, 237.500], ["M9", 142.940, 37.500],
  ["M9", 142.940, 87.500], ["M9", 142.940, 137.500], ["M9", 142.940, 187.500], ["M9", 142.940, 237.500],
  ["M9", 186.140, 37.500], ["M9", 186.140, 87.500], ["M9", 186.140, 137.500], ["M9", 186.140, 187.500],
  ["M9", 186.140, 237.500], ["M9", 240.140, 37.500], ["M9", 240.140, 87.500], ["M9", 240.140, 137.500],
  ["M9", 240.140, 187.500], ["M9", 240.140, 237.500], ["M9", 283.340, 37.500], ["M9", 283.340, 87.500],
  ["M9", 283.340, 137.500], ["M9", 283.340, 187.500], ["M9", 283.340, 237.500], ["M9", 294.140, 37.500],
  ["M9", 294.140, 87.500], ["M9", 294.140, 137.500], ["M9", 294.140, 187.500], ["M9", 294.140, 237.500],
  ["M9", 337.340, 37.500], ["M9", 337.340, 87.500], ["M9", 380.540, 37.500], ["M9", 380.540, 87.500],
  ["M9", 391.340, 37.500], ["M9", 391.340, 87.500], ["M9", 434.540, 37.500], ["M9", 434.540, 87.500],
  ["M9", 445.340, 37.500], ["M9", 445.340, 87.500], ["M9", 488.540, 37.500], ["M9", 488.540, 87.500],
  ["M9", 531.740, 37.500], ["M9", 531.740, 87.500], ["M9", 542.540, 37.500], ["M9", 542.540, 87.500],
]

[[macro]]
name = "remora_slice"
lef = "$slice_views/remora_slice.lef"
gds = "$slice_layout"
lib = { slow = "$slice_views/remora_slice_slow.lib", typical = "$slice_views/remora_slice_typical.lib", fast = "$slice_views/remora_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/remora_acc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/remora_acc.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched after global placement; the RTL ties scan_out[35:32] low and leaves scan_in[35:32] unread"

[[allow]]
what = "latch"
names = ["scan_lockup_35"]
reason = "lockup latch on clk between the clk and reg_clk flip-flops of chain 35, open while clk is low; scan_en = 0 leaves it without a load in functional operation"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset enters a two-stage synchronizer in each domain that uses it, for assertion and release (Remora-ACC interface, Resets)"

# register port into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_target.request_in"]
reason = "the registered rp_req enters u_request_sync, a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_target.write_in", "u_reg_target.address_in", "u_reg_target.write_data_in"]
to = ["u_reg_target.access_write", "u_reg_target.access_address", "u_reg_target.access_write_data"]
reason = "the host holds rp_write, rp_addr and rp_wdata while rp_req is high, and the access registers load them only on the start that follows the synchronized request"

# register port back to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_target.core_acknowledge"]
reason = "the acknowledge enters u_acknowledge_sync, a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_target.read_data"]
to = ["u_reg_target.rp_rdata"]
reason = "read_data is loaded on the core edge that raises the acknowledge and then held; rp_rdata takes it only on the first synchronized acknowledge"

# scan ports of the slices' chains
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in[31:0] pass straight to the slices' chain inputs, which reach only SI pins that scan_en = 0 holds off in functional operation"
