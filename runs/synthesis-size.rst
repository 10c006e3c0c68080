First synthesis and the size parameter
======================================

Both levels were synthesized at full size with ``TAIL_SLOTS`` = 5 at the slow
corner (1.08 V, 125 C), with the technology LEF for wire estimates and every
register kept (commit ``67d11b2``, ``make synth-lane synth-top``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Buffers
     - Macros
     - Ceiling (1.5 x planned)
   * - ``tcf_lane``
     - 22,643
     - 5,204
     - 776
     - 6
     - 79,500
   * - ``tcf_top`` (own cells, lanes as boxes)
     - 35,515
     - 7,161
     - 2,823
     - 6 (4 lanes, 2 FIFO)
     - 54,000
   * - die
     - 126,087
     -
     -
     - 26
     -

After placement and the clock tree (commit ``80cd90f``, run L6 and T5 of
:doc:`runs`) the lane holds 28,258 cells and the top 45,985, so the die holds
about 159,000 placed cells, 28% over the 124,000 planned. The growth from
synthesis is mostly buffering for Liberty's fanout limit of 8, the clock trees,
a tie cell for each flop without a reset, and the spare cells.

Each slot datapath is about 2,500 placed cells. The choices are then:

.. list-table::
   :header-rows: 1

   * - ``TAIL_SLOTS``
     - Placed cells (about)
     - Macros
   * - 2
     - 129,000
     - 14
   * - 3
     - 139,000
     - 18
   * - 4
     - 149,000
     - 22
   * - 5
     - 159,000
     - 26
   * - 6
     - 169,000
     - 30

Only 5 gives the 26 macros, and its cell count is furthest from 124,000 of the
four smaller values. Counted as the sum of the two relative misses, 5 is
nearest (28% against 35% for 4, 43% for 3 and 50% for 2), and it is the planned
value, so ``TAIL_SLOTS`` stays at 5. The cells above the plan come from the top
and from buffering, not from the slots.

The top's own logic is about twice the plan's estimate of 18,000 cells, mostly
in the packer's staging and record buffers (about 17,000 cells), which were
sized for a calibration pulse on all 32 channels (review case S1). It stays
under the specification's ceiling, and the top's north strip and east column
were sized for it (:doc:`../doc/floorplan`).
