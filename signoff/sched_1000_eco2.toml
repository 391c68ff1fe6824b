include = "signoff/sched_1000.limits.toml"
design = "build/s1000_eco2/design.json"

[vars]
level = "build/s1000_eco2"

[files]
synth = "$level/flow/synth/sched.v"
def = "$level/flow/final/sched.def"
gds = "$level/flow/final/sched.gds"

# PLACE OF THE 800 MHZ BLOCK
# Laid out again from its sources with the grade's flow, it takes the place of the grade's
# layout in the floorplan above it, so die, pins, pin order and the M8 and M9 grid stay
# those of that layout, which are the 800 MHz block's.
[frozen]
start = "build/s1000/flow/final/sched.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M9", "M8"]

[[mode]]
name = "func"
sdc = ["constraints/sched_1000_func.sdc"]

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

# DIRECTED BENCHES
# The table-write bench with a held write that must wait for the notices of the reads
# ahead, and the bench of held writes behind a lone read or write, both strict.
[[extra_bench]]
top = "sched_mode_write_tb"
files = ["tests/bench/sched_mode_write_tb.sv", "$level/src/rtl/sim/fakeregfile_32x46.v", "$level/src/rtl/sim/ICGx4_ASAP7_75t_SL.v"]
plusargs = ["+lead=1 +strict", "+lead=0 +strict"]

[[extra_bench]]
top = "sched_held_write_tb"
files = ["tests/bench/sched_held_write_tb.sv", "$level/src/rtl/sim/fakeregfile_32x46.v", "$level/src/rtl/sim/ICGx4_ASAP7_75t_SL.v"]
plusargs = ["+strict"]

# The bench of bursts followed across swaps: a write's recovery across a re-time, a write
# from before the first of two swaps, and a write to the left table after its bursts.
[[extra_bench]]
top = "sched_swap_bursts_tb"
files = ["tests/bench/sched_swap_bursts_tb.sv", "$level/src/rtl/sim/fakeregfile_32x46.v", "$level/src/rtl/sim/ICGx4_ASAP7_75t_SL.v"]
plusargs = ["+period_ns=1.0"]

# The grade's second ECO against the 800 MHz second ECO's RTL, cycle for cycle at every
# port, under random traffic with refills from the SRAMs, table writes, mode changes and
# a reset.
[[extra_bench]]
top = "sched_lockstep_tb"
files = ["tests/bench/sched_lockstep_tb.sv", "$level/reference/eco_sched.sv", "$level/reference/eco_sched_channel.sv", "$level/reference/eco_sched_decode.sv", "$level/reference/eco_sched_picker.sv", "$level/reference/eco_sched_queue.sv", "$level/src/rtl/sim/fakeregfile_32x46.v", "$level/src/rtl/sim/ICGx4_ASAP7_75t_SL.v"]
plusargs = ["+seed=1", "+seed=2"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$level/src/rtl/sim/fakeregfile_32x46.v"]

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

[[allow]]
what = "constant_output"
names = ["dfi*_cmd[25]", "dfi*_cmd[26]", "dfi*_cmd[27]", "dfi*_cmd[28]", "dfi*_cmd[29]", "dfi*_cmd[30]", "dfi*_cmd[31]", "dfi*_cmd[32]", "dfi*_cmd[33]", "dfi*_cmd[34]", "dfi*_cmd[35]", "dfi*_cmd[36]", "dfi*_cmd[37]", "dfi*_cmd[38]", "dfi*_cmd[39]"]
reason = "DFI command bits 39 to 25 are zero in every command by the interface's encoding, kept on the port for the PHY's 40-bit command"

[[allow]]
what = "unread_input"
names = ["req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]"]
reason = "request bits 79 to 40 are ignored and bits 39 to 32 select the device above this block, by the interface's packet format"
