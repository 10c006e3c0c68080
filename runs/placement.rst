Placement of both levels
========================

Both levels were placed at full size with scan flops swapped in, and their
clock trees built, at the slow corner (1.08 V, 125 C) in ``func`` with the
project's constraints, 5% derates and 0.19 ns of setup uncertainty. Each run
takes about 12 s (lane) or 20 s (top) to placement and 8 to 11 s more for the
clock tree, at four threads. Slack at placement is with ideal clocks.

Lane
----

The first lane placement reached positive slack, but its trial global route
overflowed at the mouths of the east side channel. Two causes were found. The
lane's TopMetal1 supply straps over the side channels dropped a via stack at
every row, which blocked Metal2 and Metal4 at the channel mouths; the straps now
sit only over the macros, with the top's own straps in the gaps. The remaining
traffic came from the RTL (:doc:`lane-channels`). Fencing each unit into its
band between macros made congestion worse in every variant and was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - WNS (ns)
     - Overflow
     - Use beside T3/T4
   * - L0
     - ``67d11b2``
     - first floorplan
     - +0.290
     - 10
     - 63-71% west, 78-84% east
   * - L1
     - ``67d11b2``
     - every unit fenced into its band
     - not timed
     - 4,981
     - 100-120%
   * - L2
     - ``67d11b2``
     - supply straps off the side channels
     - +0.290
     - 0
     - 63-67% west, 78-83% east
   * - L3
     - ``67d11b2``
     - BIST strip registers fixed at their macro
     - -0.603
     - 34
     - 75-101%
   * - L6
     - ``80cd90f``
     - configuration bus (final)
     - +0.290
     - 0
     - 47-57%

The worst lane path at placement is the template read into its register at the
macro pins. With the clock tree built, each macro clock has its own buffer at
the tree level that puts it 0.42 to 0.65 ns ahead of its registers (review
finding R9), the register skew is 0.18 ns, and setup and hold slack are
+0.350 and +0.101 ns. Standard cells fill 63.7% of the lane's row area at
placement and 66.9% with the clock tree; the sign-off tool's figure, which
counts the macros, is 72.8%.

Top
---

The top's own logic (35,926 cells, about twice the plan's estimate) did not fit
in the plan's north strip of a 3,960 x 1,980 um die: lane 0's zero-suppress unit
was placed in the east column, 3.8 mm from its lane.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline and placement regions
     - WNS (ns)
     - Overflow
   * - T0
     - 3960 x 1980, no regions
     - +0.291
     - 37
   * - T1
     - 4000 x 2000, zero-suppress units over their lanes
     - -0.154
     - 1,120
   * - T2
     - 4200 x 2100, zero-suppress units and the packer's lane stages over each lane
     - -2.052
     - 3,759
   * - T3
     - 4400 x 2200, as T2 with a centre band
     - -0.373
     - 6
   * - T5
     - 4400 x 2200, zero-suppress units over their lanes, the packer whole in a
       centre band under the FIFO row (final)
     - +0.219
     - 8

Split over the lanes, the packer's admission path crossed the north strip three
times and failed timing, so it stays whole. What must stack over lanes 1 and 2
(a zero-suppress column, the centre band and the FIFO row) sets the north strip
at 478 um, and the 2:1 outline then gives 4,400 x 2,200 um (9.68 mm2, against
the plan's 7.8 mm2). The top's own cells fill 25.8% of its row area, most of
the east column being empty. With the clock tree, setup and hold slack are
+0.108 and +0.100 ns, the lane clock pins are reached at 0.82 to 0.89 ns, and
the lanes' registers end up about 0.22 ns ahead of the top's.

Unchecked
---------

Detailed routing, extracted timing and the fast corner were not run in these
runs. The top's eight global-route overflows in the north strip are still open.
