Second whole sign-off of the lane
=================================

The sign-off command ran every check on the routed lane of the routing flow
(``runs/routing.rst``) with the RTL and configuration of commit ``136a345``,
in 54 minutes at two cores. It ended ``SIGNOFF FAIL`` with 23 checks passed,
three open on ``signoff/pending`` rows and two failed.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2471 s
   PASS  lvs          11 of 11 items passed, 467 s
   PASS  routing      6 of 6 items passed, 1467 s
   OPEN  drc          3 of 7 items passed, 2444 s
   OPEN  electrical   27 of 28 items passed, 2470 s
   FAIL  gatesim      22 of 24 items passed, 2933 s
           fail synth/test=bist,bist_fault=u_lane0.g_slot0,...: BENCH FAIL, after:
           expecting BIST_FAIL 0001 at node 1
   FAIL  mutants      2 of 3 items passed, 3265 s
   SIGNOFF FAIL tcf_lane (not signed off): 23 passed; failed: mutants, gatesim;
   open: drc, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``5cda728``)
     - Second run (``136a345``)
   * - setup slack, every mode and corner
     - -0.902 ns (scan outputs)
     - +0.421 ns
   * - hold slack
     - +0.020 ns
     - +0.023 ns
   * - static drop at the peak workload
     - 0.148%
     - 0.168%
   * - DRC markers
     - 12
     - 4 (die density, listed)
   * - placed cells
     - 28,705
     - 28,286

The scan-output budget, the assertion guards and the allowed lockup latches
cleared slack, structure and the gate simulations of the ordinary runs. The
BIST fault run failed on the netlists because it named one copy by a path
that the flattened netlist spells differently; it now faults every macro of
the lane under test by the lane's instance name. The mutant check failed on
its pending row alone, since better tests had meanwhile raised the lane draw
to 28 of 30; the row is removed (commit after ``136a345``). Neither fix has had
a whole run since.
