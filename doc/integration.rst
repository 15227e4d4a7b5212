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
than the early one at every output at the fast corner, so a fast view written
as it comes would be 15 ps late for hold at the top.
``flow/scripts/abstract.tcl`` therefore moves the fast view's clock-to-output
tables by the difference between the early and the late arrival at each
output's driver, both measured without derates in the same session (bank: 236
outputs, mean -15.5 ps; engine: 878 outputs, mean -15.0 ps). The slow and
typical views keep the late path, which setup needs. A second slow view,
``fib_bank_slow_early.lib`` and ``fib_engine_slow_early.lib``, has the early
clock-to-output (bank mean -34.5 ps, engine -33.2 ps, in the logs of ``make
bank-abstract engine-abstract`` at commit 689c7e5); the top's ECO uses it
as the slow corner's library for hold (``flow/scripts/eco_partition_views.tcl``),
while sign-off reads the slow view.

The input pins' setup and hold constraints are single values, written for an
ideal edge at the pin: the partitions were closed with a ``BUFx4_ASAP7_75t_R``
driving each input. A slow edge at a partition's input delays its first cell
beyond what the view shows; in flat timing of the landed top, a 378 ps edge on
``u_bank0/scan_in[1]`` took that path 59 ps past the view's slack. Every input
of a partition's view but ``clk`` therefore carries ``max_transition`` 60 ps in
every corner, which the top's slew repair and its sign-off hold it to.

In flat timing, a partition's output also reached the top about 26 ps earlier
at the slow corner than the early view gives (``u_bank3`` into crossbar stage
3: 628.6 against 654.6 ps). The difference lies from the top's clock trunk
through the partition's clock pin and tree: the view loads the top's clock wire
with one pin capacitance, and its arcs were measured from an ideal clock edge;
the two parts were not separated. The top's ECO gives the partitions' instances
an early cell derate of 0.90 (in place of the SDC's 0.95) for its hold repair,
which takes about 23 ps from a 460 ps clock-to-output at the slow corner and
15 ps from 290 ps at the fast one.

Setup at a partition's inputs reads better through the slow view than in flat
timing, by 15 to 40 ps at every input (measured in OpenSTA sessions on the
top signed off at commit 3f1d657, the top with the views against the flat
netlists, SS, func mode, 1,874 inputs: median 29 ps into the banks, 27 ps into
the engine, largest 40.4 ps; those sessions' scripts are not in the
checkout). A view's setup value at an
input is one number written without the SDC's derates, and a derate on the
view's instance scales its delay arcs, not that check; flat timing derates
both the path inside the partition (late data 1.05) and its clock tree (early
capture 0.95). Without derates on either side the difference falls to a median
of 4 to 8 ps; at ``scan_in[7]`` into ``u_bank0`` the 28.5 ps are 23.0 ps of
derate and 5.5 ps from the top's clock trunk, which drives the view's lumped
clock pin capacitance more slowly than the bank's real clock input. The top's
ECO therefore repairs setup with a clock uncertainty of 68 ps (the SDC's 27 ps
and 41 ps) at the partitions' clock pins, which applies to the checks at
their inputs alone (``FIB_ECO_PARTITION_SETUP_UNCERTAINTY``,
``flow/scripts/eco_partition_views.tcl``); sign-off reads the views as they
are. Hold at the inputs leaves out the same derates: flat timing of the top
of commit 692eade read -1.6 ps at FF from crossbar stage 2 into
``u_bank2/s2_mac_data[0]``, which the views passed, so the top's last
flavour round repairs hold with 23 ps of clock uncertainty there (the SDC's
8 ps and 15 ps; ``FIB_ECO_PARTITION_HOLD_UNCERTAINTY``).

Clocks
------

``clk`` enters at the centre of the north edge at 1.125 GHz. ``reg_clk`` enters
beside the register port at 125 MHz and is asynchronous to ``clk``. In scan
shift both run at 100 MHz with ``scan_en`` held at 1. The partitions' clock
pins sit at their inner corners, next to their data pins, and the top drives
them from a short trunk so that the crossbar stages and the partitions' port
registers see the clock at the same time. The bank's own tree holds its
registers at a mean of 373 ps at the slow corner (the rebuilt bank's sign-off
run, figure ``clock_arrival_clk_func_SS_ns``); the engine's is in ``runs/fib_engine``.

Clock arrival across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers on both sides of every partition port (the engine's, the banks'
and the top's crossbar stages') must see the clock within the port-register
window of their common mean arrival at every corner: 5% of the period,
44.4 ps, which is the window that sign-off's clocks check holds one level's
port registers to. ``make check-clock-levels`` measures it in flat timing on
every level's sign-off netlist and parasitics. Each level's own tree cannot
see the others, so the top's last stage, ``make slice-eco-levels``
(``flow/scripts/clock_levels_align.py`` with
``flow/scripts/clock_levels_server.tcl``), aligns them on the finished top:

- one OpenSTA session a corner (SS and FF) holds the flat design, every
  level's final netlist with its parasitics, with the ports timed from the
  top register nearest the flat mean of the top's registers (sign-off times
  them from the one nearest its own mean);
