fib_engine implementation log
=============================

Running notes of the engine's physical implementation, newest last. Databases,
logs and reports stay in ``build/flow/fib_engine``.

First synthesis and outline
---------------------------

``make engine-synth`` with the bank's synthesis settings (clock gating ahead
of flop mapping, no adder map, ABC speed script, LVT first):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 32,858
   * - Flops
     - 7,918
   * - Clock gates
     - 104
   * - SLVT cells
     - 2,473 (7.5%)
   * - Standard-cell area
     - 4,609 um2 (5,186 um2 after the scan swap)
   * - Macro area
     - 204 um2 (two fakeregfile_32x46)

The plan's 72 x 72 um assumed about 20,000 cells. At 55% the synthesized
engine needs (5,186 + 204) / 0.55 = 9,800 um2 of core, so a square would be
99 um on a side. The outline is made wider than high, 117.18 x 87.48 um (core
115.0 x 85.3 um, 54.9%), because the north and south edges carry the bank
ports and the band's height is what the top pays for. Bank 0 and 1 take 886
pins on the north edge: at two tracks a pin on M5 alone that is 85 um, and M3
takes the rest.

Floorplan
---------

The two learn-queue macros (``u_maint.u_learn_queue.u_queue_lo`` and
``u_queue_hi``) first faced each other across a 3 um channel. Each has 152
pins on its 16.8 um pin edge, so a shared channel would have to carry about
200 signals out through its two ends. They now stand back to back in the
east half (R0 and MY, 1.08 um apart, blocked), each pin edge opening onto the
logic.

Pins: bank 0 and 1 ports on the north edge and bank 2 and 3 on the south edge
(M3 and M5, west bank in the west half, two tracks apart), lookup inputs,
clock, reset and scan on the west edge, results and the register port on the
east edge (M4).

The tie cells on the macros' write masks are placed by ``repair_tie_fanout``
before the macros have a place, at the core's west edge; global placement
moves them next to the macros. ``check_power_grid`` on the floorplan reports
them (``PSM-0039 Unconnected instance u_maint.u_learn_queue.u_queue_hi.u_macro_112/VDD``)
until then.
