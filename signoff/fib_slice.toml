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

# Feed points under the bump array: 50 um per rail, the two rails one 25 um checkerboard centred
# on the die (VSS offset from VDD by 25 um in x and y), 16 um pads, each feeding the M9 straps of
# its net beneath it every 4 um along the pad
# (written by make slice-power-sources: flow/slice/bumps.tcl and scripts/power_sources.py).
[power]
mode = "func"
sources.VDD = [
  ["M9", 22.080, 5.780], ["M9", 22.080, 9.780], ["M9", 22.080, 13.780], ["M9", 22.080, 17.780],
  ["M9", 22.080, 21.780], ["M9", 22.080, 55.780], ["M9", 22.080, 59.780], ["M9", 22.080, 63.780],
  ["M9", 22.080, 67.780], ["M9", 22.080, 71.780], ["M9", 22.080, 105.780], ["M9", 22.080, 109.780],
  ["M9", 22.080, 113.780], ["M9", 22.080, 117.780], ["M9", 22.080, 121.780], ["M9", 22.080, 155.780],
  ["M9", 22.080, 159.780], ["M9", 22.080, 163.780], ["M9", 22.080, 167.780], ["M9", 22.080, 171.780],
  ["M9", 22.080, 205.780], ["M9", 22.080, 209.780], ["M9", 22.080, 213.780], ["M9", 22.080, 217.780],
  ["M9", 22.080, 221.780], ["M9", 22.080, 255.780], ["M9", 22.080, 259.780], ["M9", 22.080, 263.780],
  ["M9", 22.080, 267.780], ["M9", 22.080, 271.780], ["M9", 70.080, 5.780], ["M9", 70.080, 9.780],
  ["M9", 70.080, 13.780], ["M9", 70.080, 17.780], ["M9", 70.080, 21.780], ["M9", 70.080, 55.780],
  ["M9", 70.080, 59.780], ["M9", 70.080, 63.780], ["M9", 70.080, 67.780], ["M9", 70.080, 71.780],
  ["M9", 70.080, 105.780], ["M9", 70.080, 109.780], ["M9", 70.080, 113.780], ["M9", 70.080, 117.780],
  ["M9", 70.080, 121.780], ["M9", 70.080, 155.780], ["M9", 70.080, 159.780], ["M9", 70.080, 163.780],
  ["M9", 70.080, 167.780], ["M9", 70.080, 171.780], ["M9", 70.080, 205.780], ["M9", 70.080, 209.780],
  ["M9", 70.080, 213.780], ["M9", 70.080, 217.780], ["M9", 70.080, 221.780], ["M9", 70.080, 255.780],
  ["M9", 70.080, 259.780], ["M9", 70.080, 263.780], ["M9", 70.080, 267.780], ["M9", 70.080, 271.780],
  ["M9", 118.080, 5.780], ["M9", 118.080, 9.780], ["M9", 118.080, 13.780], ["M9", 118.080, 17.780],
  ["M9", 118.080, 21.780], ["M9", 118.080, 55.780], ["M9", 118.080, 59.780], ["M9", 118.080, 63.780],
  ["M9", 118.080, 67.780], ["M9", 118.080, 71.780], ["M9", 118.080, 105.780], ["M9", 118.080, 109.780],
  ["M9", 118.080, 113.780], ["M9", 118.080, 117.780], ["M9", 118.080, 121.780], ["M9", 118.080, 155.780],
  ["M9", 118.080, 159.780], ["M9", 118.080, 163.780], ["M9", 118.080, 167.780], ["M9", 118.080, 171.780],
  ["M9", 118.080, 205.780], ["M9", 118.080, 209.780], ["M9", 118.080, 213.780], ["M9", 118.080, 217.780],
  ["M9", 118.080, 221.780], ["M9", 118.080, 255.780], ["M9", 118.080, 259.780], ["M9", 118.080, 263.780],
  ["M9", 118.080, 267.780], ["M9", 118.080, 271.780], ["M9", 178.080, 5.780], ["M9", 178.080, 9.780],
  ["M9", 178.080, 13.780], ["M9", 178.080, 17.780], ["M9", 178.080, 21.780], ["M9", 166.080, 5.780],
  ["M9", 166.080, 9.780], ["M9", 166.080, 13.780], ["M9", 166.080, 17.780], ["M9", 166.080, 21.780],
  ["M9", 178.080, 55.780], ["M9", 178.080, 59.780], ["M9", 178.080, 63.780], ["M9", 178.080, 67.780],
  ["M9", 178.080, 71.780], ["M9", 166.080, 55.780], ["M9", 166.080, 59.780], ["M9", 166.080, 63.780],
  ["M9", 166.080, 67.780], ["M9", 166.080, 71.780], ["M9", 178.080, 105.780], ["M9", 178.080, 109.780],
  ["M9", 178.080, 113.780], ["M9", 178.080, 117.780], ["M9", 178.080, 121.780], ["M9", 166.080, 105.780],
  ["M9", 166.080, 109.780], ["M9", 166.080, 113.780], ["M9", 166.080, 117.780], ["M9", 166.080, 121.780],
  ["M9", 178.080, 155.780], ["M9", 178.080, 159.780], ["M9", 178.080, 163.780], ["M9", 178.080, 167.780],
  ["M9", 178.080, 171.780], ["M9", 166.080, 155.780], ["M9", 166.080, 159.780], ["M9", 166.080, 163.780],
  ["M9", 166.080, 167.780], ["M9", 166.080, 171.780], ["M9", 178.080, 205.780], ["M9", 178.080, 209.780],
  ["M9", 178.080, 213.780], ["M9", 178.080, 217.780], ["M9", 178.080, 221.780], ["M9", 166.080, 205.780],
  ["M9", 166.080, 209.780], ["M9", 166.080, 213.780], ["M9", 166.080, 217.780], ["M9", 166.080, 221.780],
  ["M9", 178.080, 255.780], ["M9", 178.080, 259.780], ["M9", 178.080, 263.780], ["M9", 178.080, 267.780],
  ["M9", 178.080, 271.780], ["M9", 166.080, 255.780], ["M9", 166.080, 259.780], ["M9", 166.080, 263.780],
  ["M9", 166.080, 267.780], ["M9", 166.080, 271.780], ["M9", 226.080, 5.780], ["M9", 226.080, 9.780],
  ["M9", 226.080, 13.780], ["M9", 226.080, 17.780], ["M9", 226.080, 21.780], ["M9", 214.080, 5.780],
  ["M9", 214.080, 9.780], ["M9", 214.080, 13.780], ["M9", 214.080, 17.780], ["M9", 214.080, 21.780],
  ["M9", 226.080, 55.780], ["M9", 226.080, 59.780], ["M9", 226.080, 63.780], ["M9", 226.080, 67.780],
  ["M9", 226.080, 71.780], ["M9", 214.080, 55.780], ["M9", 214.080, 59.780], ["M9", 214.080, 63.780],
  ["M9", 214.080, 67.780], ["M9", 214.080, 71.780], ["M9", 226.080, 105.780], ["M9", 226.080, 109.780],
  ["M9", 226.080, 113.780], ["M9", 226.080, 117.780], ["M9", 226.080, 121.780], ["M9", 214.080, 105.780],
  ["M9", 214.080, 109.780], ["M9", 214.080, 113.780], ["M9", 214.080, 117.780], ["M9", 214.080, 121.780],
  ["M9", 226.080, 155.780], ["M9", 226.080, 159.780], ["M9", 226.080, 163.780], ["M9", 226.080, 167.780],
  ["M9", 226.080, 171.780], ["M9", 214.080, 155.780], ["M9", 214.080, 159.780], ["M9", 214.080, 163.780],
  ["M9", 214.080, 167.780], ["M9", 214.080, 171.780], ["M9", 226.080, 205.780], ["M9", 226.080, 209.780],
  ["M9", 226.080, 213.780], ["M9", 226.080, 217.780], ["M9", 226.080, 221.780], ["M9", 214.080, 205.780],
  ["M9", 214.080, 209.780], ["M9", 214.080, 213.780], ["M9", 214.080, 217.780], ["M9", 214.080, 221.780],
  ["M9", 226.080, 255.780], ["M9", 226.080, 259.780], ["M9", 226.080, 263.780], ["M9", 226.080, 267.780],
  ["M9", 226.080, 271.780], ["M9", 214.080, 255.780], ["M9", 214.080, 259.780], ["M9", 214.080, 263.780],
  ["M9", 214.080, 267.780], ["M9", 214.080, 271.780], ["M9", 274.080, 5.780], ["M9", 274.080, 9.780],
  ["M9", 274.080, 13.780], ["M9", 274.080, 17.780], ["M9", 274.080, 21.780], ["M9", 274.080, 55.780],
  ["M9", 274.080, 59.780], ["M9", 274.080, 63.780], ["M9", 274.080, 67.780], ["M9", 274.080, 71.780],
  ["M9", 274.080, 105.780], ["M9", 274.080, 109.780], ["M9", 274.080, 113.780], ["M9", 274.080, 117.780],
  ["M9", 274.080, 121.780], ["M9", 274.080, 155.780], ["M9", 274.080, 159.780], ["M9", 274.080, 163.780],
  ["M9", 274.080, 167.780], ["M9", 274.080, 171.780], ["M9", 274.080, 205.780], ["M9", 274.080, 209.780],
  ["M9", 274.080, 213.780], ["M9", 274.080, 217.780], ["M9", 274.080, 221.780], ["M9", 274.080, 255.780],
  ["M9", 274.080, 259.780], ["M9", 274.080, 263.780], ["M9", 274.080, 267.780], ["M9", 274.080, 271.780],
  ["M9", 322.080, 5.780], ["M9", 322.080, 9.780], ["M9", 322.080, 13.780], ["M9", 322.080, 17.780],
  ["M9", 322.080, 21.780], ["M9", 322.080, 55.780], ["M9", 322.080, 59.780], ["M9", 322.080, 63.780],
  ["M9", 322.080, 67.780], ["M9", 322.080, 71.780], ["M9", 322.080, 105.780], ["M9", 322.080, 109.780],
  ["M9", 322.080, 113.780], ["M9", 322.080, 117.780], ["M9", 322.080, 121.780], ["M9", 322.080, 155.780],
  ["M9", 322.080, 159.780], ["M9", 322.080, 163.780], ["M9", 322.080, 167.780], ["M9", 322.080, 171.780],
  ["M9", 322.080, 205.780], ["M9", 322.080, 209.780], ["M9", 322.080, 213.780], ["M9", 322.080, 217.780],
  ["M9", 322.080, 221.780], ["M9", 322.080, 255.780], ["M9", 322.080, 259.780], ["M9", 322.080, 263.780],
  ["M9", 322.080, 267.780], ["M9", 322.080, 271.780], ["M9", 370.080, 5.780], ["M9", 370.080, 9.780],
  ["M9", 370.080, 13.780], ["M9", 370.080, 17.780], ["M9", 370.080, 21.780], ["M9", 370.080, 55.780],
  ["M9", 370.080, 59.780], ["M9", 370.080, 63.780], ["M9", 370.080, 67.780], ["M9", 370.080, 71.780],
  ["M9", 370.080, 105.780], ["M9", 370.080, 109.780], ["M9", 370.080, 113.780], ["M9", 370.080, 117.780],
  ["M9", 370.080, 121.780], ["M9", 370.080, 155.780], ["M9", 370.080, 159.780], ["M9", 370.080, 163.780],
  ["M9", 370.080, 167.780], ["M9", 370.080, 171.780], ["M9", 370.080, 205.780], ["M9", 370.080, 209.780],
  ["M9", 370.080, 213.780], ["M9", 370.080, 217.780], ["M9", 370.080, 221.780], ["M9", 370.080, 255.780],
  ["M9", 370.080, 259.780], ["M9", 370.080, 263.780], ["M9", 370.080, 267.780], ["M9", 370.080, 271.780],
  ["M9", 418.080, 5.780], ["M9", 418.080, 9.780], ["M9", 418.080, 13.780], ["M9", 418.080, 17.780],
  ["M9", 418.080, 21.780], ["M9", 418.080, 55.780], ["M9", 418.080, 59.780], ["M9", 418.080, 63.780],
  ["M9", 418.080, 67.780], ["M9", 418.080, 71.780], ["M9", 418.080, 105.780], ["M9", 418.080, 109.780],
  ["M9", 418.080, 113.780], ["M9", 418.080, 117.780], ["M9", 418.080, 121.780], ["M9", 418.080, 155.780],
  ["M9", 418.080, 159.780], ["M9", 418.080, 163.780], ["M9", 418.080, 167.780], ["M9", 418.080, 171.780],
  ["M9", 418.080, 205.780], ["M9", 418.080, 209.780], ["M9", 418.080, 213.780], ["M9", 418.080, 217.780],
  ["M9", 418.080, 221.780], ["M9", 418.080, 255.780], ["M9", 418.080, 259.780], ["M9", 418.080, 263.780],
  ["M9", 418.080, 267.780], ["M9", 418.080, 271.780],
]
sources.VSS = [
  ["M9", 52.080, 30.780], ["M9", 52.080, 34.780], ["M9", 52.080, 38.780], ["M9", 52.080, 42.780],
  ["M9", 52.080, 46.780], ["M9", 40.080, 30.780], ["M9", 40.080, 34.780], ["M9", 40.080, 38.780],
  ["M9", 40.080, 42.780], ["M9", 40.080, 46.780], ["M9", 52.080, 80.780], ["M9", 52.080, 84.780],
  ["M9", 52.080, 88.780], ["M9", 52.080, 92.780], ["M9", 52.080, 96.780], ["M9", 40.080, 80.780],
  ["M9", 40.080, 84.780], ["M9", 40.080, 88.780], ["M9", 40.080, 92.780], ["M9", 40.080, 96.780],
  ["M9", 52.080, 130.780], ["M9", 52.080, 134.780], ["M9", 52.080, 138.780], ["M9", 52.080, 142.780],
  ["M9", 52.080, 146.780], ["M9", 40.080, 130.780], ["M9", 40.080, 134.780], ["M9", 40.080, 138.780],
  ["M9", 40.080, 142.780], ["M9", 40.080, 146.780], ["M9", 52.080, 180.780], ["M9", 52.080, 184.780],
  ["M9", 52.080, 188.780], ["M9", 52.080, 192.780], ["M9", 52.080, 196.780], ["M9", 40.080, 180.780],
  ["M9", 40.080, 184.780], ["M9", 40.080, 188.780], ["M9", 40.080, 192.780], ["M9", 40.080, 196.780],
  ["M9", 52.080, 230.780], ["M9", 52.080, 234.780], ["M9", 52.080, 238.780], ["M9", 52.080, 242.780],
  ["M9", 52.080, 246.780], ["M9", 40.080, 230.780], ["M9", 40.080, 234.780], ["M9", 40.080, 238.780],
  ["M9", 40.080, 242.780], ["M9", 40.080, 246.780], ["M9", 100.080, 30.780], ["M9", 100.080, 34.780],
  ["M9", 100.080, 38.780], ["M9", 100.080, 42.780], ["M9", 100.080, 46.780], ["M9", 100.080, 80.780],
  ["M9", 100.080, 84.780], ["M9", 100.080, 88.780], ["M9", 100.080, 92.780], ["M9", 100.080, 96.780],
  ["M9", 100.080, 130.780], ["M9", 100.080, 134.780], ["M9", 100.080, 138.780], ["M9", 100.080, 142.780],
  ["M9", 100.080, 146.780], ["M9", 100.080, 180.780], ["M9", 100.080, 184.780], ["M9", 100.080, 188.780],
  ["M9", 100.080, 192.780], ["M9", 100.080, 196.780], ["M9", 100.080, 230.780], ["M9", 100.080, 234.780],
  ["M9", 100.080, 238.780], ["M9", 100.080, 242.780], ["M9", 100.080, 246.780], ["M9", 148.080, 30.780],
  ["M9", 148.080, 34.780], ["M9", 148.080, 38.780], ["M9", 148.080, 42.780], ["M9", 148.080, 46.780],
  ["M9", 148.080, 80.780], ["M9", 148.080, 84.780], ["M9", 148.080, 88.780], ["M9", 148.080, 92.780],
  ["M9", 148.080, 96.780], ["M9", 148.080, 130.780], ["M9", 148.080, 134.780], ["M9", 148.080, 138.780],
  ["M9", 148.080, 142.780], ["M9", 148.080, 146.780], ["M9", 148.080, 180.780], ["M9", 148.080, 184.780],
  ["M9", 148.080, 188.780], ["M9", 148.080, 192.780], ["M9", 148.080, 196.780], ["M9", 148.080, 230.780],
  ["M9", 148.080, 234.780], ["M9", 148.080, 238.780], ["M9", 148.080, 242.780], ["M9", 148.080, 246.780],
  ["M9", 196.080, 30.780], ["M9", 196.080, 34.780], ["M9", 196.080, 38.780], ["M9", 196.080, 42.780],
  ["M9", 196.080, 46.780], ["M9", 196.080, 80.780], ["M9", 196.080, 84.780], ["M9", 196.080, 88.780],
  ["M9", 196.080, 92.780], ["M9", 196.080, 96.780], ["M9", 196.080, 130.780], ["M9", 196.080, 134.780],
  ["M9", 196.080, 138.780], ["M9", 196.080, 142.780], ["M9", 196.080, 146.780], ["M9", 196.080, 180.780],
  ["M9", 196.080, 184.780], ["M9", 196.080, 188.780], ["M9", 196.080, 192.780], ["M9", 196.080, 196.780],
  ["M9", 196.080, 230.780], ["M9", 196.080, 234.780], ["M9", 196.080, 238.780], ["M9", 196.080, 242.780],
  ["M9", 196.080, 246.780], ["M9", 244.080, 30.780], ["M9", 244.080, 34.780], ["M9", 244.080, 38.780],
  ["M9", 244.080, 42.780], ["M9", 244.080, 46.780], ["M9", 244.080, 80.780], ["M9", 244.080, 84.780],
  ["M9", 244.080, 88.780], ["M9", 244.080, 92.780], ["M9", 244.080, 96.780], ["M9", 244.080, 130.780],
  ["M9", 244.080, 134.780], ["M9", 244.080, 138.780], ["M9", 244.080, 142.780], ["M9", 244.080, 146.780],
  ["M9", 244.080, 180.780], ["M9", 244.080, 184.780], ["M9", 244.080, 188.780], ["M9", 244.080, 192.780],
  ["M9", 244.080, 196.780], ["M9", 244.080, 230.780], ["M9", 244.080, 234.780], ["M9", 244.080, 238.780],
  ["M9", 244.080, 242.780], ["M9", 244.080, 246.780], ["M9", 304.080, 30.780], ["M9", 304.080, 34.780],
  ["M9", 304.080, 38.780], ["M9", 304.080, 42.780], ["M9", 304.080, 46.780], ["M9", 292.080, 30.780],
  ["M9", 292.080, 34.780], ["M9", 292.080, 38.780], ["M9", 292.080, 42.780], ["M9", 292.080, 46.780],
  ["M9", 304.080, 80.780], ["M9", 304.080, 84.780], ["M9", 304.080, 88.780], ["M9", 304.080, 92.780],
  ["M9", 304.080, 96.780], ["M9", 292.080, 80.780], ["M9", 292.080, 84.780], ["M9", 292.080, 88.780],
  ["M9", 292.080, 92.780], ["M9", 292.080, 96.780], ["M9", 304.080, 130.780], ["M9", 304.080, 134.780],
  ["M9", 304.080, 138.780], ["M9", 304.080, 142.780], ["M9", 304.080, 146.780], ["M9", 292.080, 130.780],
  ["M9", 292.080, 134.780], ["M9", 292.080, 138.780], ["M9", 292.080, 142.780], ["M9", 292.080, 146.780],
  ["M9", 304.080, 180.780], ["M9", 304.080, 184.780], ["M9", 304.080, 188.780], ["M9", 304.080, 192.780],
  ["M9", 304.080, 196.780], ["M9", 292.080, 180.780], ["M9", 292.080, 184.780], ["M9", 292.080, 188.780],
  ["M9", 292.080, 192.780], ["M9", 292.080, 196.780], ["M9", 304.080, 230.780], ["M9", 304.080, 234.780],
  ["M9", 304.080, 238.780], ["M9", 304.080, 242.780], ["M9", 304.080, 246.780], ["M9", 292.080, 230.780],
  ["M9", 292.080, 234.780], ["M9", 292.080, 238.780], ["M9", 292.080, 242.780], ["M9", 292.080, 246.780],
  ["M9", 352.080, 30.780], ["M9", 352.080, 34.780], ["M9", 352.080, 38.780], ["M9", 352.080, 42.780],
  ["M9", 352.080, 46.780], ["M9", 340.080, 30.780], ["M9", 340.080, 34.780], ["M9", 340.080, 38.780],
  ["M9", 340.080, 42.780], ["M9", 340.080, 46.780], ["M9", 352.080, 80.780], ["M9", 352.080, 84.780],
  ["M9", 352.080, 88.780], ["M9", 352.080, 92.780], ["M9", 352.080, 96.780], ["M9", 340.080, 80.780],
  ["M9", 340.080, 84.780], ["M9", 340.080, 88.780], ["M9", 340.080, 92.780], ["M9", 340.080, 96.780],
  ["M9", 352.080, 130.780], ["M9", 352.080, 134.780], ["M9", 352.080, 138.780], ["M9", 352.080, 142.780],
  ["M9", 352.080, 146.780], ["M9", 340.080, 130.780], ["M9", 340.080, 134.780], ["M9", 340.080, 138.780],
  ["M9", 340.080, 142.780], ["M9", 340.080, 146.780], ["M9", 352.080, 180.780], ["M9", 352.080, 184.780],
  ["M9", 352.080, 188.780], ["M9", 352.080, 192.780], ["M9", 352.080, 196.780], ["M9", 340.080, 180.780],
  ["M9", 340.080, 184.780], ["M9", 340.080, 188.780], ["M9", 340.080, 192.780], ["M9", 340.080, 196.780],
  ["M9", 352.080, 230.780], ["M9", 352.080, 234.780], ["M9", 352.080, 238.780], ["M9", 352.080, 242.780],
  ["M9", 352.080, 246.780], ["M9", 340.080, 230.780], ["M9", 340.080, 234.780], ["M9", 340.080, 238.780],
  ["M9", 340.080, 242.780], ["M9", 340.080, 246.780], ["M9", 400.080, 30.780], ["M9", 400.080, 34.780],
  ["M9", 400.080, 38.780], ["M9", 400.080, 42.780], ["M9", 400.080, 46.780], ["M9", 400.080, 80.780],
  ["M9", 400.080, 84.780], ["M9", 400.080, 88.780], ["M9", 400.080, 92.780], ["M9", 400.080, 96.780],
  ["M9", 400.080, 130.780], ["M9", 400.080, 134.780], ["M9", 400.080, 138.780], ["M9", 400.080, 142.780],
  ["M9", 400.080, 146.780], ["M9", 400.080, 180.780], ["M9", 400.080, 184.780], ["M9", 400.080, 188.780],
  ["M9", 400.080, 192.780], ["M9", 400.080, 196.780], ["M9", 400.080, 230.780], ["M9", 400.080, 234.780],
  ["M9", 400.080, 238.780], ["M9", 400.080, 242.780], ["M9", 400.080, 246.780],
]
