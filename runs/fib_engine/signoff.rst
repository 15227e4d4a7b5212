Engine sign-off run
===================

Whole ``signoff run signoff/fib_engine.toml -j 8 --record`` on the engine routed
with register MAC commands by key and no learning of group source addresses,
after the timing ECO stage (``make engine-eco``: 1,021 cells changed flavour, one
net renamed apart from the scan inverter of the same name, no wire changed). The
verdict is SIGNOFF OPEN: the failing items are on the pending list, each with its
cause. A first run on the same database failed also on the structure check (114
unread inputs: reserved trie node bits 63:51 from every bank and address bits
63:54, which the top's first-level table takes); the configuration now lists
them under ``[[allow]]`` with that reason. The tool's summary lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 72 s
   PASS  electrical   13 of 13 items passed, 73 s
   OPEN  slack        34 of 36 items passed, 76 s
           fail hold/func/FF: -0.008907 ns (at least 0), u_sched.req_mac_data[41]$_SDFF_PP0_/QN to u_maint.u_seq.victim_key[230]$_DFFE_PP_/SI; 10 of 16089 endpoints miss, by 0.04108 ns in all [open: -8.9 ps at FF on 10 scan links (QN
           fail hold/shift/FF: -0.008907 ns (at least 0), u_sched.req_mac_data[41]$_SDFF_PP0_/QN to u_maint.u_seq.victim_key[230]$_DFFE_PP_/SI; 10 of 16089 endpoints miss, by 0.04108 ns in all [open: -8.9 ps at FF on 10 scan links (Q
   PASS  corners      11 of 11 items passed, 79 s
   PASS  crossings    2 of 2 items passed, 85 s
   PASS  macros       7 of 7 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 97 s
   PASS  routing      6 of 6 items passed, 213 s
   PASS  bench        14 of 14 items passed, 274 s
   PASS  power        3 of 3 items passed, 327 s
   PASS  coverage     3 of 3 items passed, 328 s
   PASS  ir           2 of 2 items passed, 456 s
   PASS  gatesim      22 of 22 items passed, 460 s
   PASS  drc          3 of 3 items passed, 478 s
   OPEN  mutants      1 of 2 items passed, 689 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent); see /var/cache/alfonsino/build/signoff/fib_engine/mutants/mutants.csv [open: 22 of 30 caught (85% needed), 2 proved equivalent: survivors are 
   PASS  rtl          7 of 7 items passed, 702 s
   PASS  exceptions   3 of 3 items passed, 735 s
   OPEN  clocks       8 of 10 items passed, 737 s
           fail slew/func/TT: 133.49 ps (at most 60), u_sched.req_mac_data[38]$_SDFF_PP0_/CLK; 8 of 7947 pins over [open: 8 of 7947 clock pins at 133.5 ps at TT (at most 60), u_sched.req_mac_data[38] and its leaf: flow/scripts/cts_po
           fail slew/shift/TT: 133.49 ps (at most 60), u_sched.req_mac_data[38]$_SDFF_PP0_/CLK; 8 of 7947 pins over [open: 8 of 7947 clock pins at 133.5 ps at TT (at most 60), u_sched.req_mac_data[38] and its leaf: flow/scripts/cts_p
   PASS  constrained  19 of 19 items passed, 737 s
   PASS  sdc          20 of 20 items passed, 738 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fib_engine (not signed off): 24 passed; open: mutants, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The clock-pin slew has the same cause as the bank's: the flow hangs each SRAM
clock pin on the nearest register leaf. The hold misses are scan links whose
launching flops cannot be slowed by a flavour change without a setup miss on
their functional paths. The engine's mutants were not yet answered with better
tests (``signoff/pending`` lists the survivors).
