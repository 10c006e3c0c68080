Lane side channels beside T3 and T4
===================================

The first placed lane (commit ``b462755``, 870 x 1,680 um) globally routed with
overflow at the mouths of its east side channel, and Metal2 and Metal4 beside
template macros T3 and T4 were above the 70% that review finding R8 allows.

.. code-block:: text

   violation type: Vertical congestion
       srcs: ... u_ring_node.hysteresis[11] ... u_ring_node.u_crossing.core_write_data[4] ...
       comment: capacity:47 usage:51 congestion:4
       bbox = (856.8000, 1065.6000) - (870.0000, 1072.8000)

The nets in the congested places were the configuration that the ring node at
the north edge sent down as wide buses: 80 pedestal bits to the input unit at
the south edge, 96 threshold bits and the hysteresis to the fit in the central
region, and the write path and counter values. A script that assigns the lane's
units to the north or south of T3 by instance name counted 476 nets crossing
that band, against the plan's 150.

The pedestal registers were moved into the input unit and the thresholds and
hysteresis into the pulse fit, as the plan intends. Writes reach them over one
byte-wide bus shared with the template writes, and reads return over the
existing 16-bit read-back word (commit ``80cd90f``). The overflow events are
now taken from the record word that already goes north.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - nets crossing the band beside T3
     - 476
     - 228
   * - Metal2 / Metal4 use beside T3 and T4
     - 79-80% / 100-101%
     - 47-51% / 51-57%
   * - tracks used beside T3, T4 (of 356)
     - 320, 321
     - 185, 185
   * - trial global route overflow
     - 13 places
     - 0
   * - lane cells / registers
     - 22,626 / 5,203
     - 22,748 / 5,236
   * - setup WNS after placement (slow, func)
     - +0.290 ns
     - +0.290 ns

What remains across the band is mostly inherent: the records (32 bits), slot
4's feed and product, the corrected stream (17 bits) and the BIST command bus.
The figures after the change come from a run of the layout flow of that commit
on a private build folder; the figures of the committed flow are in
:doc:`placement`.
