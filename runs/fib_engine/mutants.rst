Engine mutants under the top testbench
======================================

The engine is tested where it stands, by the top testbench through
``dut.u_engine``. The engine's own benches under ``tb/engine/`` are not extra
benches of ``signoff/fib_engine.toml``, so they count for nothing here. The
RTL did not change, so the draw is the same 30 and 20 mutants as in the
sign-off run (``signoff.rst``).

Three survivors had a specified behaviour that no run checked, and each now has
a directed case in the top testbench:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it lived
     - New case
   * - ``fib_engine_lane.sv:170``, lane 4's child-below compare for bit 0 reads
       ``1 < nibble``
     - every route chain sets one child bit per node, so the child count below
       the nibble was always 0
     - ``+test=tables``: an IPv6 region whose nodes at levels 0 to 7 have all
       sixteen child bits set, with a leaf of its own (one prefix, its own next
       hop) below every nibble; each lookup's prefix length and next hop are
       checked against the leaf that child + n names
   * - ``fib_engine_maint_seq.sv:302``, way 3's same-key test with the
       uncorrectable flag inverted
     - a learned key takes the lowest free way, so no station move ever hit an
       entry in way 3
     - ``+test=ecc``: an entry placed in each way with the other candidates
       free; a frame from another port must update it in place
       (``STATION_MOVES`` + 1, ``LEARNED`` unchanged, one copy); the same
       entry with a double-bit error must be invalidated, counted and learned
       again in way 0
   * - ``fib_age_prescaler.sv:26``, bit 20 of the frame count dropped
     - no run used an ``AGE_PERIOD`` above 2^20
     - ``+test=core_reset``: after a core reset, ``AGE_PERIOD`` 2^20 + 1 and
       an entry at way 0 of index 0; a MAC read 3,000 cycles before the first
       age step is due must find it and ``AGED`` 0, one 600 cycles after must
       find it invalid and ``AGED`` 1

Each case was run against its mutant applied by hand to a copy of the RTL and
failed there (for example ``fan-out: nibble 1 at level 4 (lane 4) gave ...
length 30 next hop 58391d86cf8b7b00, expected length 30 and entry 1``, ``station
move of an entry in way 3: key held 2 times``, ``AGE_PERIOD 00100001: way 0
index 0 still valid 3146780 cycles after the enable``). The long period costs
3.15 million idle cycles: the ``core_reset`` run went from 0.65 s to 7.8 s,
and the eleven runs from about 7 s to 14 s of simulation together. With the
engine's synthesized netlist in place of its RTL (zero-delay cells, a random
start) the same run passes in 21 s, so each gate-simulation start of the engine
grows by about 18 s. The engine's gate simulation itself was not rerun, as it
needs the final netlist.

AGE_PERIOD reset
----------------

A fault outside the sign-off draw, ``fib_engine_regs.sv:177`` with
``age_period <= 32'd0;`` removed (``AGE_PERIOD`` keeps its value through a core
reset), passed all twelve runs of the top testbench on a copy of the RTL. The
interface specification gives ``AGE_PERIOD`` a reset value of 0 (Interface,
register map), and ``core_reset`` and ``both_reset`` read it back after each
core reset, but no run wrote it before one: it still held 0 from power-up, so
the read could not tell a cleared register from a kept one.

Before each core reset that is checked, ``core_reset`` (the reset in mid-traffic
and the reset while idle) and each of the three rounds of ``both_reset`` now
write ``AGE_PERIOD`` as ``FFFF_FFFF`` with aging off, and read it back. Aging
stays off until after the reset, so the value changes nothing else in the run.
With the fault applied by hand to a copy of the RTL, both runs fail
(``signoff run signoff/fib_slice.toml --only design,bench``):

.. code-block:: text

   run/test=core_reset: BENCH FAIL t=28925.7 ns: register 0101 (AGE_PERIOD after core reset) read ffffffff, expected 00000000
   run/test=both_reset: BENCH FAIL t=28639.6 ns: register 0101 (AGE_PERIOD after core reset) read ffffffff, expected 00000000

