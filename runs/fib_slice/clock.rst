Top clock structure
===================

``clk`` enters on M5 at the north edge over the centre channel. Two things hang off it: the
tree that the tree builder makes for the top's own registers and SRAMs, and a trunk of three
buffers for the partitions (a root at the pin, one in the crossbar strip above the engine for
banks 0 and 1 and the engine, one in the strip below it for banks 2 and 3). The partitions' own
root gates and trees sit behind their clock pins, so the trunk is kept short and free of the
top's balancing. ``flow/slice/cts_pre.tcl`` takes the five partition clock pins off ``clk``
before the tree is built; ``flow/slice/cts_post.tcl`` builds the trunk, balances, and repairs.

Why the partitions are off the tree
-----------------------------------

Every partition port is a register on both sides, and the top's crossbar stages stand between
the engine's and the banks' port registers. Those must be clocked together. The bank's own tree
puts its registers at a mean of 490 ps at the slow corner (two gate levels and a delay chain on
the ungated input registers), which the abstract carries in its arcs (slow corner: hold at the
request pins 269 to 369 ps, clock to response 530 to 768 ps; fast corner: 168 to 230 ps and 304
to 443 ps). Left on the tree, a partition's clock pin is a sink like any other and the builder
has no reason to clock it early.

Balancing
---------

After the tree, two corrections are made with ``insert_buffer -load_pins``:

#. The register core's root gate (``u_reg_core.u_clock_gate``) comes out of the tree 204 ps
   ahead of the other registers; ten buffers after the gate bring it within 13 ps of their
   mean. Without them the register core's table data reached the SRAMs 200 ps before their
   clock edge and hold repair ran out of buffers (``RSZ-0060``).
#. A chain at the clock pin delays either the top's tree or the trunk, one buffer a step, on
   whichever side the worse hold slack of the crossbar pins asks for, and keeps a step only if
   it helps. The top's tree and the partitions' trees scale differently between the corners
   (about 2.0 and 1.7 from slow to fast), so the offset that holds at both corners is narrow.

On the bank's views with an engine stand-in that carries the bank's arcs, eight trunk buffers
moved the crossbar pins as below; the ninth step was taken back.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup into (ps)
     - Hold into (ps)
     - Setup out of (ps)
     - Hold out of (ps)
   * - 0
     - 125.7
     - 82.3
     - 478.4
     - -224.2
   * - 4
     - 228.0
     - 17.7
     - 366.8
     - -121.9
   * - 8
     - 324.2
     - -46.7
     - 259.1
     - -38.4

Trials that decided the structure
---------------------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Register latency, slow corner (ps)
     - Result
   * - stock, partitions and SRAMs on the tree
     - 520 to 765; 111 delay buffers
     - the builder balances the 79 clock gates' subtrees against the register core's nested gates
   * - ``-no_insertion_delay``
     - 300 to 680
     - no delay buffers, but gated and ungated registers 200 ps apart
   * - buffer at the pin before the tree
     - only the gated subtrees built
     - ``CTS-0105 Net "clk" already has clock buffer``; the pin buffer goes in after the tree
   * - SRAMs off the tree, hung on the nearest ungated leaf
     - SRAM clock 130 to 250 ps late
     - the nearest ungated leaf was up to 180 um away; SRAMs now stay on the tree
   * - stock tree, SRAMs on it, trunk and both corrections
     - crossbar stages about 770, register core within 13 ps of the rest
     - completed with 3,791 hold buffers

South trunk after routing
-------------------------

The tree step places the south banks' trunk through a buffer beside the engine's west edge
(``clk_trunk_middle``), since the tree's wires stay on M4 and M5 and the engine's abstract
blocks M1 to M5. Routed, that path was 316 um long: the root's net carried 200 um of it to the
middle buffer with a 176 ps edge at its input (FF), and the south banks' clock pins came 34 ps
after the north banks'. Flat timing then put the south banks and the south-east crossbar stage
outside the port-register window of the mean at FF. The clock trunk ECO
(``make slice-eco-trunk``, ``flow/scripts/eco_clock_trunk.tcl``) moves the middle buffer into
the north crossbar strip beside ``clk_trunk_north``, so that its wire runs straight down over
the engine on M7 (102 um) to ``clk_trunk_south``, and takes the first delay buffer below the
clock gate of the latest crossbar stage (``g_xbar[3]``, 33 ps after the other three at SS),
which the balancing above had put in on placement estimates. ``runs/fib_slice/log.rst`` has
the figures.

What is open
------------

The top's tree is long (about 770 ps at the crossbar stages at the slow corner, about 480 ps at
the fast), which costs hold buffers on every crossbar bit because of the corner spread above.
The figures rest on the engine stand-in and on a bank placeholder abstract with M5 pins; they
must be taken again on the engine's and the rebuilt bank's views.
