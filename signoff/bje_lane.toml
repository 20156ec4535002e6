include = "signoff/bje_lane.limits.toml"
design = "designs/bje_lane.json"

[files]
synth = "build/lane/results/asap7/bje_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/bje_lane/base/6_final.odb"
gds = "build/lane/results/asap7/bje_lane/base/bje_lane.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# the lane alone, with its interface rules checked at its pins
[[extra_bench]]
top = "bje_lane_tb"
files = ["tb/bje_macro_fault_pkg.sv", "model/bje_model_pkg.sv", "tb/bje_tb_pkg.sv", "tb/bje_lane_checker.sv", "tb/bje_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

[[mode]]
name = "func"
sdc = ["flow/sdc/bje_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bje_lane_shift.sdc"]

# lane ports are registered at the pins and reach the top through one route register
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cmd_*", "credit_*", "res_*", "bist_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# crossings between clk and ring_clk, all in the lane's ring registers
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.snapshot_ack", "u_registers.snapshot_request"]
reason = "four-phase snapshot handshake, each direction through a two-stage bje_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_row_count", "u_registers.core_probe_count", "u_registers.core_pair_count"]
to = ["u_registers.ring_row_count", "u_registers.ring_probe_count", "u_registers.ring_pair_count"]
reason = "the core copy holds from its acknowledge until the next request, and the ring side loads it only on the synchronized acknowledge"
