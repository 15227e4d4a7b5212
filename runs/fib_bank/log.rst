fib_bank implementation log
===========================

Running notes of the bank's physical implementation, newest last. Each entry
gives the stage reached, the figures read from the tool's own reports and what
was decided. Databases, logs and reports stay in ``build/flow/fib_bank``.

Floorplan developed on a port-level stand-in
--------------------------------------------

Before the RTL landed, the floorplan, pin placement and power grid were built
on a stand-in with the real ports and the ten macros under their RTL instance
names (``u_key0`` to ``u_key3``, ``u_data0`` to ``u_data3``, ``u_trie0``,
``u_trie1``). The macro script finds each macro by master name and instance
pattern and reached the floorplan with all ten in one row.

Two grid problems were found and fixed on the stand-in:

* ``[ERROR PDN-0114] Width (0.0960 um) specified for layer M4 in not a valid
  width``: M4 straps must be 0.12 um wide.
* With M4 core straps the rails under them lost their stacked vias to M5
  (``[WARNING PDN-0178] Remaining channel (1.0800, 3.2310) - (178.9020,
  4.5990) on M2``, then ``[ERROR PDN-0179] Unable to repair all channels``; with
  the straps moved over same-net rails, ``[ERROR PSM-0069] Check connectivity
  failed on VDD``). The core grid is now M1/M2 rails and M5 straps at 5.4 um
  joined by stacked vias; M4 in the grid is the macros' own supply stripes,
  which every M5 strap crosses. ``check_power_grid`` is clean on VDD and VSS.

First synthesis of the RTL
--------------------------

``make bank-synth``, Yosys with clock gating ahead of flop mapping (minimum 8
flops a gate), no adder map, ABC speed script, LVT first, RVT and SLVT allowed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 17,197
   * - Flops
     - 3,600 (DFFHQNx1)
   * - Clock gates
     - 31 (30 from enables, one root gate)
   * - SLVT cells
     - 4,046 (23.5%)
   * - Standard-cell area
     - 2,306 um2 (2,619 um2 after the scan swap)
   * - Macro area
     - 5,714 um2 (ten macros)

Outline
-------

The width is set by the macro row: six 16.72 um and four 8.93 um macros
(136.04 um), five pin channels of 7.344 um and four 1.08 um gaps between
macros standing back to back give 177.3 um, so the core is 177.8 um wide and
the die 180 um. The channel width comes from the hold buffers: a key and a data
macro share a channel with 118 inputs, and five BUFx2 an input at 60% density
take about 86 um2 of its 7.3 x 42 um.

The height follows from the utilization target: (5,714 + 2,619) um2 / 0.53 =
15,720 um2 of core, so 15,720 / 177.8 = 88.4 um; the core is 87.8 um high
and the die 90 um. Utilization after the scan swap is 53.3%.

Placement
---------

First placement at ``PLACE_DENSITY`` 0.62 packed the logic into the middle and
east of the south region and left the west key groups 100 um from their
registers. A global route of that placement (``global_route
-allow_congestion``) overflowed on M2 and M3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              178590         80951           45.33%            10 /  1 / 8504
   M3              355074        155036           43.66%             2 / 17 / 2799
   M4              275778         67461           24.46%             4 /  1 / 1132
   M5              259035         32839           12.68%             0 /  8 / 238

