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

The five slot datapaths are about 2,000 cells each, so ``TAIL_SLOTS`` = 4 would
give about 118,000 cells and 22 macros and ``TAIL_SLOTS`` = 6 about 134,000
cells and 30 macros. ``TAIL_SLOTS`` stays at 5, which is nearest to 124,000
cells and gives exactly 26 macros.

The top's own logic is about twice the plan's estimate of 18,000 cells, mostly
in the packer's staging and record buffers (about 17,000 cells), which were
sized for a calibration pulse on all 32 channels (review case S1). It stays
under the specification's ceiling, and the top's north strip and east column
were sized for it (:doc:`../doc/floorplan`).
