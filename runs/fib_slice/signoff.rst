Top sign-off run
================

Whole ``signoff run signoff/fib_slice.toml -j 8 --record`` at commit 77bf964 on
the final top: placed on the bank's final views and the engine's views (same
LEF as the engine's final one), its tree built with only the RTL's root clock
gates, the engine on a trunk branch of its own and the prefix table's clock
pin on a chain of three buffers, global routing with no overflow, detailed
routing with 0 violations; then the ECO stage (``make slice-eco``): flavour
changes (setup +4.3 ps, hold -12.5 ps on extracted wires, 180 cells), repair
with 49 hold buffers on the final engine views, the whole routing again
(0 violations), and a second flavour round (setup +12.2 ps, hold +1.1 ps by the
ECO's own count, 8 cells). The bank's record is its run again at the same
commit (SIGNOFF PASS), the engine's that of commit c319e2c (SIGNOFF OPEN).

Verdict: **SIGNOFF OPEN**, 25 checks pass; ``ir``, ``clocks``,
``electrical`` and ``levels`` fail only on their pending rows. The tool's
summary lines (fail lines cut at 160 characters, two a check):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 88 s
   OPEN  electrical   7 of 13 items passed, 88 s
           fail slew/func/SS: 40 pins over; worst u_ingress.header[125]$_DFFE_PP_/SE 0.3596 ns (at most 0.32), u_ingress.header[130]$_DFFE_PP_/SE 0.3595 ns (at mos
           fail slew/func/TT: 36 pins over; worst u_ingress.header[125]$_DFFE_PP_/SE 0.3571 ns (at most 0.32), u_ingress.header[130]$_DFFE_PP_/SE 0.3571 ns (at mos
   PASS  slack        42 of 42 items passed, 88 s
   PASS  crossings    8 of 8 items passed, 95 s
   PASS  corners      11 of 11 items passed, 98 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  bench        15 of 15 items passed, 355 s
   OPEN  clocks       14 of 16 items passed, 358 s
           fail slew/func/TT: 60.159 ps (at most 60), u_reg_front.u_reset_sync.rst_n$_DFF_PN0_/CLK; 1 of 4678 pins over [open: one pin at 60.16 ps at TT (at most 6
           fail slew/shift/TT: 60.159 ps (at most 60), u_reg_front.u_reset_sync.rst_n$_DFF_PN0_/CLK; 1 of 4678 pins over [open: one pin at 60.16 ps at TT (at most 
   PASS  constrained  19 of 19 items passed, 358 s
   PASS  exceptions   3 of 3 items passed, 375 s
   PASS  sdc          21 of 21 items passed, 380 s
   PASS  power        4 of 4 items passed, 381 s
   PASS  rtl          6 of 6 items passed, 393 s
   PASS  coverage     3 of 3 items passed, 652 s
   PASS  gatesim      22 of 22 items passed, 672 s
   OPEN  ir           0 of 2 items passed, 685 s
           fail drop/VDD: 2.6554 % (at most 2), 18.6 mV at u_bank3 (341.808, 42.12) [open: VDD 2.66%, VSS 2.84% (at most 2%), worst at u_bank3 (341.8, 42.1 um) for
           fail drop/VSS: 2.837 % (at most 2), 19.9 mV at u_nexthop1.u_macro (422.378, 170.976) [open: VDD 2.66%, VSS 2.84% (at most 2%), worst at u_bank3 (341.8, 
   PASS  routing      6 of 6 items passed, 781 s
   PASS  macros       19 of 19 items passed, 827 s
   PASS  lvs          7 of 7 items passed, 1020 s
   PASS  mutants      2 of 2 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 2593 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail fib_engine: build/signoff/fib_engine/report.json says OPEN [open: the engine's sign-off run is SIGNOFF OPEN with only its mutants item (25 of 30) o
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fib_slice (not signed off): 25 passed; open: ir, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run (``runs/signoff.csv``): setup 12.0 ps, hold
2.7 ps (worst over modes and corners), IR drop 2.84%,
utilization 71.2%, 25882 placed cells at the top.

The flat timing across the levels, which this run does not make, is in
``flat/`` and ``log.rst``.

Layout picture: ``layout.png`` (the ECO's final database).
