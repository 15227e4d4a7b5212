fib_slice run log
=================

Newest entry last. Runs use ``NUM_CORES=4`` and the seed from ``flow/common.mk``
(``OR_SEED=7``) until the partitions finish.

Placeholder floorplan
---------------------

The top floorplan, pins and power grid were built on a stub of the top (real ports, instance
names, one crossbar register stage each way, simplified logic) with placeholder abstracts of
the partitions: the bank at its own 180.0 x 90.0 um outline, the engine at 72.036 x 72.09 um,
pins on the faces that the partition documents give, M5 supply straps. The stubs and
placeholders live in the build folder only. Synthesis gave 12,207 instances including the
partitions; the floorplan holds every block where the plan puts it. The derivation and the
picture are in the floorplan record.

Findings on the way:

* ORFS sources the hooks inside a procedure, so the outline's settings are set as globals.
* The core top must end on a row: ``initialize_floorplan`` cut it to 276.75 um and the first
  macro step failed (``MPL-0034 Cannot place u_bank0 ... outside of the core``). The outline
  now rounds the core top up to a row.
* ``flow/scripts/scan_swap.tcl`` stops on the reset synchronizers' flops before it looks at
  ``FIB_SCAN_EXCLUDE`` (``no scan twin for u_core_reset.rst_n$_DFF_PN0_
  (DFFASRHQNx1_ASAP7_75t_L)``). The top has asynchronous-reset flops by design, so the swap
  must test the exclusion first. That script belongs to the partition flow; the placeholder
  run left scan out.

Open: the real top RTL and partition views, placement, the clock tree, routing, sign-off.

Constraints and early checks
----------------------------

``signoff run signoff/fib_slice.toml --only lock,design``: lock passes; design fails on the
engine RTL, which did not elaborate at the time (``Pin not found: 'in_high'`` in
``rtl/engine/fib_engine.sv``), outside this level's files.

``signoff run signoff/fib_slice.toml --early`` on the placed top (real top RTL, placeholder
partitions, no scan yet): lock, placement (taps), exceptions, constrained and sdc pass
(``SIGNOFF PARTIAL``; figures ``exceptions=18 excepted_endpoints=352``). The 40 partition scan
outputs have no driver until the partitions' views carry them.

Flat timing
-----------

``scripts/flat_timing.tcl`` was run before any level had a sign-off folder and failed as it
should, naming each missing netlist and SPEF (``FLAT FAIL missing file:
build/signoff/fib_bank/layout/final.v`` and eight more).

Clock tree, first trials
------------------------

The stock tree builder (``clock_tree_synthesis -sink_clustering_enable``) on the placed top
gave register latencies of 520 to 765 ps at the slow corner, with 111 delay buffers
(``delaybuf_*``) that balance the 79 clock gates' subtrees against the ungated registers. The
deepest branch is the register core: its root gate, then Yosys's enable gates under it. With
``-no_insertion_delay`` the builder adds no delay buffers, but the registers then spread from
300 to 680 ps. A buffer placed at the clock pin before the tree makes the builder skip ``clk``
(``CTS-0105 Net "clk" already has clock buffer``), so the pin buffer goes in after the tree.

The bank's own tree holds its registers at a mean of 490 ps (bank log), so a top tree near
500 to 650 ps is in the range that the crossbar stages need. The partitions' clock pins are
therefore taken off the tree and driven by a short trunk from the pin (``flow/slice/cts_pre.tcl``,
``flow/slice/cts_post.tcl``), and a chain of buffers goes ahead of whichever side is early, until
the worst setup slack into the partitions equals the worst out of them. On the placeholders
(150 ps inside) eight trunk buffers balanced 199/607 ps to 401/382 ps. Hold repair then ran out
of buffers (``RSZ-0060 Max buffer count reached``, 4,585 inserted) because the placeholder's
150 ps is far from the bank's real 490 ps; the next run uses the bank's views.

Bank views in, and the mirrored banks' pins
-------------------------------------------

With the bank's abstract (199.2 x 82.08 um) and the engine's outline (117.18 x 87.48 um, still
a placeholder view) the derived die is 442.58 x 277.56 um, 1.59:1. The clock run then
completed: eight trunk delay buffers left the crossbar pins at hold -46.7 ps into and -38.4 ps
out of the partitions, and repair added 3,791 hold buffers (setup -8.9 ps, hold -39.1 ps after
repair, placeholder engine). Global routing then stopped on the banks' pins:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank1/req_mac_data[0] (fib_bank).

The bank places its pins on M3 (319) and M5 (124). The platform's M3 and M5 tracks start at
0.009 and 0.012 um, so a copy mirrored in x (bank 1 in MY, bank 3 in R180) can bring one of the
two layers onto the top's tracks but never both: for M3 the copy's origin plus width must be
0.018 modulo 0.036 um, for M5 0.024 modulo 0.048 um, and no number is both. ``place_macro``
says as much (``MPL-0005 Couldn't align pin u_bank1/rst_n from the RightWayOnGridOnly layer M5
with the track-grid``). The macro placement script now places R0 and MX copies on a 0.144 um
grid (both layers on track), mirrored copies with their M5 pins on track, and stops when any
partition pin is off the top's tracks:

.. code-block:: text

   u_bank1 (MY): 319 pins off the top's tracks
   u_bank3 (R180): 319 pins off the top's tracks
   Error: macro_place.tcl, 6 638 partition pins off the top's tracks

Fix needed in the bank flow: pins on M5 only (``IO_PLACER_V = M5`` in the bank's
configuration; 443 pins at one track each take 21 um of its 48 um span). The check passes on
a bank placeholder of the same size with M5 pins, which the routing run now uses while the
bank is rebuilt.

Top on the partitions' views
----------------------------

A trial of the top ran on the bank's routed views and on views of the engine
written from its clock-tree database (``FIB_VIEW_STAGE=4_cts``), in
``build/flow/fib_slice_trial``.

* Synthesis stopped in elaboration: the flow blackboxes every Liberty cell by
  name, and a black box made from the partitions' source kept the bank's
  ``WB_DEPTH`` parameter and still resolved the engine's inner macros, which the
  views lack. The top now synthesizes its own source only, with both partitions
  from their Liberty views.
* The scan swap stopped on the reset synchronizers' asynchronous flops before it
  looked at the exclusion list; it now tests the exclusion first.
