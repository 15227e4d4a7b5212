Top sign-off run
================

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

Layout picture: ``layout.png`` (the slew ECO's final database).
