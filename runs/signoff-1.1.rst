Sign-off of release 1.1
=======================

Run F15 is the release run of 1.1: a whole ``make signoff`` at ten threads
of commit ``761c7c4``, from a clean checkout beside the locked files, so that
the sign-off's lock check ran, with an empty build folder. It took 118
minutes, most of it the two levels' DRC (1,118 s for the lane, 3,026 s for
the top) and the stricter antenna deck. The prerequisites check passed
first. Both levels end ``SIGNOFF PASS``, and every check of the project's own
that ``make signoff`` runs afterwards passes. ``runs/signoff.csv`` holds the
figures that F15 recorded; the lane's are those of release 1.0.

.. code-block:: text

   prerequisites: every command and Python module that make signoff uses is present
   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS tcf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 3026 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   antenna: 0 markers in 31 rules, 0 within 1.1 times the limit
   offgrid: PASS, 31739726 shapes outside the kit's SRAM cells on the 0.005 um grid; 24576 vertices off it inside them
   min-area: PASS, no metal polygon under the kit's minimum area
   ir-grid: PASS, worst 0.483 % on the top's grid (at most 0.8)
   clock-sinks: PASS, none of 1280 clock buffers in tcf_top without sinks

The goals check holds both outline goals, the specification's and the one of
this release:

.. code-block:: text

   die_area_um2: 8.2987e+06 (at most 9.68e+06)
   die_area_um2: 8.2987e+06 (at most 8.3e+06)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (F14)
     - Release 1.1 (F15)
   * - die area (um2)
     - 9,680,000
     - 8,298,738
   * - top setup at slow (ns)
     - +0.241
     - +0.306
   * - top hold at fast (ns)
     - +0.050
     - +0.093
   * - top cell area (um2)
     - 817,835
     - 827,165
   * - top wire length (m)
     - 2.74
     - 3.41
   * - placed cells of the top
     - 46,364
     - 48,715
   * - top's drop check, ``VDD`` / ``VSS``
     - 0.65% / 0.64%
     - 0.59% / 0.58%
   * - ``make ir-grid``, top's grid / with the lane's own drop
     - 0.53% / 0.68%
     - 0.48% / 0.62%
   * - power at the workload (mW)
     - 324.7
     - 323.5

The top's worst setup path at slow is the falling-edge link from a lockup
latch into ``u_lane0/scan_in[6]``, timed in ``func`` and ``bist`` as well,
and the worst hold path at fast is a FIFO macro's data input
(``u_readout_fifo.macro_write_data[18]`` to ``A_DIN[18]``), the same in
every mode. The drop fell by 0.06 points on the smaller die, and the wire
grew by a quarter. The cause of either was not traced.

The merged top GDS has the SHA-256
``a623d185696096d5f5325a1d97ffb9ad11b48998f3321add64b8ab48a7d19086``, the
same as a build of the same commit at eight threads and CI at four. The
lane's GDS has ``40a7cd961cd79433f1884003bcdd58334b199209fecca86ea825e0dd65dbfa85``,
as in release 1.0.

Unchecked
---------

The sign-off's DRC and LVS of the top take the signed-off lane as a black
box, as in release 1.0, and ``make min-area`` stands in for the lane's
inside on the merged GDS. The sign-off passed the lane's spare tie-low
nets of 24 pins, over the cells' fanout limit of eight, which stay as
released.
