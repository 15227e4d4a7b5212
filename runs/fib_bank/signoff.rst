Bank sign-off run
=================

Whole ``signoff run signoff/fib_bank.toml --record`` on the routed bank of commit 6278157 (bank RTL unchanged since ad9732e), 4 cores. The gate simulation failed at time 0 on an engine assertion that fired before reset had acted; after the assertions were armed by the first reset (commit 79c192f) a separate ``--only gatesim`` run passed 22 of 22 items. The tool's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  lvs          7 of 7 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  crossings    2 of 2 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 178 s
   PASS  corners      11 of 11 items passed, 179 s
   OPEN  slack        30 of 36 items passed, 179 s
           fail hold/func/SS: -0.010007 ns (at least 0), req_mac_key[17] to s2_mac_key[17]$_DFFE_PP_/D; 2 of 7979 endpoints miss, by 0.01079 ns in all [open: FF corner -9.6 ps on 128 scan shift endpoints (QN to SI between g
           fail hold/func/TT: -0.00556 ns (at least 0), req_mac_key[17] to s2_mac_key[17]$_DFFE_PP_/D; 4 of 7979 endpoints miss, by 0.009673 ns in all [open: FF corner -9.6 ps on 128 scan shift endpoints (QN to SI between g
           fail hold/func/FF: -0.009598 ns (at least 0), s4_trie_node1[9]$_DFFE_PP_/QN to u_hit_bits.hit_bit[681]$_SDFFE_PN0P_/SI; 128 of 7979 endpoints miss, by 0.2747 ns in all [open: FF corner -9.6 ps on 128 scan shift e
           fail hold/shift/SS: -0.010007 ns (at least 0), req_mac_key[17] to s2_mac_key[17]$_DFFE_PP_/D; 2 of 7979 endpoints miss, by 0.01079 ns in all [open: FF corner -9.6 ps on 128 scan shift endpoints (QN to SI between 
           fail hold/shift/TT: -0.00556 ns (at least 0), req_mac_key[17] to s2_mac_key[17]$_DFFE_PP_/D; 4 of 7979 endpoints miss, by 0.009673 ns in all [open: FF corner -9.6 ps on 128 scan shift endpoints (QN to SI between 
           fail hold/shift/FF: -0.009598 ns (at least 0), s4_trie_node1[9]$_DFFE_PP_/QN to u_hit_bits.hit_bit[681]$_SDFFE_PN0P_/SI; 128 of 7979 endpoints miss, by 0.2747 ns in all [open: FF corner -9.6 ps on 128 scan shift 
   PASS  routing      6 of 6 items passed, 235 s
   PASS  macros       11 of 11 items passed, 273 s
   PASS  exceptions   3 of 3 items passed, 295 s
   PASS  constrained  19 of 19 items passed, 295 s
   OPEN  clocks       9 of 10 items passed, 295 s
           fail port_skew/func/SS/clk: 0.04765 ns (at most 0.044445), s2_trie_addr0[0]$_DFFE_PP_/CLK at 0.4762, mean 0.4286; 5 of 437 port registers over [open: S2 input registers 47.6 ps from the mean register arrival at S
   PASS  sdc          20 of 20 items passed, 296 s
   PASS  bench        14 of 14 items passed, 341 s
   PASS  power        3 of 3 items passed, 361 s
   FAIL  ir           2 of 3 items passed, 403 s
           fail pending/*: nothing fails under the pending row fib_bank:ir: remove the row
   PASS  coverage     3 of 3 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 407 s
   FAIL  gatesim      0 of 22 items passed, 564 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/synth/r
           fail synth/test=learning: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/synth/r
           fail synth/test=aging: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/synth/run.
           fail synth/test=aging,age_period=1: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gates
           fail synth/test=tables: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/synth/run
           fail synth/test=ecc: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/synth/run.te
           fail synth/test=core_reset: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/synth
           fail synth/test=reg_reset: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/synth/
           fail synth/test=both_reset: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/synth
           fail synth/test=phases: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/synth/run
           fail synth/test=random,seed=1: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/sy
           fail final/test=workload: fails from seed1, seed2, ones: %Error: fib_engine.sv:167: Assertion failed in fib_slice_tb.dut.u_engine: 'assert' failed.; see /var/cache/alfonsino/build/signoff/fib_bank/gatesim/final/r
   PASS  drc          3 of 3 items passed, 571 s
   FAIL  mutants      0 of 2 items passed, 894 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent); see /var/cache/alfonsino/build/signoff/fib_bank/mutants/mutants.csv
           fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent, 2 set aside); see /var/cache/alfonsino/build/signoff/fib_bank/mutants/mutants.csv
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row fib_bank:record: remove the row

Hold misses by 10 ps at SS and TT on two req_mac_key inputs, and by 9.6 ps at FF on 128 scan-shift paths (QN to SI between gated branches 49 ps apart after routing). Five S2 input registers sit 47.6 ps from the mean register arrival against 44.4 ps allowed: the tree's delay chain on the ungated branch overshoots after routing. Neither was fixed by an ECO in this session.