The logic's own density is only about 0.3 over the south region, so the
target density was lowered to 0.40 and the logic then filled the south region
under all four groups. The global route still overflowed (10,074 in all,
6,543 on M2), and the congestion report placed nearly all of it in the macro
row between x = 20 and 120 um, that is in the pin channels:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:key_rdata\[251\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (28.5000, 75.8100) - (29.0700, 76.3800) on Layer -

Diagnosis: every signal of a key/data pair leaves its pins on M4 and must run
down its channel on M3 or M5, because the macros block M1 to M4 and nothing
horizontal is left over them. A key/data channel carries 217 signals (139 of
the key macro, 78 of the data macro) and the trie channel 276. A 7.3 um
channel has about 340 vertical tracks on M3 and M5 less the straps, and the
placer had also filled the channels with flops.

Fix: channels of 10.8 um (key/data) and 12.96 um (trie), sized for about 70%
use of their vertical tracks, and soft placement blockages over them so that
only repair buffers (the hold buffers on the macro inputs) go there. The row
is now 196.8 um and the outline 199.2 x 82.08 um; the height follows from the
same 53% target: 15,720 um2 / 197.0 um = 79.8 um of core. The macro script's
own check stopped the first run on the old outline:
``macro row needs 196.756 um from the core's west edge, the core is 177.822 um wide``.

Clock tree
----------

SRAM clock pins are taken off the clock net before the tree is built and hung
on the nearest register leaf after it (``cts_pre.tcl``, ``cts_post.tcl``);
the SDC is then read again with the tree built, so that port budgets count from
the mean register arrival, and setup and hold are repaired at both corners.

First tree: ``worst slack max -41.24``, ``worst slack min -0.08``. The worst
paths ran from ``scan_en`` into the clock gates' SE pins: the input delay is
counted from the mean register arrival (431 ps) while the root gate's clock
pin sees the clock at 100 ps. Scan enable is static in functional mode and has
the 10 ns shift period otherwise, so the flow SDC now times no setup from it
(sign-off holds it at 0 by case analysis in mode func). The clock gates were
also freed from the don't-use list so that repair can size them.

Second tree (this RTL, 16,122 cells after synthesis): setup +20.6 ps and hold
-0.3 ps at the slow and fast corners after repair, with 888 hold buffers. The
mean register latency is 490 ps: the tree passes two gate levels (the root
gate and Yosys's enable gates) and the builder delays the ungated branch
(the S2 input registers) by a chain of 20 buffers to match the gated branches.
The port registers are therefore balanced, but the top must match 490 ps at
its crossbar stages.

Global route and detailed route
-------------------------------

With the wider channels the global route had no overflow and setup slack
stayed positive (``[INFO FLW-0009] Clock clk slack 3.542``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              180579         94941           52.58%            0 /  0 /  0
   M3              360662        153084           42.45%            0 /  0 /  0
   M4              280065        134222           47.93%            0 /  0 /  0
   M5              264733         18951            7.16%            0 /  0 /  0

The detailed router started from 6,754 violations after the first pass and
reached ``Number of violations = 0`` after its optimization iterations
(about 25 minutes at 8 threads). The final report read +10.5 ps of setup slack
and 0.54% / 0.42% static drop on VDD / VSS.

First sign-off of the routed bank
---------------------------------

``signoff run signoff/fib_bank.toml --out build/signoff_bank_full``: lock,
placement, size, structure, lvs, equiv, grid, routing, parasitics, corners,
macros, crossings, exceptions, clocks, constrained, sdc, coverage, rtl and drc
passed. Two failures were the flow's:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst _16249_/A1 0.3529 ns (at most 0.32)
   fail hold/func/FF: -0.012277 ns (at least 0), s4_trie_node1[9]$_DFFE_PP_/QN
        to u_hit_bits.hit_bit[681]$_SDFFE_PN0P_/SI; 129 of 7979 endpoints miss

The flow repairs against one estimate for both corners, and sign-off extracts
each corner. The repair margins were raised (``SLEW_MARGIN`` and
``CAP_MARGIN`` 20%, ``HOLD_SLACK_MARGIN`` 30 ps) and the bank rebuilt from the
clock tree.

Second sign-off
---------------

Electrical checks now pass (0 slew pins over). Hold is closer but not met, and
the port skew check, which passed on the first layout, now misses narrowly:

.. code-block:: text

   fail hold/func/FF: -0.009598 ns (at least 0), s4_trie_node1[9]$_DFFE_PP_/QN
        to u_hit_bits.hit_bit[681]$_SDFFE_PN0P_/SI; 128 of 7979 endpoints miss
   fail hold/func/SS: -0.010007 ns (at least 0), req_mac_key[17] to s2_mac_key[17]$_DFFE_PP_/D
   fail port_skew/func/SS/clk: 0.04765 ns (at most 0.044445),
        s2_trie_addr0[0]$_DFFE_PP_/CLK at 0.4762, mean 0.4286; 5 of 437 port registers over

The failing hold paths are scan shift paths (QN straight to SI) between
registers on two gated branches whose leaves are 49 ps apart after routing
(launch clock 227 ps, capture 276 ps at FF), against 36 ps of data path. The
flow saw these branches closer at global route and repaired to +24 ps. The
input hold and port skew misses have one cause: the builder's delay chain on
the ungated branch (S2 registers) lands 48 ps late against the mean once
routed. Both stand in ``signoff/pending`` with their figures. The remaining
failures (design, bench, gatesim, mutants, power, ir) all come from the bank
testbench, which reaches inside the design and drives a fixed 10 ns clock.

Runs
----

Cell area is the standard-cell area (design area less 5,714 um2 of macros)
at the stage reached; "n/a" marks what that run did not measure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC markers
     - Cell area (um2)
   * - stand-in, 180 x 90
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 180 x 90, density 0.62
     - placement, trial global route
     - +77.7 (placement)
     - n/a
     - 12,673
     - n/a
     - 2,638
   * - 180 x 90, density 0.40
     - clock tree, trial global route
     - -13.0 (tree)
     - -9.0 (tree)
     - 10,074
     - n/a
     - n/a
   * - 199.2 x 82.08, first tree
     - clock tree
     - -41.2 (tree)
     - -0.1 (tree)
     - n/a
     - n/a
     - n/a
   * - 199.2 x 82.08, route 1
     - GDS, sign-off
     - +10.5 (flow); met at sign-off
     - -12.3 at FF (sign-off)
     - 0
     - 0
     - n/a
   * - 199.2 x 82.08, route 2 (repair margins)
     - GDS, views, sign-off
     - +14.1 (flow); met at sign-off
     - -10.0 at SS, -9.6 at FF (sign-off)
     - 0
     - 0
     - 2,940

Pins on M5 only, repair margins in picoseconds
----------------------------------------------

The bank was rebuilt with its pins on M5 only (``IO_PLACER_V = M5``), so that the
copies mirrored in x (``u_bank1`` in MY, ``u_bank3`` in R180) keep every pin on the
top's M5 tracks; the top's macro script now places all four copies without an
off-track pin.

The flow's repair margins had been written as if in nanoseconds (0.010 and 0.030),
but the kit's time unit is the picosecond, so the tree's repair ran with
practically no margin. That is why sign-off read hold 10 ps worse than the flow.
At 15 ps of hold margin the bank ran out of hold buffers (``RSZ-0060 Max buffer
count reached``, 3,813 inserted, worst -19.0 ps at ``u_key0.u_macro/wd_in``: the
SRAMs' write-data pins need about 50 ps of hold). The margins are now 5 ps for
setup and 2 ps for hold, and the rest of hold is left to the ECO stage, which
works on extracted parasitics.

Timing ECO stage
----------------

The first ECO stage inserted hold buffers on the routed database and routed the
changed nets again. The detailed router, given global-route guides for every
net, routed the whole bank afresh over its old wires: 360,698 violations at
30% of the first pass, so that stage was dropped. The ECO now changes cell
flavours only (``flow/scripts/eco.tcl``): the SLVT, LVT and RVT versions of an
ASAP7 cell have the same outline and pins, so the routing stands. On the
previous route of the bank, with parasitics extracted by OpenRCX:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - worst hold (ps)
     - -4.4
     - +1.0
   * - worst setup (ps)
     - -4.2
     - +6.1
   * - cells changed
     - n/a
     - 487 (four rounds)

Port registers stood within 29.9 ps of their mean clock arrival (window 37.8 ps,
85% of the 44.4 ps limit), so no leaf buffer changed. The first rounds swapped
clock-tree buffers too, because a path's pins run from the endpoint back to the
clock source: the data part now ends at the path's startpoint.

Sign-off after the ECO
----------------------

``signoff run signoff/fib_bank.toml`` on the ECO's database: SIGNOFF OPEN, 26
checks pass, among them slack at every corner and mode, port-register skew, DRC,
LVS, routing, equivalence, gate simulation and mutants (with the bank's own bench
as an extra bench). Open: clock-pin slew at TT, 137.4 ps on 8 of 3,664 pins, all on
``clknet_leaf_1_gclk_regs``, which also clocks ``u_key2`` and ``u_data2`` because
the tree's post step hangs each SRAM clock pin on the nearest register leaf. The
summary is in ``signoff.rst``.

Scan shift simulation
---------------------

The project's shift check (``make check-scan-shift-bank``) failed on the
routed bank with the ECO, and on the engine (5 of 8 chains):

.. code-block:: text

   chain 0: 458 stages, inverted 0: 62 of 128 bits wrong, first at cycle 458
   ...
   chain 7: 458 stages, inverted 0: 70 of 128 bits wrong, first at cycle 459
   FAIL check-scan-shift fib_bank: 0 of 8 chains shift correctly (3664 flops)

Every flop's ``QN`` was recorded at each falling clock edge and each link
compared with its launching flop. On 30 of the bank's 3,656 links the capturing
flop took the launching flop's value of the same cycle, in each of the 54 to
72 cycles where that differed from the previous cycle's value, and never the
previous cycle's value; no link gave any other value. Every one of those 30
capturing flops is clocked through 7 to 12 more cells than its launching flop.
They are S2 registers and ``bank_rst_n``, whose clocks pass the tree
builder's delay chains (``delaybuf_16_clk`` to ``delaybuf_61_clk``, 12 to 20
``BUFx12f`` each), while the launching flops sit behind the root gate
``u_root_gate.u_icg`` and one register-level gate. One link traced within the
time step at 1,025 ns:

.. code-block:: text

   1025000 launch   CLK = 1   rsp_mac_key[13]$_DFFE_PP_, 11 cells from clk
   1025000 launch   QN  = 0
   1025000 capture  SI  = 0   via hold5496 and place3741 (BUFx2)
   1025000 capture  CLK = 1   s2_mac_key[14]$_DFFE_PP_, 18 cells from clk
   1025000 capture  QN  = 1   the new value, one cycle early

The kit's models switch ``QN`` in the same time step as the clock edge, and
the clock buffers and gates have no delay in this simulation (their specify
delays are zero, so ``-gspecify`` changes nothing). A deeper clock path
therefore only orders the edges within the step, and a capturing flop clocked
last sees its neighbour's new value. The chains themselves are whole: every
scan flop's ``SE`` and every clock gate's ``SE`` come from ``scan_en``, every
link is ``QN`` to ``SI`` through buffers only, and each chain ends on its own
``scan_out``.

The check now gives every flop and latch model a 50 ps clock-to-Q delay in
its run-time copy of the cell models, leaving the clock gates as they are, so
that every ``QN`` changes after every clock edge of the step. Hold on the
shift paths stays with signoff's timing. The check also fails, before the
simulation, on a chain that ends, forks or reaches another chain's
``scan_out``, and on a scan flop on no chain: two swapped links of one chain
had left a shorter, whole chain that passed. On copies of the routed
netlists:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - bank, routed with ECO
     - 0 of 8 chains
     - 8 of 8 chains (3,664 flops)
   * - engine, routed with ECO
     - 3 of 8 chains
     - 8 of 8 chains (7,947 flops)
   * - bank, ``SI`` of one flop of chain 3 tied low
     - n/a
     - fails: chain 3 ends after 200 flops, 258 flops on no chain
   * - bank, ``SI`` of two neighbours in chain 0 swapped
     - n/a
     - fails: 1 flop on no chain
   * - bank, ``SI`` of one flop in chain 0 and one in chain 3 swapped
     - n/a
     - fails: chains 0 and 3 end on each other's ``scan_out``
   * - engine, ``SE`` of one flop in chain 5 tied low
     - n/a
     - fails: chain 5, 128 of 128 bits wrong
   * - engine, ``SE`` of one clock gate tied low
     - n/a
     - fails: chains 4 to 6, 128 of 128 bits wrong each

The top has no routed netlist, so its chains have not been shifted. A shift
test cannot see the order of flops within a whole chain; that matters only to
a test-pattern tool, which the project does not use.

Ordered pins, SRAM clock buffers and sign-off
---------------------------------------------

The bank was run again from its floorplan (``make bank-final bank-eco
bank-abstract``, 8 threads) with three changes:

* The 424 request and response bits leave the south edge at two M5 tracks
  (0.096 um) each, sorted by port name and bit index, from x 196.140 to
  155.532 um (``flow/scripts/partition_pins.tcl``). The engine places each
  bank's bits in the same order and pitch, so that at the top the crossbar
  nets run straight across their strips.
* Each SRAM clock pin gets a ``BUFx8`` of its own beside the driver of the
  nearest register leaf, fed from that driver's input
  (``flow/scripts/macro_clock_pins.tcl``). The leaf that had carried two SRAM
  clock pins had 137.4 ps of clock slew at TT.
* The ECO stage first gives a faster flavour to the driver of every pin over
  300 ps of slew.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree (repair on placement estimates)
     - setup +44.2 ps, hold +0.5 ps, 1,384 hold buffers
   * - global route
     - no overflow (M2 49.8%, M4 46.6%); 383 hold buffers in its repair
   * - detailed route
     - 0 violations after the last pass, 23.5 minutes on 8 threads
   * - ECO on extracted parasitics
     - hold -2.6 to +4.0 ps, setup +26.3 ps; 300 cells changed flavour (1 for
       slew, 299 for hold); port registers within 23.7 ps of their mean
       arrival (422.9 ps)

The bank's whole sign-off run after this is SIGNOFF PASS (``signoff.rst``).
Layout picture: ``layout.png`` (the ECO's final database).

Port-register clock branches balanced after the tree
----------------------------------------------------

The bank's port registers share a window with the engine's and the top's crossbar registers
across the levels (``make check-clock-levels``), and the tree builder left them spread over
40 ps: it balances each clock gate's subtree from its own delay model, so whole branches of
port registers sat 20 ps early (trie responses) or late (trie request address). The bank was
built again from its placed database (``make bank-final bank-eco bank-abstract``, tree,
routing, flavour ECO and views) with two changes:

* ``flow/scripts/port_clock_balance.tcl`` (sourced by ``flow/scripts/cts_post.tcl`` where a
  level sets ``FIB_PORT_CLOCK_PORTS``; the bank names ``rst_n``, ``req_*`` and ``rsp_*``)
  brings every branch that clocks only port registers to their mean arrival on the placement
  estimates: a delay buffer at the root of an early branch, one buffer fewer of the tree
  builder's chain above a late one.
* Each SRAM clock pin's buffer chain reaches the pin in steps of at most 40 um
  (``FIB_MACRO_CLOCK_SPAN``, ``flow/scripts/macro_clock_pins.tcl``); with the default of
  120 um, a bank built from the same scripts had left two SRAM clock pins at 81 and 103 ps
  of slew at SS, one buffer standing beside a leaf's driver 49 to 101 um from the pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree, port branches
     - 425 port registers from 40.3 ps of spread (398.4 to 438.8 ps) to 14.5 ps (409.9 to
       424.4 ps), placement estimates; SRAM clock pins on chains of 3 or 4 buffers from
       leaf drivers 48 to 101 um away
   * - tree (repair on placement estimates)
     - setup +44.2 ps, hold +1.1 ps, 1,412 hold buffers
   * - detailed route
     - 0 violations, 49.8 minutes on 8 threads
   * - ECO on extracted parasitics
     - setup +20.2 ps, hold +4.0 ps; 304 cells changed flavour (hold); port registers
       within 13.3 ps of the mean of all the clock's registers (406.7 ps)

Sign-off (``signoff.rst``): **SIGNOFF PASS**, 28 checks; clock-pin slew 39.5 ps at TT, port
skew 16.0 ps. In flat timing under the top the 424 crossbar port registers of each bank now
spread over 18.7 ps at SS (``make check-clock-levels``), against 42.7 ps before.

Built again from a clean checkout, and a clock leaf ECO
------------------------------------------------------

The bank was built from its synthesis with the scripts of the previous entry (``make
bank-final bank-eco bank-abstract``, 8 threads, beside the engine's run on 7), after the
engine's RTL change of commit 7a686b8 (the bank's RTL is unchanged).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree, port branches
     - 425 port registers from 84.0 ps of spread (392.3 to 476.3 ps) to 25.1 ps (403.8 to
       428.9 ps), placement estimates
   * - tree (repair on placement estimates)
     - setup +5.9 ps, hold -0.1 ps, 954 hold buffers
   * - detailed route
     - 0 violations, 38 minutes on 8 threads
   * - ECO on extracted parasitics
     - 78 cells changed flavour (hold); port registers within 21.7 ps of the clock's mean
       (406.7 ps)

Sign-off of that variant: 27 of 28 checks passed; ``clocks`` failed on clock-pin slew,
96.2 ps at TT against 60 ps on 15 of 3,664 pins (``s2_mac_key[23]$_DFFE_PP_/CLK``). The ECO had
seen them and could do nothing, since the leaf's driver was SL already::

   eco: clock pin s2_mac_key[13]$_DFFE_PP_/CLK at 97.2 ps, its driver clkbuf_3_3__f__15106_ has no faster twin
   eco: 15 clock pins over 64.0 ps at the slow corner, 1 drivers

The tree builder had put that leaf buffer at x = 128.6 um, while 15 of its 16 registers lay at
x = 173 to 189 um along the bank's edge: one leaf wire of 60 um (17.5 fF). New stage ``make
bank-eco-leaf`` (``flow/scripts/eco_clock_leaf.tcl``, after ``bank-eco`` in ``make signoff``):
a leaf buffer whose register clock pins read over the ECO's clock slew limit on the finish's
extraction, and that stands over 20 um from the median point of its registers, moves there;
registers still over 20 um from it go to the nearest other leaf of the same clock root. Only
those nets were routed again (incremental global routing, detailed routing on the standing
wires), then fill, finish and GDS::

   eco clock leaf: clkbuf_3_3__f__15106_ (97.9 ps) moved from (128.6, 3.9) to (186.7, 5.0) um, 16 registers
   eco clock leaf: s2_mac_index\[4\]$_DFFE_PP_/CLK from clknet_3_3__leaf__15106_ to clknet_3_2__leaf__15106_, 37.0 um from its driver
   eco clock leaf: wires of 4 nets removed for routing again

(four more registers went to ``clknet_3_6__leaf__15106_``, 11 to 14 um from its driver). The
highest register clock-pin slew at TT is then 48.0 ps (OpenSTA on the final database and
SPEF). Sign-off of the result (``signoff.rst``): every check passes but ``record``, whose
figures came from the previous bank (setup 60.8 ps against the recorded 20.2 ps).
