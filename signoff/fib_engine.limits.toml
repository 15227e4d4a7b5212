# Alfonsino-FIB engine partition (fib_engine): limits from the requirements.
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

[power.macro_mw]                   # requirements' estimate from abstract models
fakeregfile_32x46 = 0.8

# Outline fixed at RTL freeze: the frozen netlist and the two macros at the
# starting utilization of 55% give about 10,500 um2 of die.
[[goal]]
figure = "die_area_um2"
min = 10200
max = 10850