The same copy with the testbench before this case passed all twelve runs. The
unchanged RTL passes all twelve runs with the case.
With the case, the drawn figures are unchanged: ``signoff run
signoff/fib_slice.toml --only lock,design,bench,coverage,mutants -j 8`` gave
coverage 99.841% of lines and 99.51% of branches, mutants 30 of 30 and 16 of 20
(412 s), and ``signoff run signoff/fib_engine.toml --only mutants -j 4`` gave
26 of 30 and 15 of 20 (421 s), with the same survivors as before.

Victim order
------------

A fourth survivor, ``fib_engine_maint_seq.sv:307`` (the path match of place 2
for way 2 used at every depth), let a place written by an earlier insert count
as on the path. The interface specification left the victims free, so the
mutant's walk was one that it allowed. The specification now gives the victim
order that the sequencer has always had (Interface, Learning): the key takes
the first-victim way, which is 0 after a core reset and steps once at every
insert that starts a move chain, whether the chain places the key or not; each
victim then moves to its lowest free way, or else to its lowest way that is not
on this insert's own path.

Every insert by key of the walk cases at the end of ``+test=learning`` is now
predicted from the bench's model by that order. The bench keeps its own copy of
the first-victim way, and after each insert it reads back every candidate of
the case's keys through the register port and checks each key's way and index,
``MOVES``, ``INSERT_FAILED`` and ``MAC_DATA3`` bit 3. So the earlier case of
inserts past an earlier chain (first victims in ways 0, 1, 2 and 3) is checked
exactly as well. The new case, ``victim_order``, runs after it:

.. list-table::
   :header-rows: 1

   * - Insert
     - First victim
     - What it checks
   * - A
     - way 0
     - two moves; the second victim's lowest free way is 2, at entry I
   * - B
     - way 1
     - three moves; the second victim's way 1 is B's own place, so its lowest
       way off the path is way 2 at I, and the entry that A left there moves on
       to way 3
   * - a key of a full set of eight entries
     - way 2
     - no place: ``INSERT_FAILED`` rises by 1 and the set stays as it was
   * - a key with free ways 2 and 3
     - none
     - the lowest free way, 2, and the first-victim way stays 3
   * - four candidates held, each victim with free ways
     - way 3
     - one move; the failed insert stepped the first-victim way and the insert
       into a free way did not

With the drawn mutant applied by hand to a copy of the RTL, insert B took way
3 instead of way 2 and the run failed on every key that the order moves:

.. code-block:: text

   BENCH FAIL t=255108.8 ns: victim order, insert B through I of way 2: key 1 (00ae21fc0128bd5) in way 2 index 529, the victim order puts it in way 3 index 331
   BENCH FAIL t=255108.8 ns: victim order, insert B through I of way 2: key 10 (00a408c0b59e9f7) in way 3 index 151, the victim order puts it in way 2 index 529
   BENCH FAIL t=255108.8 ns: victim order, insert B through I of way 2: key 11 (00a40ca541e14fc) in way 0 index 349, the victim order puts it in way 3 index 151

The counts are the same as on the real RTL (three moves, no failure), so only
the placement shows the mutant. It failed the same way with bench seeds 2 to
13, and the real RTL passed with each. Two other orders made by hand also
fail: later victims taken from the highest eligible way (``insert of three
moves: MOVES rose by 2, the victim order's walk makes 3 moves``, after the
earlier chain cases), and a first-victim way stepped only by chains that
place their key (``victim order, insert of one move after a failed insert: key 2 ... in
way 0 index 424, the victim order puts it in way 2 index 779``).

The ``learning`` run went from 248,954 to 306,754 cycles, 0.85 s to 1.07 s
of simulation. The top's mutant run reads the register front end as Yosys
reads it, which takes about 11% more cycles per register access, so the run
counts 340,355 cycles there. A first version of the case read back every key
of all its inserts (377,809 cycles on the RTL) and hit the 400,000-cycle
watchdog in that run; the last three inserts now read back only their own
keys.

