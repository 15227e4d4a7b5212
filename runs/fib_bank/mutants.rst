Bank mutants under the top testbench
====================================

The bank is tested where it stands, so its mutants are drawn in
``rtl/bank/`` and judged by the top testbench through ``dut.u_bank0``. We ran
``signoff run signoff/fib_bank.toml --only mutants -j 2`` before and after the
write-buffer case was added to the learning run. The RTL did not change, so
the draw is the same 50 mutants both times:

.. code-block:: text

   OPEN  mutants      0 of 2 items passed, 654 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - Run
     - General
     - Control
     - Bank 0 write-buffer peak (entries)
   * - before
     - 21 of 30
     - 11 of 20
     - 1
   * - with the age-behind-sweep case
     - 21 of 30
     - 11 of 20
     - 2

The peak in the last column is the number of valid buffer slots, taken by a
diagnostic simulation outside the testbench (a copy of the bench, not kept in the
repository, with a monitor on ``entry_valid`` of every bank, since the bench
itself must not reach inside ``dut``). Over all eleven runs before the change, no bank ever held more
than one entry. ``WB_PEAK`` read 3 at the same time, because the engine counts
a write from its issue until its retirement is seen, which includes the
crossbar and bank pipeline.

Why no top-level test reaches the survivors
-------------------------------------------

A write reaches the buffer in a cycle whose S2 slot carries that write, so no
SRAM group is read in that cycle and the oldest entry drains. A write
therefore never makes a non-empty buffer deeper. The only other push is an
``AGE`` invalidate, which enters at S5, two cycles after the ``AGE`` sat at
S2, while the next frame's SA read is at S2. It adds an entry only when that
SA read and the DA read before it both hit the head entry's group. Age steps
visit the ways in turn, so between two age steps of one bank there are three
maintenance slots with no operation for that bank, and each of them drains an
entry. Starting from an empty buffer, the deepest state is one waiting write
with one age invalidate behind it: two entries.

The new case in ``+test=learning`` builds exactly that state. It learns 48
entries into way 0 of SRAM group 0, resets the core to clear their hit bits,
enables aging at ``AGE_PERIOD`` 0, and starts the invalidate sweep once the
first entry has been aged. Lookups of group 0 hold both lookup slots, and each
age step of bank 0 follows a sweep write of group 0. Bank 0 then held two
entries, and 33 of the 48 entries were aged before the sweep overtook the age
steps. The case checks ``AGED``, that no entry is seen again after a lookup
has missed it, the swept table, and ``WB_PEAK`` of at least 2 and at most
``WB_DEPTH``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutants
     - Change
     - Reason it is not seen at the top
   * - 2, 8, 11, 17, 19, 22, 27; control 94, 103, 108, 111, 112
     - index, key or data bits, load and shift enables of write-buffer slots 5 to 15
     - the buffer never holds more than two entries under the engine's schedule (above)
   * - control 97, 106, 110
     - a term of the bank's root clock-gate enable stuck at 1
     - the gated clock then runs freely; every register after the gate loads only under a valid, so it holds its value whenever the gate would have been closed. Only power changes
   * - 16, control 99
     - reset removed from ``rsp_mac_hitbit`` and from ``s4_mac_valid``
     - both load from registers that are reset, so they are 0 from the second cycle of a reset that lasts at least 32 cycles; the engine ignores the bank response while it is itself in reset
   * - 28
     - bit 55 of the trie memory 0 read register stuck at 0
     - node bits 63:51 are reserved; the engine takes bits 50:0 of each node and returns the others as 0 on a register read

The slot numbers were read from the mutated netlist that the command writes
(``mutated.v``): for example mutant 2 changes the index compare of slot 7,
mutant 27 the bypass key of slot 6 and control 108 the index load of slot 10.

Top-level runs after the change
-------------------------------

``signoff run signoff/fib_slice.toml --only design,bench -j 2`` passes all
eleven runs (bench 38.4 s with the build, 8.8 s of simulation). The learning
run prints ``FIGURE learn_visible 27`` and ``FIGURE wb_peak_age_sweep 3``.
``signoff run signoff/fib_slice.toml --only mutants -j 2`` still catches 30 of
30 general and 16 of 20 control mutants (limits 85% and 70%).

Both new checks were seen to fail on a bad input before they were kept: with
the LEARN_VISIBLE bound set to 24 cycles the learning run fails on the 27-cycle
hit, and with the removal-order check reading a hit as a miss it reports
entries seen again after a miss. The ``AGED`` check failed on a first version
of the case that started the sweep by a fixed delay and never let aging reach
the entries.

Left open
---------

A bank-level bench as an ``[[extra_bench]]`` could drive the buffer to all 16
slots, but it counts neither at a release nor as testing the bank where it
stands, so it was not added. ``WB_PEAK`` is specified as the peak buffer
occupancy, while the engine reports the peak of write credits in use, which
is larger. The specification and the register need to agree on one of the two.
