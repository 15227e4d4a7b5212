fib_slice runs
==============

Slack at the slow corner for setup and the fast corner for hold, from the flow's own estimate
(placement parasitics) unless stated. Every run so far rests on placeholder abstracts for at
least one partition, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Partitions
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Die (um)
   * - stub top, floorplan
     - both placeholders (bank 180 x 90)
     - floorplan and grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 404.19 x 278.10
   * - top RTL, placement
     - both placeholders
     - placement
     - +109.1
     - 0
     - -4.9
     - not routed
     - not routed
     - 404.19 x 278.10
   * - top RTL, clock tree
     - bank views, engine stand-in
     - clock tree, repaired
     - -8.9
     - not kept
     - -39.1
     - stopped at pin access (DRT-0073, mirrored banks' M3 pins)
     - not routed
     - 442.53 x 277.56
   * - top RTL, clock tree
     - bank placeholder with M5 pins, engine stand-in
     - clock tree, repaired
     - +17.8
     - 0
     - -3.8
     - stopped at pin access (DRT-0073, engine stand-in's M3 pins)
     - not routed
     - 442.58 x 277.56
   * - final top, sign-off (``signoff.rst``)
     - final bank views, engine's final views
     - GDS, sign-off SIGNOFF OPEN
     - +12.0 (sign-off, SS)
     - n/a
     - +2.7 (sign-off)
     - 0
     - 0
     - 442.58 x 277.56
   * - top from its floorplan with the reset pipeline chained, sign-off (``signoff.rst``, commit 0dc7ab6)
     - final bank and engine views
     - GDS, sign-off SIGNOFF FAIL (slack, clocks)
     - -9.0 (sign-off, SS)
     - -11.1 (sign-off, SS)
     - +3.8 (sign-off)
     - 0
     - 0
     - 442.58 x 277.56
   * - clock flavour round for port skew and useful skew (``make slice-eco-skew``), sign-off (``signoff.rst``, commit f87abef)
     - final bank and engine views
     - GDS, sign-off SIGNOFF PASS
     - +6.5 (sign-off, SS)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 442.58 x 277.56
   * - clock alignment across the levels (``make slice-eco-levels``) and the rebuilt bank's abstract (``make slice-eco-views``), sign-off (``signoff.rst``, commit 55922f1)
     - rebuilt bank (balanced port-register branches), engine of commit b682a80
     - GDS, sign-off SIGNOFF PASS
     - +6.9 (sign-off, SS)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 442.58 x 277.56
   * - clock alignment across the levels (``make slice-eco-levels`` with ``--mend-failing --port-margin-ps 15``) and a flavour round (``make slice-eco-levels-flavour``) on the top signed off at commit 2fccd59, sign-off (``signoff.rst``, commit e45cc6d)
     - bank and engine built at commit 7a686b8
     - GDS, sign-off SIGNOFF PASS
     - +19.8 (sign-off, SS)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 442.58 x 277.56
