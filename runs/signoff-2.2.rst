Sign-off of release 2.2
=======================

Release 2.2 is release 2.1 with the top's TopMetal2 rails laid again: the
two rails of each edge, once two 10 um lines 2 um apart, are 8.5 um wide
and 5 um apart in the same 22 um band, so that the merged GDS keeps the
kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a
parallel run of more than 50.0 um). The sign-off's DRC of the top does not
run that rule; ``make wide-space`` runs it on the merged GDS and is part of
``make signoff`` and CI. The RTL is release 2.1's (frozen at ``c7d7f80``)
and the lane is unchanged.

Run F22 is its release run: a whole ``make signoff`` at ten threads of
commit ``1b79b94``, from a clean checkout beside the locked files, so that
the sign-off's lock check ran, with an empty build folder. It took 93
minutes. All four levels end ``SIGNOFF PASS``, and every check of the
project's own that ``make signoff`` runs passes, the new wide-space check
included. ``runs/signoff.csv`` holds the figures that F22 recorded.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS tcf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tcf_lane_180mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   record: PASS
   SIGNOFF PASS tcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tcf_top_180mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
   route-check: tcf_lane: PASS, 0 failed, 0 open in signoff/pending
   route-check: tcf_top: PASS, 0 failed, 0 open in signoff/pending
   antenna: 0 markers in 31 rules, 0 within 1.1 times the limit
   offgrid: PASS   min-area: PASS   clock-sinks: PASS (both levels)
   wide-space: PASS, no TopMetal2 line within 5.0 um of a line wider than 5.0 um over a run of more than 50.0 um
   density: PASS, 7 checks   density: PASS, 14 checks
   flat-timing: every mode, corner and period passed
   SCAN SHIFT PASS (both levels)   xcheck: rtl passed   xcheck: netlist passed
   66 passed, 0 failed (floorplan check)
   spare map: left all             564 of 564 in 47 groups, farthest row 145 um away   (tcf_top)
   ir-grid: PASS, worst 0.471 % on the top's grid (at most 0.8)   (tcf_top)
   ir-grid: PASS, worst 0.517 % on the top's grid (at most 0.8)   (tcf_top_180mhz)

.. list-table::
   :header-rows: 1

   * - Figure
     - 160 MHz (``tcf_lane``, ``tcf_top``)
     - 180 MHz grade (``tcf_lane_180mhz``, ``tcf_top_180mhz``)
   * - lane setup at slow, hold at fast, every mode
     - +0.943 ns, +0.089 ns
     - +0.243 ns, +0.089 ns
   * - top setup at slow, hold at fast, every mode
     - +0.884 ns, +0.053 ns
     - +0.184 ns, +0.053 ns
   * - flat timing, worst setup at slow and hold at fast
     - +0.875 ns, +0.058 ns
     - +0.175 ns, +0.058 ns
   * - power at the workload (top, each lane at its own run)
     - 318.9 mW, lane 62.5 mW
     - 351.7 mW, lane 68.6 mW
   * - static drop, sign-off (lane, top)
     - 0.125%, 0.579% (6.94 mV)
     - 0.139%, 0.636%
   * - drop on the top's grid with the lanes' current on their pins
     - 0.471%
     - 0.517%
   * - testbench workload
     - 4.0 samples per cycle, no drop, FIFO high-water mark 10 rows
     - the same at 5.55 ns
   * - coverage, lines and branches (top; lane)
     - 99.2%, 98.4%; 99.5%, 98.4%
     - the same
   * - mutants caught (top; lane), a mutant proved equivalent is not
       counted
     - 29 of 30 and 20 of 20, one of each draw equivalent; 29 of 30 and 18
       of 20, one of the first draw equivalent
     - 29 of 30 and 20 of 20, one of each draw equivalent; 29 of 30 and 19
       of 20, one of each draw equivalent

The layout is the same at both ratings: 4,074 x 2,037 um, lanes of 870 x
1,680 um, 120,139 logic cells over all levels, 48,062 placed cells at the
top and 28,509 in each lane (162,098 placed in all), DRC and LVS clean at
both levels with no router violation, the merged top GDS
``258cfd89...2cfc`` and the lane GDS ``4e462bdd...166a``, byte for byte
release 2.1's lane. The macros run 0.721 to 0.861 ns ahead of their
registers at slow and 0.306 to 0.359 ns at fast, and the ADC capture
registers lie within 57 ps of their mean at slow and 49 ps at fast (flat
timing). The worst density step is 17.2 points (Metal2, SRAM edges, at
both levels). Every spare group of the top is within 145 um of every row,
the lockup latch rows included, and every clock chain of the top's scan
holds 3,359 to 3,365 flops.

The lane's mutant 93 (``u_pulse_fit``'s fit states rotating in every
cycle) counts as a survivor in the run of ``tcf_lane`` and as proved
equivalent in that of ``tcf_lane_180mhz``. The lane and the testbench are
the same in both runs; in ``tcf_lane``'s run the sign-off's proof of the
mutant ended at its limit without a verdict, and the sign-off counts a
mutant without a proof as a survivor. Both runs are within the bar.

What changed from release 2.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Check that fails without it
     - Check
   * - the top's two TopMetal2 rails of each edge are 8.5 um wide and 5 um
       apart (they were 10 um wide and 2 um apart), in the same band, so
       the edge straps, the taps and the ``[power]`` heights stay
     - ``make wide-space`` on a top GDS built from ``0fbb339``: 2 places,
       centred at (2035.92, 13.56) and (2035.92, 2010.08), 2.00 um apart,
       over 4,060 um
     - ``make wide-space`` (0 places on F22's GDS), ``make wide-space-cases``

``make wide-space`` on the top GDS that the flow of commit ``0fbb339``
built, before the change:

.. code-block:: text

   wide-space: build/tcf_top/final.gds, top tcf_top
     TopMetal2      54 polygons,     54 wider than 5.0 um,    2 places closer than 5.0 um over a run of more than 50.0 um  FAIL
       from (5.76, 12.56) to (4066.08, 14.56), centre (2035.92, 13.56), 2.00 um apart
       from (5.76, 2009.08) to (4066.08, 2011.08), centre (2035.92, 2010.08), 2.00 um apart
   wide-space: FAIL

The narrower rails carry less metal; the drop on the top's grid with the lanes' current on their pins is
0.471% and 0.517% (F21: 0.469% and 0.516%), and the sign-off's drop of the
top is 0.579% and 0.636% (F21: 0.578% and 0.635%). The new grid moved the
top's placement: its wire length is 3.35 m against F21's 3.72 m, its setup
at 5.55 ns +0.184 ns against +0.006 ns, and the farthest row from a spare
group 145 um against 143 um.

The hand-off views of F22's build passed their checks in run H7
(``runs/handoff-2.2.rst``). CI (``.ci/run`` from a clean clone with an
empty HOME, run CI14) passed on ``1b79b94`` in 16 minutes, beside H7, the
wide-space check and its case included, and wrote the same two GDS files
as F22 byte for byte.

What was not run
----------------

``make bench``, which builds the testbench as one large file at ``-O1``, was
not run; the sign-off's own bench check ran every run at both periods. No
test of the RTL changed, since the RTL did not.
