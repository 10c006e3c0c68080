Whole sign-off of both levels, commit 7ef9a59
=============================================

Lane (F9)
---------

The lane was rebuilt from an empty build folder on commit ``06f8b45``
(``make layout-final``, eight threads; the lane's flow and RTL are those of
commit ``a743afc``), and its whole run (``signoff run signoff/tcf_lane.toml
-j 8 --record``, as ``make signoff`` runs it) ended ``SIGNOFF OPEN`` with 27
checks passed, every figure the same as in run F7
(``runs/signoff-lane-third.rst``) and its record rows unchanged:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 892 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density
           [%]: 25.00.' at (435.00, 840.00) in tcf_lane [open: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density
           [%]: 25.00.' at (435.00, 840.00) in tcf_lane [open: ...]
   SIGNOFF OPEN tcf_lane (not signed off): 27 passed; open: drc; not
   applicable: frozen, rebuilt, levels, goals, faults, record

   figures: setup_slack_ns=0.22609 hold_slack_ns=0.047016 power_mw=63.667
   synth_cells=22742 die_area_um2=1.4616e+06 wire_length_um=1.72e+06

The top's grid (F10 before the run)
-----------------------------------

The top's drop had failed (5.65% on ``VDD``) in run F8. A resistive solve
of the top's special wiring (``scripts/ir_grid.py``, now ``make ir-grid``)
with each lane's current spread along its supply pins gave 4.2% on that
layout, so the fault was the grid's and not only the sign-off's model: the
lanes' TopMetal1 stayed inside their outline and met the south ``VDD`` rail
and the north region's straps only through the side channels. Commit
``8a45a7e`` carries each lane pin and each top strap over a lane to the
south rail of its net and to its net's first TopMetal2 strap north of the
lanes, and lands the taps on 40 um TopMetal2 edge straps
(``doc/floorplan.rst``). The density map then found TopMetal2 stepping 36
points across the readout FIFO's south edge, with both north edge straps
inside the FIFO's outline; commit ``7ef9a59`` puts one on each side of that
edge. The layout of commit ``7ef9a59`` routed with no router violation,
with setup +0.316 ns at slow and hold +0.097 ns at fast in the flow's
extracted timing, and ``make density`` passed every check (worst step 19.2
points, Metal2 at an SRAM edge; TopMetal2 14.8).

Top (F10)
---------

The top's whole run (``signoff run signoff/tcf_top.toml -j 8 --record``) ran
on commit ``7ef9a59`` from 21:06 to 00:23, and ended ``SIGNOFF FAIL``:

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, equiv, placement,
         antenna, coverage, grid, rtl, parasitics, electrical (28 of 28),
         slack (72 of 72), corners, power, constrained, exceptions, clocks,
         sdc, macros, routing, gatesim (24 of 24), ir, mutants, goals
   OPEN  lvs          11 of 12 items passed, 982 s
           error inside/tcf_lane: nothing shows that this macro is clean
           [open: the lane's own whole run ends OPEN on its TopMetal density
           rows (TM1.c, TM2.c), ...]
   PASS  ir           2 of 2 items passed, 1780 s
           note: each tcf_lane counts with the 63.67 mW of its own run
   FAIL  drc          3 of 5 items passed, 11844 s
           fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring
           a slit = 30.00' at (2199.84, 49.56) in tcf_top, (2199.84, 94.56)
           in tcf_top, (2199.84, 2048.94) in tcf_top and 1 more
           fail rule/metal1_pin_Offgrid: 22528 of '3.1 metal1_pin_Offgrid:
           metal1_pin layer is Offgrid (All features are on a drawing grid
           of 5 nm)' at (3357.41, 1542.92) in tcf_top, ... [open: tool: ...]
   OPEN  levels       0 of 1 items passed, 0 s
           fail tcf_lane: build/signoff/tcf_lane/report.json says OPEN
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tcf_top (not signed off): 27 passed; failed: drc; open:
   lvs, levels; not applicable: frozen, rebuilt, faults, record

   figures: synth_cells=35847 die_area_um2=9.68e+06 cell_area_um2=8.1195e+05
   wire_length_um=2.7785e+06 power_mw=322.38 setup_slack_ns=0.084561
   hold_slack_ns=0.059741 timed_endpoints=55544

.. list-table::
   :header-rows: 1

   * - Figure (from the run's report)
     - Value
   * - setup slack, every mode and corner
     - +0.085 ns (a read-back register of the ring crossing)
   * - hold slack, every mode and corner
     - +0.060 ns (``u_mbist.mode_q`` from ``bist_mode``)
   * - static IR drop at the peak workload, each lane at its own run's power
     - 0.54% (6.49 mV) on ``VDD``, 0.53% (6.34 mV) on ``VSS``, limit 0.8%
   * - power at the workload, the lanes included
     - 322.4 mW
   * - line and branch coverage
     - 98.8%, 98.2%
   * - mutants killed (all, control)
     - 100% (30 of 30), 100% (20 of 20)
   * - DRC markers
     - 4 ``Slt.c.TM2`` (open), 22,528 ``metal1_pin_Offgrid`` (the tool's)

The run failed only on the four ``Slt.c.TM2`` markers, which were not on the
pending list when it started: the four 40 um TopMetal2 edge straps of this
grid are wider than the kit's 30 um without a slit, a rule that no earlier
layout met. They now stand in ``signoff/pending`` with the fix, two 17.5 um
straps 5 um apart in place of each, which a trial of the power stage solves
at 0.51% on the top's grid (``make ir-grid``'s solver, an even 50 mW for the
top's cells) against 0.42% with this grid; that fix has not been laid out
or signed off. The two drop rows of run F8, which the run read at its start
and which commit ``ce0efbf`` removed, were not reported against it. The
latch-up deck, the last to end, took 85 minutes.

The drop check's solver logs (``build/signoff/tcf_top/ir/``) read:

.. code-block:: text

   VDD  Worstcase IR drop: 6.49e-03 V  Percentage drop  : 0.54 %
   VSS  Worstcase IR drop: 6.34e-03 V  Percentage drop  : 0.53 %

``make ir-grid`` on the same layout, with the run's power report of the
top's cells (68 mW) and each lane at its own run's 63.67 mW along its pins:

.. code-block:: text

   ir-grid: VDD: 268.65 mA drawn; worst on the top's grid 5.06 mV (0.421 %,
            at most 0.8) on TopMetal1 at (352.51, 1267.34)
   ir-grid: VDD: u_lane0: 0.421 % at its pins + 0.153 % of its own = 0.574 %
   ir-grid: VSS: 268.65 mA drawn; worst on the top's grid 5.10 mV (0.425 %,
            at most 0.8) on TopMetal1 at (393.48, 1306.93)
   ir-grid: PASS, worst 0.425 % on the top's grid (at most 0.8)

After the run, ``make signoff`` goes on with the stricter antenna deck on the
same merged GDS, which found nothing:

.. code-block:: text

   antenna: 0 markers in 31 rules, 0 within 1.1 times the limit
   antenna: PASS

Then ``make offgrid`` on the merged top GDS and ``make ir-grid``; the grid
check stands in for the off-grid rows of the DRC (``signoff/pending``):

.. code-block:: text

   offgrid: layer 8/2: 24576 vertices off the grid inside the kit's SRAM
            cells (not counted)
   offgrid: PASS, 37119815 shapes outside the kit's SRAM cells on the
            0.005 um grid; 24576 vertices off it inside them
   ir-grid: PASS, worst 0.425 % on the top's grid (at most 0.8)
