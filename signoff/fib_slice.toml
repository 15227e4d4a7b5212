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
# 16 um pads, each feeding the M9 straps of its net beneath it every 4 um along the pad
# (written by make slice-power-sources: flow/slice/bumps.tcl and scripts/power_sources.py).
[power]
mode = "func"
sources.VDD = [
  ["M9", 22.080, 17.000], ["M9", 22.080, 21.000], ["M9", 22.080, 25.000], ["M9", 22.080, 29.000],
  ["M9", 22.080, 33.000], ["M9", 22.080, 67.000], ["M9", 22.080, 71.000], ["M9", 22.080, 75.000],
  ["M9", 22.080, 79.000], ["M9", 22.080, 83.000], ["M9", 22.080, 117.000], ["M9", 22.080, 121.000],
  ["M9", 22.080, 125.000], ["M9", 22.080, 129.000], ["M9", 22.080, 133.000], ["M9", 22.080, 167.000],
  ["M9", 22.080, 171.000], ["M9", 22.080, 175.000], ["M9", 22.080, 179.000], ["M9", 22.080, 183.000],
  ["M9", 22.080, 217.000], ["M9", 22.080, 221.000], ["M9", 22.080, 225.000], ["M9", 22.080, 229.000],
  ["M9", 22.080, 233.000], ["M9", 82.080, 17.000], ["M9", 82.080, 21.000], ["M9", 82.080, 25.000],
  ["M9", 82.080, 29.000], ["M9", 82.080, 33.000], ["M9", 70.080, 17.000], ["M9", 70.080, 21.000],
  ["M9", 70.080, 25.000], ["M9", 70.080, 29.000], ["M9", 70.080, 33.000], ["M9", 82.080, 67.000],
  ["M9", 82.080, 71.000], ["M9", 82.080, 75.000], ["M9", 82.080, 79.000], ["M9", 82.080, 83.000],
  ["M9", 70.080, 67.000], ["M9", 70.080, 71.000], ["M9", 70.080, 75.000], ["M9", 70.080, 79.000],
  ["M9", 70.080, 83.000], ["M9", 82.080, 117.000], ["M9", 82.080, 121.000], ["M9", 82.080, 125.000],
  ["M9", 82.080, 129.000], ["M9", 82.080, 133.000], ["M9", 70.080, 117.000], ["M9", 70.080, 121.000],
  ["M9", 70.080, 125.000], ["M9", 70.080, 129.000], ["M9", 70.080, 133.000], ["M9", 82.080, 167.000],
  ["M9", 82.080, 171.000], ["M9", 82.080, 175.000], ["M9", 82.080, 179.000], ["M9", 82.080, 183.000],
  ["M9", 70.080, 167.000], ["M9", 70.080, 171.000], ["M9", 70.080, 175.000], ["M9", 70.080, 179.000],
  ["M9", 70.080, 183.000], ["M9", 82.080, 217.000], ["M9", 82.080, 221.000], ["M9", 82.080, 225.000],
  ["M9", 82.080, 229.000], ["M9", 82.080, 233.000], ["M9", 70.080, 217.000], ["M9", 70.080, 221.000],
  ["M9", 70.080, 225.000], ["M9", 70.080, 229.000], ["M9", 70.080, 233.000], ["M9", 130.080, 17.000],
  ["M9", 130.080, 21.000], ["M9", 130.080, 25.000], ["M9", 130.080, 29.000], ["M9", 130.080, 33.000],
  ["M9", 118.080, 17.000], ["M9", 118.080, 21.000], ["M9", 118.080, 25.000], ["M9", 118.080, 29.000],
  ["M9", 118.080, 33.000], ["M9", 130.080, 67.000], ["M9", 130.080, 71.000], ["M9", 130.080, 75.000],
  ["M9", 130.080, 79.000], ["M9", 130.080, 83.000], ["M9", 118.080, 67.000], ["M9", 118.080, 71.000],
  ["M9", 118.080, 75.000], ["M9", 118.080, 79.000], ["M9", 118.080, 83.000], ["M9", 130.080, 117.000],
  ["M9", 130.080, 121.000], ["M9", 130.080, 125.000], ["M9", 130.080, 129.000], ["M9", 130.080, 133.000],
  ["M9", 118.080, 117.000], ["M9", 118.080, 121.000], ["M9", 118.080, 125.000], ["M9", 118.080, 129.000],
  ["M9", 118.080, 133.000], ["M9", 130.080, 167.000], ["M9", 130.080, 171.000], ["M9", 130.080, 175.000],
  ["M9", 130.080, 179.000], ["M9", 130.080, 183.000], ["M9", 118.080, 167.000], ["M9", 118.080, 171.000],
  ["M9", 118.080, 175.000], ["M9", 118.080, 179.000], ["M9", 118.080, 183.000], ["M9", 130.080, 217.000],
  ["M9", 130.080, 221.000], ["M9", 130.080, 225.000], ["M9", 130.080, 229.000], ["M9", 130.080, 233.000],
  ["M9", 118.080, 217.000], ["M9", 118.080, 221.000], ["M9", 118.080, 225.000], ["M9", 118.080, 229.000],
  ["M9", 118.080, 233.000], ["M9", 178.080, 17.000], ["M9", 178.080, 21.000], ["M9", 178.080, 25.000],
  ["M9", 178.080, 29.000], ["M9", 178.080, 33.000], ["M9", 178.080, 67.000], ["M9", 178.080, 71.000],
  ["M9", 178.080, 75.000], ["M9", 178.080, 79.000], ["M9", 178.080, 83.000], ["M9", 178.080, 117.000],
  ["M9", 178.080, 121.000], ["M9", 178.080, 125.000], ["M9", 178.080, 129.000], ["M9", 178.080, 133.000],
  ["M9", 178.080, 167.000], ["M9", 178.080, 171.000], ["M9", 178.080, 175.000], ["M9", 178.080, 179.000],
  ["M9", 178.080, 183.000], ["M9", 178.080, 217.000], ["M9", 178.080, 221.000], ["M9", 178.080, 225.000],
  ["M9", 178.080, 229.000], ["M9", 178.080, 233.000], ["M9", 226.080, 17.000], ["M9", 226.080, 21.000],
  ["M9", 226.080, 25.000], ["M9", 226.080, 29.000], ["M9", 226.080, 33.000], ["M9", 226.080, 67.000],
  ["M9", 226.080, 71.000], ["M9", 226.080, 75.000], ["M9", 226.080, 79.000], ["M9", 226.080, 83.000],
  ["M9", 226.080, 117.000], ["M9", 226.080, 121.000], ["M9", 226.080, 125.000], ["M9", 226.080, 129.000],
  ["M9", 226.080, 133.000], ["M9", 226.080, 167.000], ["M9", 226.080, 171.000], ["M9", 226.080, 175.000],
  ["M9", 226.080, 179.000], ["M9", 226.080, 183.000], ["M9", 226.080, 217.000], ["M9", 226.080, 221.000],
  ["M9", 226.080, 225.000], ["M9", 226.080, 229.000], ["M9", 226.080, 233.000], ["M9", 274.080, 17.000],
  ["M9", 274.080, 21.000], ["M9", 274.080, 25.000], ["M9", 274.080, 29.000], ["M9", 274.080, 33.000],
  ["M9", 274.080, 67.000], ["M9", 274.080, 71.000], ["M9", 274.080, 75.000], ["M9", 274.080, 79.000],
  ["M9", 274.080, 83.000], ["M9", 274.080, 117.000], ["M9", 274.080, 121.000], ["M9", 274.080, 125.000],
  ["M9", 274.080, 129.000], ["M9", 274.080, 133.000], ["M9", 274.080, 167.000], ["M9", 274.080, 171.000],
  ["M9", 274.080, 175.000], ["M9", 274.080, 179.000], ["M9", 274.080, 183.000], ["M9", 274.080, 217.000],
  ["M9", 274.080, 221.000], ["M9", 274.080, 225.000], ["M9", 274.080, 229.000], ["M9", 274.080, 233.000],
  ["M9", 322.080, 17.000], ["M9", 322.080, 21.000], ["M9", 322.080, 25.000], ["M9", 322.080, 29.000],
  ["M9", 322.080, 33.000], ["M9", 322.080, 67.000], ["M9", 322.080, 71.000], ["M9", 322.080, 75.000],
  ["M9", 322.080, 79.000], ["M9", 322.080, 83.000], ["M9", 322.080, 117.000], ["M9", 322.080, 121.000],
  ["M9", 322.080, 125.000], ["M9", 322.080, 129.000], ["M9", 322.080, 133.000], ["M9", 322.080, 167.000],
  ["M9", 322.080, 171.000], ["M9", 322.080, 175.000], ["M9", 322.080, 179.000], ["M9", 322.080, 183.000],
  ["M9", 322.080, 217.000], ["M9", 322.080, 221.000], ["M9", 322.080, 225.000], ["M9", 322.080, 229.000],
  ["M9", 322.080, 233.000], ["M9", 382.080, 17.000], ["M9", 382.080, 21.000], ["M9", 382.080, 25.000],
  ["M9", 382.080, 29.000], ["M9", 382.080, 33.000], ["M9", 370.080, 17.000], ["M9", 370.080, 21.000],
  ["M9", 370.080, 25.000], ["M9", 370.080, 29.000], ["M9", 370.080, 33.000], ["M9", 382.080, 67.000],
  ["M9", 382.080, 71.000], ["M9", 382.080, 75.000], ["M9", 382.080, 79.000], ["M9", 382.080, 83.000],
  ["M9", 370.080, 67.000], ["M9", 370.080, 71.000], ["M9", 370.080, 75.000], ["M9", 370.080, 79.000],
  ["M9", 370.080, 83.000], ["M9", 382.080, 117.000], ["M9", 382.080, 121.000], ["M9", 382.080, 125.000],
  ["M9", 382.080, 129.000], ["M9", 382.080, 133.000], ["M9", 370.080, 117.000], ["M9", 370.080, 121.000],
  ["M9", 370.080, 125.000], ["M9", 370.080, 129.000], ["M9", 370.080, 133.000], ["M9", 382.080, 167.000],
  ["M9", 382.080, 171.000], ["M9", 382.080, 175.000], ["M9", 382.080, 179.000], ["M9", 382.080, 183.000],
  ["M9", 370.080, 167.000], ["M9", 370.080, 171.000], ["M9", 370.080, 175.000], ["M9", 370.080, 179.000],
  ["M9", 370.080, 183.000], ["M9", 382.080, 217.000], ["M9", 382.080, 221.000], ["M9", 382.080, 225.000],
  ["M9", 382.080, 229.000], ["M9", 382.080, 233.000], ["M9", 370.080, 217.000], ["M9", 370.080, 221.000],
  ["M9", 370.080, 225.000], ["M9", 370.080, 229.000], ["M9", 370.080, 233.000], ["M9", 430.080, 17.000],
  ["M9", 430.080, 21.000], ["M9", 430.080, 25.000], ["M9", 430.080, 29.000], ["M9", 430.080, 33.000],
  ["M9", 418.080, 17.000], ["M9", 418.080, 21.000], ["M9", 418.080, 25.000], ["M9", 418.080, 29.000],
  ["M9", 418.080, 33.000], ["M9", 430.080, 67.000], ["M9", 430.080, 71.000], ["M9", 430.080, 75.000],
  ["M9", 430.080, 79.000], ["M9", 430.080, 83.000], ["M9", 418.080, 67.000], ["M9", 418.080, 71.000],
  ["M9", 418.080, 75.000], ["M9", 418.080, 79.000], ["M9", 418.080, 83.000], ["M9", 430.080, 117.000],
  ["M9", 430.080, 121.000], ["M9", 430.080, 125.000], ["M9", 430.080, 129.000], ["M9", 430.080, 133.000],
  ["M9", 418.080, 117.000], ["M9", 418.080, 121.000], ["M9", 418.080, 125.000], ["M9", 418.080, 129.000],
  ["M9", 418.080, 133.000], ["M9", 430.080, 167.000], ["M9", 430.080, 171.000], ["M9", 430.080, 175.000],
  ["M9", 430.080, 179.000], ["M9", 430.080, 183.000], ["M9", 418.080, 167.000], ["M9", 418.080, 171.000],
  ["M9", 418.080, 175.000], ["M9", 418.080, 179.000], ["M9", 418.080, 183.000], ["M9", 430.080, 217.000],
  ["M9", 430.080, 221.000], ["M9", 430.080, 225.000], ["M9", 430.080, 229.000], ["M9", 430.080, 233.000],
  ["M9", 418.080, 217.000], ["M9", 418.080, 221.000], ["M9", 418.080, 225.000], ["M9", 418.080, 229.000],
  ["M9", 418.080, 233.000],
]
sources.VSS = [
  ["M9", 52.080, 42.000], ["M9", 52.080, 46.000], ["M9", 52.080, 50.000], ["M9", 52.080, 54.000],
  ["M9", 52.080, 58.000], ["M9", 52.080, 92.000], ["M9", 52.080, 96.000], ["M9", 52.080, 100.000],
  ["M9", 52.080, 104.000], ["M9", 52.080, 108.000], ["M9", 52.080, 142.000], ["M9", 52.080, 146.000],
  ["M9", 52.080, 150.000], ["M9", 52.080, 154.000], ["M9", 52.080, 158.000], ["M9", 52.080, 192.000],
  ["M9", 52.080, 196.000], ["M9", 52.080, 200.000], ["M9", 52.080, 204.000], ["M9", 52.080, 208.000],
  ["M9", 52.080, 242.000], ["M9", 52.080, 246.000], ["M9", 52.080, 250.000], ["M9", 52.080, 254.000],
  ["M9", 52.080, 258.000], ["M9", 100.080, 42.000], ["M9", 100.080, 46.000], ["M9", 100.080, 50.000],
  ["M9", 100.080, 54.000], ["M9", 100.080, 58.000], ["M9", 100.080, 92.000], ["M9", 100.080, 96.000],
  ["M9", 100.080, 100.000], ["M9", 100.080, 104.000], ["M9", 100.080, 108.000], ["M9", 100.080, 142.000],
  ["M9", 100.080, 146.000], ["M9", 100.080, 150.000], ["M9", 100.080, 154.000], ["M9", 100.080, 158.000],
  ["M9", 100.080, 192.000], ["M9", 100.080, 196.000], ["M9", 100.080, 200.000], ["M9", 100.080, 204.000],
  ["M9", 100.080, 208.000], ["M9", 100.080, 242.000], ["M9", 100.080, 246.000], ["M9", 100.080, 250.000],
  ["M9", 100.080, 254.000], ["M9", 100.080, 258.000], ["M9", 148.080, 42.000], ["M9", 148.080, 46.000],
  ["M9", 148.080, 50.000], ["M9", 148.080, 54.000], ["M9", 148.080, 58.000], ["M9", 148.080, 92.000],
  ["M9", 148.080, 96.000], ["M9", 148.080, 100.000], ["M9", 148.080, 104.000], ["M9", 148.080, 108.000],
  ["M9", 148.080, 142.000], ["M9", 148.080, 146.000], ["M9", 148.080, 150.000], ["M9", 148.080, 154.000],
  ["M9", 148.080, 158.000], ["M9", 148.080, 192.000], ["M9", 148.080, 196.000], ["M9", 148.080, 200.000],
  ["M9", 148.080, 204.000], ["M9", 148.080, 208.000], ["M9", 148.080, 242.000], ["M9", 148.080, 246.000],
  ["M9", 148.080, 250.000], ["M9", 148.080, 254.000], ["M9", 148.080, 258.000], ["M9", 196.080, 42.000],
  ["M9", 196.080, 46.000], ["M9", 196.080, 50.000], ["M9", 196.080, 54.000], ["M9", 196.080, 58.000],
  ["M9", 196.080, 92.000], ["M9", 196.080, 96.000], ["M9", 196.080, 100.000], ["M9", 196.080, 104.000],
  ["M9", 196.080, 108.000], ["M9", 196.080, 142.000], ["M9", 196.080, 146.000], ["M9", 196.080, 150.000],
  ["M9", 196.080, 154.000], ["M9", 196.080, 158.000], ["M9", 196.080, 192.000], ["M9", 196.080, 196.000],
  ["M9", 196.080, 200.000], ["M9", 196.080, 204.000], ["M9", 196.080, 208.000], ["M9", 196.080, 242.000],
  ["M9", 196.080, 246.000], ["M9", 196.080, 250.000], ["M9", 196.080, 254.000], ["M9", 196.080, 258.000],
  ["M9", 256.080, 42.000], ["M9", 256.080, 46.000], ["M9", 256.080, 50.000], ["M9", 256.080, 54.000],
  ["M9", 256.080, 58.000], ["M9", 244.080, 42.000], ["M9", 244.080, 46.000], ["M9", 244.080, 50.000],
  ["M9", 244.080, 54.000], ["M9", 244.080, 58.000], ["M9", 256.080, 92.000], ["M9", 256.080, 96.000],
  ["M9", 256.080, 100.000], ["M9", 256.080, 104.000], ["M9", 256.080, 108.000], ["M9", 244.080, 92.000],
  ["M9", 244.080, 96.000], ["M9", 244.080, 100.000], ["M9", 244.080, 104.000], ["M9", 244.080, 108.000],
  ["M9", 256.080, 142.000], ["M9", 256.080, 146.000], ["M9", 256.080, 150.000], ["M9", 256.080, 154.000],
  ["M9", 256.080, 158.000], ["M9", 244.080, 142.000], ["M9", 244.080, 146.000], ["M9", 244.080, 150.000],
  ["M9", 244.080, 154.000], ["M9", 244.080, 158.000], ["M9", 256.080, 192.000], ["M9", 256.080, 196.000],
  ["M9", 256.080, 200.000], ["M9", 256.080, 204.000], ["M9", 256.080, 208.000], ["M9", 244.080, 192.000],
  ["M9", 244.080, 196.000], ["M9", 244.080, 200.000], ["M9", 244.080, 204.000], ["M9", 244.080, 208.000],
  ["M9", 256.080, 242.000], ["M9", 256.080, 246.000], ["M9", 256.080, 250.000], ["M9", 256.080, 254.000],
  ["M9", 256.080, 258.000], ["M9", 244.080, 242.000], ["M9", 244.080, 246.000], ["M9", 244.080, 250.000],
  ["M9", 244.080, 254.000], ["M9", 244.080, 258.000], ["M9", 304.080, 42.000], ["M9", 304.080, 46.000],
  ["M9", 304.080, 50.000], ["M9", 304.080, 54.000], ["M9", 304.080, 58.000], ["M9", 292.080, 42.000],
  ["M9", 292.080, 46.000], ["M9", 292.080, 50.000], ["M9", 292.080, 54.000], ["M9", 292.080, 58.000],
  ["M9", 304.080, 92.000], ["M9", 304.080, 96.000], ["M9", 304.080, 100.000], ["M9", 304.080, 104.000],
  ["M9", 304.080, 108.000], ["M9", 292.080, 92.000], ["M9", 292.080, 96.000], ["M9", 292.080, 100.000],
  ["M9", 292.080, 104.000], ["M9", 292.080, 108.000], ["M9", 304.080, 142.000], ["M9", 304.080, 146.000],
  ["M9", 304.080, 150.000], ["M9", 304.080, 154.000], ["M9", 304.080, 158.000], ["M9", 292.080, 142.000],
  ["M9", 292.080, 146.000], ["M9", 292.080, 150.000], ["M9", 292.080, 154.000], ["M9", 292.080, 158.000],
  ["M9", 304.080, 192.000], ["M9", 304.080, 196.000], ["M9", 304.080, 200.000], ["M9", 304.080, 204.000],
  ["M9", 304.080, 208.000], ["M9", 292.080, 192.000], ["M9", 292.080, 196.000], ["M9", 292.080, 200.000],
  ["M9", 292.080, 204.000], ["M9", 292.080, 208.000], ["M9", 304.080, 242.000], ["M9", 304.080, 246.000],
  ["M9", 304.080, 250.000], ["M9", 304.080, 254.000], ["M9", 304.080, 258.000], ["M9", 292.080, 242.000],
  ["M9", 292.080, 246.000], ["M9", 292.080, 250.000], ["M9", 292.080, 254.000], ["M9", 292.080, 258.000],
  ["M9", 352.080, 42.000], ["M9", 352.080, 46.000], ["M9", 352.080, 50.000], ["M9", 352.080, 54.000],
  ["M9", 352.080, 58.000], ["M9", 352.080, 92.000], ["M9", 352.080, 96.000], ["M9", 352.080, 100.000],
  ["M9", 352.080, 104.000], ["M9", 352.080, 108.000], ["M9", 352.080, 142.000], ["M9", 352.080, 146.000],
  ["M9", 352.080, 150.000], ["M9", 352.080, 154.000], ["M9", 352.080, 158.000], ["M9", 352.080, 192.000],
  ["M9", 352.080, 196.000], ["M9", 352.080, 200.000], ["M9", 352.080, 204.000], ["M9", 352.080, 208.000],
  ["M9", 352.080, 242.000], ["M9", 352.080, 246.000], ["M9", 352.080, 250.000], ["M9", 352.080, 254.000],
  ["M9", 352.080, 258.000], ["M9", 400.080, 42.000], ["M9", 400.080, 46.000], ["M9", 400.080, 50.000],
  ["M9", 400.080, 54.000], ["M9", 400.080, 58.000], ["M9", 400.080, 92.000], ["M9", 400.080, 96.000],
  ["M9", 400.080, 100.000], ["M9", 400.080, 104.000], ["M9", 400.080, 108.000], ["M9", 400.080, 142.000],
  ["M9", 400.080, 146.000], ["M9", 400.080, 150.000], ["M9", 400.080, 154.000], ["M9", 400.080, 158.000],
  ["M9", 400.080, 192.000], ["M9", 400.080, 196.000], ["M9", 400.080, 200.000], ["M9", 400.080, 204.000],
  ["M9", 400.080, 208.000], ["M9", 400.080, 242.000], ["M9", 400.080, 246.000], ["M9", 400.080, 250.000],
  ["M9", 400.080, 254.000], ["M9", 400.080, 258.000],
]
