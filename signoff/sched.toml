include = "signoff/sched.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sched.v"
def = "build/flow/final/sched.def"
gds = "build/flow/final/sched.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_shift.sdc"]

# PORT BUDGETS NOT GIVEN BY THE LIMITS
[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["pm_ack", "pm_idle"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["req_*", "dfi*", "ntc*", "pm_*", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.v"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "reset from outside the block, asynchronous to clk, synchronized as data by reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
