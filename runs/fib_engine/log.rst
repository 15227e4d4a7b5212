fib_engine implementation log
=============================

Running notes of the engine's physical implementation, newest last. Databases,
logs and reports stay in ``build/flow/fib_engine``.

First synthesis and outline
---------------------------

``make engine-synth`` with the bank's synthesis settings (clock gating ahead
of flop mapping, no adder map, ABC speed script, LVT first):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 32,858
   * - Flops
     - 7,918
   * - Clock gates
     - 104
   * - SLVT cells
     - 2,473 (7.5%)
   * - Standard-cell area
     - 4,609 um2 (5,186 um2 after the scan swap)
   * - Macro area
     - 204 um2 (two fakeregfile_32x46)

The plan's 72 x 72 um assumed about 20,000 cells. At 55% the synthesized
engine needs (5,186 + 204) / 0.55 = 9,800 um2 of core, so a square would be
99 um on a side. The outline is made wider than high, 117.18 x 87.48 um (core
115.0 x 85.3 um, 54.9%), because the north and south edges carry the bank
ports and the band's height is what the top pays for. Bank 0 and 1 take 886
pins on the north edge: at two tracks a pin on M5 alone that is 85 um, and M3
takes the rest.

Floorplan
---------

The two learn-queue macros (``u_maint.u_learn_queue.u_queue_lo`` and
``u_queue_hi``) first faced each other across a 3 um channel. Each has 152
pins on its 16.8 um pin edge, so a shared channel would have to carry about
200 signals out through its two ends. They now stand back to back in the
east half (R0 and MY, 1.08 um apart, blocked), each pin edge opening onto the
logic.

Pins: bank 0 and 1 ports on the north edge and bank 2 and 3 on the south edge
(M3 and M5, west bank in the west half, two tracks apart), lookup inputs,
clock, reset and scan on the west edge, results and the register port on the
east edge (M4).

The tie cells on the macros' write masks are placed by ``repair_tie_fanout``
before the macros have a place, at the core's west edge; global placement
moves them next to the macros. ``check_power_grid`` on the floorplan reports
them (``PSM-0039 Unconnected instance u_maint.u_learn_queue.u_queue_hi.u_macro_112/VDD``)
until then.

Clock tree: the reset port reaches the root clock gate unregistered
-------------------------------------------------------------------

After the tree and repair: ``worst slack max -116.55``, ``worst slack min
-0.03``, 29 setup endpoints left (``RSZ-0062 Unable to repair all setup
violations``), 2,478 hold buffers. The worst path runs from the ``rst_n`` port
through six AND gates into the root gate's enable:

.. code-block:: text

   377.1  377.1   clock network delay (propagated)
   355.6  732.6 ^ input external delay
          746.9 ^ rst_n (in)
   ...
          1004.7 v u_root_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   81.8   970.7   clock network delay (propagated)
   -55.5  888.2   library setup time
                -116.6   slack (VIOLATED)

The port budget counts from the mean register arrival (377 ps), but the root
gate sees the clock at 82 ps, so any port that reaches the root gate's enable
without a register has 295 ps less than the budget allows. In
``fib_engine.sv`` the enable is ``!rst_n || lkp_q_valid || csr_q_req || ...``
with ``rst_n`` straight from the port, against the partition rule that every
port is sampled into flops. The bank registers its reset first
(``bank_rst_n``) and has no such path. This needs an RTL change (a reset
register on the free-running clock ahead of the gate enable, as in the bank);
the flow has no legitimate exception for it.

Global route: the learn-queue macros in the way of west-to-east traffic
-----------------------------------------------------------------------

With the macros at 70% of the width and half the height, the first global
route did not converge: after 30 minutes it was still in
``[INFO GRT-0102] Start extra iteration`` rounds (109 of them) and was
stopped. A trial global route of the same clock-tree database with five
congestion iterations gave 450 overflow, all in one column:

