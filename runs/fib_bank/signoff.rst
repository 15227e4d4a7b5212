Bank sign-off run
=================

Whole ``signoff run signoff/fib_bank.toml -j 4 --record`` on the bank routed with
its pins on M5 only, after the timing ECO stage (``make bank-eco``: 294 cells
changed flavour, no wire changed). The configuration runs the top bench at
``dut.u_bank0`` to ``dut.u_bank3`` and the bank's own bench as an extra bench.
The verdict is SIGNOFF OPEN: every check passes except the clock-pin slew at the
typical corner, which stands on the pending list. A first run on the same
database failed only on that slew and on two pending rows (hold and port skew)
under which nothing failed any more; the rows were removed and the run repeated.
The tool's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  lvs          7 of 7 items passed, 85 s
   PASS  routing      6 of 6 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  crossings    2 of 2 items passed, 263 s
   PASS  electrical   13 of 13 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 281 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  corners      11 of 11 items passed, 281 s
   PASS  exceptions   3 of 3 items passed, 624 s
   PASS  constrained  19 of 19 items passed, 624 s
   OPEN  clocks       8 of 10 items passed, 624 s
           fail slew/func/TT: 137.42 ps (at most 60), u_write_buffer.bypass_select[1]$_SDFFE_PN0P_/CLK; 8 of 3664 pins over [open: 8 of 3664 clock pins at 137.4 ps at TT (at most 60): the leaf net clknet_leaf_1_gclk_regs drives the w
           fail slew/shift/TT: 137.42 ps (at most 60), u_write_buffer.bypass_select[1]$_SDFFE_PN0P_/CLK; 8 of 3664 pins over [open: 8 of 3664 clock pins at 137.4 ps at TT (at most 60): the leaf net clknet_leaf_1_gclk_regs drives the 
   PASS  sdc          20 of 20 items passed, 625 s
   PASS  power        3 of 3 items passed, 660 s
   PASS  macros       11 of 11 items passed, 1006 s
   PASS  ir           2 of 2 items passed, 1069 s
   PASS  rtl          6 of 6 items passed, 1123 s
   PASS  bench        14 of 14 items passed, 1158 s
   PASS  coverage     3 of 3 items passed, 1227 s
   PASS  gatesim      22 of 22 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  mutants      2 of 2 items passed, 1474 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fib_bank (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slew misses are on one leaf net, ``clknet_leaf_1_gclk_regs``, which clocks
the write buffer's bypass and valid registers and, since
``flow/scripts/cts_post.tcl`` hangs each SRAM clock pin on the nearest register
leaf, the clock pins of ``u_key2`` and ``u_data2`` as well. The two SRAM pins'
load brings the leaf's slew to 137.4 ps at TT. The cure is a buffer of its own
for each SRAM clock pin on its leaf, which needs the tree and the routing to be
run again; it is not built yet.
