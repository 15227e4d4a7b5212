Alfonsino-FIB specification
===========================

Alfonsino-FIB is the ingress forwarding lookup slice of a campus switch. For
every parsed header it looks up the destination and source MAC addresses in a
four-way cuckoo hash table, learns new stations in hardware, ages idle ones,
and finds the longest matching IPv4 or IPv6 prefix in a stride-4 tree-bitmap
trie. It returns one 192-bit result per header, in order, at a fixed latency.
The chip has two slices, one per ingress pipeline. Each slice is built in ASAP7
at 1.125 GHz (888.9 ps) and is signed off at the slow corner (SS, 0.63 V,
100 C) with on-chip variation, and for hold at the fast corner too.

What is seen at the ports and in the registers is in :doc:`interface`; the
partition ports and the bank access are in :doc:`partitions`; the engine's
internal split is in :doc:`engine`.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - top
     - ``fib_slice``
     - 1
     - 2048x39 prefix table, four 256x64 next-hop, one 256x64 multicast
   * - engine partition
     - ``fib_engine``
     - ``u_engine``
     - two 32x46 learn queue register files
   * - bank partition
     - ``fib_bank``
     - ``u_bank0`` to ``u_bank3``
     - four 256x64 keys, four 256x34 data, two 256x64 trie

That is 48 macros: 40 in the banks, 2 in the engine, 6 at the top. One bank
GDS is placed four times in four orientations.

Throughput
----------

Work is scheduled in frames of three cycles. A header is launched at the next
frame boundary. In frame slot 0 the engine reads the DA key in all four banks
(one way each), in slot 1 the SA key, and slot 2 carries one step of a MAC
maintenance operation (learning, a cuckoo move, an age step, a sweep step or a
register access). One IPv4 lookup every three cycles is 375 Mpps.

The trie walk takes 14 level steps of eight cycles for every lookup (seven for
the bank access and one to decode the node), so the latency is the same for
IPv4 and IPv6. Level ``L`` is read in lane ``L mod 8`` at ``launch + c0 + 8L``.
Two lookups meet in one lane only if their launches are 64 cycles apart, and
launches are a multiple of three cycles apart, so lanes never conflict. At full
IPv6 rate a lane is busy at two residues of the frame and free at the third,
which carries register-port trie accesses. An IPv6 header needs six cycles
because the parser spaces them so, not because of the trie.

Bank access
-----------

Every bank access takes seven cycles from the engine's request register to its
response register, and the count is the same for every bank, because the
engine schedules all four banks at once. The two crossbar stages at the top
are what lets the request and response cross the 100 um or so between the
engine's edge and the far end of a bank. The trie walk waits on each response
before its next request, so this latency sets the lookup latency, not the
throughput.

The write buffer in each bank holds 16 writes. A lookup sees every write that
the engine issued before it, because each read takes its buffer match at its
SRAM edge and carries the matching entry down with it. The buffer drains into
an SRAM in any cycle in which that SRAM is not read, which is two cycles of
every three at full rate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 888.9 ps
     - every partition and the top's datapath
   * - ``reg_clk``
     - 8 ns, asynchronous to ``clk``
     - the register port's front end only

The modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns,
``scan_en`` = 1). Uncertainty is 27 ps for setup and 8 ps for hold.

Each partition and each top region has a root clock gate (``fib_clock_gate``)
that closes when the unit is idle. The gate's enable includes the unit's
pipelined reset, so a reset reaches every flop whatever state the idle detect
powers up in. The first register stage that receives a request (the bank's
input register, the engine's lookup and register-access input registers, the
crossbar stages' valid registers, the header input register and its pending
flag) stays on the ungated clock and wakes the gate. Every gate's enable comes
from registers, never straight from a port. In the partitions, register-level
enables become clock gates in synthesis; at the top they stay multiplexers
behind the region's root gate. The top regions' gates open on:

