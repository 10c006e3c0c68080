Top floorplan of release 1.1
============================

Release 1.0 placed the top on 4400 x 2200 um, with its own cells on 25.8%
of their rows. These runs took the top to the smallest 2:1 outline that
closes, at most 8.3 mm2, with the lane as released (its GDS unchanged,
checksum in the release notes). Each candidate ran from the floorplan
through placement and global routing at the slow corner in ``func``, with
scan flops, clock gates, 5% derates and 0.19 ns of setup uncertainty, and
most of them on through the clock tree, routing and extraction, which take
about a minute at eight threads. Slack at placement is with ideal clocks.
"Global route" gives the overflow of the placement stage's trial route and
of the routing stage's two routes (before and after its repairs).
"Extracted" is the routed top's setup slack at slow from the flow's own
timing view.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Change
     - Placement WNS (ns)
     - Global route overflow
     - Extracted WNS (ns)
   * - T6
     - 4060 x 2030
     - FIFO in the north-east corner, readout band and ring ends in the east
       column under it, packer block west of the FIFO and under it
     - +0.114
     - 6,515
     - not routed
   * - T7
     - 4060 x 2030
     - FIFO in the north-west corner, readout band at the west end under
       it, ring ends in the east column, packer block east of the FIFO
       and under it, reaching 94 um down the east column
     - +0.233
     - 131
     - not routed
   * - T8
     - 4060 x 2030
     - T7 with the packer's own logic padded by one site
     - +0.291
     - 30, 18, 24
     - +0.068
   * - T9
     - 4060 x 2030
     - T8 with the ring ends in the packer block
     - +0.291
     - 29, 40, 66
     - +0.392
   * - T10
     - 4060 x 2030
     - T9 with the readout band at the east end under the FIFO
     - -0.250
     - 9, 32, 20
     - +0.035
   * - T11
     - 4060 x 2030
     - T10 with the packer block at 70%
     - +0.291
     - 12, 5, 4
     - +0.251
   * - T12
     - 4060 x 2030
     - T11 with the pins' wires kept from repair
     - -0.096
     - 17, 9, 9
     - +0.100
   * - T13
     - 4060 x 2030
     - T11 with the readout pins east of the FIFO
     - +0.196
     - 17, 11, 14
     - +0.447
   * - T14
     - 4060 x 2030
     - T13 with the spare ties kept from repair and hold repaired in
       every mode
     - +0.196
     - 17, 12, 19
     - -0.357
   * - T15
     - 4060 x 2030
     - T14 with Metal3 and Metal5 capacitance of the estimates raised to
       the extraction's, repeaters on wires over 800 um
     - +0.196
     - 30, 33, 29
     - +0.401
   * - T16
     - 4074 x 2037
     - T15 on the larger outline
     - +0.259
     - 16, 7, 21
     - +0.547
   * - T17
     - 4074 x 2037
     - T16 with a second row taken from under the FIFO (release 1.1)
     - +0.269
     - 2, 4, 4
     - +0.130
   * - T18
     - 4060 x 2030
     - T17 on the smaller outline
     - +0.177
     - 14, 25, 21
     - +0.562

FIFO corner
-----------

T6 put the FIFO pair in the north-east corner, over the last lane and the
east column, with the FIFO's logic, the readout port and the ring ends in
the east column below it. Every wire between the east column and the rest
of the top then had to pass the 177 um of strip left under the FIFO, and
the trial route overflowed 6,515 times between x = 2400 and 3640, most of
it horizontal under the FIFO. In the north-west corner (T7) the only units
west of the FIFO are the first two zero-suppress units and the readout
band, and the packer block meets the east column at the strip's full
height. The trial route fell to 131 overflows, 122 of them horizontal in one
column at x = 2700 to 2800, in the middle of the packer's own logic:

.. code-block:: text

   1096 nets of the packer's own gates, 82 of zero-suppress unit 2,
   55 of the packer's registers, 39 of lane 1's staging buffer

The packer's multiplexers bring eight 32-bit sources to four row words in a
strip 216 um high, where release 1.0 had 261 um. Padding each of its own
cells by a site on each side (T8) spread them and left 30 overflows.

Ring ends
---------

With the ring ends fenced into the east column (T8), the routed top's worst
path ran from a threshold register of the ring ends to the comparator of
zero-suppress unit 0, 3.3 mm west:

.. code-block:: text

   Startpoint: u_ring_ends.threshold_registers[26]$_DFFE_PP1P_
   Endpoint: g_zero_suppress[0].u_zero_suppress.compare_over$_DFF_PP0_
       2.665 ^ u_ring_ends.threshold_registers[26]$_DFFE_PP1P_/CLK
       8.636 ^ g_zero_suppress[0].u_zero_suppress.compare_over$_DFF_PP0_/CLK
       0.068   slack (MET)

