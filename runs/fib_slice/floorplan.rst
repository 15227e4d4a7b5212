Top floorplan
=============

The slice outline is set by three limits together: the bank width (its macro row), the band
height (the engine with a crossbar strip above and below it) and the prefix table standing on the
west edge. ``flow/slice/outline.tcl`` derives every figure below from the LEF sizes of the
partitions and the kit macros, and the floorplan hooks place each block from the same plan by
querying instances by master.

Outline
-------

With the bank at 180.0 x 90.0 um (its own floorplan), a placeholder engine of 72.036 x 72.09 um
and the kit's 2048x39 at 20.33 x 166.6 um:

.. list-table::
   :header-rows: 1

   * - Direction
     - Terms
     - um
   * - width
     - margin 1.08 + prefix table 20.33 + channel 10.8 + bank 180.0 + centre channel 10.8 + bank 180.0 + margin 1.08
     - 404.19
   * - height
     - margin 1.08 + bank 90.0 + band (72.09 + 2 x 11.88) + bank 90.0 + margin, core rounded up to a row
     - 278.10

The aspect ratio of this first floorplan was 1.45:1, against the first estimate of 1.3:1. The top
as built, with the bank at 199.2 x 82.08 um, is 442.58 x 277.56 um, 1.59:1 (specification,
Floorplan), and the ratio stands as a miss. The banks are wider and lower than
that estimate assumed (180 x 90 against 176 x 90 at a lower height ratio), and no band
height is added only to reach the ratio, since the band's logic is sparse already. A taller engine would
bring the ratio down by itself.

Blocks
------

.. list-table::
   :header-rows: 1

   * - Block
     - Lower left (um)
     - Orientation
     - Reason
   * - ``u_bank0``
     - 32.238, 186.93
     - R0
     - north-west; pin face south, pins at the east end
   * - ``u_bank1``
     - 223.074, 186.93
     - MY
     - north-east; pin face south, pins at the west end
   * - ``u_bank2``
     - 32.238, 1.08
     - MX
     - south-west; pin face north, pins at the east end
   * - ``u_bank3``
     - 223.074, 1.08
     - R180
     - south-east; pin face north, pins at the west end
   * - ``u_engine``
     - 181.656, 102.96
     - R0
     - centred on the centre channel, 11.88 um from each bank row
   * - prefix table
     - 1.08, 55.728
     - MY
     - upright on the west edge, centred on the band, pins facing east to the ingress logic
   * - next-hop 0 and 2
     - 350.298, 142.752 and 93.264
     - MY
     - pins east, facing next-hop 1 and 3 across an 8.64 um pin channel
   * - next-hop 1 and 3
     - 375.624, same rows
     - R0
     - pins west; a 10.8 um strip east of them holds the result registers
   * - multicast table
     - 324.972, 142.752
     - R0
     - pins west, facing the engine's result edge

Channels between partitions: 10.8 um between the prefix table and the west banks, 10.8 um
between west and east banks, 11.88 um between the engine and each bank row. All are at most
12 um. SRAM rows sit on the M4 pitch so that their M4 pins stay on track.

Pins
----

``hdr_*`` span the band on the west edge and ``res_*`` on the east edge, both on M6, which
crosses the prefix and next-hop tables (they block M1 to M4 only). ``reg_*``, ``reg_clk``,
``reg_rst_n`` and ``rst_n`` sit on the north edge over the centre channel, on M5 and M7. ``clk``
enters on M5 at the centre of the north edge's centre channel (x = 217.6 um), straight above the
engine's clock pin. That is 15.5 um east of the die's geometric centre, because the prefix
column shifts the bank grid east. ``scan_*`` sit on the south edge over the centre channel.

Power
-----

The top's grid is M1/M2 rails and M5 straps (2.16 um pitch) in its own logic area, M6 straps
(0.288 um, 4.32 um pitch) and M7 straps (0.544 um, 10.8 um pitch) over the whole die, and an
M8/M9 mesh (1.6 um straps, 12 um pitch). The partitions' M5 supply pins meet the M6 straps; the
SRAMs' M4 supply stripes meet the M5 straps. Cuts above M6 use a cut pitch of 0.078 um (V6, V7)
and 0.114 um (V8).

The grid is fed from a regular bump array: each rail has a bump every 50 um in x and y, the VSS
array offset from VDD by 25 um both ways, with 16 um pads. VDD bumps stand at x = 25 to 375 um
and y = 25 to 225 um (40 bumps), VSS at x = 50 to 350 um and y = 50 to 250 um (35 bumps). Each
pad feeds every M9 strap of its net under it: 55 VDD and 45 VSS feed points, which
``flow/slice/bumps.tcl`` lists for signoff's power sources.

What was run
------------

Synthesis and the floorplan (through the power grid) on a stub of the top with the real ports,
instances and register stages, and on placeholder abstracts of the partitions written from
port-only stubs in the build folder (``write_abstract_lef -bloat_occupied_layers``). All block
positions were read back from the database and agree with the plan. Scan swap was left out of
this run (see the log). Placement, the clock tree and routing were not run.

.. image:: floorplan.png
