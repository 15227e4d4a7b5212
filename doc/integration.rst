Integration notes
=================

These notes are for the chip team that places two slices on the die. They
give what the slice needs from its surroundings and what it delivers, with the
figure behind each number named in ``runs/``.

Views
-----

``make signoff`` builds every level from the checkout and leaves the hand-off
views in the build folder: for each level the GDS, the routed database, the
final netlist and the SDC of each mode; for the partitions also an abstract LEF
and one Liberty file per corner (slow, typical, fast), each written in a
session of its own from an SDC without a driving cell. The top reads the
partitions through those views. Nothing generated is committed.

OpenROAD's ``write_timing_model`` gives each arc one table, taken from the late
path and without the SDC's derates; the top applies its own derates to the
views. The late path through a partition's clock tree is about 15 ps longer
than the early one at every output, so a fast view written as it comes would
be 15 ps late for hold at the top. ``flow/scripts/abstract.tcl`` therefore
moves the fast view's clock-to-output tables by the difference between the
early and the late arrival at each output's driver, both measured without
derates in the same session (bank: 236 outputs, mean -15.5 ps; engine: 878
outputs, mean -15.0 ps). The slow and typical views are left as written, since
the late path is the one that setup needs. The input pins' setup and hold
tables are not changed.

Clocks
------

``clk`` enters at the centre of the north edge at 1.125 GHz. ``reg_clk`` enters
beside the register port at 125 MHz and is asynchronous to ``clk``. In scan
shift both run at 100 MHz with ``scan_en`` held at 1. The partitions' clock
pins sit at their inner corners, next to their data pins, and the top drives
them from a short trunk so that the crossbar stages and the partitions' port
registers see the clock at the same time. The bank's own tree holds its
registers at a mean of 429 ps at the slow corner (bank sign-off run, figure
``clock_arrival_clk_func_SS_ns``); the engine's is in ``runs/fib_engine``.

Ports
-----

Port budgets are counted from the mean clock arrival at the port registers.
The header bus has 400 ps of input delay, the result bus 355 ps of output
delay, and the register port 4.0 ns against ``reg_clk``, with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load on every port. Headers are on the
west edge, results on the east edge and the register port on the north edge.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
synchronizers inside the slice. ``rst_n`` must be held for at least 32 ``clk``
cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles. The first header
is accepted at the fifth ``clk`` edge after ``rst_n`` rises. Software then runs
the invalidate sweep and writes the prefix, trie, next-hop and multicast tables
before it enables lookups; it repeats the sweep after every core reset.

Power
-----

Power enters through a regular bump array over the slice: one rail every
50 um, the VSS array offset from the VDD array by 25 um in both directions,
16 um pads, each feeding the M9 straps of its net under it. M8 and M9 carry the
mesh, M6 and M7 drop onto the partitions' M5 supply pins. The static IR-drop
limit of 3% per rail is shared as 2.0% at the top and 1.0% in each partition,
because the drops add. The SRAM power figures used for the drop are the
requirements' estimates from abstract models (2.0 mW per 256x64 or 256x34,
4.0 mW for the 2048x39, 0.8 mW per 32x46); every IR figure that rests on them
is an estimate.

Scan
----

The slice has 48 scan chains: eight per bank, eight in the engine, seven in
the top's core domain and one in the register domain, each at most 1,000
flops and never crossing a partition or a clock domain. The reset
synchronizers are not in any chain. ``SDFH`` flops have an inverting output,
so a chain inverts at every stage; the shift check in ``scripts/`` computes
the expected pattern from the netlist.
