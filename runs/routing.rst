Routing, fill and GDS of both levels
====================================

Both levels were taken from the clock tree through spare cells, decap, global
routing, antenna repair, detailed routing, metal fill and extraction to a
streamed GDS with the macros merged (flow of commit ``f0d5feb``, on the netlists
with stitched scan chains). The whole chain from synthesis to both final GDS
files rebuilt under make in about 5 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - global route edges over the reserved share (all with free tracks)
     - 92
     - 17
   * - setup / hold at global route, slow (ns)
     - +0.436 / +0.118
     - +0.374 / +0.130
   * - detailed route time, router violations
     - 3.5 s, 0
     - 8.6 s, 0
   * - antenna violations after detailed routing
     - 0
     - 0
   * - setup WNS / TNS / hold, slow, extracted, with fill (ns)
     - +0.446 / 0 / +0.085
     - +0.255 / 0 / +0.160
   * - hold, typical / fast (ns)
     - +0.060 / +0.015
     - +0.095 / +0.049
   * - spare cells
     - 19 groups, 266 cells (0.94%), farthest row 144 um
     - 45 groups, 630 cells (1.13%), farthest row 135 um
   * - metal fill
     - Metal1 to Metal5
     - Metal1 to TopMetal2, keep-out included (fill only)

The first sign-off run of the routed top failed its antenna check on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 317 s
           fail nets: 1 nets break an antenna rule: net12101 on Metal4 at
           u_lane0/scan_in[4] (ratio 1181.94, at most 200.00)

The lane's abstract carries no antenna values, so the router's own check could
not see the gate behind the lane pin. An antenna diode now sits beside each
lane input that top logic drives, and beside each top gate that a lane output
drives (104 and 236 diodes). Lane inputs driven by a port or by another lane
across a channel get none, because the nearest rows are too far and a diode
there cost the scan paths across a channel 2.4 ns. The stricter antenna deck
found no marker on the top GDS.

The default fill rules of the platform left Metal2 at 24%; denser, kit-legal
rules bring the top to 35.8% on Metal2 against the 35% minimum. The lane alone
still misses the die minimum on Metal2 (28.4%) and Metal3 (33.2%), because
its macros take 36% of its core and cannot be filled. The density step across
SRAM edges is not met on either level (worst 33.4 points on Metal5).