The ring ends run on the ring clock, but their thresholds are read at
160 MHz in one cycle, and the clock tree clocked the east column 0.28 ns
later than the first lane column. T9 put the ring ends back in the packer
block, where the placer put them over lanes 1 and 2, and the path left the
list of worst paths (+0.392 ns extracted).

Readout band and packer block
-----------------------------

In T9 the readout band stood at the west end under the FIFO. The routing
stage then overflowed 66 times, 38 of them at the band's east end
(x = 1000 to 1100), where the row bus of the east FIFO macro ran west to
the FIFO's write multiplexers and back east to the macro's pin registers.
T10 moved the band to the east end, next to the packer, but the packer
block, which lost the band's 60,000 um2, then reached 490 um down the east
column at 65%. The placer put the staging buffers of three lanes there and
the budget path missed by 0.250 ns at placement:

.. code-block:: text

   path budget  slack -0.250 from u_packer.budget[8] to u_packer.budget[10]
   unit stage2  x 3685..4006  y 1557..1724
   unit stage3  x 3683..4002  y 1342..1512

At 70% the block reaches 366 um down (T11), and the budget path came back
to +0.299 ns at placement, close to release 1.0's +0.315 ns at the same
stage.

Readout pins
------------

With the readout pins in the 80 um gap between the FIFO macros, as in
release 1.0, T11 left seven of them with a buffer in the rows under the
lanes, 2 mm from the pin, because the gap holds only 40 um of rows. Keeping
timing repair off every pin's wire (T12) did not bring the buffers back and
cost 0.39 ns at placement, so it was dropped. T13 put the readout pins on
the north edge just east of the FIFO, where the rows reach the edge. One
pin (``rd_data[21]``) still had a repair buffer in the rows under the lanes
in T13. In T17 every cell on a readout pin's wire lies within 150 um of the
pin, and the farthest cell on any north pin's wire is 714 um away
(``bist_fail``).

Estimates against extraction
----------------------------

T14 added the spare ties of at most eight pins, kept from repair, and the
hold repair in every mode. The routed top then missed by 0.357 ns on a
lane's BIST fail flag:

.. code-block:: text

   u_lane2/bist_fail[5] (tcf_lane)         2.972
   load_slew13643/X (sg13g2_buf_2)   0.341 pF  0.883 slew  3.713
   rebuffer10350/Y (sg13g2_inv_2)    0.380 pF  1.203 slew  5.659
   load_slew15363/X (sg13g2_buf_2)   0.286 pF  0.908 slew  7.355
   hold45494/X (sg13g2_dlygate4sd3_1)               8.434
   slack (VIOLATED)                                 -0.357

The reduction tree of the fail flags crossed the strip three times on
1.6 mm wires, and the hold repair in ``bist`` had added a 0.71 ns delay cell,
which the estimate at global routing allowed (+0.313 ns there). A fit of
the extracted capacitance of the routed top's 2,422 nets over 300 um against
their routed length on each layer gave these figures, in pF/um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Estimate (platform)
     - Extraction (fit)
   * - Metal2
     - 1.69e-4
     - 1.10e-4
   * - Metal3
     - 1.83e-4
     - 2.36e-4
   * - Metal4
     - 1.66e-4
     - 1.27e-4
   * - Metal5
     - 0.86e-4
     - 1.83e-4

The top's long horizontal wires run on Metal3 and Metal5, where the
estimate was 1.3 and 2.1 times too low. T15 raises those two layers in the
flow's estimates to the fit (Metal2 and Metal4 stay as they are, which
overstates them), repeats wires over 800 um, and guards the hold repair by
the stage's own setup margin. The routed top came out at +0.401 ns.

Outline
-------

T15's 29 overflows sat at the mouth of the band under the FIFO
(x = 1640 to 1660, y = 1700 to 1820), each by one track, where every wire
between the first two lane columns and the rest of the top passes. On
4074 x 2037 um (T16) that band is 7 um higher, and the overflows moved to
the FIFO's pin edge (x = 1100 to 1400, y = 1850 to 1900), which a second
row taken from under the FIFO cleared (T17). T18 tried T17's floorplan on
4060 x 2030 um again and overflowed 21 times at the band's mouth, so
4074 x 2037 um (8,298,738 um2) is the release outline.

The remaining four overflows of T17, one track each at (2600, 1800),
(1600, 1800) and (1300, 1650), did not stop the detailed route, which ended
with no violation, but the rule of judging candidates by a global route free
of overflow was not met at this outline. Release 1.0 had eight at the same
stage.

Unchecked
---------

The placements of these runs come from one seed each, and the flow's
results vary with its inputs, so a single run does not show how close each
change is to a margin. T8 to T13 ran before the spare-tie and hold changes
of T14, and their extracted figures are not comparable with T14 to T18.
