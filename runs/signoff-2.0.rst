Sign-off of release 2.0
=======================

Run F17 is the release run of 2.0: a whole ``make signoff`` at ten threads of
commit ``c85235a``, from a clean checkout beside the locked files, so that the
sign-off's lock check ran, with an empty build folder. It took 92 minutes. It synthesized and laid out
both levels at 5.55 ns, ran the lanes' two levels side by side at five
threads each, then the tops' two levels the same way with the project's
layout and simulation checks beside them at four threads, and the drop check
of the grid at both ratings after them. All four levels end ``SIGNOFF PASS``,
and every check of the project's own that ``make signoff`` runs passes.
``runs/signoff.csv`` holds the figures that F17 recorded, and no longer the
rows of the ECO levels of release 1.2, which F16 recorded
(``runs/signoff-1.2.rst``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   SIGNOFF PASS tcf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tcf_lane_180mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   record: PASS
   SIGNOFF PASS tcf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tcf_top_180mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
   antenna: 0 markers in 31 rules, 0 within 1.1 times the limit
   offgrid: PASS   min-area: PASS   clock-sinks: PASS (both levels)
   density: PASS, 7 checks   density: PASS, 14 checks
   flat-timing: every mode, corner and period passed
   SCAN SHIFT PASS (both levels)   xcheck: rtl passed   xcheck: netlist passed
   66 passed, 0 failed (floorplan check)
   spare map: PASS, every spare input of tcf_lane is driven directly by a tie cell of at most 8 pins
   spare map: PASS, every spare input of tcf_top is driven directly by a tie cell of at most 8 pins
   ir-grid: PASS, worst 0.478 % on the top's grid (at most 0.8)   (tcf_top)
   ir-grid: PASS, worst 0.526 % on the top's grid (at most 0.8)   (tcf_top_180mhz)

.. list-table::
   :header-rows: 1

   * - Figure
     - 160 MHz (``tcf_lane``, ``tcf_top``)
     - 180 MHz grade (``tcf_lane_180mhz``, ``tcf_top_180mhz``)
   * - core period, goal
     - 6.25 ns
     - 5.55 ns, goal ``period_ns`` at most 5.55 met
   * - lane setup at slow, hold at fast, every mode
     - +0.825 ns, +0.079 ns
     - +0.125 ns, +0.079 ns
   * - top setup at slow, hold at fast, every mode
     - +0.833 ns, +0.061 ns
     - +0.182 ns, +0.061 ns
   * - flat timing, worst setup at slow and hold at fast
     - +0.867 ns, +0.077 ns
     - +0.196 ns, +0.077 ns
   * - power at the workload (top, each lane at its own run)
     - 324.9 mW, lane 63.8 mW
     - 358.3 mW, lane 70.1 mW
   * - static drop, sign-off (lane, top)
     - 0.150%, 0.588% (7.05 mV)
     - 0.169%, 0.646% (7.75 mV)
   * - drop on the top's grid with the lanes' current on their pins
     - 0.478%, 0.614% with a lane's own
     - 0.526%, 0.679% with a lane's own
   * - testbench workload
     - 4.0 samples per cycle, no drop, FIFO high-water mark 10 rows
     - the same at 5.55 ns
   * - coverage, lines and branches (top; lane)
     - 98.8%, 98.2%; 99.5%, 98.3%
     - the same
   * - mutants caught (top; lane)
     - 29 of 30 and 20 of 20; 29 of 30 and 18 of 20
     - the same draws

The layout is the same at both ratings: 4,074 x 2,037 um (8,298,738 um2),
lanes of 870 x 1,680 um, 121,084 logic cells over all levels and
48,576 placed cells at the top and 28,662 in each lane (163,224 placed in
all), DRC and LVS clean at both levels with no router violation, the
merged top GDS ``a3b39e43...38e7`` and the lane GDS ``c35f1ec3...aaaa``.
CI (run CI7) and the build of run H4 wrote the same two GDS files byte for
byte. The macros run 0.733 to 0.800 ns ahead of their registers at slow and
0.305 to 0.331 ns at fast. The worst density step is 17.6 points (Metal2
and Metal4 at SRAM edges).

The sign-off's mutant draw at the top leaves one survivor on new lines,
survivor 21: bit 8 of the packer's gained budget stuck at 0 in the room
flags' compares. The testbench never brings the budget into the range where
that bit decides, and the sign-off runs its mutants without assertions.
``make packer-bench`` sweeps the budget through its whole range and fails on
that mutant (``doc/testbench.rst``, Packer unit bench). The lane's draw keeps
its three survivors of release 1.1 (9, 93 and 100).

A first attempt of this run, F17a on commit ``754032a``, stopped when a log of the
packer bench's planted copy, in another build folder on the same
disk, filled it: the lanes'
parasitics check failed with ``openroad exited with 1: no output``. The
bench now caps its logs at 20 MB, and F17 started again from an empty
build folder.


Spare rows beside the latches: runs F18 and F19
-----------------------------------------------

F17 left the top's lockup latch rows 287 um from a spare group of each
kind. Commit ``ce666db`` laid rows for a spare group beside them, with a
Metal4 obstruction west of x = 7.56 um that keeps the Metal4 density step
at the lane's SRAM edges within the limit (``runs/closure-2.0.rst``, Spare
rows beside the latches).