* The four banks placed with every pin on the top's tracks.
* After the tree, hold was short by up to 175 ps on 2,492 endpoints, mostly scan
  links (``SI``) and result registers. The tree builder balanced the gated
  subtrees of the ingress 234 ps apart (``u_ingress.lkp_ip`` at 396 ps,
  ``u_ingress.lkp_fl`` at 630 ps at the slow corner), with chains of delay
  buffers ahead of some gates only. ``-balance_levels`` did not change that.
  Hold repair needed 4,724 buffers (the stock cap of 20% of the instances
  stopped it at first, ``RSZ-0060``) and left -17.4 ps; setup was +5.1 ps.
* The crossbar balance took one step: into the partitions setup 296.8 ps and
  hold -5.7 ps, out of them setup 353.5 ps and hold -51.7 ps.

The skew between gated subtrees is the top's main open clock problem: it costs
thousands of hold buffers on scan links that a chain order by clock arrival, or
a tree that balances the gates, would not need.

Global routing does not converge in the crossbar strips
-------------------------------------------------------

With the trial views, the tree (``cts.png``: partitions grey, the top's cells in
blue and red) and the repair after it, the top went to global routing. Repair
after global routing put buffers over the partitions that the placer could not
reach (``DPL-0036`` on ``wire9470`` and ``load_slew9422``), so it is skipped at the
top (``SKIP_INCREMENTAL_REPAIR``). The router's extra iterations took 2.5 minutes
each; five of them left 120 overflows (M2 11, M4 37, M6 72), and the last run went
through several rounds of fifteen without ending by this landing. The congestion
report places the overflow in the crossbar strip north of the engine (x 210 to
251 um, y 162 to 187 um), on horizontal tracks, among the engine's request and
response nets to banks 0 and 1 and the crossbar registers. The picture shows the
cause: the crossbar stages and their hold buffers are packed into the two
11.88 um strips between the engine and the banks, while the band beside the engine
is nearly empty. The next floorplan should let the crossbar stages spread into
the band beside the engine and bring the hold buffers down by balancing the tree
(the gated subtrees above); the strips themselves are at the 12 um channel limit.

``make check-channels`` on the tree database: every channel between partitions is
at most 11.88 um; the strips between ``u_bank0``/``u_bank2`` and the die's west
edge beside the prefix table are 32.26 um wide, which the check counts as
channels and fails.

The top has no routed database, no final views use and no sign-off run at this
landing.

Crossbar pins in one order: the strips route
--------------------------------------------

The congestion in the crossbar strips came from the pins at both ends: the
engine's pins for each bank and the bank's own pins were each placed by the pin
placer for its own level, so the 424 bits of a bank crossed each other inside
the 11.88 um strip. The banks and the engine now place those bits in one order
(port name, then bit index) at two M5 tracks each, the engine's starting
8.46 um from its middle line so that each bit faces its bank pin
(``flow/scripts/partition_pins.tcl``). The scan chains are stitched one clock
net's flops after another, so that a chain crosses between clock subtrees only
where a group ends.

A trial on views of the banks and the engine written from their tree databases
(``make bank-abstract-cts engine-abstract-cts``, run on 4 threads in
``build/flow/fib_slice``) placed the crossbar stages in two blocks in each strip,
each above or below its bank's pin span (``cts.png`` of this landing is the
final run's; the trial's picture was read, not kept). Global routing then ended
with no overflow after one extra iteration (M2 13.9%, M3 9.2%, M4 7.7%, M5 4.3%,
M6 5.0%, M7 0.2% used), and detailed routing with 0 violations (8,274 after the
first pass; 57 minutes on 4 threads).

The same trial's tree, with only the RTL's root clock gates at the top (the
Yosys enable gates are off at this level, ``FIB_CLOCKGATE_MIN_FLOPS``) and the
engine on a branch of its own, balanced the crossbar in three steps: into the
banks hold -0.8 ps and out of them -1.0 ps, into the engine -6.1 ps and out of
it +6.1 ps before repair; the repair then added 378 hold buffers (4,265 in the
trial before these changes) and left setup +5.1 ps and hold -7.0 ps on
placement estimates.

On the routed trial the ECO stage read hold -50.0 ps and setup +10.5 ps on
extracted wires, and left hold at -41.1 ps after 581 flavour changes. The
misses were the header registers from their input port and the prefix table's
write data:

* The header registers' clock came 53 ps late through three wire buffers that
  ``repair_clock_nets`` in the top's post-tree step had put on the ingress's
  leaf branch alone, unbalancing the tree. That step is removed (the tree
  builder repairs its own long wires with ``-repair_clock_nets``, balanced),
  and the south banks' trunk gets a buffer of its own beside the engine.
* The prefix table's clock pin hangs on the nearest ungated register leaf,
  156.6 um away; its write data came 40.7 ps short of the SRAM's hold at FF.
  The tree's repair now keeps 15 ps of hold margin at the top
  (``HOLD_SLACK_MARGIN``), since the top has no repair after global routing.

Final top
---------

Placed on the bank's final views and the engine's views, taken from its tree
with ``make slice-from-cts`` and through the ECO stage with ``make
slice-eco`` (7 threads beside the engine's runs on 8).

* Tree: the prefix table's clock pin hung 174 um from its nearest ungated
  register leaf. With one buffer beside that leaf's driver, global routing
  read 547 ps of slew and 241 ps of wire delay at the pin (25 fF) and the
  table's read path missed setup by 52 ps; with a second buffer halfway, still
  200 ps and 88 ps. ``flow/scripts/macro_clock_pins.tcl`` now puts a chain on
  any SRAM clock pin over 120 um away, the last buffer 2 um outside the
  macro's edge: three buffers here. Balance steps as before (five delay
  buffers on the top's tree); after repair setup +8.0 ps, hold +14.9 ps on
  placement estimates.
* Global route: no overflow (M2 14.2%, M3 9.3%, M4 8.2%, M5 4.4%, M6 4.9%,
  M7 0.3%), 3 min 29 s. Detailed route: 0 violations in 42 min 52 s.
* ECO, flavours: extracted, setup -17.7 ps and hold -21.0 ps; after 180
  flavour changes setup +4.3 ps, hold -12.5 ps (112 endpoints: header
  registers from their input ports, scan inputs into crossbar stages, crossbar
  data).
* ECO, new cells (``flow/scripts/eco_repair.tcl``), on the engine's final
  views: 49 hold buffers at 8 ps margin. Routing only the changed nets on the
  standing routing failed (the detailed router read every guide again, ended
  its first pass with 771,971 violations and stopped on a connectivity
  error), so the repaired database was routed again from the tree stage:
  0 violations, then 8 more flavour changes; setup +12.2 ps, hold +1.1 ps by
  the ECO's own count.
* GDS merge: the kit's register file inside the engine has no layout, so the
  top's merge takes every fake macro as empty (``GDS_ALLOW_EMPTY``).

Sign-off: SIGNOFF OPEN (``signoff.rst``). Open: 40 header-register enable pins
at 320 to 360 ps of slew, one register-clock pin at 60.16 ps, static IR drop
VDD 2.66% and VSS 2.84%, and the engine's OPEN record.

The project's own checks on this top (``make checks`` targets, sign-off
folders of the three runs):

