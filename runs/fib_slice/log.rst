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
