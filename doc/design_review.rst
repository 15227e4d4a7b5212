Design review
=============

The plan was reviewed by reading, before any RTL, in three passes across the
whole design: ordinary operation; limits, errors and mode changes; budgets.
Each row gives a failing case found on the plan, its severity, the change made,
and the test or run that covers it. A row is closed only when that test or run
has passed; the last column says where it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A write waits in the write buffer, a lookup reads the entry, and the write drains in the cycle after the read's SRAM edge: the bypass finds nothing at the compare stage and the lookup sees the old word, or an insert overwrites the new key.
     - high
     - The buffer match is taken at the SRAM edge and the matched entry is carried down with the read.
     - bank bench (``tb/bank/fib_bank_tb.sv``), drain one and two cycles after the read for ``READ_DA``, ``READ_ENTRY`` and ``READ_SA``
     - passes
   * - DR-2
     - An age op reads a clear hit bit, SA hits set it in the next frames, and a separate invalidate three frames later still deletes the active station.
     - high
     - The age op is one bank operation: test, clear and invalidate at the compare stage; an ``READ_SA`` of the same index in the bank keeps the entry.
     - bank bench DR-2 patterns; top bench ``+test=aging`` (both age periods)
     - passes (bank bench and both ``aging`` runs)
   * - DR-3
     - A register trie write in the MAC maintenance slot collides with lane reads at full rate and is never acknowledged.
     - high
     - Trie accesses use each lane's own free residue, from an ordered queue.
     - engine bench (trie writes and read-back under mixed traffic); top bench ``+test=tables``
     - passes
   * - DR-4
     - A moved entry keeps a stale clear hit bit at its new place and is aged out while active.
     - medium
     - Every insert and move write sets the target's hit bit.
     - bank bench DR-4 case; top bench ``+test=aging``
     - bank bench passes
   * - DR-5
     - With headers two cycles ahead of each frame boundary, one more tag is in flight than the tag FIFO holds, and every later result carries the wrong tag.
     - high
     - The tag is pushed at launch and the FIFO is sized for the longest launch-to-result time plus one; latency is fixed from launch.
     - top bench ``+test=phases`` (all three arrival phases, every tag checked)
     - passes
   * - DR-6
     - Power-up with ``rst_n`` low and an idle detect that reads idle: the root gate stays closed and the reset never reaches the flops.
     - high
     - Each root gate's enable includes the unit's pipelined reset (the top's tag FIFO, ingress, result and register core too; a crossbar stage's gate holds only payload registers, which have no reset).
     - sign-off gate simulation from random and all-ones starts; top bench ``+test=core_reset`` (reset while idle)
     - passes (``core_reset``; sign-off gate simulation of the bank and of the engine, from random and all-ones starts, 22 runs each)
   * - DR-7
     - Three frames with one new SA give three learn events; the second insert reads before the first chain writes, and the key lands in two ways.
     - high
     - One maintenance operation in flight; the next one's reads after the previous one's last write; the move path skips visited entries.
     - maintenance bench (repeated events, path that revisits its start, register write during a four-deep chain); top bench ``+test=learning``
     - passes
   * - DR-8
     - ``reg_rst_n`` alone during a write lets the old acknowledge complete the next read; ``rst_n`` alone tears the read data under an acknowledge.
     - high
     - A busy level from the core, capture at synchronization, no new transfer until busy is low, and the core's handshake registers cleared only while the request is low.
     - top bench ``+test=reg_reset``, ``+test=core_reset``, ``+test=both_reset``
     - passes
   * - DR-9
     - A victim with a double-bit error is moved with fresh check bits and then hits with a wrong port.
     - high
     - An entry read with an uncorrectable error is invalidated, counted and flagged, never copied.
     - maintenance bench (double-bit victim); top bench ``+test=ecc``
     - passes
   * - DR-10
     - Ten 42 um pin edges cannot all face the logic from two outer edges of a 53% bank.
     - high
     - One row of unrotated macros along the outer edge, paired across shared pin channels.
     - bank floorplan and placement (``runs/fib_bank``); ``make check-floorplan``
     - passes
   * - DR-11
     - A macro turned 90 degrees has vertical M4 supply stripes that M5 cannot cross within M1 to M5.
     - high
     - Only R0, MY, MX and R180 inside partitions; the macro script rejects other orientations.
     - ``flow/bank/macro_place.tcl``; ``make check-floorplan``; sign-off macros and grid at the bank
     - passes (floorplan check; macros and grid pass in the bank's and the engine's sign-off runs)
   * - DR-12
     - The engine's east edge cannot carry 1,660 bank-port pins.
     - high
     - Bank 0 and 1 ports on the engine's north edge, bank 2 and 3 on its south edge.
     - engine pin placement (``flow/engine/pins.tcl``), global route of the engine
     - passes: the engine's global route ends with no overflow and detailed routing with 0 violations (``runs/fib_engine/log.rst``)
   * - DR-13
     - The prefix table is longer than the band's west part.
     - medium
     - The prefix table stands upright on the die's west edge and the banks move east by its width.
     - top floorplan (``runs/fib_slice``); ``make check-channels``
     - passes: the top routes with 0 violations and ``make check-channels`` measures 11.88 um between partitions
   * - R2-1
     - The ingress and the engine behind separate root gates with frame counters that stop: an age step wakes the engine alone, it leaves the ingress's frame phase, and a later header's DA read falls in another lookup's slot.
     - high
     - None needed: both frame counters run on the ungated clock (the ingress's root gate leaves its counter, its header input register and its pending flag outside), and both leave reset in the same cycle. RTL assertions now check that each counter steps on every ``clk`` edge and that every partition leaves reset in the same cycle.
     - top bench ``+test=phases``: aging at ``AGE_PERIOD`` 3, 4, 5 and 7 with lookups idle, headers at each arrival phase after the engine has been woken by age steps alone, a trie write while idle and trie writes to every lane among full-rate lookups; latency per phase and every result checked, and an aged hit bit read back. With the ingress's counter held for one cycle at each age step, the assertion fires, and without the assertions the bench fails from the first header after idle aging.
     - passes
   * - R2-2
     - A core reset after the core captured a ``TRIE_CMD`` write and before its acknowledge, or a request that first rises during the reset, leaves the access hanging.
     - high
     - None needed: the register core starts an access whenever the synchronized request is high, busy is set and neither an acknowledge nor an access is pending, which holds again after every core reset. The specification states that an access held across a core reset is acknowledged, and runs again after the reset unless the core had acknowledged it (Resets).
     - top bench ``+test=core_reset``: a register write, a register read, a ``TRIE_CMD`` write and a ``TBL_CMD`` write, each with ``rst_n`` held 32 cycles, ``reg_req`` raised 0, 9, 18 and 27 cycles into the reset, and the reset every second cycle from the request up to just before ``reg_ack``; acknowledge within its bound from the release, effect read back, lookups through the node or next hop checked. Both a register core that starts only on a new request and one that acknowledges without running the access fail it.
     - passes
   * - R2-3
     - A frame whose SA is a group address (broadcast, or 01:00:5e:..) is learned, so the next broadcast with that DA goes to one port; an SA equal to a configured group address is taken as a station move and overwrites the group entry.
     - high
     - An SA with the I/G bit (bit 40 of the key) set is read with ``READ_DA``, so it sets no hit bit and cancels no age step, and the MAC result stage makes no learn event and no move for it; ``sa_hit`` is still reported. The bench's station keys are individual addresses, and the aging run's move case now checks only what the specification fixes (no failed insert, ``MOVES``, every key once among its candidates, the free slot holding the one key that has it as a candidate), on a layout in which every first victim is one move from that key.
     - top bench ``+test=learning`` (broadcast SA with no entry, then a group address and broadcast with entries of their own: ``LEARNED``, ``STATION_MOVES``, the entries, their hit bits after a core reset, later broadcast lookups); engine bench (operation of every group SA read); failed on the earlier RTL
     - passes
   * - R2-4
     - A register MAC write to one way can leave two copies of a key with different ports when the key is learned in another way.
     - medium
     - ``MAC_CMD`` writes insert or delete by key: one maintenance operation reads the four candidates and replaces or removes every copy; a new key takes the lowest free way or a move chain, and an insert with no place counts in ``INSERT_FAILED`` and sets ``MAC_DATA3`` bit 3. Only the raw write (error injection) still goes by way and index, as a diagnostic write that checks no other way.
     - top bench ``+test=learning`` (a key learned in way 2 rewritten as static by the register port, deleted, a new key inserted into a full candidate set with moves and with no place, an insert behind a queued learn event of the key and a learn event behind an insert, an insert against a four-move chain); failed on the earlier RTL
     - passes
   * - N-1
     - The response lacked the credit return and the age outcome.
     - medium
     - ``rsp_write_retired`` and ``rsp_mac_aged`` added.
     - bank bench (retired count equals writes); maintenance bench (credits exhausted)
     - passes
   * - N-2
     - SRAMs power up random and a core reset can cut a move chain.
     - medium
     - A register-started invalidate sweep; the specification states what a cut chain leaves.
     - top bench ``+test=core_reset`` (reset in mid-learning, then the sweep)
     - passes
   * - N-3
     - The header and result registers sat at different clock-gate depths.
     - medium
     - Both on the ungated clock, at the same gate depth: the header input register is the first stage that receives a header, and the result output register stays outside the result region's root gate (``doc/spec.rst``, Clocks).
     - sign-off clocks check at the top
     - passes (the top's sign-off clocks check: port-register skew within its window; the flat port-register arrivals across the levels, a separate measurement, pass ``make check-clock-levels`` since the top's clock alignment, ``runs/fib_slice/log.rst``)
   * - N-4
     - The write buffer seldom holds more than two writes, so the learn queue sets the burst absorbed.
     - low
     - The specification states the measured peak occupancy and burst.
     - top bench ``+test=learning`` (``FIGURE wb_peak``, ``FIGURE burst_absorbed``)
     - measured: ``WB_PEAK`` 3 of 16 (write credits in use), burst of 40 events absorbed; the buffer itself holds at most two entries under the engine's schedule, reached by an age step behind a sweep write (``FIGURE wb_peak_age_sweep``)
   * - N-5
     - The top's 13,000-cell estimate is tight.
     - low
     - Counted at the first synthesis.
     - top synthesis
     - 8,544 cells with the partitions as black boxes
