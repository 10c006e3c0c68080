Runs
====

Every run that decided something, at the slow corner in ``func`` unless noted.
WNS and TNS are setup slack in ns, hold is the worst hold slack in ns, overflow
counts trial global-route places over capacity, DRC counts router violations,
and area is the standard-cell area in mm2 (macros excluded). Records of each
decision are linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - ``67d11b2``
     - lane, top
     - synthesis
     - +0.057, +0.065 (estimate)
     -
     -
     -
     -
     - 0.414 (lane)
     - :doc:`synthesis-size`
   * - L0
     - ``67d11b2``
     - lane
     - placement
     - +0.290
     - 0
     -
     - 10
     -
     -
     - :doc:`placement`
   * - L2
     - ``67d11b2``
     - lane
     - placement
     - +0.290
     - 0
     -
     - 0
     -
     -
     - :doc:`placement`
   * - L3
     - ``67d11b2``
     - lane
     - placement
     - -0.603
     - -1.675
     -
     - 34
     -
     -
     - :doc:`placement`
   * - L6
     - ``80cd90f``
     - lane
     - clock tree
     - +0.350
     - 0
     - +0.101
     - 0
     -
     - 0.546
     - :doc:`placement`, :doc:`lane-channels`
   * - T0
     - ``67d11b2``
     - top
     - placement
     - +0.291
     - 0
     -
     - 37
     -
     -
     - :doc:`placement`
   * - T1
     - ``80cd90f``
     - top
     - placement
     - -0.154
     -
     -
     - 1,120
     -
     -
     - :doc:`placement`
   * - T5
     - ``80cd90f``
     - top
     - clock tree
     - +0.108
     - 0
     - +0.100
     - 8
     -
     - 0.801
     - :doc:`placement`
   * - R1
     - ``f0d5feb``
     - lane
     - detailed route, fill, GDS
     - +0.446
     - 0
     - +0.015 (fast)
     - 0
     - 0
     - 0.551
     - :doc:`routing`
   * - R1
     - ``f0d5feb``
     - top
     - detailed route, fill, GDS
     - +0.255
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 0.909
     - :doc:`routing`
   * - F1
     - ``5cda728``
     - lane
     - whole sign-off
     - -0.902 (port)
     -
     - +0.020
     -
     - 12 (density)
     - 0.551
     - :doc:`signoff-lane-first`
   * - F2
     - ``136a345``
     - lane
     - whole sign-off
     - +0.421
     - 0
     - +0.023
     -
     - 4 (density)
     - 0.551
     - :doc:`signoff-lane-second`
   * - F3
     - ``136a345``
     - top
     - whole sign-off (partial)
     - -0.033 (removal)
     -
     - +0.037
     -
     - not finished
     - 0.909
     - :doc:`signoff-top-first`
   * - R2
     - ``4673cea``
     - lane, top
     - detailed route, fill, GDS
     - +0.076, +0.007 (sign-off)
     - 0
     - +0.005, +0.037
     - 0
     - 0
     -
     - :doc:`port-buffers`

   * - R3
     - ``b8cbde1``
     - lane, top
     - detailed route, fill within the kit's fill rules, GDS
     - +0.256, +0.409 (flow, extracted)
     - 0
     - +0.089, +0.084 (fast)
     - 0
     - 0
     -
     - :doc:`topmetal-density`
   * - F4
     - ``9204c89``
     - lane
     - whole sign-off
     - +0.226
     - 0
     - +0.047
     -
     - fill rules (since fixed), TM1.c, TM2.c
     - 0.551
     - :doc:`signoff-lane-third`
   * - T1
     - ``3a736a5`` and a trial change
     - lane, top
     - detailed route, fill, density map
     - +0.282, +0.270 (flow)
     - 0
     - +0.086, +0.120 (fast)
     - 0
     - 0
     -
     - :doc:`topmetal-density`
   * - F5
     - ``4dad63b``
     - lane
     - whole sign-off
     - +0.226
     - 0
     - +0.047
     -
     - TM1.c, TM2.c
     - 0.551
     - :doc:`signoff-lane-third`
   * - F6
     - ``4dad63b``
     - top
     - whole sign-off
     - +0.275
     - 0
     - +0.035
     -
     - deck killed
     - 0.809
     - :doc:`signoff-top-second`
   * - F7
     - ``a743afc``
     - lane
     - whole sign-off (``make signoff``)
     - +0.226
     - 0
     - +0.047
     -
     - TM1.c, TM2.c
     - 0.551
     - :doc:`signoff-lane-third`
   * - F8
     - ``bf88965`` (layout of ``a743afc``)
     - top
     - whole sign-off, DRC unfinished
     - +0.108
     - 0
     - +0.043
     -
     - not finished; 22,528 off-grid pins in kit SRAMs
     - 
     - :doc:`signoff-top-second`
   * - F9
     - ``06f8b45`` (layout of ``a743afc``)
     - lane
     - whole sign-off, rebuilt from an empty build folder
     - +0.226
     - 0
     - +0.047
     -
     - TM1.c, TM2.c
     - 0.551
     - :doc:`signoff-top-third`
   * - F10
     - ``7ef9a59``
     - top
     - grid carried to the rails, whole sign-off (FAIL on 4 Slt.c.TM2 markers, then listed)
     - +0.085
     - 0
     - +0.060
     - 0
     - 0 router; 22,528 off-grid pins in kit SRAMs, 4 Slt.c.TM2
     - 0.812
     - :doc:`signoff-top-third`
   * - FT
     - ``a743afc``
     - lane, top
     - flat timing, six runs
     - +0.233
     - 0
     - +0.030 (fast)
     -
     -
     -
     - ``doc/timing.rst``
   * - FT2
     - ``e06d39e`` (layout of ``7ef9a59``)
     - lane, top
     - flat timing, six runs, in CI from a clean clone
     - +0.256
     - 0
     - +0.036 (fast)
     -
     -
     -
     - ``doc/timing.rst``
   * - E1
     - ``0a6aa32``
     - lane
     - proofs of the 60 points that the sign-off RTL check leaves to random cycles
     -
     -
     -
     -
     -
     -
     - :doc:`rtl-random-points`
   * - G1
     - ``0a6aa32`` (layout of ``7ef9a59``)
     - lane
     - whole sign-off with the kit's density deck at the top only: PASS
     - +0.226
     - 0
     - +0.047
     -
     - 0
     - 0.551
     - :doc:`signoff-closure`
   * - FT3
     - ``9a40d94``, in CI on ``a7c64fd``
     - lane, top
     - flat timing, six runs, on the layout with the split edge straps and no sinkless clock buffers
     - +0.295
     - 0
     - +0.025 (fast)
     -
     -
     -
     - :doc:`signoff-closure`
   * - F11
     - ``047cce6``
     - lane, top
     - whole ``make signoff`` from an empty build folder; lane PASS, top stopped in DRC after every other check had passed
     - +0.270 (lane), +0.241 (top)
     - 0
     - +0.047 (lane), +0.050 (top)
     -
     - 0 (lane)
     - 0.551 (lane)
     - :doc:`signoff-closure`
   * - F12
     - ``2e2e8ed``
     - lane
     - whole ``make signoff`` from an empty build folder; FAIL on ``gatesim`` of the new BIST fault run
     - +0.270
     - 0
     - +0.047
     -
     - 0
     - 0.551
     - :doc:`signoff-closure`
   * - F13
     - ``a7c64fd``
     - lane, top
     - whole ``make signoff`` from an empty build folder: ``SIGNOFF PASS`` at both levels
     - +0.270 (lane), +0.241 (top)
     - 0
     - +0.047 (lane), +0.050 (top)
     -
     - 0 (both; 4 uncounted ``M3.d`` markers inside the black-boxed lanes)
     - 0.551 (lane), 0.818 (top)
     - :doc:`signoff-closure`
   * - F14
     - ``5bb6409``
     - lane, top
     - release run: whole ``make signoff`` from a clean checkout with an empty build folder: ``SIGNOFF PASS`` at both levels, every own check passing
     - +0.270 (lane), +0.241 (top)
     - 0
     - +0.047 (lane), +0.050 (top)
     -
     - 0 (both)
     - 0.551 (lane), 0.818 (top)
     - :doc:`signoff-closure`
   * - H1
     - ``cad4d26``
     - top
     - hand-off views from a clean checkout, with their checks and planted cases
     -
     -
     -
     -
     -
     -
     - :doc:`handoff`
   * - T6
     - before ``ac3b130``
     - top
     - global route (4060 x 2030, FIFO north-east)
     - +0.114
     -
     -
     - 6,515
     -
     -
     - :doc:`floorplan-1.1`
   * - T7
     - before ``ac3b130``
     - top
     - global route (FIFO north-west)
     - +0.233
     -
     -
     - 131
     -
     -
     - :doc:`floorplan-1.1`
   * - T8
     - before ``ac3b130``
     - top
     - extraction (packer logic padded)
     - +0.291 (placement), +0.068 (extracted)
     -
     -
     - 30, 24
     - 0
     -
     - :doc:`floorplan-1.1`
   * - T9
     - before ``ac3b130``
     - top
     - extraction (ring ends in the packer block)
     - +0.291, +0.392
     -
     -
     - 29, 66
     - 0
     -
     - :doc:`floorplan-1.1`
   * - T10
     - before ``ac3b130``
     - top
     - extraction (readout band east, block at 65%)
     - -0.250, +0.035
     -
     -
     - 9, 20
     - 0
     -
     - :doc:`floorplan-1.1`
   * - T11
     - before ``ac3b130``
     - top
     - extraction (block at 70%)
     - +0.291, +0.251
     -
     -
     - 12, 4
     - 0
     -
     - :doc:`floorplan-1.1`
   * - T12
     - before ``ac3b130``
     - top
     - extraction (pin wires kept from repair, dropped)
     - -0.096, +0.100
     -
     -
     - 17, 9
     - 0
     -
     - :doc:`floorplan-1.1`
   * - T13
     - ``ac3b130``
     - top
     - extraction (readout pins east of the FIFO)
     - +0.196, +0.447
     -
     -
     - 17, 14
     - 0
     -
     - :doc:`floorplan-1.1`
   * - T14
     - ``008cea5``
     - top
     - extraction (spare ties, hold in every mode)
     - +0.196, -0.357
     -
     -
     - 17, 19
     - 0
     -
     - :doc:`floorplan-1.1`
   * - T15
     - ``cf31f2f``
     - top
     - extraction (estimate capacitance, repeaters)
     - +0.196, +0.401
     -
     -
     - 30, 29
     - 0
     -
     - :doc:`floorplan-1.1`
   * - T16
     - before ``761c7c4``
     - top
     - extraction (4074 x 2037)
     - +0.259, +0.547
     -
     -
     - 16, 21
     - 0
     -
     - :doc:`floorplan-1.1`
   * - T17
     - ``761c7c4``
     - top
     - extraction (second row under the FIFO, release)
     - +0.269, +0.130
     -
     - +0.108
     - 2, 4
     - 0
     - 0.827
     - :doc:`floorplan-1.1`
   * - T18
     - before ``761c7c4``
     - top
     - extraction (T17 on 4060 x 2030)
     - +0.177, +0.562
     -
     -
     - 14, 21
     - 0
     -
     - :doc:`floorplan-1.1`
   * - H2
     - ``761c7c4``
     - top
     - hand-off views of release 1.1 with their checks and planted cases
     -
     -
     -
     -
     -
     -
     - :doc:`handoff-1.1`
   * - FT4
     - ``4bbf673``
     - lane, top
     - flat timing of the release 1.1 layout in CI, every mode, slow and fast
     - +0.129
     - 0
     - +0.093
     -
     -
     -
     - :doc:`signoff-1.1`
   * - F15
     - ``761c7c4``
     - lane, top
     - release run of 1.1: whole ``make signoff`` from a clean checkout beside the locked files: ``SIGNOFF PASS`` at both levels
     - +0.270 (lane), +0.306 (top)
     - 0
     - +0.047 (lane), +0.093 (top)
     -
     - 0 (both)
     - 0.551 (lane), 0.827 (top)
     - :doc:`signoff-1.1`
   * - W1
     - ``5bb6409``, ``9152884``
     - top
     - wire length of the routed top by net class, release 1.0 against 1.1
     -
     -
     -
     -
     -
     -
     - :doc:`wirelength-1.1`
   * - X1
     - before ``7a55335``
     - lane
     - ECO 1 with the fill left outside the change during the route: 161 nets changed, the lane's abstract differed
     -
     -
     -
     -
     - 0
     -
     - :doc:`eco1`
   * - X2
     - ``7a55335``
     - lane
     - ECO 1 with all fill out during the route: 15 nets changed, abstract equal to release 1.1 (flow's extracted timing)
     - +0.295
     - 0
     - +0.093
     -
     - 0
     - 0.551
     - :doc:`eco1`
   * - FT5
     - ``46dcd10``
     - lane, top
     - flat timing of the ECO design (``make flat-timing`` with ``BUILD=build/eco1``), every mode, slow and fast
     - +0.129
     - 0
     - +0.093
     -
     -
     -
     - :doc:`eco1`
   * - H3
     - ``2e54383``
     - top
     - hand-off views of release 1.2 with their checks and planted cases (``make eco-handoff``)
     -
     -
     -
     -
     -
     -
     - :doc:`handoff-1.2`
   * - CI5
     - ``2e54383``
     - lane, top
     - ``.ci/run`` from a clean clone, empty HOME, four threads, with the release 1.2 step, beside the first release run: passed in 47 minutes
     -
     -
     -
     -
     -
     -
     - :doc:`signoff-1.2`
   * - F16
     - ``c055fe5``
     - lane, top, both ECO levels
     - release run of 1.2: whole ``make signoff`` from a clean checkout beside the locked files: ``SIGNOFF PASS`` at all four levels
     - +0.270 (lanes), +0.306 (tops)
     - 0
     - +0.047 (lanes), +0.093 (tops)
     -
     - 0 (all)
     - 0.551 (lanes), 0.827 (tops)
     - :doc:`signoff-1.2`
   * - B1
     - ``18522d0``
     - lane, top
     - clock tree at 5.55 ns: the flow of release 1.1 with the folded RTL (baseline)
     - -0.256 (lane), -0.315 (top)
     - -14.0, -1.5
     - +0.100
     -
     -
     - 0.550 (lane)
     - :doc:`baseline-2.0`
   * - C1
     - 47b62ae
     - lane
     - clock tree: planned macro advance as an ideal latency at placement
     - +0.072
     - 0
     - +0.100
     -
     -
     -
     - :doc:`closure-2.0`
   * - C2
     - ``ee84083``
     - lane, top
     - clock tree: repair in every mode, lockup latch rows beside ``u_lane0``
     - -0.092 (lane), +0.122 (top)
     -
     - +0.100
     -
     -
     -
     - :doc:`closure-2.0`
   * - C3
     - ``ee84083``
     - lane, top
     - clock tree: macro buffers climb to 0.7 ns, latches off the tree
     - +0.031 (lane), -0.601 (top)
     -
     - +0.100
     -
     -
     -
     - :doc:`closure-2.0`
   * - C4
     - ``ee84083``
     - top
     - clock tree: packer room flags compared ahead of the grant (RTL)
     - -0.340
     - -2.3
     - +0.101
     -
     -
     -
     - :doc:`closure-2.0`
   * - C5
     - ``b5737ad``
     - top
     - clock tree: admission registers in the packer's fence
     - -0.319
     - -0.3
     - +0.100
     -
     -
     -
     - :doc:`closure-2.0`
   * - C6
     - ``b5737ad``
     - lane, top
     - clock tree: climbing clock buffers beside the buffer whose net they join
     - +0.072 (lane), -0.066 (top)
     - 0, -0.2
     - +0.100
     -
     -
     -
     - :doc:`closure-2.0`
   * - C7
     - ``1cf44b5``
     - top
     - detailed route: the units' request registers back over their lanes, C6 having overflowed global routing
     - +0.061 (tree), -0.059 (global route)
     - 0, -0.2
     - +0.094
     - 16
     -
     - 0.846
     - :doc:`closure-2.0`
   * - CI6
     - ``754032a``
     - lane, top
     - ``.ci/run`` from a clean clone, empty HOME, beside F17a: every step passed in 19 minutes, but ``make ci`` failed when no group had failed, since it read the groups' failure files under ``pipefail``
     -
     -
     -
     -
     -
     -
     - :doc:`signoff-2.0`
   * - F17a
     - ``754032a``
     - lane, top, both ratings
     - release run of 2.0, stopped in the lanes' sign-off when a planted bench's log filled the disk
     -
     -
     -
     -
     -
     -
     - :doc:`signoff-2.0`
   * - CI7
     - ``c85235a``
     - lane, top
     - ``.ci/run`` from a clean clone, empty HOME, with the CI's own pinned thread counts, beside F17: passed in 19 minutes
     -
     -
     -
     -
     -
     -
     - :doc:`signoff-2.0`
   * - F17
     - ``c85235a``
     - lane, top, both ratings
     - release run of 2.0: whole ``make signoff`` from a clean checkout beside the locked files: ``SIGNOFF PASS`` at all four levels
     - +0.825, +0.125 (lanes at 6.25 and 5.55 ns), +0.833, +0.182 (tops)
     - 0
     - +0.079 (lanes), +0.061 (tops)
     -
     - 0 (all)
     - 0.554 (lanes), 0.834 (tops)
     - :doc:`signoff-2.0`
   * - H4
     - ``c85235a``
     - top
     - hand-off views of release 2.0 with the constraints of both ratings, their checks and planted cases
     -
     -
     -
     -
     -
     -
     - :doc:`handoff-2.0`
   * - CI8
     - (not landed)
     - lane, top
     - ``.ci/run`` of the trial with spare rows beside the lockup latches (core's west edge at 5.76 um): failed ``make density``, Metal4 step 21.3 points at an SRAM edge of ``u_lane0``; the trial's release run was stopped
     -
     -
     -
     - 15
     - 0
     -
     - :doc:`closure-2.0`
   * - CI9
     - ``a280d87``
     - lane, top
     - the project's CI on the records of F17: failed after 16 minutes in ``make density``, which redid synthesis on a stamp that another check group's make had half written (``mv: cannot stat 'build/tcf_top/synth.stamp.new'``); each make now writes its stamps through a temporary file of its own (commit ``0bab915``)
     -
     -
     -
     -
     -
     -
     - :doc:`signoff-2.0`
   * - C8
     - ``ce666db``
     - top
     - the trial's rows beside the latches with a Metal4 obstruction west of x = 7.56 um, on F17's lane, to the final database: Metal4 step 15.5 points, farthest spare row 145 um, floorplan check passed
     - +0.203 (5.55 ns, extracted by the flow)
     - 0
     - +0.062
     - 34
     - 0
     -
     - :doc:`closure-2.0`
   * - CI10
     - ``ce666db``
     - lane, top
     - ``.ci/run`` from a clean clone, empty HOME, with the CI's own pinned thread counts, beside F18: passed in 18 minutes; the same lane GDS as F17 and the same top GDS as F18
     -
     -
     -
     -
     -
     -
     - :doc:`signoff-2.0`
   * - F18
     - ``ce666db``
     - lane, top, both ratings
     - release run with the spare rows beside the latches: lanes ``SIGNOFF PASS``; both tops ``SIGNOFF FAIL`` on ``electrical`` alone, fanout 10 at ``clkbuf_10_0_0_clk/X`` with five latch clock buffers on it; the project's checks beside the tops passed
     - +0.825, +0.125 (lanes), +0.838, +0.138 (tops)
     - 0
     - +0.079 (lanes), +0.053 (tops)
     -
     - 0 (all)
     -
     - :doc:`signoff-2.0`
   * - C9
     - ``76edfef``
     - top
     - the latches' clock buffers kept to the fanout limit (two merged, one climbed a level), on F17's lane, to the final database; the sign-off's ``electrical`` and ``slack`` checks of ``tcf_top_180mhz`` passed
     - +0.145 (5.55 ns, sign-off)
     - 0
     - +0.069
     -
     - 0
     -
     - :doc:`signoff-2.0`
   * - CI11
     - ``76edfef``
     - lane, top
     - ``.ci/run`` from a clean clone, empty HOME, beside F19: passed in 21 minutes
     -
     -
     -
     -
     -
     -
     - :doc:`signoff-2.0`
   * - F19
     - ``76edfef``
     - lane, top, both ratings
     - release run: lanes ``SIGNOFF PASS``; both tops ``SIGNOFF FAIL`` on ``clocks`` alone, clock slew 151.4 ps at ``scan_lockup_3/GATE_N`` at typ (at most 150)
     - +0.825, +0.125 (lanes)
     - 0
     - +0.079 (lanes)
     -
     - 0 (all)
     -
     - :doc:`signoff-2.0`
   * - C10
     - ``e5e5508``
     - top
     - latch clock chains at twice the width and spacing, on F17's lane: the sign-off's ``clocks``, ``electrical`` and ``slack`` checks of ``tcf_top_180mhz`` passed, latch clock slews 77 to 88 ps at typ
     - +0.145 (5.55 ns, sign-off)
     - 0
     - +0.065
     -
     - 0
     -
     - :doc:`signoff-2.0`
   * - CI12
     - ``e5e5508``
     - lane, top
     - ``.ci/run`` from a clean clone, empty HOME, beside the release run F20: passed
     -
     -
     -
     -
     -
     -
     - :doc:`signoff-2.0`
   * - F20
     - ``e5e5508``
     - lane, top, both ratings
     - release run of the layout with latch clock chains at twice the width and spacing: stopped with its session before a verdict, no report
     -
     -
     -
     -
     -
     -
     - :doc:`signoff-2.1`
   * - F21
     - ``c7d7f80``
     - lane, top, both ratings
     - release run of 2.1 (frame count on the corrected stream, ring writes refused at a core reset or BIST entry, part rows while clusters are open, route check): whole ``make signoff`` from a clean checkout beside the locked files, ``SIGNOFF PASS`` at all four levels, every project check passed
     - +0.943, +0.243 (lanes at 6.25 and 5.55 ns), +0.706, +0.006 (tops)
     - 0
     - +0.089 (lanes), +0.046 (tops)
     - 167 (lane), 18 (top)
     - 0 (all)
     - 0.550 (lanes), 0.837 (tops)
     - :doc:`signoff-2.1`
   * - H6
     - ``c7d7f80``
     - top
     - hand-off views of release 2.1 with the constraints of both ratings, their checks and planted cases, in F21's build: passed
     -
     -
     -
     -
     -
     -
     - :doc:`handoff-2.1`
   * - CI13
     - ``c7d7f80``
     - lane, top
     - ``.ci/run`` from a clean clone, empty HOME, beside H6: passed in 20 minutes, the route check and its cases included; GDS of both levels byte-identical to F21's
     -
     -
     -
     -
     - 0 (all)
     -
     - :doc:`signoff-2.1`
   * - F22
     - ``1b79b94``
     - lane, top, both ratings
     - release run of 2.2 (the top's TopMetal2 rails 8.5 um wide and 5 um apart, the wide-space check): whole ``make signoff`` from a clean checkout beside the locked files, ``SIGNOFF PASS`` at all four levels, every project check passed
     - +0.943, +0.243 (lanes at 6.25 and 5.55 ns), +0.884, +0.184 (tops)
     - 0
     - +0.089 (lanes), +0.053 (tops)
     - 167 (lane), 19 (top)
     - 0 (all)
     - 0.550 (lanes), 0.830 (tops)
     - :doc:`signoff-2.2`
   * - H7
     - ``1b79b94``
     - top
     - hand-off views of release 2.2 with the constraints of both ratings, their checks and planted cases, in F22's build: passed
     -
     -
     -
     -
     -
     -
     - :doc:`handoff-2.2`
   * - CI14
     - ``1b79b94``
     - lane, top
     - ``.ci/run`` from a clean clone, empty HOME, beside H7: passed in 16 minutes, the wide-space check and its case included; GDS of both levels byte-identical to F22's
     -
     -
     -
     -
     - 0 (all)
     -
     - :doc:`signoff-2.2`