* ``check-scan-shift-slice``: PASS, 48 of 48 chains, 27,251 flops through
  the top's and the partitions' final netlists.
* ``check-slvt``: PASS, 12.2% of 136,680 cells over all levels.
* ``check-channels``: PASS, widest channel between partitions 11.88 um.
* ``check-flat-timing``: FAIL in func mode (``flat/``): at SS setup -20.6 ps
  on ``scan_in[9]`` into ``u_bank1`` and -5.6 ps on header registers from
  ``hdr_data``; at FF hold -23.3 ps out of ``u_bank1`` into crossbar stage 1
  and -16.3 ps out of the engine. Shift mode passes (hold +25.4 ps at SS,
  +3.1 ps at FF). The top's own sign-off, on the partitions' timing views,
  passes all of these, so the views and the flat netlist differ by up to
  about 25 ps at the partition edges; the cause (the views' clock latency
  against the routed partitions' real one) is not yet read path by path.
* ``check-clock-levels``: FAIL: port-register clock arrivals spread over
  240.7 ps at SS and 153.1 ps at FF (bound 30 ps of the mean); the banks'
  port registers span 387 to 628 ps at SS, the crossbar's 508 to 590 ps and
  the engine's 517 to 566 ps; the south banks' are about 78 ps later than the
  north banks'.
* ``check-idle-power``: FAIL: idle standard-cell power 30.9% of full load
  (limit 15%) at TT, from the workload run of the top bench on the three
  sign-off netlists with their TT parasitics: 18.0 mW in the idle window
  against 58.4 mW at full load (macros excluded; reports in ``power/``). In
  idle the registers' internal power is 6.5 mW and the clock network's
  8.0 mW, against 21.3 mW and 21.7 mW at full load: many registers stay
  clocked while idle. The check's first two runs stopped at its own compile
  step (the design's package and the bench's include folder), fixed before
  this run.

Top regions gated, views for hold, clock pins
---------------------------------------------

The previous top's flat timing and idle power failed for three reasons that
this run addresses.

* Partition views. ``write_timing_model`` gives each arc one table, from the
  late path and without the SDC's derates (the top applies its own). The late
  path through a partition's tree is about 15 ps longer than the early one at
  every output, so the fast view was 15 ps late for hold at the top: flat
  timing read -23.3 ps of hold out of ``u_bank1`` where the top's sign-off
  read +2.7 ps. ``flow/scripts/abstract.tcl`` now moves the fast view's
  clock-to-output tables by the early minus late arrival at each output's
  driver (bank: 236 outputs, mean -15.5 ps; engine: 878, mean -15.0 ps).
* Flat port budgets. The top's SDC counts port budgets from the register
  nearest the mean clock arrival. Sign-off at the top sees only the top's
  registers there; the flat design sees every level's, whose mean is 20 to
  25 ps later. ``scripts/flat_timing.tcl`` now takes the reference registers
  from the top sign-off's effective SDC (SS setup -20.6 -> -3.1 ps on the
  same netlists).
* Idle power. ``doc/idle_power.rst``: 4,392 of the top's 4,678 registers had
  no clock gate; the top was 77% of idle power.

A first ECO on the landed top with the corrected views (``make slice-eco``,
commit 4b66819) put 582 hold buffers in at 8 ps of margin; its sign-off
(whole run, not recorded) failed slack by 2.8 ps of hold at two prefix-table
write-data pins and kept one output buffer at 328 ps of slew and the reg_clk
reset synchronizer's clock pin at 60.8 ps; flat timing on it: func SS setup
+7.3 ps, FF hold -9.2 ps (out of the engine), shift FF hold -0.5 ps.

The top was then taken again from synthesis with the top regions' root gates
(RTL, ``doc/spec.rst`` Clocks) and the following flow changes:

* Tree (``flow/slice/cts_post.tcl``): one delay cell ahead of the north
  banks' trunk buffer took their clock pins from 184.2 to 221.1 ps against
  the south banks' 270.8 ps at SS (placement estimate), half way. The region
  gates came out of the tree within 40 ps of the other registers except the
  ingress (61 ps early: three delay buffers) and the tag FIFO (25 ps: two).
  Balance: six steps kept (the top's tree four times, the engine's trunk
  twice). After the tree's repair: setup +11.2 ps, hold +14.3 ps.
* Global route: no overflow (M2 14.7%, M3 9.3%, M4 8.5%, M5 4.3%, M6 4.8%,
  M7 0.4%), 3 min 6 s. Detailed route: 0 violations, 35 min 42 s.
* ECO, flavours: extracted, setup +20.6 ps, hold -24.4 ps; after 48 flavour
  changes setup +34.4 ps, hold -10.7 ps. The new clock-pin step gave three
  SRAM clock buffers the SLVT flavour (81.7 -> 77.6 ps at SS and the like).
* ECO, new cells: five slew nets buffered (``repair_design``, 20% margin);
  the three SRAM clock buffers moved beside their pins (a BUFx24 in their old
  place still read 64 to 67 ps: the slew was in the 20 to 33 um wire); 685
  hold buffers at 15 ps of margin; the whole top routed again.
* After the routing again (0 violations): setup +37.6 ps, hold -17.6 ps;
  after 11 flavour changes setup +37.6 ps, hold +2.5 ps by the ECO's own
  count, 123 pins over its 300 ps slew margin.

