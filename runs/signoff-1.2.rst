Sign-off of release 1.2
=======================

Run F16 is the release run of 1.2: a whole ``make signoff`` at ten threads
of commit ``c055fe5``, from a clean checkout beside the locked files, so that
the sign-off's lock check ran, with an empty build folder. It took 129
minutes. It rebuilt release 1.1, whose lane and merged top GDS had run F15's
checksums (the ECO's start check), made the change, and ran the released
and the ECO levels side by side in pairs at five threads each, with the
project's layout checks of both releases beside the tops at four threads.
All four levels end ``SIGNOFF PASS``, and every check of the project's own
that ``make signoff`` runs passes. ``runs/signoff.csv`` holds the figures
that F16 recorded.

.. code-block:: text

   build/tcf_lane/final.gds: OK
   build/tcf_top/final.gds: OK
   eco: the lane's abstract equals that of release 1.1
   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS tcf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  frozen       7 of 7 items passed, 119 s
           note: nets_rerouted = 16, with no bound
   SIGNOFF PASS tcf_lane_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   record: PASS
   SIGNOFF PASS tcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tcf_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   record: PASS
   antenna: 0 markers in 31 rules, 0 within 1.1 times the limit   (both releases)
   offgrid: PASS   min-area: PASS   clock-sinks: PASS              (both releases)
   eco-checks: every check passed on the ECO design
   ir-grid: PASS, worst 0.483 % on the top's grid (at most 0.8)   (release 1.1)
   ir-grid: PASS, worst 0.480 % on the top's grid (at most 0.8)   (release 1.2)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (F16, as F15)
     - Release 1.2 (F16)
   * - lane setup at slow, hold at fast
     - +0.270 ns, +0.047 ns
     - +0.270 ns, +0.047 ns
   * - top setup at slow, hold at fast
     - +0.306 ns, +0.093 ns
     - +0.306 ns, +0.093 ns
   * - flat timing, worst setup and hold
     - +0.129 ns, +0.093 ns (FT4)
     - +0.129 ns, +0.093 ns (F16's ``eco-checks``)
   * - cells added, removed, moved, resized in the lane
     -
     - 0, 0, 0, 0
   * - nets rerouted in the lane (sign-off's count)
     -
     - 16 (15 routed again by the stage)
   * - DRC (sign-off, both levels), router violations
     - pass, 0
     - pass, 0
   * - worst density step
     - lane 16.6 (Metal5), top 18.6 (Metal2)
     - lane 16.8 (Metal5), top 18.6 (Metal2)
   * - static drop at the top (``VDD``), in the lane
     - 0.59%, 0.15%
     - 0.58%, 0.15%
   * - power at the workload, top with four lanes
     - 323.5 mW (lane 63.6 mW)
     - 321.6 mW (lane 63.2 mW)
   * - SHA-256 of the lane's GDS
     - ``40a7cd961cd79433f1884003bcdd58334b199209fecca86ea825e0dd65dbfa85``
     - ``cc0d38f40e3d05440037639613cce7719d178ebb073255962f644d737af12fc6``
   * - SHA-256 of the merged top GDS
     - ``a623d185696096d5f5325a1d97ffb9ad11b48998f3321add64b8ab48a7d19086``
     - ``3b66e5831c8ba18acf14e5501262f0e7871aa880a357000829657467a8df1692``

The lane's power at the workload fell by 0.44 mW with the change, mostly in
the SRAM macros (15.11 to 14.82 mW); the cause was not traced. The ECO
level's ``[frozen]`` table at the top starts from the released netlist
(``doc/release.rst``, Release 1.2, Open items).
