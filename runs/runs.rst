Runs
====

One row per run that decided something. Slack is the flow's own figure at the
slow corner (setup) and the worst of both corners (hold), except where the
stage says sign-off. Records of each level's runs are in ``fib_bank/``,
``fib_engine/`` and ``fib_slice/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - fib_bank
     - first placement, density 0.62
     - global route (trial)
     - n/a
     - n/a
     - n/a
     - 12,673
     - n/a
     - 2,653
   * - fib_bank
     - density 0.40, 199.2 x 82.08 um
     - final
     - +10.5
     - 0
     - -17.4
     - 0
     - 0
     - 2,940
   * - fib_bank
     - sign-off of that run (``signoff run``)
     - sign-off
     - +14.1
     - n/a
     - -10.0
     - 0
     - 0 (10,475 stock markers)
     - 2,871
   * - fib_engine
     - reset into the root gate's enable from the port
     - placement
     - -116.6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - fib_engine
     - reset registered ahead of the gate enable
     - global route
     - +1.5
     - 0
     - -19.9
     - 0
     - (routing)
     - 5,928
   * - fib_slice
     - placeholder partitions, stub top
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - fib_bank
     - pins on M5 only, repair margins 5/2 ps, flavour ECO (294 cells)
     - sign-off (``signoff run``, SIGNOFF OPEN)
     - met
     - n/a
     - met
     - 0
     - 0 (10,492 stock markers)
     - n/a
   * - fib_engine
     - MAC commands by key; tree without margin; flavour ECO (1,021 cells)
     - ECO on extracted parasitics
     - +5.8
     - n/a
     - -8.9
     - 0
     - 0 at sign-off
     - n/a
   * - fib_slice
     - real RTL on the partitions' views (engine from its tree database)
     - clock tree; global route did not converge
     - +5.1
     - n/a
     - -17.4
     - 120 after five extra iterations
     - n/a
     - n/a
   * - fib_engine
     - from placement again with the clock-sink guard; flavour ECO (142 cells)
     - sign-off (SIGNOFF OPEN, mutants only)
     - +7.7
     - n/a
     - +2.4
     - 0
     - 0 at sign-off
     - n/a
   * - fib_bank
     - same routed bank, signed off again at commit 77bf964
     - sign-off (SIGNOFF PASS)
     - +26.3
     - n/a
     - +4.0
     - 0
     - 0 at sign-off
     - n/a
   * - fib_slice
     - final views; prefix clock chain; repair, routed again; second flavour ECO
     - sign-off (SIGNOFF OPEN: slew, IR drop, levels)
     - +12.0
     - n/a
     - +2.7
     - 0
     - 0 at sign-off
     - n/a
   * - fib_slice
     - from its floorplan with the reset pipeline chained; ECO stages; clock flavour round (commit f87abef)
     - sign-off (SIGNOFF PASS)
     - +6.5
     - 0
     - +4.4
     - 0
     - 0 at sign-off
     - 3,851
   * - fib_bank
     - port-register clock branches balanced after the tree, SRAM clock chains in 40 um steps (commit 6fbade2)
     - sign-off (SIGNOFF PASS)
     - +20.2
     - 0
     - +4.0
     - 0
     - 0 at sign-off
     - 2,853
   * - fib_slice
     - clock alignment across the levels (``make slice-eco-levels``), rebuilt bank's abstract (commit 55922f1)
     - sign-off (SIGNOFF PASS)
     - +6.9
     - 0
     - +5.5
     - 0
     - 0 at sign-off
     - 3,851
   * - fib_bank
     - built from a clean checkout, clock leaf ECO (``make bank-eco-leaf``), commit 6c45113
     - sign-off (SIGNOFF PASS)
     - +60.8
     - 0
     - +3.2
     - 0
     - 0 at sign-off
     - 2,802
   * - fib_engine
     - built again on the RTL of commit 7a686b8
     - sign-off (SIGNOFF PASS)
     - +1.8
     - 0
     - +0.4
     - 0
     - 0 at sign-off
     - 5,750
   * - fib_slice
     - built from a clean checkout, no tag FIFO box
     - global route (trial)
     - -344.0
     - -3,190.7
     - n/a
     - 0
     - n/a
     - n/a
   * - fib_slice
     - tag FIFO box, density 0.6 (flops only) and 0.45 (with its logic)
     - global route (trial)
     - n/a
     - n/a
     - n/a
     - 239; 115 locations (stopped)
     - n/a
     - n/a
   * - fib_slice
     - tag FIFO box at 0.28, 6 um from the engine, ``make slice-eco`` (commit 8b5f7bd)
     - sign-off (SIGNOFF FAIL)
     - -38.6
     - -59.5
     - +15.3
     - 0
     - 0 at sign-off
     - 4,203
   * - fib_slice
     - the same top after ``slice-eco-clock``, ``-setup``, ``-slew``, ``-flavour``, ``-skew`` (twice),
       ``-slew-last`` and ``-skew-last`` (commit 2fccd59)
     - sign-off (SIGNOFF PASS)
     - +16.2
     - 0
     - +4.6
     - 0
     - 0 at sign-off
     - 4,242
   * - fib_slice
     - the same top after ``slice-eco-levels`` (``--mend-failing --port-margin-ps 15``) and
       ``slice-eco-levels-flavour`` (commit e45cc6d)
     - sign-off (SIGNOFF PASS)
     - +19.8
     - 0
     - +5.7
     - 0
     - 0 at sign-off
     - 4,242
   * - fib_bank
     - built again from a clean checkout on a new machine, ``make signoff``'s steps at 8 threads (commit fb2f8ba)
     - sign-off (SIGNOFF PASS; every recorded figure as before)
     - +60.8
     - 0
     - +3.2
     - 0
     - 0 at sign-off
     - 2,802
   * - fib_engine
     - built again from a clean checkout on a new machine, ``make signoff``'s steps at 8 threads (commit fb2f8ba)
     - sign-off (SIGNOFF PASS)
     - +4.2
     - 0
     - +3.6
     - 0
     - 0 at sign-off
     - 5,750