Sign-off of this top (``runs/fib_slice/signoff.rst``): slack passes at every
corner and mode (setup +38.6 ps, hold +2.5 ps), clock-pin slew 45.4 ps (the
SRAM clock buffers beside their pins), equivalence, LVS, DRC, gate
simulation, coverage and mutants. Open: 77 pins up to 383 ps of slew, all
loads of one net (128 NOR2 and AO21 inputs, 54 to 95 fF, on one BUFx10
SLVT); static IR drop VSS 2.15% at ``u_bank3`` (VDD 1.48%; 2.66% and 2.84% on
the previous top, with the feed points of the same bumps now along each
pad's strap); and the engine's OPEN record. The first sign-off run of this
top, started while the bank's own run was in progress, read VDD 0.86% and
VSS 1.20% and took the clock-slew and IR pending rows for cured: a block's
currents count only with its record in place. The IR row was put back for
the final run.

A second ECO from the same routed top (variant ``eco2``, not landed) set a
fanout limit of 40 before the slew repair and repaired slew again after the
timing repair: 259 buffers in 197 nets; after the routing again setup
-74.5 ps and 3,221 pins over 300 ps, after the second flavour round setup
+4.1 ps, hold -2.1 ps and 170 pins over 300 ps. It was stopped before its
finish stages and the repair script taken back.

The project's own checks on this top:

* ``check-idle-power``: PASS, 11.8% (5.9 mW idle against 50.0 mW at full
  load, TT, every net annotated; ``power/``, ``doc/idle_power.rst``).
* ``check-flat-timing``: FAIL in func mode: SS setup -13.4 ps (a scan input
  into ``u_bank0``'s first scan flop), SS hold -8.4 ps (``u_bank3`` into
  crossbar stage 3), FF hold -4.7 ps (the engine into crossbar stage 3);
  shift passes (SS hold +32.1 ps, FF hold +4.5 ps). The slow view still
  carries the late clock-to-output, and no view's check tables carry the
  partition's derates (``flat/``).
* ``check-clock-levels`` (clock gates no longer taken as port registers):
  FAIL, spread 114.5 ps at SS and 92.8 ps at FF.
* ``check-slvt``: PASS, 12.9% of 137,487 cells. ``check-channels``: PASS,
  11.88 um. ``check-utilization``: PASS (bank 54.3%, engine 60.3%, top 71.1%
  final).
* ``check-scan-shift-slice``: PASS, 48 of 48 chains, 27,251 flops through the
  top's and the partitions' final netlists.
* ``check-ir-levels``: PASS, VDD 2.20% and VSS 2.92% (the top's 1.48% and
  2.15% plus the engine's 0.72% and 0.76%), at most 3%.
* ``check-xprop`` and ``check-bank-latency`` on the final netlists of all
  three levels (run for the first time on netlists): first FAIL (30,564
  unknown control samples), because with zero-delay flop models the
  crossbar's valid flops, 22 clock buffers deep, took the engine's new
  request valid in the same time step as the engine's flop, 13 deep,
  launched it, while the payload behind its clock gate came a cycle later.
  With the flops' 50 ps clock-to-output delay that the scan-shift check
  already used: PASS, 0 unknown samples in 147,910, and 7 cycles of bank
  access for every bank, as on the RTL.

Bump array, partition input budget, hold out of the partitions, slew ECO
------------------------------------------------------------------------

The landed top of the previous entry was left open on IR (VSS 2.15%), one
slew net and the engine's record; flat timing failed at partition edges. The
layout from the tree stage on (``base`` up to ``5_2_route.odb``) is that
entry's; only the ECO variant was made again.

* Bumps (``flow/slice/bumps.tcl``): the two rails' arrays, counted from the
  die's corner before, left the south banks one VSS row and the north banks
  one VDD row. Now one 25 um checkerboard centred on the die (VDD from
  (21.3, 13.8) um, 54 bumps; VSS offset 25 um both ways, 40 bumps).
  ``signoff --only ir`` on the landed layout: VSS 1.48%, VDD 1.63% (was
  2.15% and 1.48%).
* Partition views (``flow/scripts/abstract.tcl``): their setup and hold
  values are single values for an ideal input edge; flat timing showed a
  378 ps edge at ``u_bank0/scan_in[1]`` (a BUFx2 over 37 fF of top wire) 59 ps
  past the view's slack. Every input but ``clk`` now has ``max_transition``
  60 ps in every view (on the landed top, 190 data inputs and 43 scan inputs
  were over it at SS). A second slow view carries the early clock-to-output
  (bank mean -34.5 ps, engine -33.2 ps).
* Hold out of the partitions (``flow/scripts/eco_partition_views.tcl``, the
  top's ECO only): the early slow views as the slow corner's min libraries,
  and an early cell derate of 0.90 on the partitions' instances, for the 26 ps
  by which flat timing still had ``u_bank3``'s output into crossbar stage 3
  earlier (628.6 against 654.6 ps at SS; +51.1 ps of hold there on the slow
  view alone, +17.6 ps with the early view, -8.4 ps flat).
* ECO repair: slew first on the extracted wires (566 buffers in 527 nets,
  the partitions' inputs among them), 1,293 hold buffers at 15 ps of margin,
  then slew again on placement estimates of every wire (83 buffers in 84
  nets: the buffers added before had no wire in the resizer, EST-0027) and
  setup on the same estimates (-21.3 -> +4.2 ps, 48 cells resized). Global
  route of the whole top again: no overflow (M2 15.2%, M3 9.6%); detailed
  route 32 min 45 s to 0 violations. Second flavour round: setup +0.4 ->
  +16.5 ps, hold -1.4 -> +4.5 ps by the ECO's own count (with the derate).
  A first try of this ECO without the slew pass on estimates left 13
  partition scan inputs at up to 77 ps (``signoff --only electrical``).
* Slew ECO on the finished variant (``make slice-eco-slew``,
  ``flow/scripts/eco_slew.tcl``): four pins over their limit (three long-wire
  buffers of drive 2 at 333 to 353 ps, ``u_engine/csr_addr[7]`` at 74.4 ps):
  the three buffers to BUFx8 and BUFx16f, the inverter to INVx2 and a BUFx4f
  beside the engine's pin; 9 nets routed again (incremental global route;
  detailed route on the standing routing, 22 min to 0 violations; most of it
  in the first two passes over the whole die). ``signoff --only
  electrical,slack``: electrical passes, setup +21.3 ps, hold +3.7 ps.

Sign-off of this top (``runs/fib_slice/signoff.rst``, commit 3f1d657):
SIGNOFF PASS, 29 checks, with the bank's and the engine's records of commit
b682a80 (both SIGNOFF PASS): setup +21.3 ps, hold +3.7 ps, clock-pin slew
39.2 ps, IR drop VDD 1.63% and VSS 1.48%.

The project's own checks on this top (``make -k -j 6 checks``, 18 minutes):

* ``check-flat-timing``: FAIL in func mode at SS only: setup -7.2 ps, from
  ``scan_in[7]`` into the SI pin of ``u_bank0/u_hit_bits.hit_bit[249]`` (the
  top's wire from the port: drive-2 buffers on 34.5 and 8.3 fF). Every hold
  passes: func SS +6.0 ps, FF +1.9 ps (were -8.4 and -4.7 ps); shift SS
  +32.1 ps, FF +4.5 ps; func FF setup +188.5 ps (``flat/``).
* ``check-clock-levels``: FAIL, spread 114.0 ps at SS and 93.4 ps at FF.
* ``check-floorplan-slice``: FAIL, 26 flops of ``u_reset_dist`` in no scan
  chain (``FIB_SCAN_EXCLUDE = *u_*reset*`` takes the reset pipeline with the
  synchronizers); the bank's and the engine's pass.
* ``check-idle-power``: PASS, 11.8% (5.9 mW idle against 50.0 mW at full
  load, TT; ``power/``).
* ``check-ir-levels``: PASS, VDD 2.346% (top 1.628% + engine 0.718%), VSS
  2.239% (1.476% + 0.763%), at most 3%.
* ``check-slvt``: PASS, 12.9% of 138,739 cells. ``check-channels``: PASS,
  11.88 um. ``check-utilization``: PASS (bank 54.3%, engine 60.3%, top 71.1%
  final).
* ``check-scan-shift``: PASS, 8 of 8 (bank), 8 of 8 (engine), 48 of 48 chains
  through all final netlists (27,251 flops).
* ``check-xprop`` and ``check-bank-latency`` on the RTL and on the final
  netlists: PASS (0 unknown control samples in 147,910; 7 cycles for every
  bank). ``check-selftest``: 34 of 34 cases as expected.

Reset pipeline in the scan chains, setup margin at the partitions' inputs, setup ECO on global routes
----------------------------------------------------------------------------------------------------

The top of the previous entry left 26 flops of its reset pipeline
(``u_reset_dist``) outside the scan chains, and flat timing failed at one scan
input into a bank. The top was taken again from its floorplan on the same
synthesis and the same partition views.

* Scan (``flow/slice/config.mk``): ``FIB_SCAN_EXCLUDE`` names only the two
  reset synchronizers, ``u_reset_dist.u_sync.*`` and
  ``u_reg_front.u_reset_sync.*`` (their four flops, the only ones with an
  asynchronous reset). The floorplan's scan swap: 4,674 flops to scan flops,
  4 kept. Chains 40 to 46 on ``clk`` carry 651 to 656 flops each, chain 47 on
  ``reg_clk`` 87. ``make check-floorplan-slice`` on the placed top: PASS,
  4,674 of 4,678 flops chained, 4 reset synchronizer flops exempt.
* Placement and tree as before (``make slice-final``, 8 threads): the tree
  step's balance ended at setup +12.4 ps and hold +14.1 ps on placement
  estimates; global route without overflow; detailed route 39 min 38 s to 0
  violations. The new placement differs from the last one throughout (the
  chains' order feeds the placer): the tag FIFO's read multiplexer into the
  result stage now crosses about 160 um of the die twice, and global route
  read setup -119.2 ps (the last run: +3.4 ps).
* Setup at the partitions' inputs (``flow/scripts/eco_partition_views.tcl``,
  ``FIB_ECO_PARTITION_SETUP_UNCERTAINTY = 68``): measured with OpenSTA on the
  top signed off at commit 3f1d657 (SS, func mode), every one of 1,874
  partition inputs read 15 to 40 ps better through the slow views than in flat
  timing (median 29 ps into the banks, 27 ps into the engine, largest
  40.4 ps), 18 to 23 ps of it the SDC's derates that a view's one-value setup
  check does not take (``doc/integration.rst``, Partition views). The top's
  ECO sessions now set a setup clock uncertainty of 68 ps (27 + 41) at the
  five partition clock pins, which applies to the checks at their inputs
  alone. On the signed-off top it put three scan inputs below zero
  (``u_bank0/scan_in[7]`` -19.7 ps, ``u_bank0/scan_in[1]`` -18.1 ps,
  ``u_engine/scan_in[7]`` -10.4 ps), the ones behind weak top wires.
* Timing ECO (``make slice-eco``): flavour round (setup 18 endpoints, hold
  400, 223 cells changed), then slew repair on the extracted wires (122
  buffers in 127 nets), 2,131 hold buffers for 1,157 endpoints, slew and setup
  again on placement estimates: setup +11.8 ps, hold +5.4 ps. Global route of
  the whole top again without overflow, detailed route 40 min 57 s to 0
  violations. The second flavour round and the finish then read setup
  -152.5 ps and 43 pins over their slew limit: the long wires of the tag
  FIFO's read multiplexer (one net 48.8 fF and 7.6 kohm after extraction,
  driven by a BUFx6f) are far slower routed than the placement estimate's
  32 ohm/um has them.
* Setup ECO on global routes (new stage ``make slice-eco-setup``,
  ``flow/scripts/eco_setup.tcl``): every net timed on its global route (each
  layer's resistance), slew repair (84 buffers in 74 nets), setup repair
  (8 buffers, 39 cells resized), hold repair at 8 ps of margin (144 buffers);
  on the global routes setup went from -192.7 to +0.9 ps and hold from -26.0
  to +8.2 ps. Changed cells were legalized with every other cell locked.
  Detailed routing on the standing routing stopped twice in its pin access
  step with DRT-1231 at the same pin (the SE pin of
  ``g_xbar[3].u_stage.out_rsp_trie_node1[49]``, on a net that the repair had
  not touched), the second time with the wires of every net on the 3,614
  cells within 3 um of a changed cell removed as well; with every signal wire
  removed and routed from the global routes, it ran 44 min 57 s to 0
  violations. The finish then read setup -34.3 ps (the same multiplexer path,
  now through repair buffers of drive 2 on 26 and 34 fF), hold -2.4 ps and one
  pin over its slew limit.
* Slew ECO (``make slice-eco-slew``, ``flow/scripts/eco_slew.tcl``), now also
  setup by sizing alone on the extraction of the finish
  (``FIB_ECO_SLEW_SETUP_MARGIN = 10``): one driver over its slew limit
  (``place5514/A`` 322.7 ps; BUFx3 to BUFx12), then 20 cells resized or given
  a faster flavour, setup -34.3 -> +8.3 ps on that extraction. Detailed
  routing on the standing routing stopped at the same SE pin with DRT-1231;
  with every signal wire removed and routed from the global routes, it ran
  40 min 6 s to 0 violations. That routing moves the long wires again: the
  finish read setup -26.3 ps, hold -2.4 ps, no pin over its slew limit.
* Sign-off of that variant (``signoff run signoff/fib_slice.toml -j 11
  --record``, inputs of commit 692eade): **SIGNOFF FAIL**, 27 checks pass;
  ``slack``: setup -26.3 ps at SS, 9 of 11,654 endpoints, -125.3 ps in all,
  from ``u_tag_fifo.read_pointer[1]`` to ``u_result.s1_in_port[0]`` (the read
  multiplexer); ``clocks``: port skew 45.0 ps at SS against 44.4 ps, 7 of 414
  port registers (``u_ingress.header[131]`` at 567.7 ps, mean 522.8 ps).
  Hold +3.8 ps, clock-pin slew 51.8 ps, IR drop 1.63%, 29,014 placed cells.
  Flat timing on it (``make check-flat-timing``): func SS setup -26.3 ps (the
  same path; into the partitions setup is +38.6 ps at worst, into
  ``u_bank0``, where it was -7.2 ps), func FF hold -1.6 ps from crossbar stage 2
  into ``u_bank2/s2_mac_data[0]`` and -0.7 ps into ``u_bank3``: the views'
  hold values at the partitions' inputs, like their setup values, leave out
  the derates.
* Last flavour round (new stage ``make slice-eco-flavour``: ``eco.tcl`` and
  ``eco_apply.tcl`` on the slew ECO's routing, no wire changed), with a hold
  clock uncertainty of 23 ps (the SDC's 8 ps and 15 ps) at the partitions'
  clock pins (``FIB_ECO_PARTITION_HOLD_UNCERTAINTY``,
  ``flow/scripts/eco_partition_views.tcl``): the leaf buffer of
  ``u_tag_fifo.entry[26][0]`` from L to R for port skew (farthest port
  register 37.3 ps from the mean, window 37.8 ps); setup 11 endpoints and hold
  202 endpoints in the first round; 275 cells changed flavour; by the ECO's
  own count setup -26.3 -> -9.0 ps (three endpoints left, none with a faster
  flavour), hold -4.0 -> +3.0 ps.
* Sign-off of the last variant (``runs/fib_slice/signoff.rst``, inputs of
  commit 0dc7ab6): **SIGNOFF FAIL**, 27 of 29 checks pass. ``slack``: setup
  -9.0 ps at SS on 2 endpoints, the same multiplexer path; ``clocks``: port
  skew 44.9 ps at SS against 44.4 ps (the flavour round's port-skew step
  counts a mean 50 ps later than sign-off's and saw every port register
  within its window). Hold +3.8 ps, clock-pin slew 51.8 ps, IR drop VDD
  1.63% and VSS 1.48%, 29,014 placed cells, utilization 71.4%, coverage
  99.8% and 99.5%, mutants 30 of 30 and 16 of 20.

Not tried, for the next run of the top: a placement that keeps the tag FIFO
and the result stage together (a region, or the read multiplexer's halves on
one side of the engine), and an ECO that routes only the changed nets with
the wires over the blocked SE pin removed as well.

The project's own checks on this top (``make -k`` of the checks, at most 4
jobs):

* ``check-floorplan-slice``: PASS, 4,674 of 4,678 flops chained, the 4 reset
  synchronizer flops exempt (was FAIL, 26 reset pipeline flops unchained).
* ``check-flat-timing``: FAIL in func mode at SS only: setup -9.0 ps, from
  ``u_tag_fifo.read_pointer[1]`` to ``u_result.s1_in_port[0]`` inside the
  top. Into the partitions setup +36.8 ps at worst (``u_bank0``), out of them
  +29.1 ps (``u_engine``); hold func SS +6.0 ps, FF +3.8 ps; shift SS
  +13.8 ps, FF +6.0 ps (``flat/``).
* ``check-clock-levels``: FAIL, spread 113.7 ps at SS and 99.8 ps at FF.
* ``check-ir-levels``: PASS, VDD 2.346%, VSS 2.239%. ``check-slvt``: PASS,
  12.7% of 139,812 cells. ``check-utilization``: PASS (top 71.2% final).
  ``check-channels``: PASS, 11.88 um.
* ``check-xprop`` and ``check-bank-latency``, RTL and final netlists: PASS.
* ``check-scan-shift``: PASS, 8 of 8 (bank), 8 of 8 (engine), 48 of 48
  chains through all final netlists, 27,277 flops (26 more than before: the
  reset pipeline).
* ``check-idle-power``: PASS, 14.9% (7.9 mW idle against 53.0 mW at full
  load, TT; ``power/``). It was 11.8% (5.9 mW) on the previous top. Nearly
  all of the rise is the combinational cells' leakage in the idle window,
  2.16 mW against 0.32 mW on the previous top, while the same run's
  full-load window reads 0.28 mW of it (leakage by state, from the idle
  window's signal values); the cause was not traced. The limit is 15%.

Clock flavour round: port skew and useful skew
----------------------------------------------

The top of commit 0dc7ab6 failed sign-off on setup (-9.0 ps at SS, two endpoints of the path
from ``u_tag_fifo.read_pointer[1]`` into ``u_result.s1_in_port[0]``) and on port skew (44.9 ps
at SS against 44.4 ps, seven header registers on one leaf). Both were read from sign-off's own
files before any change:

* Port skew. Sign-off holds each port register to the mean clock arrival of all the clock's
  registers (4,589 at SS, mean 522.8 ps), not to the port registers' own mean (534.5 ps in
  sign-off's figures). The ECO's port-skew step took the port registers' mean, so in its own
  figures every register sat inside the window. ``flow/scripts/eco_port_skew.tcl`` now takes
  the mean of every register clock pin of the clock (clock gates and partition pins aside;
  4,589 pins in the ECO's session, as in sign-off's).
* Setup. Every cell on the data path was SLVT already, and the endpoint register's clock came
  56 ps before the launching register's: the capture side runs through seven of the tree
  builder's delay buffers and the result region's gate, the launch side through the tag FIFO's.
  ``flow/scripts/eco_useful_skew.tcl`` (sourced by ``eco.tcl`` after the flavour rounds) moves
  the clock of an endpoint that still misses: the capturing register's leaf buffer one flavour
  slower, then the launching register's one flavour faster, each kept only if the endpoint
  gains, the design's worst setup and total negative setup get no worse, the worst hold stays
  above its margin, and the leaf's port registers stay in their window.

New stage ``make slice-eco-skew`` (``eco.tcl`` and ``eco_apply.tcl`` on the finished variant,
then fill, finish and GDS; about 8 minutes, no wire changed), run once on the landed variant:

.. code-block:: text

   eco: clock clk, 416 port registers (their own mean 572.9), mean clock arrival of all its registers 562.4, window 37.8
   eco: u_reset_dist.u_sync.stage1$_DFF_PN0_ at 604.5, leaf buffer clkbuf_leaf_11_clk_regs from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, now 597.9
   eco: u_ingress.header[130]$_DFFE_PP_ at 607.3, leaf buffer clkbuf_leaf_29_clk_regs from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, now 599.5
   eco: useful skew at u_result.s1_in_port[0]$_DFFE_PP_/D, leaf clkbuf_leaf_5_u_result.gclk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R: endpoint -9.0 to 2.9, ..., kept
   eco: useful skew at u_result.s1_in_port[0]$_DFFE_PP_/D, leaf clkbuf_leaf_46_u_tag_fifo.gclk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL: endpoint 2.9 to 11.6, ..., kept
   worst slack min 3.0
   worst slack max 6.5

(The ECO's arrivals are its own session's, with both corners and the partitions' uncertainty
loaded; they run about 7% above sign-off's.)

Sign-off (``signoff.rst``, inputs of commit f87abef): **SIGNOFF PASS**, 29 checks. Setup
+6.5 ps at SS (``u_tag_fifo.read_pointer[1]`` to ``u_result.s1_tag[31]``), hold +4.4 ps at
FF, port skew 37.8 ps at SS (``u_ingress.header[131]`` at 560.6 ps), 30.4 ps at TT, 26.9 ps
at FF.

The project's own checks on it (``make -k -j3 checks``):

* ``check-flat-timing``: PASS in both modes at SS and FF. func SS setup +6.5 ps, hold
  +6.0 ps; func FF hold +4.0 ps; into the partitions setup +39.1 ps at worst (``u_bank0``),
  out of them +29.1 ps (``u_engine``); shift SS hold +13.8 ps, FF +6.0 ps (``flat/``).
* ``check-idle-power``: PASS, 11.8% (5.9 mW idle against 50.0 mW at full load, TT;
  ``power/``). The 14.9% of the previous entry was a misread: with each window keeping the
  dump's own times, OpenSTA's ``read_vcd`` gave a duty of 4.646 (the idle window's end time
  over its length) to nets held high through the window, among them every pin of the
  five-input AND ``_18702_`` of each bank, whose state-dependent leakage then read 0.36 mW a
  bank. ``split_vcd`` now counts each window's times from its start, and the check's OpenSTA
  session counts the pins whose duty is above 1 and fails on any (``DUTY_ABOVE_ONE 0`` in both
  windows of this run). The count was seen to catch the misread: the check's OpenSTA script on
  this run's idle window with the dump's times put back (each time plus the window's start,
  38,890,101 ps) printed ``DUTY_ABOVE_ONE 3243 _38669_/Y 4.646``; the Python side, which turns
  any count above 0 into the check's failure, was not run on that input.
* ``check-clock-levels``: FAIL, spread 113.7 ps at SS and 99.8 ps at FF (the layout of the
  clock trees is that of the previous entry).
* ``check-floorplan`` (three levels), ``check-scan-shift`` (8, 8 and 48 chains, 27,277 flops),
  ``check-xprop`` and ``check-bank-latency`` (RTL and final netlists), ``check-slvt`` (12.7%),
  ``check-utilization``, ``check-channels`` (11.88 um), ``check-ir-levels`` (2.346%),
  ``check-selftest`` (34 of 34): PASS.

Clock alignment across the levels
---------------------------------

The port registers of the three levels (the engine's and the banks' registers on their ports
and the crossbar stages' on the other side) spread over 113.7 ps at SS and 99.8 ps at FF in
flat timing (``make check-clock-levels`` on the runs of the previous entry). Read in flat
timing, the causes were the top's: the south banks' clock pins 39.7 ps (SS) and 38.1 ps (FF)
after the north banks' (a 200 um trunk wire with 54 ps of its own to ``clk_trunk_middle``
west of the engine, then 26 ps more to ``clk_trunk_south``), the engine 26 ps early, the
four crossbar stages' gates behind 7 to 10 of the tree builder's delay buffers (stage means
549, 559, 581 and 594 ps at SS) and the stages' ungated valid registers on far leaves of the
top's main tree (up to 635 ps); and the partitions' own spread, 49 ps for the engine and
43 ps for the bank.

Two changes:

* The bank was built again with its port-register branches balanced after the tree
  (``runs/fib_bank/log.rst``, last entry): its crossbar port registers spread over 18.7 ps
  in flat timing at SS instead of 42.7 ps.
* A new last stage, ``make slice-eco-levels`` (``doc/integration.rst``, Clock arrival
  across the levels), changes the flavour of the top's clock cells from a search on
  measured shifts, in flat timing at SS and FF with every flat path within 100 ps of
  failing kept at 5 ps of slack or its own, and the top's own port registers held within
  40 ps of the top's mean. On a top landed with the old bank, the same search left the
  fast corner 47.6 ps from the mean (window 44.4 ps), held back by the timing paths and
  the bank's 43 ps; with the rebuilt bank it found 107 changes (55 L to R, 45 L to SL and
  7 others): the engine's trunk (``clk_engine_delay_2``, ``clk_trunk_engine``) and the
  north banks' (``clk_north_balance``, ``clk_trunk_north``) slower, the south banks'
  (``clk_trunk_middle``, ``clk_trunk_south``) faster, the stage gates and their buffers
  set per stage, and the leaves of the valid registers.

.. list-table:: Port registers in the stage's own flat sessions (``clock_levels.txt``)
   :header-rows: 1

   * - Corner
     - Before: from the mean, spread
     - After: from the mean, spread
     - Flat setup / hold before -> after
   * - SS
     - 68.5 ps, 112.5 ps
     - 35.9 ps, 59.7 ps
     - -6.1 / +8.2 -> +6.9 / +8.2 ps
   * - FF
     - 53.3 ps, 86.2 ps
     - 36.3 ps, 65.9 ps
     - hold +1.1 -> +4.0 ps

("Before" is the landed top with the rebuilt bank; its setup miss of -6.1 ps is a ``scan_in``
input into a bank's scan input, timed from the top register nearest the top's mean as
sign-off times the ports.)

The rebuilt bank's abstract has its obstructions up to 81.965 um where the top's database
had 81.917 um, which sign-off's ``macros`` check failed (11 differences). The new stage
``make slice-eco-views`` (run by ``slice-eco-levels``) writes the routed top as DEF and reads
it into a database built from the current LEFs, then ties every cell's supply pins again
(the first such database had 269,912 supply pins on no net, which sign-off's ``grid`` and
``ir`` checks caught).

Sign-off (``signoff.rst``, inputs of commit 55922f1): **SIGNOFF PASS**, 30 checks. Setup
+6.9 ps at SS, hold +5.5 ps, port skew 33.5 ps at SS, clock-pin slew 51.8 ps at TT, IR drop
1.63% (VDD).

The project's own checks on the three sign-off runs of this landing:

* ``check-clock-levels``: PASS. At SS the 4,679 port registers lie from 538.8 to 598.5 ps
  round a mean of 574.7 ps (35.9 ps below it at most, 23.8 ps above), at FF from 320.9 to
  386.8 ps round 350.4 ps (36.4 ps above at most); bound 44.4 ps
  (``flat/clock_levels.txt``). The figures are those of the stage's own sessions to the
  tenth of a picosecond.
* ``check-flat-timing``: PASS in both modes at SS and FF. func SS setup +6.9 ps, hold
  +8.2 ps; func FF hold +4.0 ps; into the partitions setup +19.4 ps at worst (``u_bank0``),
  out of them +41.6 ps; shift SS hold +13.2 ps, FF +5.5 ps (``flat/``).

Built again from a clean checkout: the tag FIFO beside the result stage
-----------------------------------------------------------------------

The build folder was empty at the start of this run, and the engine's RTL had changed
(commit 7a686b8), so every level was built again. The top was synthesized and placed on the
partitions' trial views (``bank-abstract-cts``, ``engine-abstract-cts``: their tree databases
with placement estimates) while the partitions routed, and its tree was built on their final
views. The bank's trial and final slow views differ by 17.7 ps on average in the first entry of
their clock-to-output tables (up to 72.8 ps), so no top tree was kept from the trial views.

First placement, as before (``make slice-place``, then the tree and global route on the final
bank views): no overflow, 393,046 um of wire, but setup -344.0 ps at global route (TNS
-3,190.7 ps). The worst path is the tag FIFO's read multiplexer again, now with a 59.5 fF net
(875 ps of slew at its far end) from the multiplexer at x = 140 um to the result registers at
x = 308 um:

.. code-block:: text

   place5496/Y (BUFx5_ASAP7_75t_L)    59.54 fF   35.32 ps   43.57 ps
   _25331_/B (OR4x1_ASAP7_75t_SL)               874.89 ps  292.01 ps
   u_result.s1_tag[10]$_DFFE_PP_/D                          1753.83 ps arrival

The FIFO's flops were spread along the whole band (x = 129 to 336 um), since both its write side
(from the ingress, west) and its read side (into the result stage, east) pull on them. The read
side has no register between the multiplexer and the result registers, the write side has one
at each end, so the FIFO belongs beside the result stage. ``flow/slice/macro_place.tcl`` now
holds it in a box at the engine's result edge. The trials on the way, each judged at detailed
placement or global route:

.. list-table::
   :header-rows: 1

   * - Box
     - Result
   * - the FIFO's 1,571 flops, inclusive region
     - detailed placement failed on 109 cells of other modules that global placement had put
       inside (DPL-0036)
   * - flops only, exclusive, 22.0 x 43.7 um (density 0.6)
     - the placement improver moved 90 flops out (DPL-0008); with it off (``ENABLE_DPO = 0``),
       placed, but 239 global-route overflows on M2, M4 and M6, all at the box
   * - flops and the 3,137 cells whose inputs all come from them (pointer decoding, read
       multiplexer), 22.0 x 87.5 um (density 0.45)
     - 115 overflow locations after 10 extra iterations, all inside the box; stopped
   * - the same at density 0.28, 35.0 x 87.5 um, 2 um from the engine
     - detailed placement failed on three repair buffers over the engine's east edge, which
       the box left no room for
   * - the same, 6 um from the engine (the run kept)
     - no overflow, 420,614 um of wire; the read multiplexer beside the result registers
       (x = 326 to 335 and 342 to 346 um)

On the kept placement the tree's repair put in 3,565 hold buffers (setup +16.8 ps, hold
+14.6 ps on placement estimates). Global route read setup -186.3 ps (TNS -26,485 ps) over 314
endpoints: 212 are ``hdr_valid`` into the header registers' enables, 40 the result stage's
table access into the next-hop, multicast and prefix tables, 14 the FIFO's read pointer into
the result registers, the rest scan inputs into the partitions. The timing ECO on the routed
database repairs them against extracted wires.

The timing ECO (``make slice-eco``, 14 threads) on that routed top:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - detailed route (base)
     - 0 violations, 42 min 50 s on 11 threads
   * - flavour ECO on the extraction
     - before: setup -80.1 ps, hold -110.3 ps (the ECO's session, with the partitions'
       uncertainties); 411 cells changed flavour; port registers of ``clk`` 125.3 ps from the
       mean of all the clock's registers at most (their own mean 552.1 ps, all registers'
       618.2 ps), which leaf flavours of about 20 ps cannot close
   * - repair with new cells
     - 158 buffers in 254 nets for slew, macro clock buffers moved beside their pins, the
       register core's leaf buffers upsized; on placement estimates setup +2.0 ps, hold
       -13.1 ps
   * - global and detailed route of every signal net again
     - no overflow; 0 violations, 56 min 40 s on 14 threads
   * - second flavour ECO
     - setup -39.4 ps and hold -1.5 ps by the ECO's own count; 278 pins over 300 ps of slew;
       port registers up to 102.7 ps from the mean

``make slice-eco-views`` found every block master as in its LEF (the trial views' LEFs equal
the final ones), and finished the variant again.
