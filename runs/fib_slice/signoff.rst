Top sign-off run
================

Whole ``signoff run signoff/fib_slice.toml -j 12 --record`` at commit 96b4dc3
on the final top of this landing: the RTL with the top regions' root clock
gates (commit 9108b65), synthesized, placed and given its tree again on the
partitions' views (the fast views with the early clock-to-output), the north
banks' trunk delayed half way to the south banks', global routing with no
overflow, detailed routing with 0 violations; then the ECO stage (``make
slice-eco`` with the scripts of commit b9e4752): flavour changes (setup
+34.4 ps, hold -10.7 ps on extracted wires, 48 cells, three SRAM clock
drivers to SLVT), repair (five slew nets buffered, the three SRAM clock
buffers moved beside their pins, 685 hold buffers at 15 ps of margin), the
whole routing again (0 violations), and a second flavour round (setup
+37.6 ps, hold +2.5 ps by the ECO's own count, 11 cells). The bank's record
is its run at commit b9e4752 (SIGNOFF PASS), the engine's that of commit
fac3b8c (SIGNOFF OPEN).

Two earlier runs of the same layout: the first (commit b9e4752) started while
the bank's run was in progress and read the static IR drop without the
banks' currents (VSS 1.20%), so the IR pending row was taken out; the second
(commit 5736629) read VSS 2.15% and failed ``ir`` for want of that row, which
is back for this run. Their other figures are the same as this run's.

Verdict: **SIGNOFF OPEN**, 26 checks pass; ``ir``, ``electrical`` and
``levels`` fail only on their pending rows. The tool's summary lines (fail
lines cut at 160 characters, two a check):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  crossings    8 of 8 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 66 s
   OPEN  electrical   7 of 13 items passed, 67 s
           fail slew/func/SS: 77 pins over; worst _30504_/B 0.3828 ns (at most 0.32), _30500_/B 0.3827 ns (at most 0.32) [open: 77 pins at SS up to 383 ps of slew 
           fail slew/func/TT: 76 pins over; worst _30504_/B 0.3835 ns (at most 0.32), _30500_/B 0.3834 ns (at most 0.32) [open: 77 pins at SS up to 383 ps of slew 
   PASS  slack        42 of 42 items passed, 67 s
   PASS  corners      11 of 11 items passed, 72 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  bench        15 of 15 items passed, 102 s
   PASS  rtl          6 of 6 items passed, 157 s
   PASS  clocks       16 of 16 items passed, 299 s
   PASS  constrained  19 of 19 items passed, 300 s
   PASS  exceptions   3 of 3 items passed, 317 s
   PASS  gatesim      22 of 22 items passed, 339 s
   PASS  sdc          21 of 21 items passed, 345 s
   PASS  power        4 of 4 items passed, 349 s
   PASS  macros       19 of 19 items passed, 362 s
   OPEN  ir           1 of 2 items passed, 612 s
           fail drop/VSS: 2.1541 % (at most 2), 15.1 mV at u_bank3 (342, 42.124) [open: VSS 2.15% (at most 2%) at u_bank3 (342.0, 42.1 um), VDD passes, with the bu
   PASS  routing      6 of 6 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 791 s
   PASS  lvs          7 of 7 items passed, 999 s
   PASS  drc          3 of 3 items passed, 1881 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail fib_engine: build/signoff/fib_engine/report.json says OPEN [open: the engine's sign-off run is SIGNOFF OPEN with only its mutants item (25 of 30) o
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fib_slice (not signed off): 26 passed; open: ir, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run (``runs/signoff.csv``): setup 38.6 ps, hold 2.5 ps (worst
over modes and corners), clock-pin slew 45.4 ps, IR drop 2.15%, utilization
71.3%, 26689 placed cells at the top, coverage 99.8% of lines and 99.5% of
branches.

The flat timing across the levels, which this run does not make, is in
``flat/`` and ``log.rst``; idle power in ``power/`` and ``doc/idle_power.rst``.

Layout picture: ``layout.png`` (the ECO's final database).
