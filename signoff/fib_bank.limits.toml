# Alfonsino-FIB bank partition (fib_bank): limits from the requirements.
kind = "block"
kit = "asap7"
cells = 40000                      # twice the partition's own estimate of 20,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top holds 2.0%

[routing]
top_layer = "M5"                   # partitions route M1-M5
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[power.macro_mw]                   # requirements' estimates from abstract models
fakeram_256x64 = 2.0
fakeram7_256x34 = 2.0

# Outline fixed at RTL freeze: the frozen netlist and the ten macros at the
# starting utilization of 53% give about 16,400 um2 of die.
[[goal]]
figure = "die_area_um2"
min = 15900
max = 16900
