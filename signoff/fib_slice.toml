# fib_slice top: files and settings that follow the implementation
include = "signoff/fib_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/fib_slice/results/asap7/fib_slice/base/1_2_yosys.v"
odb = "build/flow/fib_slice/results/asap7/fib_slice/eco/6_final.odb"
gds = "build/flow/fib_slice/results/asap7/fib_slice/eco/6_final.gds"

# hardened partitions, from their own runs
[[macro]]
name = "fib_bank"
lef = "build/flow/fib_bank/views/fib_bank.lef"
gds = "build/flow/fib_bank/results/asap7/fib_bank/eco/6_final.gds"
lib = { slow = "build/flow/fib_bank/views/fib_bank_slow.lib", typical = "build/flow/fib_bank/views/fib_bank_typical.lib", fast = "build/flow/fib_bank/views/fib_bank_fast.lib" }

[[macro]]
name = "fib_engine"
lef = "build/flow/fib_engine/views/fib_engine.lef"
gds = "build/flow/fib_engine/results/asap7/fib_engine/eco/6_final.gds"
lib = { slow = "build/flow/fib_engine/views/fib_engine_slow.lib", typical = "build/flow/fib_engine/views/fib_engine_typical.lib", fast = "build/flow/fib_engine/views/fib_engine_fast.lib" }

# kit memories: the top's tables, and those inside the partitions
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# The kit's model of this register file has a port that its LEF lacks.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# reserved fields of the header and result formats (interface specification, header and result formats)
[[allow]]
what = "unread_input"
names = ["hdr_data[212]", "hdr_data[213]", "hdr_data[214]", "hdr_data[215]", "hdr_data[216]", "hdr_data[217]", "hdr_data[218]", "hdr_data[219]", "hdr_data[220]", "hdr_data[221]", "hdr_data[222]", "hdr_data[223]", "hdr_data[224]", "hdr_data[225]", "hdr_data[226]", "hdr_data[227]", "hdr_data[228]", "hdr_data[229]", "hdr_data[230]", "hdr_data[231]", "hdr_data[232]", "hdr_data[233]", "hdr_data[234]", "hdr_data[235]", "hdr_data[236]", "hdr_data[237]", "hdr_data[238]", "hdr_data[239]", "hdr_data[240]", "hdr_data[241]", "hdr_data[242]", "hdr_data[243]", "hdr_data[244]", "hdr_data[245]", "hdr_data[246]", "hdr_data[247]", "hdr_data[248]", "hdr_data[249]", "hdr_data[250]", "hdr_data[251]", "hdr_data[252]", "hdr_data[253]", "hdr_data[254]", "hdr_data[255]"]
reason = "header bits 255:212 are reserved; the ingress reads bits 211:0"

[[allow]]
what = "constant_output"
names = ["res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "result bits 63:60 are reserved and always 0"

[[mode]]
name = "func"
sdc = ["flow/constraints/fib_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fib_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the top's chains and the clock gates' test enables are added by the flow after synthesis"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.front_req"]
reason = "the front end's request level, synchronized into the core by the register core's fib_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_busy", "u_reg_core.core_ack"]
reason = "the core's busy and acknowledge levels, synchronized back into the front end by its fib_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.front_write", "u_reg_front.front_addr", "u_reg_front.front_wdata"]
reason = "held by the front end from before its request rises until the core's acknowledge returns; the core captures them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
reason = "held by the core while its acknowledge is high; the front end takes it when the synchronized acknowledge rises"

# resets: asserted asynchronously, released through a synchronizer in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins; each reaches only its own domain's fib_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "outside pins; the reset synchronizers are kept out of the scan chains, so shift leaves them as in functional mode"

