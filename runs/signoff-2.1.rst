Sign-off of release 2.1
=======================

Release 2.1 is release 2.0 with three repairs of the RTL and the route
check in CI, laid out again with the top's spare group beside the lockup
latches. Run F21 is its release run: a whole ``make signoff`` at ten threads
of commit ``c7d7f80``, from a clean checkout beside the locked files, so
that the sign-off's lock check ran, with an empty build folder. It took 97
minutes. All four levels end ``SIGNOFF PASS``, and every check of the
project's own that ``make signoff`` runs passes, the new route check
included. ``runs/signoff.csv`` holds the figures that F21 recorded.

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
   density: PASS, 7 checks   density: PASS, 14 checks
   flat-timing: every mode, corner and period passed
   SCAN SHIFT PASS (both levels)   xcheck: rtl passed   xcheck: netlist passed
   66 passed, 0 failed (floorplan check)
   spare map: left all             564 of 564 in 47 groups, farthest row 143 um away   (tcf_top)
   ir-grid: PASS, worst 0.469 % on the top's grid (at most 0.8)   (tcf_top)
   ir-grid: PASS, worst 0.516 % on the top's grid (at most 0.8)   (tcf_top_180mhz)

.. list-table::
   :header-rows: 1

   * - Figure
     - 160 MHz (``tcf_lane``, ``tcf_top``)
     - 180 MHz grade (``tcf_lane_180mhz``, ``tcf_top_180mhz``)
   * - lane setup at slow, hold at fast, every mode
     - +0.943 ns, +0.089 ns
     - +0.243 ns, +0.089 ns
   * - top setup at slow, hold at fast, every mode
     - +0.706 ns, +0.046 ns
     - +0.006 ns, +0.046 ns
   * - flat timing, worst setup at slow and hold at fast
     - +0.769 ns, +0.058 ns
     - +0.069 ns, +0.058 ns
   * - power at the workload (top, each lane at its own run)
     - 319.4 mW, lane 62.5 mW
     - 352.1 mW, lane 68.6 mW
   * - static drop, sign-off (lane, top)
     - 0.125%, 0.578% (6.93 mV)
     - 0.139%, 0.635%
   * - drop on the top's grid with the lanes' current on their pins
     - 0.469%
     - 0.516%
   * - testbench workload
     - 4.0 samples per cycle, no drop, FIFO high-water mark 10 rows
     - the same at 5.55 ns
   * - coverage, lines and branches (top; lane)
     - 99.2%, 98.4%; 99.5%, 98.4%
     - the same
   * - mutants caught (top; lane), one of each draw proved equivalent
     - 29 of 30 and 20 of 20; 29 of 30 and 19 of 20
     - the same draws

The layout is the same at both ratings: 4,074 x 2,037 um, lanes of 870 x
1,680 um, 120,139 logic cells over all levels, 49,079 placed cells at the
top and 28,509 in each lane (163,115 placed in all), DRC and LVS clean at
both levels with no router violation, the merged top GDS
``d42c0e53...8230`` and the lane GDS ``4e462bdd...166a``. The macros run
0.744 to 0.861 ns ahead of their registers at slow and 0.313 to 0.359 ns at
fast, and the ADC capture registers lie within 75 ps of their mean at slow
and 58 ps at fast (flat timing). The worst density step is 17.2 points
(Metal2, SRAM edges, at both levels). Every spare group of the top is
within 143 um of every row, the lockup latch rows included, and every
clock chain of the top's scan holds 3,359 to 3,365 flops.

The top's setup at 5.55 ns, +0.006 ns after extraction, is the release's
thinnest margin. The route stage's estimate of the same top was -0.154 ns
at global route, and the extracted timing of the flow's final stage read
+0.069 ns.

What changed from release 2.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Run that fails without it
     - Test
   * - the lane counts a frame where its channel-0 sample leaves on the
       corrected stream, as the top does, so ``FRAME`` and the record frame
       numbers agree with the trailers after clears of ``run``
     - ``records``: ``FRAME`` reads 27 where the top took 25 samples after
       the first clear, 238 for 223 after the tenth
     - ``records`` (ten clears in traffic)
   * - a ring write that reaches its node after the core entered reset or
       BIST is refused and sets ``RING_STATUS[1]``, at every node
     - ``core_reset`` and ``bist``: ``RING_STATUS`` reads 0x0000 in all ten
       trials of each
     - ``core_reset``, ``bist``
   * - the packer writes a part row after its timeout while clusters are
       open
     - ``admission``: lane 3 misses a cluster and a record at each of the
       two stops
     - ``admission`` (``stopped`` segment)
   * - CI fails on router violations, antennas after detailed routing,
       unrouted nets and open supplies
     - ``route-check-cases``: each bad case is rejected
     - ``route-check``, ``route-check-cases``

Each repair's test failed at 6.25 ns on the RTL before the repair (the
frame count's at 5.55 ns too) and passed at 6.25 and 5.55 ns after it. After the three were
merged, ``make function`` (the sign-off's lock, design and bench checks at
all four levels, with mutants and coverage at the top) and
``make packer-bench`` passed on ``c7d7f80``.

CI (``.ci/run`` from a clean clone with an empty HOME, run CI13) passed on
``c7d7f80`` in 20 minutes, beside the hand-off run H6, the route check and
its cases included, and wrote the same two GDS files as F21 byte for byte.

The top's layout is that of commit ``e5e5508`` and the commits before it
(``runs/signoff-2.0.rst``, Spare rows beside the latches): rows for a spare
group west of ``u_lane0``, the Metal4 obstruction west of x = 7.56 um, the
latches' clock buffers within the fanout limit and their clock chains at
twice the width and spacing. F21 is the first whole release run of that
layout to end. Run F20, the release run of ``e5e5508``, was stopped with
its session before it reached a verdict and left no report.

What was not run
----------------

The ``Seconds`` column of the testbench's runs in ``doc/testbench.rst``
gives the wall-clock times of F21's bench check of ``tcf_top`` at 6.25 ns.
``make bench``, which builds the testbench as
one large file at ``-O1``, was not run; the repairs' tests ran in builds of
the same sources at ``-O0``, and the sign-off's own bench check ran every
run at both periods.