- the knobs are the top's clock cells (334 on this landing) between ``clk`` and the registers
  (the trunk to the partitions' clock pins, the tree builder's buffers and
  delay chains, the root clock gates), each in its R, L or SL flavour:
  the same outline and pins, so no wire moves and the extracted parasitics
  stay valid;
- every flavour change of every knob is timed alone at both corners, and a
  search (simulated annealing, fixed seeds) takes the combination with the
  least worst deviation from the mean over both corners, from a model that
  adds the measured shifts at each register leaf. The model keeps the top's
  own port registers within 40 ps of the mean of the top's registers (sign-off
  allows 44.4 ps) and every flat timing path that starts within 100 ps of
  failing (7,047 pairs of launch and capture leaves on the top of this
  landing) at 5 ps of slack or at its own slack where that is less. A path
  from or to a top port keeps 15 ps (``--port-margin-ps``): the stage times
  the ports from the top register nearest the flat mean, sign-off from the
  one nearest its own mean, which stood 8.7 ps later in flat timing at SS.
  A path that fails is held to the margin as well (``--mend-failing``), so
  that the search brings it back;
- the combination is set in both sessions and measured again, then written
  for ``flow/scripts/eco_apply.tcl``, and the top is finished again;
- a flavour round on the data paths follows (``make
  slice-eco-levels-flavour``, setup margin 20 ps), since a later engine
  takes paths out of its view closer to failing at the top's sign-off.

The engine's and the banks' own spread of their port registers stays. On the
layouts of this landing (the partitions built at commit 7a686b8, the stage run
on the top at commit e45cc6d) they spread over 41.6 ps (engine) and 34.1 ps
(a bank) at SS and 31.1 and 41.5 ps at FF; the stage changed 116 of the top's
334 clock cells and left the registers 52.0 ps (SS) and 52.7 ps (FF) from
their mean, outside the window (``runs/fib_slice/clock_levels.txt``). The
engine's trunk buffers are then at their slowest flavour and the south banks'
at their fastest. A wire in the top's trunk delays the south banks alike at
SS and FF, where a flavour change delays more at SS, so the search trades one
corner against the other.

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
cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles. Headers are
accepted from the sixth ``clk`` edge after ``rst_n`` rises. A rise of ``rst_n``
inside the recovery window of the first synchronizer flop is taken one edge
later, so a header at the fifth edge may or may not get a result. Software then
runs the invalidate sweep and writes the prefix, trie, next-hop and multicast
tables before it enables lookups; it repeats the sweep after every core reset.

Power
-----

Power enters through a regular bump array over the slice: one rail every
50 um, the VSS array offset from the VDD array by 25 um in both directions,
16 um pads, each feeding the M9 straps of its net under it. The two arrays
form one 25 um checkerboard centred on the die (first VDD bump at 21.3, 13.8
um; 54 VDD and 40 VSS bumps), so that the north and the south banks see the
same rows: counted from the die's corner instead, the south banks had one VSS
row over them and read 2.15% of VSS drop at the top (1.48% centred; top
sign-off run, ``runs/fib_slice/signoff.rst``). A package with a fixed bump
pitch places the slice so that its bumps fall on this grid. M8 and M9 carry the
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
