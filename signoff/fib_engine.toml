# fib_engine partition: files and settings that follow the implementation
include = "signoff/fib_engine.limits.toml"
design = "designs/fib_engine.json"

[files]
synth = "build/flow/fib_engine/results/asap7/fib_engine/base/1_2_yosys.v"
odb = "build/flow/fib_engine/results/asap7/fib_engine/eco/6_final.odb"
gds = "build/flow/fib_engine/results/asap7/fib_engine/eco/6_final.gds"

# The kit's fakeregfile model has other ports than its LEF; the bench model does not.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["flow/constraints/fib_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fib_engine_shift.sdc"]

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

# Inputs the engine does not read, each by the specification.
[[allow]]
what = "unread_input"
names = ["lkp_ip[54]", "lkp_ip[55]", "lkp_ip[56]", "lkp_ip[57]", "lkp_ip[58]", "lkp_ip[59]", "lkp_ip[60]", "lkp_ip[61]", "lkp_ip[62]", "lkp_ip[63]"]
reason = "address bits 63:54 index the top's first-level table; the engine's walk starts below them"

[[allow]]
what = "unread_input"
names = ["b*_rsp_trie_node0[51]", "b*_rsp_trie_node0[52]", "b*_rsp_trie_node0[53]", "b*_rsp_trie_node0[54]", "b*_rsp_trie_node0[55]", "b*_rsp_trie_node0[56]", "b*_rsp_trie_node0[57]", "b*_rsp_trie_node0[58]", "b*_rsp_trie_node0[59]", "b*_rsp_trie_node0[60]", "b*_rsp_trie_node0[61]", "b*_rsp_trie_node0[62]", "b*_rsp_trie_node0[63]", "b*_rsp_trie_node1[51]", "b*_rsp_trie_node1[52]", "b*_rsp_trie_node1[53]", "b*_rsp_trie_node1[54]", "b*_rsp_trie_node1[55]", "b*_rsp_trie_node1[56]", "b*_rsp_trie_node1[57]", "b*_rsp_trie_node1[58]", "b*_rsp_trie_node1[59]", "b*_rsp_trie_node1[60]", "b*_rsp_trie_node1[61]", "b*_rsp_trie_node1[62]", "b*_rsp_trie_node1[63]"]
reason = "trie node bits 63:51 are reserved and written 0; the engine decodes bits 50:0"