.. list-table::
   :header-rows: 1

   * - Region
     - Gate open on
   * - tag FIFO
     - a push, a pop, the reset
   * - crossbar stage (payload registers)
     - an incoming request or response valid
   * - ingress (all but the header input register, its pending flag and the
       frame counter)
     - a pending, launched or handed-on header, a register-port table request
       or its answer, the reset
   * - result (all but the result output register)
     - an incoming result, a valid in stages 1 to 3, a register-port table
       request or its answer, the reset
   * - register core
     - a synchronized register-port request, the core busy, the reset

The header input register and the result output register both stay on the
ungated clock, at the same gate depth, so their clock arrivals agree.

Resets
------

``rst_n`` is synchronized at the top by a two-stage reset synchronizer and then
distributed through a two-stage pipeline, so that the reset is released in the
same cycle in every partition. ``reg_rst_n`` has its own synchronizer on
``reg_clk``. Only the reset synchronizers have an asynchronous reset; every
other flop has a synchronous reset or none. The minimum lengths, what each
reset clears, and what the other domain sees are given in :doc:`interface`.

Floorplan
---------

The top is a rectangle of 442.58 x 277.56 um (1.59:1), wider than the target of
1.3:1. Its width is two bank widths (199.2 um each)
beside the prefix table, and its height two bank heights (82.08 um) and the
band, so the ratio follows from the banks' 2.43:1, which keeps their ten macros
in one row along the outer edge. Reaching 1.3:1 would take banks with their
macros in two rows, or about 63 um of band height that no logic needs; neither
was done, and the ratio is listed as a miss. Headers enter on the west edge and
results leave on the east edge, and the register port is on the north edge. A
middle band carries the data flow from west to east, with the engine at its
centre and the crossbar stages directly north and south of it. The four banks
sit in the quadrants in orientations R0 (north-west), MY (north-east), MX
(south-west) and R180 (south-east), so that every bank's pin face looks at the
band and its pins gather at the inner corner, next to the engine. All four
banks are then the same wire distance from the engine.

In each bank the ten macros stand unrotated in one row along the outer edge,
with their 42 um pin side at right angles to that edge. Each group's key macro
(MY) faces its data macro (R0) across a shared pin channel that opens onto the
logic, and the two trie macros face each other. Only R0, MY, MX and R180 are
allowed inside a partition, so that the macros' M4 supply stripes stay
horizontal under the partition's M5 straps.

The prefix table (20.3 x 166.6 um) stands upright on the die's west edge beside
the band, and the banks move east by its width. The next-hop and multicast
macros sit in the band's east part with the result assembly. Channels between
partitions are at most 12 um.

Each bank's 424 request and response bits leave it on M5 at two tracks
(0.096 um) apiece, in one order (port name, then bit index) going away from its
clock corner. The engine places each bank's bits in the same order and at the
same pitch on the edge that faces that bank, starting 8.46 um from its middle
line (half the centre channel plus the bank's clock corner) and running west for
the banks in R0 and MX and east for the mirrored ones. At the top every
crossbar bit then lies straight across its crossbar strip from its bank pin,
and no two crossbar nets cross, so the strips carry the crossbar with vertical
wiring only (``flow/scripts/partition_pins.tcl``).

Scan chains are stitched after the first global placement. Flops that share a
clock net (one clock gate's output, or the clock itself) are taken together,
group after group, so that a chain passes between clock subtrees only where a
group ends and its scan links see little clock skew.

Partitions route M1 to M5 and have their supply pins at M5. The top routes M6
and M7 over them. M8 and M9 carry power from a regular bump array down to the
partitions' M5 pins. The static IR-drop limit of 3% per rail is shared as 2.0%
for the top and 1.0% for each partition.

Timing budgets
--------------

Every partition port is registered on both sides, and the top's crossbar stage
sits between the engine and each bank, so each partition port has a full cycle
split between the partition and the top. Each partition is given 60% of the
period for its part of a port path, and the top 40%. The top's own ports have
400 ps of input delay on the headers, 355 ps of output delay on the results and
4.0 ns on the register port.
