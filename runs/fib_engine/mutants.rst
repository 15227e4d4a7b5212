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

Results
-------

``signoff run signoff/fib_engine.toml --only mutants -j 4``:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 394 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - all (85% needed)
     - 22 of 30 (73.3%)
     - 25 of 30 (83.3%)
   * - control (70% needed)
     - 15 of 20
     - 15 of 20
   * - run time
     - 330 s
     - 394 s

Survivors left
--------------

None of the five has a behaviour in the specification that a test can check
in bench time, so the item stays open on the pending list.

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
- ``fib_engine_maint_seq.sv:307`` (the path match of place 2 for way 2 used at
  every depth) lets a place left by an earlier operation count as on the path.
  At the second move, with way 0 or 1 on the path, the walk then takes way 3
  instead of way 2. Both are moves that the specification allows: it leaves the
  victims free and only forbids a move to an entry on the path.
- ``fib_engine_regs_counter.sv:26`` in ``INSERT_FAILED`` (bit 21 of the count
  held at 0) needs 2^21 failed inserts. A failure takes at least five read
  steps, about 60 cycles, so over 120 million cycles; no register presets a
  counter, which only the core reset clears. The control survivors at lines 20
  and 26 (saturation) need 2^32 events.

The last control survivor, ``age_last`` without its reset, can only reorder
the first age step after a reset against waiting sweep or queue work, an order
that the specification does not fix.