# Feed points under the bump array: 50 um per rail, the VSS array offset by 25 um in x and y,
# 16 um pads, each feeding the M9 straps of its net beneath it (flow/slice/bumps.tcl).
[power]
mode = "func"
sources.VDD = [
  ["M9", 22.080, 25.000], ["M9", 22.080, 75.000], ["M9", 22.080, 125.000], ["M9", 22.080, 175.000],
  ["M9", 22.080, 225.000], ["M9", 82.080, 25.000], ["M9", 70.080, 25.000], ["M9", 82.080, 75.000],
  ["M9", 70.080, 75.000], ["M9", 82.080, 125.000], ["M9", 70.080, 125.000], ["M9", 82.080, 175.000],
  ["M9", 70.080, 175.000], ["M9", 82.080, 225.000], ["M9", 70.080, 225.000], ["M9", 130.080, 25.000],
  ["M9", 118.080, 25.000], ["M9", 130.080, 75.000], ["M9", 118.080, 75.000], ["M9", 130.080, 125.000],
  ["M9", 118.080, 125.000], ["M9", 130.080, 175.000], ["M9", 118.080, 175.000], ["M9", 130.080, 225.000],
  ["M9", 118.080, 225.000], ["M9", 178.080, 25.000], ["M9", 178.080, 75.000], ["M9", 178.080, 125.000],
  ["M9", 178.080, 175.000], ["M9", 178.080, 225.000], ["M9", 226.080, 25.000], ["M9", 226.080, 75.000],
  ["M9", 226.080, 125.000], ["M9", 226.080, 175.000], ["M9", 226.080, 225.000], ["M9", 274.080, 25.000],
  ["M9", 274.080, 75.000], ["M9", 274.080, 125.000], ["M9", 274.080, 175.000], ["M9", 274.080, 225.000],
  ["M9", 322.080, 25.000], ["M9", 322.080, 75.000], ["M9", 322.080, 125.000], ["M9", 322.080, 175.000],
  ["M9", 322.080, 225.000], ["M9", 382.080, 25.000], ["M9", 370.080, 25.000], ["M9", 382.080, 75.000],
  ["M9", 370.080, 75.000], ["M9", 382.080, 125.000], ["M9", 370.080, 125.000], ["M9", 382.080, 175.000],
  ["M9", 370.080, 175.000], ["M9", 382.080, 225.000], ["M9", 370.080, 225.000], ["M9", 430.080, 25.000],
  ["M9", 418.080, 25.000], ["M9", 430.080, 75.000], ["M9", 418.080, 75.000], ["M9", 430.080, 125.000],
  ["M9", 418.080, 125.000], ["M9", 430.080, 175.000], ["M9", 418.080, 175.000], ["M9", 430.080, 225.000],
  ["M9", 418.080, 225.000],
]
sources.VSS = [
  ["M9", 52.080, 50.000], ["M9", 52.080, 100.000], ["M9", 52.080, 150.000], ["M9", 52.080, 200.000],
  ["M9", 52.080, 250.000], ["M9", 100.080, 50.000], ["M9", 100.080, 100.000], ["M9", 100.080, 150.000],
  ["M9", 100.080, 200.000], ["M9", 100.080, 250.000], ["M9", 148.080, 50.000], ["M9", 148.080, 100.000],
  ["M9", 148.080, 150.000], ["M9", 148.080, 200.000], ["M9", 148.080, 250.000], ["M9", 196.080, 50.000],
  ["M9", 196.080, 100.000], ["M9", 196.080, 150.000], ["M9", 196.080, 200.000], ["M9", 196.080, 250.000],
  ["M9", 256.080, 50.000], ["M9", 244.080, 50.000], ["M9", 256.080, 100.000], ["M9", 244.080, 100.000],
  ["M9", 256.080, 150.000], ["M9", 244.080, 150.000], ["M9", 256.080, 200.000], ["M9", 244.080, 200.000],
  ["M9", 256.080, 250.000], ["M9", 244.080, 250.000], ["M9", 304.080, 50.000], ["M9", 292.080, 50.000],
  ["M9", 304.080, 100.000], ["M9", 292.080, 100.000], ["M9", 304.080, 150.000], ["M9", 292.080, 150.000],
  ["M9", 304.080, 200.000], ["M9", 292.080, 200.000], ["M9", 304.080, 250.000], ["M9", 292.080, 250.000],
  ["M9", 352.080, 50.000], ["M9", 352.080, 100.000], ["M9", 352.080, 150.000], ["M9", 352.080, 200.000],
  ["M9", 352.080, 250.000], ["M9", 400.080, 50.000], ["M9", 400.080, 100.000], ["M9", 400.080, 150.000],
  ["M9", 400.080, 200.000], ["M9", 400.080, 250.000],
]