Results
-------

``signoff run signoff/fib_engine.toml --only mutants -j 4 --out
build/signoff/mut_engine``, with the victim order case and without the pending
row of the item:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 428 s
           note: survivor 0 (all): rtl/engine/fib_engine.sv:265: bit 0 of a constant inverted in 'wake_timer - 7'd1', in the logic of wake_timer
           note: survivor 5 (all): rtl/engine/fib_engine_maint_seq.sv:343: u_maint.u_seq.eligible_choice[0] stuck at 1 in 'if (state == STATE_WAIT) begin', in the logic of u_maint.u_seq.eligible (Yosys's $mux, pin B, bit 0 of 4)
           note: survivor 10 (all): rtl/engine/fib_engine_regs_counter.sv:26: u_maint.u_regs.u_insert_failed.high_next[13] stuck at 0 in 'value <= 32'hFFFF_FFFF;', in the logic of u_maint.u_regs.u_insert_failed.value (Yosys's $mux, pin A, bit 21 of 32)
           note: survivor 15 (all): rtl/common/fib_clock_gate.sv:9: u_root_gate.enable stuck at 1 at pin ENA of u_root_gate.u_icg

The items in ``report.json``:

.. code-block:: text

   all      pass  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  pass  75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Mutant 26, the path match of place 2, is caught by ``test=learning``. The
first run of this case, still with the pending row, gave the same 26 of 30 in
388 s and failed only on that row (``nothing fails under the pending row
fib_engine:mutants:all: remove the row``), which is now removed.

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Three cases
     - Victim order
   * - all (85% needed)
     - 22 of 30 (73.3%)
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - control (70% needed)
     - 15 of 20
     - 15 of 20
     - 15 of 20
   * - run time
     - 330 s
     - 394 s
     - 428 s

The top's items still pass with the new case (``signoff run
signoff/fib_slice.toml --only coverage,mutants -j 4 --out
build/signoff/mut_slice``): coverage 99.841% of lines and 99.51% of branches,
mutants 30 of 30 and 16 of 20 in control, 595 s. The testbench passes all
eleven runs (``make bench``). The engine's gate simulation, which needs its
final netlist, was not rerun, and the engine's whole sign-off run with its
record is still to be repeated.

Survivors left
--------------

None of the four has a behaviour in the specification that a test can check
in bench time. The item passes with them, and its row is off the pending list.

- ``fib_engine.sv:265`` (the wake timer counts down by 0) and
  ``fib_clock_gate.sv:9`` (the root gate's enable held at 1), like the control
  survivor at ``fib_engine_regs.sv:390`` (the register block's busy held at 1),
  keep the engine's root gate open. The frame counter, the input registers and the wake logic run
  on the ungated clock, and the gated logic only waits while the gate is
  closed, so no port changes; only idle power does, which the idle-power figure
  measures and a testbench cannot.
- ``fib_engine_maint_seq.sv:343`` (bit 0 of the eligible-victim register held
  at 1), like the control survivor at line 570 (``|eligible`` held at 1): after
  d moves the victim's three other ways are read, and the path holds d places,
  the last of them in the victim's own way, so at most d - 1 of the three are
  on the path. Some way is always eligible below four moves, and at four the
  step is not taken anyway. The test is redundant and these mutants change no
  output; the proof does not finish in its minute.
- ``fib_engine_regs_counter.sv:26`` in ``INSERT_FAILED`` (bit 21 of the count
  held at 0) needs 2^21 failed inserts. A failure takes at least five read
  steps, about 60 cycles, so over 120 million cycles; no register presets a
  counter, which only the core reset clears. The control survivors at lines 20
  and 26 (saturation) need 2^32 events.

The last control survivor, ``age_last`` without its reset, can only reorder
the first age step after a reset against waiting sweep or queue work, an order
that the specification does not fix.