.. code-block:: text

   M2              150548        100219           66.57%            2 /  0 / 74
   M4              265344        151332           57.03%            3 /  0 / 355

   overflow tiles by 10 um column, x = 70 and 80 um: 161 and 134 of 373

Diagnosis: the macros block M1 to M4, which holds both horizontal layers, in
the middle of the engine, where the lookup data runs west to east and every
net that crosses their rows has to go round them (357 of the 373 overflowed
tiles were horizontal). Fix: the pair stands back to back near the middle of
the east edge, 6 um from the core edge, where only the result and register
pins cross. The east-edge pins keep 12 um clear of the macros (results above,
register port below).

The RTL changed meanwhile (sequencer and scheduler edits); the second
synthesis gave 32,759 cells, 7,919 flops, 104 clock gates and 6.7% SLVT.

Second run, to global route: after the tree and repair the worst setup slack
was +7.7 ps and hold -0.05 ps (2,838 hold buffers); the reset-to-root-gate
path above no longer limits setup with this placement, though it stays
structurally unregistered. The global route converged after 22 extra
iterations with no overflow and +1.5 ps of setup slack:

.. code-block:: text

   M2              150366        106851           71.06%            0 /  0 /  0
   M3              344563        199030           57.76%            0 /  0 /  0
   M4              265171        143635           54.17%            0 /  0 /  0
   M5              254122         55852           21.98%            0 /  0 /  0

Utilization after global-route repair is 62% (from 55% at the floorplan): the
hold buffers on scan shift paths and macro inputs are most of the growth.
``signoff run signoff/fib_engine.toml --early`` on the clock-tree database
passes (lock, placement taps, constrained, exceptions, sdc), and the engine's
design and bench checks pass.

Register MAC commands by key and group source addresses
--------------------------------------------------------

The RTL changed for register MAC inserts and deletes by key and for group source
addresses. Synthesis, floorplan and placement were run again in
``build/flow/fib_engine_next``; after the tree (no repair margin) setup was +0.30 ps
and hold -0.11 ps with 2,539 hold buffers.

With the repair margins in picoseconds (5 ps setup, 2 ps hold) the tree's repair
added 3,215 hold buffers (setup +6.6 ps, hold +1.8 ps), and global routing ended
with congestion (``GRT-0116``):

.. code-block:: text

   M2              150160        104336           69.48%             0 /  0 /  0
   M3              344563        209318           60.75%             0 /  0 /  0
   M4              265171        143276           54.03%             1 /  0 / 10

The engine therefore keeps the tree's repair without margin, and global routing
may leave a few overflows for the detailed router (``-allow_congestion``). The
ECO stage finishes hold on extracted parasitics.

Route, ECO and views
--------------------

A change to the engine's configuration made the ``engine-floorplan`` target clean
the run back to the floorplan (it compares the configuration's date with the
floorplan database), which deleted the placement and the tree of the run with
margins. The run therefore went on from the tree database of the run without
margin (kept aside), which the configuration now describes (setup margin 0.01 ps,
hold margin 0.03 ps), through global routing (no overflow after the repair, 37
hold buffers) and detailed routing on 8 threads: 10,092 violations after the
first pass, 1,909 after the second, then 8 in the stubborn-tile passes, and none
at the end.

The ECO stage (``make engine-eco``) on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - worst hold (ps)
     - -16.8
     - -8.9 (21 scan links into ``u_maint.u_seq`` victim registers)
   * - worst setup (ps)
     - -10.4
     - +5.8
   * - port registers, farthest from their mean arrival (ps)
     - 45.0 (``u_maint.u_learn_queue.write_pointer[4]``)
     - 40.2 (limit 44.4)
   * - cells changed
     - n/a
     - 1,021

The remaining hold misses are scan links whose launching flop cannot be slowed
without a setup miss on its functional path. The views (LEF, and Liberty one
corner a session) written from the ECO's database have the same LEF as the trial
views from the tree database.

Own measurements on the final database: utilization 62.3% (55% at the floorplan;
``check-utilization`` fails on the final figure and finds no floorplan or placed
database in the ECO variant, since they were deleted), SLVT 3.1% of 39,216 cells.

