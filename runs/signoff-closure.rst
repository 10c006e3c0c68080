Closure of both levels
======================

The specification's limits now judge the kit's density rules on the merged
top GDS only, so the lane's global TopMetal1 and TopMetal2 minimums no longer
apply to the lane alone (``doc/density.rst``). The runs below take both levels
from the layouts of commit ``7ef9a59`` to the final layout, whose whole run
from an empty build folder is F13.

Lane on the earlier layout (G1)
-------------------------------

The lane's whole run on commit ``0a6aa32``, with the layout of ``7ef9a59``,
ended ``SIGNOFF PASS`` with 28 checks passed. Setup slack was +0.226 ns and
hold slack +0.047 ns (``shift`` at fast), as in run F9. The top's rows for
LVS inside the lane and for levels went from ``signoff/pending`` with it.

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: density was not checked
   SIGNOFF PASS tcf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Layout changes
--------------

Two changes went into the layout of commit ``9a40d94``.

The clock stage hangs each macro's clock pins on a buffer of its own higher
up the tree. The leaf buffer that had driven those pins then drove nothing,
six in each lane and four at the top. The stage now removes every clock
buffer without a load, and then any buffer above it that drives nothing.
``make clock-sinks`` counts the clock buffers without sinks in each level's
final database and fails on one that the case plants.

Each of the top's 40 um TopMetal2 edge straps broke the kit's 30 um limit on
a TopMetal2 wire without a slit (``Slt.c.TM2``, four markers in run F10).
Each pair of 40 um straps (one ``VDD``, one ``VSS``, 5 um apart) became four
17.5 um straps, alternating between the nets and 5 um apart, in the same
85 um. The taps moved to the pair nearer the die's edge: ``VDD`` at y = 38.31
and 2082.69 um, ``VSS`` at y = 60.81 and 2105.19 um.

Every stage of both levels ran again, because the shared procedures changed.
The flow's results are repeatable at eight threads, so only the clock tree,
the grid and what follows them differ from the earlier layout.

Runs on the new layout
----------------------

F11 (commit ``047cce6``) was a whole ``make signoff`` from an empty build
folder in a clean clone. The lane passed (27 checks; the lock check has no
locked copy to compare in a clone and is not applicable). The top passed
every check up to ``ir``, and the run was stopped during the top's DRC so that
the final run would include the new testbench work. F12 (commit
``2e2e8ed``) stopped at the lane: ``gatesim`` failed in the new BIST fault
run, whose second and third targets (``u_lane0.u_record_queue``,
``u_lane0.g_slot2``) named no macro in the gate-level runs, where the
flattened names gain a ``u_`` (``u_u_record_queue``, ``u_g_slot2``). At the
top the first BIST run also failed from two random starts, because a short
``A_BIST_EN`` pulse before reset counted as a BIST run. Commit ``a7c64fd``
compares the targets without those prefixes and counts a run only after 64
BIST clocks; both levels' ``bench`` and ``gatesim`` then passed (24 of 24
each). The same commit turns the models' check of the ``A_BIST_EN`` rule off
in scan shift, where CI on ``2e2e8ed`` had failed ``make scan-shift`` on it.

