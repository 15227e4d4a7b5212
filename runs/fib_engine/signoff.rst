Engine sign-off run
===================

Whole ``signoff run signoff/fib_engine.toml -j 8 --record`` at commit c319e2c on
the engine taken again from its placed database through the tree (with the
clock-sink guard that reconnects the clock gate the tree builder had left
without clock), global and detailed routing, and the timing ECO stage
(``make engine-eco``: 142 cells changed flavour, 5 port-register leaf buffers;
the ECO's own count setup +7.7 ps, hold +4.0 ps). The verdict is SIGNOFF OPEN:
every check passes but ``mutants`` (25 of 30, on the pending list with the
survivors argued in ``mutants.rst``). Gate simulation passes all 22 runs,
including the random starts (seed 3 failed on the previous database through the
reset-distribution assertion, since armed after two edges in reset). The
tool's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  crossings    2 of 2 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  macros       7 of 7 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 166 s
   PASS  bench        14 of 14 items passed, 345 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  routing      6 of 6 items passed, 408 s
   PASS  power        3 of 3 items passed, 430 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  exceptions   3 of 3 items passed, 728 s
   PASS  clocks       10 of 10 items passed, 729 s
   PASS  constrained  19 of 19 items passed, 729 s
   PASS  sdc          20 of 20 items passed, 732 s
   PASS  drc          3 of 3 items passed, 774 s
   PASS  gatesim      22 of 22 items passed, 868 s
   PASS  rtl          7 of 7 items passed, 995 s
   OPEN  mutants      1 of 2 items passed, 1012 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see /var/cache/alfonsino/build/signoff/fib_engine/mutants/mutants.csv [open: 25 of 30 caught (85% needed), 2 pro
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fib_engine (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the run (``runs/signoff.csv``): setup +7.7 ps (SS), hold +2.4 ps
(SS), clock skew 52.7 ps, port-register skew 26.9 ps, clock slew 35.5 ps,
static IR drop 0.76% (5.3 mV), utilization 60.8%, 36,470 placed cells.

Layout picture: ``layout.png`` (the ECO's final database).

Run again at commit fac3b8c
---------------------------

The engine is tested through the top bench, whose RTL changed in this
landing (the top regions' root gates) and which gained a case of inserts past
an earlier chain in ``+test=learning``; the top's ``levels`` check takes a
record only while its inputs are unchanged. The same routed engine was
signed off again (``signoff run signoff/fib_engine.toml -j 4 --record``):
**SIGNOFF OPEN**, every check but ``mutants`` passes; mutants 25 of 30, the
same five survivors (the new case fails a hand-made mutant of the path match
at every place, not the drawn one, which changes place 2 only).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  crossings    2 of 2 items passed, 104 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  electrical   13 of 13 items passed, 174 s
   PASS  slack        36 of 36 items passed, 174 s
   PASS  corners      11 of 11 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  macros       7 of 7 items passed, 268 s
   PASS  routing      6 of 6 items passed, 505 s
   PASS  bench        14 of 14 items passed, 665 s
   PASS  exceptions   3 of 3 items passed, 859 s
   PASS  constrained  19 of 19 items passed, 860 s
   PASS  clocks       10 of 10 items passed, 860 s
   PASS  sdc          20 of 20 items passed, 862 s
   PASS  coverage     3 of 3 items passed, 925 s
   PASS  power        3 of 3 items passed, 971 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  gatesim      22 of 22 items passed, 1267 s
   PASS  rtl          7 of 7 items passed, 1381 s
   OPEN  mutants      1 of 2 items passed, 1583 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fib_engine (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuil

Run at commit b682a80: SIGNOFF PASS
-----------------------------------

``signoff run signoff/fib_engine.toml -j 4 --record`` at commit b682a80, the
same layout and RTL as the run at fac3b8c. The top bench gained the victim
order of move chains (``doc/interface.rst``, Learning, step 5) and the case
``victim_order`` in ``+test=learning``, which catches the survivor at
``fib_engine_maint_seq.sv:307`` (``runs/fib_engine/mutants.rst``). Every check
passes: mutants 26 of 30 (86.7%, 85% needed) and 15 of 20 of the control
draw; setup +7.7 ps, hold +2.4 ps, IR drop 0.76%, clock-pin slew 35.5 ps, as
before. 26 minutes at four threads. The tool's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  electrical   13 of 13 items passed, 251 s
   PASS  slack        36 of 36 items passed, 252 s
   PASS  corners      11 of 11 items passed, 252 s
   PASS  crossings    2 of 2 items passed, 276 s
   PASS  bench        14 of 14 items passed, 390 s
   PASS  routing      6 of 6 items passed, 485 s
   PASS  macros       7 of 7 items passed, 544 s
   PASS  coverage     3 of 3 items passed, 787 s
   PASS  exceptions   3 of 3 items passed, 920 s
   PASS  clocks       10 of 10 items passed, 921 s
   PASS  constrained  19 of 19 items passed, 921 s
   PASS  sdc          20 of 20 items passed, 924 s
   PASS  power        3 of 3 items passed, 945 s
   PASS  rtl          7 of 7 items passed, 1142 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  gatesim      22 of 22 items passed, 1188 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fib_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off of the engine built again (RTL of commit 7a686b8)
---------------------------------------------------------

Whole ``signoff run signoff/fib_engine.toml -j 3`` on the engine built from its synthesis
(``log.rst``, last entry). Verdict **SIGNOFF PASS**: 29 checks pass, ``record`` among
them (every figure within 2% of ``runs/signoff.csv``). The tool's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 140 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  crossings    2 of 2 items passed, 388 s
   PASS  parasitics   3 of 3 items passed, 434 s
   PASS  electrical   13 of 13 items passed, 435 s
   PASS  slack        36 of 36 items passed, 435 s
   PASS  corners      11 of 11 items passed, 435 s
   PASS  macros       7 of 7 items passed, 663 s
   PASS  bench        14 of 14 items passed, 794 s
   PASS  power        3 of 3 items passed, 826 s
   PASS  routing      6 of 6 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  coverage     3 of 3 items passed, 1167 s
   PASS  exceptions   3 of 3 items passed, 1580 s
   PASS  clocks       10 of 10 items passed, 1581 s
   PASS  constrained  19 of 19 items passed, 1581 s
   PASS  sdc          20 of 20 items passed, 1583 s
   PASS  rtl          7 of 7 items passed, 1621 s
   PASS  drc          3 of 3 items passed, 1806 s
   PASS  gatesim      22 of 22 items passed, 1816 s
   PASS  mutants      2 of 2 items passed, 2261 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS fib_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +1.8 ps, hold +0.4 ps, 33,934 timed endpoints; clock-pin slew 40.8 ps at TT
(``frame[0]$_SDFF_PN0_/CLK``); port skew 37.6 ps at SS (``u_result.store[3]$_DFFE_PP_``);
IR drop VSS 0.76%, VDD 0.72%; coverage 99.7% of lines and 99.2% of branches; mutants 26 of 30
(2 more proved equivalent) and 15 of 20.

Sign-off of the engine built again on a new machine
---------------------------------------------------

The build folder was lost with the machine it was on. ``make signoff``'s partition steps built
the engine again from a clean checkout at commit fb2f8ba (``engine-final engine-eco
engine-eco-leaf engine-abstract`` at 8 threads, 2 h 24 min beside the bank's run; the previous
engine's detailed route ran on 7 threads), and ``signoff run signoff/fib_engine.toml -j 3
--record`` judged it: **SIGNOFF PASS**, 28 checks (``record`` not compared, as it wrote).
Figures: setup +4.2 ps at SS (``rst_n`` into ``u_maint.u_regs.u_moves.value[15]``), hold
+3.6 ps (SS, ``b1_rsp_trie_node0[32]`` into ``g_lane[2].u_lane.node_q[32]``; FF +3.7 ps),
clock-pin slew 39.9 ps at TT (``frame[0]$_SDFF_PN0_/CLK``), port skew 36.7 / 38.9 / 41.6 ps at
SS / TT / FF (``u_result.store[3]$_DFFE_PP_``, window 44.4 ps), IR drop VSS 0.76%, VDD 0.72%,
coverage 99.7% of lines and 99.2% of branches, mutants 26 of 30 (2 more proved equivalent) and
15 of 20. Cell area 5,749.6 um2, 290,076 um of wire. The layout picture drawn from the new
final database equals ``layout.png``. The run took 34 min.

Sign-off of the engine built again at commit dd15887
----------------------------------------------------

The build folder was lost once more with its machine. ``make signoff``'s partition steps built
the engine again from a clean checkout at commit dd15887 (the engine's flow inputs as at
fb2f8ba; ``engine-cts engine-abstract-cts``, then ``engine-final engine-eco engine-eco-leaf
engine-abstract`` at 8 threads beside the bank's run, 4 h 10 min in all, of which the first
detailed route took about 2 h 10 min: 16,910 violations after its first pass, against a run of
2 h 24 min in all at fb2f8ba), and ``signoff run signoff/fib_engine.toml -j 4 --record`` judged
it in 46 min: **SIGNOFF PASS**, 28 checks (``record`` not compared, as it wrote).

The engine did not come out equal to the one built from the same flow inputs at fb2f8ba, at the
same thread count: 290,061 um of wire against 290,076 um, setup +1.9 ps against +4.2 ps, hold
+2.4 ps against +3.6 ps. Figures: setup +1.9 ps at SS (``rst_n`` into
``u_maint.u_regs.u_ecc_corrected.value[31]``), hold +2.4 ps at SS (``b1_rsp_trie_node0[32]``
into ``g_lane[2].u_lane.node_q[32]``; FF +2.9 ps, a scan input), clock-pin slew 40.5 ps at TT
(``frame[0]$_SDFF_PN0_/CLK``), port skew 39.5 / 41.6 / 44.2 ps at SS / TT / FF
(``u_result.store[3]$_DFFE_PP_``, window 44.4 ps), IR drop VSS 0.76%, VDD 0.72%, coverage
99.7% of lines and 99.2% of branches, mutants 26 of 30 (2 more proved equivalent) and 15 of
20, power 9.98 mW. ``runs/signoff.csv`` holds the new figures.

Sign-off of the engine in ``make signoff`` at commit 5151f75
------------------------------------------------------------

The build folder was lost again. ``make signoff`` at commit 5151f75 (the engine's flow inputs as
at dd15887), in a clean checkout, built the engine from synthesis (``engine-cts`` and
``engine-abstract-cts``, then ``engine-final``, ``engine-eco``, ``engine-eco-leaf`` and
``engine-abstract`` at 8 threads beside the bank's run, 2 h 0 min in all), and ran ``signoff run
signoff/fib_engine.toml -j 2 --record`` beside the top's stages, in 45 min: **SIGNOFF FAIL**, 27
checks passed, ``slack`` failed. Setup at func SS -3.2 ps on one of 16,089 endpoints: ``rst_n``
(input delay 355.6 ps after the reference register's clock at 388.4 ps) through ``input1274``
(BUFx12, SL), ``place5783`` (BUFx10, SL, 47 loads), ``place5776`` (BUFx6f, SL, 62 loads, a
97.6 ps edge) and ``_50327_`` (AND3x1, SL) into the clock gate enable ``_53227_/ENA``
(ICGx1, R; 66.1 ps of setup time), whose clock arrives at 1,127.6 ps. Hold +2.8 ps at SS and
+3.5 ps at FF, setup at TT and FF +93.4 and +138.0 ps, port skew 42.6 ps (window 44.4 ps), wire
290,002 um (290,061 um at dd15887). The ECO stage's own session had read that endpoint at
-1.4 ps; its useful-skew step tried the gate's leaf buffer one flavour slower (+10.5 ps there)
and took it back, since hold on that leaf fell to -3.1 ps. ``runs/signoff.csv`` holds this run's
figures, as ``--record`` wrote them; the engine's sign-off has not run again since.

Sign-off of the engine in ``make signoff`` at c95d12e and after
---------------------------------------------------------------

The build folder was lost again. ``make signoff`` in a clean checkout of c95d12e built the engine
from synthesis with 10 ps of setup repair margin (``engine-cts``, ``engine-abstract-cts``,
``engine-final``, ``engine-eco``, ``engine-eco-leaf``, ``engine-abstract`` at 8 threads beside
the bank's run, 1 h 50 min), and ``signoff run signoff/fib_engine.toml -j 2 --record`` ran
beside the top's stages in a clean checkout of 2b99dc4 (the same engine inputs): **SIGNOFF
FAIL**, 27 checks passed, ``clocks`` failed on port skew at FF, 44.7 ps against 44.4 ps
(``u_result.store[3]``, 2 of 2,625 port registers over); setup +2.8 ps at SS, hold +4.0 ps at
FF (``fib_engine/log.rst``, last entry).

The new stage ``engine-eco-skew`` (commit 6c01d2f; the flavour ECO again, with the leaf's driver
allowed to take the step and 10 ps of setup margin on the routed wires) changed 23 cells'
flavour, and ``engine-abstract`` ran again. ``signoff run signoff/fib_engine.toml -j 2 --record``
in a clean checkout of 6c01d2f judged it in 56 min: **SIGNOFF PASS**, 28 checks (``record`` not
compared, as it wrote). Setup +9.8 ps at func SS (``rst_n`` into
``u_maint.u_regs.u_ecc_corrected.value[22]``), +114.9 ps at TT, +167.1 ps at FF; hold +5.6 ps
at SS (``b3_rsp_mac_data[0]`` into ``u_mac.mrsp_data[81]``) and +4.0 ps at FF
(``g_lane[3].u_lane.best_len[11]`` into ``g_lane[3].u_lane.previous_nh[7]``); port skew 35.5 /
39.6 / 43.4 ps at SS / TT / FF (``u_result.store[3]``, window 44.4 ps); clock-pin slew 38.1 ps
at TT (``frame[0]``); IR drop VSS 0.76%, VDD 0.72%; utilization 61.1%; wire 290,482 um (no wire
changed after the first detailed route); coverage 99.7% of lines and 99.2% of branches; mutants
26 of 30 (2 more proved equivalent) and 15 of 20; power 9.98 mW. ``runs/signoff.csv`` holds
these figures. Layout picture: ``layout.png`` (this run's ECO database, ``6_final.odb`` of the
variant ``eco``).