Scan shift simulation
---------------------

The shift check failed on chains 3 to 7 of the routed engine, with about half
of the 128 bits wrong from the first cycle due on each. The cause is the
bank's (``fib_bank/log.rst``, scan shift simulation): a race in the zero-delay
simulation, not a chain fault. On 50 of the engine's 7,939 links the capturing
flop took the launching flop's value of the same cycle, every time the two
cycles' values differed, and each of those capturing flops is clocked through
5 to 10 more cells than its launching flop (the port and register-request
registers, the age prescaler and the learn queue's staging registers). None
of them is among the scan links that miss hold at FF in sign-off, which are
into ``u_maint.u_seq``. With a 50 ps clock-to-Q delay in the flop models the
check passes: 8 of 8 chains, 7,947 flops. With the scan enable of one flop
tied low it fails on that chain, and with the test enable of one clock gate
tied low on the three chains that pass its flops.

Rebuild with the shared pin order, clocks on M4 and M5
------------------------------------------------------

The engine was built again from synthesis (``make engine-final engine-eco
engine-abstract``, 8 threads) with the bank port bits of each bank in the
bank's order and pitch, starting 8.46 um from the middle line
(``flow/scripts/partition_pins.tcl``), scan chains stitched one clock net's
flops after another, a buffer of its own for each register-file clock pin, and
these routing settings (``flow/engine/stages.mk``):

* The tree is routed on M4 and M5 (``MIN_CLK_ROUTING_LAYER``), as the
  placement estimate assumes. An analysis of the first attempt's tree on M3 to
  M5 after global routing showed leaf nets of one level at 25 to 66 ps of
  delay at FF, and scan links between such leaves 24 ps short of hold.
* The repair after global routing keeps 2 ps of hold margin. With 4 ps, the
  incremental route after that repair stopped with congestion (GRT-0116).
* Global routing keeps 0.15 of the M4 and M5 tracks back (0.25 before): with
  the tree on them the first route left 5 overflows there.

Two changes of ``config.mk`` during the work restarted the engine from its
floorplan (the floorplan check compares dates); the tree and routing settings
now live in ``stages.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree (repair without hold margin)
     - setup +0.7 ps, hold -2.1 ps, 1,357 hold buffers
   * - global route
     - no overflow; repair left hold -1.9 ps (was -18.9 ps on the previous
       build), 4 hold buffers
   * - detailed route
     - 0 violations (15,402 after the first pass)
   * - ECO on extracted parasitics
     - before: setup -16.8 ps, hold -6.5 ps; after: setup +9.7 ps, hold
       +1.0 ps; 167 cells changed flavour, 5 port-register leaf buffers
       faster; 18 pins still between 300 and 320 ps of slew

The sign-off run on this database was started at the close of the landing.
Its first checks found a fault in the layout: the clock gate ``_53733_``
(Yosys's enable gate of the 24 registers ``u_addr.upper_bits[8][*]``) has no
clock after the tree. In the placed database its ``CLK`` is on
``g_lane[0].u_lane.clk``, the root gate's output; in the tree's database it is
unconnected, and that net no longer exists. The tree builder took the root
gate's net as a macro net with 99 sinks (the enable gates), now that the
register files' clock pins are held off the tree. Whether the builder or the
project's post-tree step (``flow/scripts/macro_clock_pins.tcl``) left the pin
unconnected is not settled. ``structure`` (undriven pin), ``crossings`` and
``equiv`` (24 registers without their clock) fail on it; ``slack`` passes all
36 items, with only the pending row for the old hold misses left to remove.

The clock gate left without clock: cause and cure
--------------------------------------------------

The tree step was run again on the placed database in a scratch folder, with
a post-tree step that only printed the gate's pins. Right after
``clock_tree_synthesis``, before any project step, ``_53733_/CLK`` was already
unconnected: the tree builder itself dropped it. The lane clock feeds 3,882
registers and 100 clock gates; the builder split it into a register tree of
3,882 sinks and a gate tree of 99, so one gate was in neither. (The earlier
note that the net no longer existed came from looking it up without the
escapes in its name; it exists and drives two tree buffers and one gate.)

``flow/scripts/cts_pre.tcl`` now records every register and clock-gate clock
pin with its net before the tree, and ``flow/scripts/clock_sinks.tcl`` (first
in the post-tree step) puts any that the builder left unconnected onto the net
of the nearest sink of the same kind from the same net, and fails the stage on
any pin still unconnected. On the engine it joined ``_53733_`` to the leaf net
of a sibling clock gate 1.1 um away. A cut pin with no sibling to join was seen
to fail the step. The bank's and the top's tree databases have no unconnected
input, so the guard changes nothing there.

The engine was taken from its placed database through the tree and routing
again (the flow's ``do-cts``, ``do-5_1_grt`` and ``do-5_2_route``), then
``make engine-eco engine-abstract``, on 8 threads.

.. list-table:: The engine taken again from its placed database (final database)
   :header-rows: 1

   * - Stage
     - Figure
   * - tree
     - one clock gate joined by ``clock_sinks.tcl``; setup +8.3 ps, hold
       -0.2 ps on placement estimates; 1,113 hold buffers
   * - global route
     - no overflow; 1 hold buffer (4 min 57 s, 8 threads)
   * - detailed route
     - 0 violations (1 h 19 min on 8 threads, beside the top's routing on 7)
   * - ECO on extracted parasitics
     - before: setup -32.8 ps, hold -1.5 ps; after: setup +7.7 ps, hold
       +4.0 ps; 142 cells changed flavour; every port register within 26.8 ps
       of the mean arrival
   * - sign-off (``signoff.rst``)
     - SIGNOFF OPEN, every check but ``mutants`` passes; setup +7.7 ps, hold
       +2.4 ps, clock slew 35.5 ps, IR drop 0.76%

Register MAC access behind the sweep, invalidates at a full queue: the engine built again
---------------------------------------------------------------------------------------

Commit 7a686b8 changed two lines of the engine's RTL (a register ``MAC_CMD`` access waits for
a running invalidate sweep; an invalidate refused at a full learn queue is not counted in
``LEARN_DROPPED``), so the engine was built again from its synthesis with the flow of the
previous entry (``make engine-final engine-eco engine-abstract``, 7 threads, beside the bank's
run on 8 and later the top's placement). The outline (117.18 x 87.48 um, 10,251 um2) lies
inside the locked die-area goal of 10,200 to 10,850 um2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 33,085 cells
   * - tree (repair on placement estimates)
     - setup +3.7 ps, hold -0.1 ps; 1,319 hold buffers
   * - global route
     - no overflow
   * - detailed route
     - 0 violations, 2 h 0 min on 7 threads (shared with two other runs)
   * - base finish
     - setup -13.1 ps
   * - ECO on extracted parasitics
     - 155 cells changed flavour (setup 65 endpoints, hold 147 in the first round); no clock
       pin over the ECO's limit; by the ECO's own count setup +3.1 ps, hold +0.4 ps

Sign-off (``signoff.rst``, last record): **SIGNOFF PASS**, 29 checks, ``record`` among them.
Setup +1.8 ps, hold +0.4 ps, clock-pin slew 40.8 ps at TT, port skew 37.6 ps at SS, 39.8 ps
at TT, 42.4 ps at FF (window 44.4 ps), IR drop 0.76%, mutants 26 of 30 and 15 of 20. The
margins inside the engine are thin: flat timing has read hold inside a partition 4 to 6 ps
worse than the partition alone.

Buffer tap ECO for a setup path down the reset tree
---------------------------------------------------

The engine built by ``make signoff`` at commit 5151f75 failed sign-off's setup by 3.2 ps at SS on
``rst_n`` into the clock gate enable ``_53227_/ENA`` (``signoff.rst``, last record). The path's
cells are all SL already; of its 294 ps after the input delay, 208 ps lie in the reset tree's
three buffers and 82 ps in the AND3, behind a 97.6 ps edge from the last buffer, which drives 62
loads. Every buffer of the tree
passes the same value, so the AND3 may take ``rst_n`` from an earlier level of it.

The new stage ``make engine-eco-tap`` (``flow/scripts/eco_buffer_tap.tcl``), after
``engine-eco-leaf`` and before ``engine-abstract``: for each endpoint under 4 ps of setup at SS
in its session (the finished variant's extraction), the first cell input after a run of two or
more buffers on the worst path moves to the output net of the earliest buffer of the run within
25 um, when that gains at least 10 ps at SS and every path through that input keeps 10 ps of
hold at FF. No cell is added or moved; the two nets are routed again in detail, and the variant
is finished again.

Read in the stage's session (commit 1c1b12e; the same choice in each try): one endpoint under
4 ps, ``_53227_/ENA`` at -1.4 ps; ``_50327_/A`` moves from ``net5566`` to ``net5573``, 124.3 ps
earlier at SS and 80.5 ps at FF. A trial with a 10 ps margin moved 22 inputs in 8 nets, with
many more refused for hold (down to -115 ps), and was not kept.

The first detailed route of the ECO stopped with DRT-1231 (``u_result.store[1019]``'s scan
enable, on ``net5548``, which the ECO had not touched) 8 min in, as the router computes every
pin's access again. The stage now removes the wires of such a pin's net as well and routes
again, up to five tries.

Result (commit 1c1b12e): the third try routed, 72 min after the first, but the router's last
pass left 799 violations (755 metal spacing on M2, most between the rails and clock nets the ECO
had not touched, such as ``clknet_0__28916_``; 27 shorts), and the stage, which checked only that
every net was routed, passed. The finish report read setup +3.5 ps. Sign-off's timing checks on
that engine read setup -6.6 ps at func SS, now on ``rst_n`` into
``u_maint.u_regs.u_ecc_corrected.value[26]`` (the moved endpoint no longer the worst), hold
+2.4 ps at FF; the run was stopped there, its routing being known to fail. The router was run
again in the session in which it had stopped on DRT-1231, which is the likeliest source of the
violations far from the changed nets; a routing in a new session for each try was written but
not run, and not kept. The stage is taken out of ``make signoff`` (commit 44dcb6b) and stays in
``flow/partition_eco.mk`` outside the chain, with ``flow/scripts/eco_buffer_tap.tcl``.

Three builds of the same engine inputs at 8 threads read setup +4.2, +1.9 and -3.2 ps, each
time on ``rst_n`` paths: the reset's input budget (355.6 ps after the reference register's
clock) leaves about 145 ps at SS to spread ``rst_n`` over the engine's registers, and the
ECO stage's own session counts 53 endpoints within 10 ps of setup, most of them behind the
reset tree. The engine's repair keeps no setup margin (``SETUP_SLACK_MARGIN`` = 0.01 ps in
``flow/engine/stages.mk``), so the detailed route's spread of a few ps decides the sign.

Setup repair margin
-------------------

A trial on a copy of the engine of 5151f75 (its placed database), with the tree and global
route run again at 12 threads and ``SETUP_SLACK_MARGIN`` = 10 ps in place of 0.01 ps: the
global route's report read worst setup +10.1 ps (+1.4 ps in the build itself), its repair
inserted 81 hold buffers (188) and fixed 40 setup endpoints (21), the tree's repair put in
1,319 hold buffers, as before; the global route had no overflow, 356,340 um (355,864 um). The
trial went no further than global route. ``flow/engine/stages.mk`` now gives the engine 10 ps of
setup repair margin, and ``make engine-cts`` (so ``make signoff``) builds the engine again from
its tree when ``stages.mk`` is newer than the tree's database. The build with it had not reached
detailed routing when this entry was written.

The engine built with it (``make signoff`` at c95d12e)
------------------------------------------------------

``make signoff`` in a clean checkout of c95d12e (an empty build folder) built the engine from
synthesis with 10 ps of setup repair margin, at 8 threads beside the bank's run: the tree
(repair: setup +10.7 ps, 1,319 hold buffers), global route without overflow, its repair as in
the trial (40 setup endpoints, 81 hold buffers; +10.1 ps), detailed route (76 min, 0 violations) and
finish; 1 h 50 min from the start of the run to the end of ``engine-abstract``.

On the routed wires the margin was gone. ``engine-eco``'s own extraction read setup -17.6 ps at
SS before its flavour changes: ``rst_n`` (input delay 355.6 ps after the reference register's
clock at 386.2 ps) through ``input1274`` (BUFx12, 39.1 ps), ``place5772`` and ``place5771``
(both BUFx3, L, 126.0 and 161.4 ps) and ``_44753_`` (AND3x1, 92.3 ps) into
``u_maint.u_learn_queue.write_pointer[1]``, whose clock arrives at 308.7 ps, 77.5 ps before the
reference register's; two more endpoints of the learn queue and three of the maintenance
registers were short too. The global route's parasitics put those reset nets about 28 ps
lighter than their extraction. ``engine-eco`` changed 159 cells' flavour (setup 66 endpoints,
hold 132 in its first round) and read +4.2 ps setup and +4.0 ps hold by its own count.

Sign-off (``signoff run signoff/fib_engine.toml -j 2 --record``, beside the top's stages):
**SIGNOFF FAIL**, 27 checks passed, ``clocks`` failed: port skew at FF 44.7 ps (window 44.4 ps),
``u_result.store[3]`` at 250.9 ps against a mean of 206.2 ps, 2 of 2,625 port registers over;
40.2 ps at SS and 42.2 ps at TT. Setup +2.8 ps at SS (``rst_n`` through ``input1274``, an
INVx8 and two BUFx6f of the reset tree, 39 and 50 loads, into
``g_lane[0].u_lane.req_valid``), hold +4.0 ps at FF, clock-pin slew 38.1 ps at TT, IR drop
0.76%, wire 290,482 um. The late register's clock runs from the lane's clock gate's branch over
a wire of about 80 ps at FF to ``clkbuf_leaf_19_g_lane[0].u_lane.clk``, then through the clock
gate ``_53235_`` and ``clkbuf_0__28970_`` to the leaf ``clkbuf_2_0__f__28970_``, which
``engine-eco`` had made SL (its count then: 46.1 ps from the mean at SS, with nothing left to
change on the leaf).

Two mends, in the new stage ``make engine-eco-skew`` (``flow/partition_eco.mk``, after
``engine-eco-leaf``; commits 750fa6b and 6c01d2f): the flavour ECO again, on the variant's own
extraction, with ``FIB_ECO_SKEW_PARENT`` = 1, so that the buffer that drives a leaf at its
fastest flavour takes the step (as at the top), and with 10 ps of setup margin in place of 4 ps,
since only a margin kept on the routed wires holds against the router's spread. Its session:
``clkbuf_0__28970_`` L to SL, ``u_result.store[3]`` 46.1 to 40.8 ps from the mean by its count,
no port register leaving the window; 24 setup endpoints under 10 ps, 22 cells changed flavour;
after it setup +10.3 ps and hold +4.0 ps by its count, 23 cells changed in all.

Sign-off of the engine after ``engine-eco-skew`` (``signoff.rst``, last record): **SIGNOFF PASS**,
setup +9.8 ps at SS (on ``rst_n``, 1.4 ps under the ECO's own count of +10.3 ps, where the first
round's +4.2 ps had read +2.8 ps), hold +4.0 ps at FF, port skew 35.5 / 39.6 / 43.4 ps at SS /
TT / FF. The parent's step moved ``u_result.store[3]`` 4.7 ps at SS and 1.3 ps at FF, so the
FF window keeps 1.0 ps; the engine's port skew at FF has read 42.4 to 44.7 ps in every build,
always on this register behind the same gated branch.
