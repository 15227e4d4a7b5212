Top sign-off run
================

Whole ``signoff run signoff/fib_slice.toml -j 13`` on the inputs of commit 55922f1, 25
minutes. Verdict: **SIGNOFF PASS**, 30 checks pass, none open. The ``record`` check compared
the run's figures with ``runs/signoff.csv`` (31 of 31 within 2%); the run did not write them.
A second whole run with ``--record`` on the same inputs (``--out build/signoff/record_slice``,
after the bank's record run) passed as well (29 checks; ``record`` not applicable) and wrote
them.

The layout is that of the previous record (commit f87abef, below) with two more stages:

* ``make slice-eco-levels``: 107 of the top's 338 clock cells changed flavour, chosen in
  flat timing across the three levels (``doc/integration.rst``, Clock arrival across the
  levels; the stage's report is ``clock_levels.txt``). No wire changed.
* ``make slice-eco-views``: the bank, built again after the top's floorplan
  (``runs/fib_bank/log.rst``, last entry), has its obstructions up to 81.965 um where the
  top's database had 81.917 um; the routed top went through DEF into a database read from
  the current LEFs, with every cell's supply pins tied again. Two runs before this one
  failed on that: ``macros`` (11 differences from the LEF that the layout was made with),
  then, after the first DEF round, ``grid`` (269,912 supply pins on no net) and ``ir``
  (their current could not be counted).

The partitions' records: the bank's run on the rebuilt bank (SIGNOFF PASS,
``runs/fib_bank/signoff.rst``, last record), the engine's at commit b682a80.

Figures (``report.json``): setup +6.9 ps at SS (``u_tag_fifo.read_pointer[1]`` to
``u_result.s1_tag[31]``), hold +5.5 ps (worst over every corner and mode), port skew
33.5 ps at SS (``u_ingress.header[131]`` at 552.9 ps, mean 519.4 ps), 30.0 ps at TT,
27.8 ps at FF, against 44.4 ps; clock-pin slew 51.8 ps at TT; static IR drop VDD 1.63%,
VSS 1.48%. The tool's summary lines:

.. code-block:: text

   signoff 1.6d: fib_slice (block, asap7); logs in build/signoff/fib_slice
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  placement    4 of 4 items passed, 25 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  crossings    8 of 8 items passed, 53 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  parasitics   3 of 3 items passed, 62 s
   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        42 of 42 items passed, 66 s
   PASS  bench        15 of 15 items passed, 74 s
   PASS  corners      11 of 11 items passed, 75 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  rtl          6 of 6 items passed, 133 s
   PASS  clocks       16 of 16 items passed, 193 s
   PASS  constrained  19 of 19 items passed, 201 s
   PASS  gatesim      22 of 22 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  sdc          21 of 21 items passed, 285 s
   PASS  macros       19 of 19 items passed, 293 s
   PASS  power        4 of 4 items passed, 316 s
   PASS  routing      6 of 6 items passed, 522 s
   PASS  ir           2 of 2 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 665 s
   PASS  lvs          7 of 7 items passed, 853 s
   PASS  drc          3 of 3 items passed, 1508 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS fib_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Layout picture: ``layout.png`` (this run's final database; the flavour changes do not show).

Earlier record
==============

Whole ``signoff run signoff/fib_slice.toml -j 13 --record`` on the inputs of
commit f87abef, 30 minutes. Verdict: **SIGNOFF PASS**, 29 checks pass, none
open.

The layout is that of the previous record (commit 0dc7ab6, below) with one
more flavour round, the new stage ``make slice-eco-skew``: ``eco.tcl`` and
``eco_apply.tcl`` on the finished variant, then fill, finish and GDS again. No
wire changed. The round changed four cells:

* port skew: the leaf buffers of ``u_ingress.header[130]`` (and six more
  header registers on that leaf) and of the reset synchronizer's first stage
  from L to SL. The ECO's port-skew step now holds each port register to the
  mean clock arrival of all the clock's 4,589 registers, as sign-off does
  (``flow/scripts/eco_port_skew.tcl``); it used to take the port registers'
  own mean, which lies 10 ps later, and so saw no register outside its
  window.
* setup: ``u_result.s1_in_port[0]``, which no flavour on its data path could
  mend, gets a later capture edge and an earlier launch edge
  (``flow/scripts/eco_useful_skew.tcl``): the capturing register's leaf buffer
  ``clkbuf_leaf_5_u_result.gclk`` from L to R (endpoint -9.0 to +2.9 ps) and
  the launching register's leaf buffer ``clkbuf_leaf_46_u_tag_fifo.gclk`` from
  L to SL (to +11.6 ps). Each change was kept only with the design's worst
  setup, total negative setup and worst hold no worse and the leaf's port
  registers inside their window.

The ECO's own timing after the round: setup +6.5 ps, hold +3.0 ps; sign-off
reads setup +6.5 ps at SS, on ``u_tag_fifo.read_pointer[1]`` to
``u_result.s1_tag[31]``.

The bank's record is its run at commit 1bc2b1b (SIGNOFF PASS), the engine's
that of commit b682a80 (SIGNOFF PASS); ``levels`` passes.

Figures (``report.json``): setup +6.5 ps and hold +4.4 ps (worst over modes
and corners; SS hold +13.8 ps, FF setup +186.2 ps), port skew 37.8 ps at SS
(``u_ingress.header[131]`` at 560.6 ps, mean 522.8 ps; limit 44.4 ps), 30.4 ps
at TT, 26.9 ps at FF, clock-pin slew 51.8 ps, IR drop 1.63% (VDD; VSS 1.48%),
utilization 71.4%, 29,014 placed cells at the top (109,209 over all levels),
coverage 99.8% of lines and 99.5% of branches, mutants 30 of 30 and 16 of 20
of the control draw.

The tool's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  crossings    8 of 8 items passed, 56 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 71 s
   PASS  electrical   13 of 13 items passed, 72 s
   PASS  slack        42 of 42 items passed, 73 s
   PASS  corners      11 of 11 items passed, 83 s
   PASS  bench        15 of 15 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  clocks       16 of 16 items passed, 269 s
   PASS  constrained  19 of 19 items passed, 278 s
   PASS  exceptions   3 of 3 items passed, 299 s
   PASS  gatesim      22 of 22 items passed, 319 s
   PASS  sdc          21 of 21 items passed, 321 s
   PASS  rtl          6 of 6 items passed, 344 s
   PASS  power        4 of 4 items passed, 355 s
   PASS  macros       19 of 19 items passed, 360 s
   PASS  ir           2 of 2 items passed, 565 s
   PASS  routing      6 of 6 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 726 s
   PASS  lvs          7 of 7 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1600 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fib_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flat timing across the levels, which this run does not make, is in
``flat/`` and ``log.rst``; idle power in ``power/``.

Layout picture: ``layout.png`` (the same layout as the previous record's
picture; flavours change no shape that the picture draws).

Previous record: SIGNOFF FAIL at commit 0dc7ab6
-----------------------------------------------

Whole ``signoff run signoff/fib_slice.toml -j 13 --record`` on the inputs of
commit 0dc7ab6, 30 minutes. Verdict: **SIGNOFF FAIL**, 27 of 29 checks pass;
``slack`` and ``clocks`` fail.

The top was taken again from its floorplan on the synthesis and the partition
views of the previous record, with every flop but the two reset synchronizers
in the scan chains (``FIB_SCAN_EXCLUDE`` in ``flow/slice/config.mk``).
``runs/fib_slice/log.rst`` ("Reset pipeline in the scan chains, setup margin
at the partitions' inputs, setup ECO on global routes") gives the stages in
full: ``make slice-final slice-eco slice-eco-setup slice-eco-slew
slice-eco-flavour`` at 8 threads. The stages up to the slew ECO ran before the
hold clock uncertainty at the partitions' clock pins was added to the ECO
scripts (commit 0dc7ab6), which only the last flavour round used; the setup
ECO's script then removed the standing wires in two steps (those of the cells
beside the changed ones, then every one), where the committed script removes
every one at once.

The bank's record is its run at commit 1bc2b1b (SIGNOFF PASS), the engine's
that of commit b682a80 (SIGNOFF PASS); ``levels`` passes.

Failing items:

* ``slack``: setup -9.0 ps at SS in func mode, from
  ``u_tag_fifo.read_pointer[1]`` to ``u_result.s1_in_port[0]``; 2 of 11,654
  endpoints, -11.1 ps in all. The tag FIFO's read pointer decode and read
  multiplexer lie west of the engine and the result stage east of it, about
  160 um apart (``layout.png``); after the last full detailed routing the
  repair had no flavour left to change on the path.
* ``clocks``: port skew at SS 44.9 ps against 44.4 ps (5% of the period):
  ``u_ingress.header[131]`` clocked at 567.7 ps against a mean of 522.8 ps,
  7 of 414 port registers. The ECO's own port-skew step counted 416 port
  registers with a mean of 572.8 ps and put every one within its 37.8 ps
  window; its mean and sign-off's differ by 50 ps, which was not resolved.

Figures (``report.json``): setup -9.0 ps and hold +3.8 ps (worst over
modes and corners; TT setup and FF setup pass), clock-pin slew 51.8 ps, port
skew 44.9 ps at SS, IR drop 1.63% (VDD; VSS 1.48%), utilization 71.4%, 29,014
placed cells at the top (109,209 over all levels), coverage 99.8% of lines
and 99.5% of branches, mutants 30 of 30 and 16 of 20 of the control draw.

The tool's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  crossings    8 of 8 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  parasitics   3 of 3 items passed, 78 s
   PASS  electrical   13 of 13 items passed, 78 s
   FAIL  slack        41 of 42 items passed, 79 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  corners      11 of 11 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  bench        15 of 15 items passed, 132 s
   FAIL  clocks       15 of 16 items passed, 284 s
   PASS  exceptions   3 of 3 items passed, 288 s
   PASS  constrained  19 of 19 items passed, 289 s
   PASS  gatesim      22 of 22 items passed, 326 s
   PASS  sdc          21 of 21 items passed, 328 s
   PASS  rtl          6 of 6 items passed, 346 s
   PASS  macros       19 of 19 items passed, 355 s
   PASS  power        4 of 4 items passed, 367 s
   PASS  ir           2 of 2 items passed, 571 s
   PASS  routing      6 of 6 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 655 s
   PASS  lvs          7 of 7 items passed, 927 s
   PASS  drc          3 of 3 items passed, 1600 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fib_slice (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Failing items were checked against the flow's own finish report of the same
database: setup -9.0 ps, the same path.

The flat timing across the levels, which this run does not make, is in
``flat/`` and ``log.rst``; idle power in ``power/``.

Layout picture: ``layout.png`` (the last flavour round's final database).

Previous record: SIGNOFF PASS at commit 3f1d657
-----------------------------------------------

That top kept 26 flops of its reset pipeline outside the scan chains. Its
record follows as it was.


Whole ``signoff run signoff/fib_slice.toml -j 12 --record`` at commit 3f1d657,
25 minutes. Verdict: **SIGNOFF PASS**, 29 checks pass, none open.

The layout up to its detailed routing is that of the previous record (the RTL
with the top regions' root clock gates, commit 9108b65; ``runs/fib_slice/log.rst``,
"Top regions gated, views for hold, clock pins"). Made again for this run, as
``runs/fib_slice/log.rst`` ("Bump array, partition input budget, hold out of
the partitions, slew ECO") gives in full:

* the partitions' views with ``max_transition`` 60 ps on their inputs and a
  slow view with the early clock-to-output (``make bank-abstract
  engine-abstract`` from the partitions' unchanged final databases);
* the ECO variant (``make slice-eco``): slew repair on the extracted wires,
  1,293 hold buffers against the early views and the partitions' early
  derate, slew and setup again on placement estimates, the whole routing
  again (0 violations), a flavour round;
* the slew ECO on the finished variant (``make slice-eco-slew``): four
  drivers resized and one buffer, nine nets routed again (0 violations);
* the bump feed points of ``flow/slice/bumps.tcl``: one 25 um checkerboard of
  the two rails, centred on the die.

The bank's record is its run at commit b682a80 (SIGNOFF PASS), the engine's
that of commit b682a80 (SIGNOFF PASS), so ``levels`` passes.

Figures (``report.json``): setup +21.3 ps and hold +3.7 ps (worst over
modes and corners; SS hold +31.4 ps, FF setup +199.2 ps), clock-pin slew
39.2 ps, IR drop 1.63% (VDD; VSS 1.48%), utilization 71.3%, 27,941 placed
cells at the top (109,209 over all levels), coverage 99.8% of lines and
99.5% of branches, mutants 30 of 30 and 16 of 20 of the control draw.

The tool's summary lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  crossings    8 of 8 items passed, 53 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 63 s
   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        42 of 42 items passed, 66 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  corners      11 of 11 items passed, 77 s
   PASS  bench        15 of 15 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  clocks       16 of 16 items passed, 243 s
   PASS  constrained  19 of 19 items passed, 265 s
   PASS  exceptions   3 of 3 items passed, 290 s
   PASS  sdc          21 of 21 items passed, 308 s
   PASS  macros       19 of 19 items passed, 376 s
   PASS  gatesim      22 of 22 items passed, 377 s
   PASS  power        4 of 4 items passed, 452 s
   PASS  rtl          6 of 6 items passed, 455 s
   PASS  routing      6 of 6 items passed, 577 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  lvs          7 of 7 items passed, 861 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fib_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flat timing across the levels, which this run does not make, is in
``flat/`` and ``log.rst``; idle power in ``power/`` and ``doc/idle_power.rst``.

Its layout picture was ``layout.png`` of commit 3f1d657.

Sign-off of the top built at this landing (not signed off)
----------------------------------------------------------

Whole ``signoff run signoff/fib_slice.toml -j 10`` on the top of ``log.rst`` (last entry:
built from a clean checkout with the tag FIFO's box, routed, ``make slice-eco`` and
``make slice-eco-views`` only), with the bank and the engine of this landing. Verdict
**SIGNOFF FAIL**: 26 checks pass; ``slack``, ``electrical``, ``clocks`` and
``record`` fail, each with a row in ``signoff/pending``. The tool's lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 61 s
   FAIL  electrical   7 of 13 items passed, 64 s
           fail slew/func/SS: 193 pins over; worst _33829_/A1 0.5238 ns (at most 0.32), _33687_/A1 0.5107 ns (at most 0.32)
           fail slew/func/TT: 164 pins over; worst _33829_/A1 0.4821 ns (at most 0.32), _25228_/A1 0.477 ns (at most 0.32)
           fail slew/func/FF: 189 pins over; worst _25228_/A1 0.5043 ns (at most 0.32), _25307_/A1 0.5042 ns (at most 0.32)
           fail slew/shift/SS: 193 pins over; worst _33829_/A1 0.5238 ns (at most 0.32), _33687_/A1 0.5107 ns (at most 0.32)
           fail slew/shift/TT: 164 pins over; worst _33829_/A1 0.4821 ns (at most 0.32), _25228_/A1 0.477 ns (at most 0.32)
           fail slew/shift/FF: 189 pins over; worst _25228_/A1 0.5043 ns (at most 0.32), _25307_/A1 0.5042 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 64 s
           fail setup/func/SS: -0.038602 ns (at least 0), u_tag_fifo.read_pointer[0]$_SDFFE_PN0P_/QN to u_result.s1_tag[20]$_DFFE_PP_/D; 3 of 11654 endpoints miss, by 0.05948 ns in all
   PASS  corners      11 of 11 items passed, 66 s
   PASS  crossings    8 of 8 items passed, 66 s
   FAIL  clocks       11 of 16 items passed, 286 s
           fail port_skew/func/SS/clk: 0.093816 ns (at most 0.044445), u_ingress.pending$_SDFF_PN0_/CLK at 0.4637, mean 0.5575; 6 of 414 port registers over
           fail slew/func/TT: 130.41 ps (at most 60), u_reg_core.core_rdata[16]$_SDFFE_PP0P_/CLK; 60 of 4678 pins over
           fail port_skew/func/TT/clk: 0.085351 ns (at most 0.044445), u_ingress.pending$_SDFF_PN0_/CLK at 0.3402, mean 0.4256; 2 of 414 port registers over
           fail port_skew/func/FF/clk: 0.080546 ns (at most 0.044445), u_ingress.pending$_SDFF_PN0_/CLK at 0.2709, mean 0.3515; 2 of 414 port registers over
           fail slew/shift/TT: 130.41 ps (at most 60), u_reg_core.core_rdata[16]$_SDFFE_PP0P_/CLK; 60 of 4678 pins over
   PASS  constrained  19 of 19 items passed, 286 s
   PASS  exceptions   3 of 3 items passed, 304 s
   PASS  sdc          21 of 21 items passed, 305 s
   PASS  bench        16 of 16 items passed, 313 s
   PASS  macros       19 of 19 items passed, 325 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  power        4 of 4 items passed, 341 s
   PASS  rtl          6 of 6 items passed, 423 s
   PASS  gatesim      24 of 24 items passed, 441 s
   PASS  ir           2 of 2 items passed, 554 s
   PASS  routing      6 of 6 items passed, 676 s
   PASS  lvs          7 of 7 items passed, 1012 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 2062 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       28 of 31 items passed, 0 s
           fail cell_area_um2: 4203.2, recorded as 3851.2 (within 77)
           fail setup_slack_ns: -0.038602, recorded as 0.006873 (within 0.0178)
           fail wire_length_um: 3.918e+05, recorded as 3.147e+05 (within 6.29e+03)
   SIGNOFF FAIL fib_slice (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Other figures: hold +15.3 ps (func SS, ``u_result.tbl_rdata[0]`` to ``u_result.tbl_rdata[25]``
scan input), IR drop VDD 1.63% and VSS 1.48%, coverage 99.8% of lines and 99.5% of branches,
mutants 30 of 30 and 16 of 20, cell area 4,203.2 um2.

Not done on this top: the later ECO stages (``slice-eco-setup`` for the read multiplexer's
setup, ``slice-eco-slew`` for the slew misses, the flavour rounds, and
``slice-eco-levels``). The port skew and the clock-pin slew come from the tree itself
(the ungated port registers about 66 ps before the gated regions' registers; the register
core's leaves far from their registers), which the flavour stages cannot mend.

Sign-off after the clock, setup and slew ECO stages: SIGNOFF PASS
-----------------------------------------------------------------

Whole ``signoff run signoff/fib_slice.toml -j 12 --record`` on the top of ``log.rst`` (last
entry: ``make slice-eco-clock``, ``slice-eco-setup``, ``slice-eco-slew``,
``slice-eco-flavour``, ``slice-eco-skew`` twice, ``slice-eco-slew-last`` and
``slice-eco-skew-last`` after ``slice-eco``), on the inputs of commit 2fccd59, with the bank
and the engine of this landing; 38 minutes. Verdict: **SIGNOFF PASS**, 29 checks pass,
``record`` not applicable (the run wrote ``runs/signoff.csv``). The five ``fib_slice`` rows
of ``signoff/pending`` left it before the run. The tool's lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  parasitics   3 of 3 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 84 s
   PASS  crossings    8 of 8 items passed, 86 s
   PASS  slack        42 of 42 items passed, 86 s
   PASS  corners      11 of 11 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  bench        16 of 16 items passed, 193 s
   PASS  rtl          6 of 6 items passed, 194 s
   PASS  power        4 of 4 items passed, 196 s
   PASS  clocks       16 of 16 items passed, 341 s
   PASS  constrained  19 of 19 items passed, 353 s
   PASS  exceptions   3 of 3 items passed, 359 s
   PASS  gatesim      24 of 24 items passed, 380 s
   PASS  sdc          21 of 21 items passed, 381 s
   PASS  macros       19 of 19 items passed, 401 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  routing      6 of 6 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 1024 s
   PASS  lvs          7 of 7 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 2226 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   figures: bench_v4_cycles_per_lookup=3 bench_v6_cycles_per_lookup=6 bench_launch_to_result=120 bench_cycles=8824 bench_full_start_ns=27892 bench_full_end_ns=35735 bench_idle_start_ns=35866 bench_idle_end_ns=46534 bench_learn_visible=27 bench_lq_peak=32 bench_wb_peak=3 bench_burst_absorbed=40 bench_burst_absorbed_spread=40 bench_burst_absorbed_one_group=40 bench_wb_peak_age_sweep=3 bench_age_hit_offset_frames=0 synth_cells=23194 die_area_um2=1.2284e+05 core_area_um2=1.2129e+05 cell_area_um2=4241.9 wire_length_um=3.9063e+05 power_mw=166.81 period_ns=0.8889 setup_slack_ns=0.016158 hold_slack_ns=0.00455 timed_endpoints=23856 exceptions=18 excepted_endpoints=352 max_delays_ns=10.889
   SIGNOFF PASS fib_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``report.json``): setup +16.2 ps at SS (``scan_in[38]`` to ``u_engine/scan_in[6]``),
hold +4.6 ps at FF (``hdr_data[90]`` to ``u_ingress.header[90]``), port skew 35.7 ps at SS,
39.2 ps at TT (``u_result.res_valid``) and 43.3 ps at FF (``u_result.s1_nh[5]``) against
44.4 ps, clock-pin slew 49.2 ps at TT, static IR drop VDD 1.63% and VSS 1.48%, coverage
99.8% of lines and 99.5% of branches, mutants 30 of 30 and 16 of 20, cell area 4,241.9 um2,
34,296 placed cells, 390,635 um of wire.

The flat timing across the levels, which this run does not make, fails at func SS by 18.8 ps
on one endpoint (``flat/flat_timing_func_SS.txt``); the clock arrival across the levels
fails (``flat/clock_levels.txt``). Layout picture: ``layout.png``.

Sign-off after the clock alignment across the levels: SIGNOFF PASS
------------------------------------------------------------------

Whole ``signoff run signoff/fib_slice.toml -j 10 --record`` on the top of ``log.rst`` (last
entry: ``make slice-eco-levels`` with ``--mend-failing --port-margin-ps 15``, then ``make
slice-eco-levels-flavour``, on the top of the previous section), on the inputs of commit
e45cc6d, with the bank and the engine of this landing; 46 minutes. Verdict: **SIGNOFF PASS**,
29 checks pass, ``record`` not applicable (the run wrote ``runs/signoff.csv``). An earlier
whole run on the first trial of that entry (not kept) also gave SIGNOFF PASS with ``--record``;
this run's record replaced it. The tool's lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 86 s
   PASS  electrical   13 of 13 items passed, 87 s
   PASS  slack        42 of 42 items passed, 88 s
   PASS  corners      11 of 11 items passed, 92 s
   PASS  crossings    8 of 8 items passed, 104 s
   PASS  bench        16 of 16 items passed, 323 s
   PASS  rtl          6 of 6 items passed, 349 s
   PASS  constrained  19 of 19 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 355 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  sdc          21 of 21 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 588 s
   PASS  power        4 of 4 items passed, 589 s
   PASS  gatesim      24 of 24 items passed, 589 s
   PASS  macros       19 of 19 items passed, 616 s
   PASS  routing      6 of 6 items passed, 825 s
   PASS  ir           2 of 2 items passed, 839 s
   PASS  lvs          7 of 7 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 2742 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   figures: bench_v4_cycles_per_lookup=3 bench_v6_cycles_per_lookup=6 bench_launch_to_result=120 bench_cycles=8824 bench_full_start_ns=27892 bench_full_end_ns=35735 bench_idle_start_ns=35866 bench_idle_end_ns=46534 bench_learn_visible=27 bench_lq_peak=32 bench_wb_peak=3 bench_burst_absorbed=40 bench_burst_absorbed_spread=40 bench_burst_absorbed_one_group=40 bench_wb_peak_age_sweep=3 bench_age_hit_offset_frames=0 synth_cells=23194 die_area_um2=1.2284e+05 core_area_um2=1.2129e+05 cell_area_um2=4241.9 wire_length_um=3.9063e+05 power_mw=166.88 period_ns=0.8889 setup_slack_ns=0.019818 hold_slack_ns=0.005661 timed_endpoints=23856 exceptions=18 excepted_endpoints=352 max_delays_ns=10.889
   SIGNOFF PASS fib_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``report.json``): setup +19.8 ps at SS (``u_engine/csr_ack`` into
``u_reg_core.core_rdata[22]``), hold +5.7 ps at FF (``u_result.s1_flags[18]`` into
``u_result.s1_tag[9]``), port skew 30.0 ps at SS, 27.2 ps at TT and 36.6 ps at FF
(``u_result.s1_nh[5]``) against 44.4 ps, clock-pin slew 51.8 ps at TT
(``u_ingress.header[123]``), no pin over the slew limits, static IR drop VDD 1.63% and VSS
1.48%, coverage 99.8% of lines and 99.5% of branches, mutants 30 of 30 and 16 of 20, cell area
4,241.9 um2, 34,296 placed cells, 390,635 um of wire.

The project's own checks on this run are in ``log.rst`` (last entry) and ``flat/``. Layout
picture: ``layout.png`` (the same picture as before: flavour changes move no shape).
