# Alfonsino-FIB top level (fib_slice): limits from the requirements.
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own estimate of 13,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each partition holds 1.0%

[routing]
top_layer = "M7"                   # the top routes M6-M7 over the partitions
top_supply_layer = "M9"            # M8-M9 carry power

[power.macro_mw]                   # requirements' estimates from abstract models
fakeram_256x64 = 2.0
fakeram7_2048x39 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 8.0                    # 125 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_v4_cycles_per_lookup"   # FIGURE v4_cycles_per_lookup from the bench
max = 3.0

[[goal]]
figure = "bench_v6_cycles_per_lookup"   # FIGURE v6_cycles_per_lookup from the bench
max = 6.0