Before it, the project's CI on the records of F17 (run CI9, commit
``a280d87``) failed after 16 minutes in ``make density``: CI's four check
groups are four makes on one build folder, each rewrote the synthesis
stamps through the same temporary file, and one make compared another's
half-written stamp, took the inputs for changed and redid synthesis, which
then failed on ``mv: cannot stat 'build/tcf_top/synth.stamp.new'``. Each
make now writes its stamps and generated files through a temporary file of
its own (commit ``0bab915``).

Run F18, a whole ``make signoff`` at ten threads of commit ``ce666db`` from
a clean checkout beside the locked files with an empty build folder, took
87 minutes and did not sign off:

.. code-block:: text

   SIGNOFF PASS tcf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tcf_lane_180mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   19 of 28 items passed, 1437 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_10_0_0_clk/X 10 (at most 8)
   SIGNOFF FAIL tcf_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL tcf_top_180mhz (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The nine failing items at each top are the same pin in every mode and
corner. The clock stage had moved five of the latches' clock buffers, each
climbing from the leaf of the flop that feeds its latch, onto the same net
of the tree, which already drove five of the tree's buffers. Every other
check passed at both tops (top setup +0.838 ns at 6.25 ns and +0.138 ns at
5.55 ns, hold +0.053 ns), and so did the project's checks that ran beside
them: the stricter antenna deck (0 markers), off-grid, minimum area, clock
sinks, the density maps (worst step 17.6 points, Metal4 15.5), flat timing
at both periods, scan shift, the four-state check, the floorplan check (66
passed) and the spare check, whose farthest row at the top is 145 um. The
drop check of the grid did not run, since ``make signoff`` stops after a
failed level. The lane's GDS was F17's byte for byte.

CI10, ``.ci/run`` of ``ce666db`` from a clean clone with an empty HOME beside
F18, passed in 18 minutes and wrote F18's two GDS files byte for byte. A
first start of it with the whole environment emptied, not HOME alone,
stopped at synthesis without the kit's path and was started again.

The clock stage now keeps the latches' clock buffers to the fanout limit of
eight (commit ``76edfef``, ``doc/floorplan.rst``, Lockup latches). Run C9,
the top's flow of that commit on F17's lane, merged the chains of
``scan_lockup_0`` and ``scan_lockup_1`` into the buffer of
``scan_lockup_2``, which then climbed a level, so that every latch is
clocked 0.05 to 0.28 ns ahead of its flop; the sign-off's ``electrical``
and ``slack`` checks of ``tcf_top_180mhz`` on that layout passed (28 of 28
and 72 of 72 items, setup +0.145 ns, hold +0.069 ns).

Run F19, a whole ``make signoff`` of commit ``76edfef`` at ten threads from
a clean checkout beside the locked files with an empty build folder, took
93 minutes. Both lanes passed again (28 and 29 checks) and the fanout
limit held, but both tops failed one check:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 727 s
   FAIL  clocks       21 of 24 items passed, 1304 s
           fail slew/func/typ_1p20V_25C: 151.44 ps (at most 150), scan_lockup_3/GATE_N; 1 of 7211 pins over
   SIGNOFF FAIL tcf_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL tcf_top_180mhz (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The three failing items are the same pin in each mode at typ. The latch's
clock drop from the north strip runs about 1,100 um past ``u_lane0`` on
Metal4 with no row for a repeater; at typ it gave 151.4 ps at
``scan_lockup_3`` and 144.2 ps at ``scan_lockup_7``, where F18, with
nearly the same wire lengths, gave 79 and 80 ps. The cause of that
difference was not traced. The project's checks beside the tops passed as
in F18.

Each latch's clock chain is now routed at twice the width and spacing of
the layers (commit ``e5e5508``, rule ``LATCH_CLOCK``). Run C10, the top's
flow of that commit on F17's lane, routed with no violation, and the
sign-off's ``clocks``, ``electrical`` and ``slack`` checks of
``tcf_top_180mhz`` passed on it (24 of 24, 28 of 28 and 72 of 72 items;
latch clock slews 77 to 88 ps at typ, setup +0.145 ns, hold +0.065 ns).
CI11, ``.ci/run`` of ``76edfef`` from a clean clone with an empty HOME,
passed in 21 minutes beside F19.

CI12, ``.ci/run`` of ``e5e5508`` from a clean clone with an empty HOME,
passed beside the release run F20. F20 was started at the end of this work
and has no result here. Until a whole run passes, the
layout of ``main`` is not signed off; release 2.0 stands as signed off by
F17 on commit ``c85235a``.
