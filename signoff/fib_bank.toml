# fib_bank partition: files and settings that follow the implementation
include = "signoff/fib_bank.limits.toml"
design = "designs/fib_bank.json"

[files]
synth = "build/flow/fib_bank/results/asap7/fib_bank/base/1_2_yosys.v"
odb = "build/flow/fib_bank/results/asap7/fib_bank/eco/6_final.odb"
gds = "build/flow/fib_bank/results/asap7/fib_bank/eco/6_final.gds"

# The bank's own bench drives the ports in ways the engine's schedule never does
# (a full write buffer, every slot looked up, resets at every phase of an access).
[[extra_bench]]
top = "fib_bank_tb"
files = ["tb/bank/fib_bank_tb.sv"]
plusargs = ["+test=directed", "+test=buffer", "+test=reset", "+test=random +seed=1"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_2048x39"

# The kit's model of this register file has a port that its LEF lacks.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/fib_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fib_bank_shift.sdc"]

# Port budgets: 40% of the period outside, both sides registered, counted from the mean clock arrival.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.3556]
output_ns = [0.0, 0.3556]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the flow after synthesis"