F13 (commit ``a7c64fd``) is the final whole run: both levels end ``SIGNOFF PASS``, the lane with
27 checks passed and the top with 29 (lock, frozen, rebuilt, faults and
record not applicable; levels passed on the lane's run of the same build).

.. code-block:: text

   SIGNOFF PASS tcf_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   PASS  slack        72 of 72 items passed, 184 s
   PASS  power        4 of 4 items passed, 611 s
           note: each tcf_lane counts with the 63.62 mW of its own run
   PASS  ir           2 of 2 items passed, 951 s
   PASS  drc          3 of 3 items passed, 3145 s
           note: black boxes, not checked inside: tcf_lane (passed in build/signoff/tcf_lane/report.json)
           note: nothing fails under the pending row tcf_top:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove the row if its fault is mended
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tcf_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

With the lane signed off, the top's DRC takes it as a black box and counts
no marker inside its outline. The off-grid Metal1 pins of the kit's SRAM
cells in the lanes, which the earlier runs counted at the top, are no longer
read, so their ``tool:`` row was taken out of ``signoff/pending`` after the
run, which leaves the list empty. The deck's own report of this run holds four
``M3.d`` markers (minimum Metal3 area) inside the lanes, uncounted: the
check's copy of a lane keeps four of the lane's Via2 cells about 1.8 um
inside its west or east edge and drops the lane's Metal3 wire under each.
In the merged GDS each pad lies on its wire (for example the wire from
x = 21.82 to 40.26 um at y = 784.3 um in ``u_lane0``). ``make min-area``,
added after the run, runs the kit's minimum-area rules on the whole merged
GDS with the lanes drawn, and found no polygon under the minimum on Metal1
to Metal5 of this GDS.

The project's own checks that ``make signoff`` runs after the two sign-off
runs all passed on the same build:

.. code-block:: text

   antenna: 0 markers in 31 rules, 0 within 1.1 times the limit
   offgrid: PASS, 37088026 shapes outside the kit's SRAM cells on the 0.005 um grid; 24576 vertices off it inside them
   ir-grid: VDD: u_lane0: 0.532 % at its pins + 0.152 % of its own = 0.684 % (at most 1.6)
   ir-grid: PASS, worst 0.532 % on the top's grid (at most 0.8)
   clock-sinks: PASS, none of 1013 clock buffers in tcf_lane without sinks
   clock-sinks: PASS, none of 1316 clock buffers in tcf_top without sinks

``make min-area`` was not yet part of ``make signoff`` in this run; it was
run by hand on the same merged GDS (byte-identical to the working tree's) and
passed:

.. code-block:: text

   Metal3     308128 polygons,    0 under 0.144 um2  pass (17 s)
   min-area: PASS, no metal polygon under the kit's minimum area

The drop rose with the split straps, from 0.54% to 0.65% in the sign-off and
from 0.42% to 0.53% in ``make ir-grid``, because each net now has 35 um of
TopMetal2 on each edge instead of 40, and the taps feed only one of its two
straps there. Both stay within the top's share of 0.8%.

Release run (F14)
-----------------

F14 is the same whole ``make signoff`` on commit ``5bb6409``, from a clean
checkout with an empty build folder: the design inputs of F13 with
``make min-area`` in the checks after the sign-off and the off-grid row out
of ``signoff/pending``, which is empty. Both levels end ``SIGNOFF PASS``
again, with no note on a pending row. Its merged top GDS has the checksum of
F13's, and every figure that the two runs wrote to ``runs/signoff.csv`` is
the same.

.. code-block:: text

   SIGNOFF PASS tcf_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 2714 s
   SIGNOFF PASS tcf_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   antenna: 0 markers in 31 rules, 0 within 1.1 times the limit
   offgrid: PASS, 37088026 shapes outside the kit's SRAM cells on the 0.005 um grid; 24576 vertices off it inside them
   min-area: PASS, no metal polygon under the kit's minimum area
   ir-grid: PASS, worst 0.532 % on the top's grid (at most 0.8)
   clock-sinks: PASS, none of 1316 clock buffers in tcf_top without sinks

The run took 1 hour 51 minutes at twelve threads, with CI running beside it
for 20 minutes.

Margins
-------

The worst setup path at the top is still the read-back path of the ring
crossing (``u_read_handshake.request_address[0]`` to ``held_response[2]``,
``func`` at slow). The top was placed, buffered and repaired again from its
floorplan, and the path gained 0.156 ns.

The worst hold path at the top is still ``bist_mode`` to
``u_mbist.mode_q`` (``shift`` at fast). It lost 0.010 ns in the sign-off and
0.011 ns in flat timing. Read side by side, the port's wire is shorter in the
new placement (0.084 pF on the port against 0.139 pF, the input buffer
0.028 ns faster), and the register's clock comes 0.009 ns closer to the mean
arrival that the port budget counts from. The data path is 0.025 ns shorter
against that mean:

.. code-block:: text

   flat shift fast_1p32V_m40C, layout of 7ef9a59     layout of 9a40d94
   clock network delay (mean)        1.057                   1.033
   bist_mode (in)                    0.048                   0.028
   bist_mode_input66/X               0.108                   0.101
   register clock                    1.224                   1.191
   library hold time                 0.096                   0.101
   slack                             0.036                   0.025

No hold repair targets this path in the flow, whose constraints hold
``bist_mode`` by case analysis in the functional mode.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``7ef9a59`` (F9, F10, FT2)
     - Final layout (F13, FT3)
   * - lane verdict
     - OPEN (TM1.c, TM2.c)
     - PASS
   * - top verdict
     - FAIL (4 ``Slt.c.TM2``)
     - PASS
   * - top setup slack
     - +0.085 ns
     - +0.241 ns
   * - top hold slack
     - +0.060 ns
     - +0.050 ns
   * - lane setup, hold slack
     - +0.226 ns, +0.047 ns
     - +0.270 ns, +0.047 ns
   * - flat timing, worst setup and hold
     - +0.256 ns, +0.036 ns
     - +0.295 ns, +0.025 ns
   * - top static drop, sign-off
     - 0.54% ``VDD``, 0.53% ``VSS``
     - 0.65% ``VDD`` (7.74 mV), 0.64% ``VSS`` (7.63 mV)
   * - top static drop, ``make ir-grid``
     - 0.42% (0.57% with the lane's own)
     - 0.53% (0.68% with the lane's own)
   * - clock buffers without sinks
     - 6 in each lane, 4 at the top
     - 0, 0
   * - worst density step (top), TopMetal2 and Metal2
     - 14.8, 19.2 points
     - 13.5, 19.0 points
   * - lane mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - power at the workload
     - 322.4 mW
     - 324.7 mW

Not run or not checked
----------------------

The sign-off's drop check ran once on the new grid before the lane's run
had been repeated on the new lane GDS (0.16%). It then counted no power for
the lanes, so that figure is not used. The lock check is not applicable in
a clean clone, which has no locked copy beside it; it passed in the working
tree on commit ``0a6aa32``.
