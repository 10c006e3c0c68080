Closure at 5.55 ns
==================

The runs after the baseline B1 (:doc:`baseline-2.0`) took one idea each, in
the order of the plan, and were judged at placement and after the clock
tree on the failing endpoints by class (``flow/report_paths.tcl``), at the
slow corner in every mode. Each run started from the stage that its change
touched.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane, tree
     - Top, placement
     - Top, tree
   * - B1
     - the flow of release 1.1 at 5.55 ns
     - -0.256 (macro read), -0.381 in ``bist``
     - -0.411 (macro read), packer admission -0.318
     - -0.315 (packer admission)
   * - C1
     - macros' planned advance as an ideal latency at placement (G3)
     - +0.072 in ``func`` (``bist`` not read)
     -
     -
   * - C2
     - setup and hold repaired in every mode; top lockup latches in rows
       beside ``u_lane0``'s scan inputs (G2)
     - -0.092 (macro read, advance 0.57 to 0.80 ns)
     - +0.289
     - +0.122, but 25 tree levels and 4.1 ns of insertion
   * - C3
     - macro buffers climb on until 0.7 ns ahead; lockup latches off the
       tree, each on the leaf of its flop
     - +0.031 in every mode
     - -0.421 (packer admission, 84 endpoints)
     - -0.601 (packer admission); lockup links -0.328
   * - C4
     - latch buffers climb until no later than their flops; packer room
       flags compared ahead of the grant (G1, RTL)
     -
     - -0.270 (release path from ``trailer_word``)
     - -0.340 (release path), -0.207 (flag to ``budget``)
   * - C5
     - the units' admission registers in the packer's fence (G1)
     -
     - -0.053
     - -0.319 (``rd_data``, late launch clock)
   * - C6
     - a climbing clock buffer moves beside the buffer whose net it joins
     - +0.072 in every mode
     - +0.050
     - -0.066 (``rd_data``, three endpoints); global routing overflowed
   * - C7
     - the units' request registers back over their lanes
     -
     - +0.206
     - +0.061; -0.059 at global route, routed with no violation

All figures are worst setup slack in ns at the slow corner with placement
estimates. C1 ran on the lane alone, from a copy of the flow that differs
from commit ``47b62ae`` only in how its procedures find the macros. C4 to
C7 ran with the packer's RTL change, which was committed after them.

Macro read path (G3)
--------------------

In B1 every read endpoint missed by the advance that the tree adds later,
352 in each lane and 128 at the top at -0.41 ns, and the placement's repair
worked on them in vain. With the advance of 0.7 ns carried as an ideal
latency on the macros' clock pins, placement shows none of them, and after
the tree the lane's macro reads pass once the advance is really built. The
tree first built 0.57 to 0.61 ns for four of the six lane macros (C2): the
procedure estimated 0.12 ns for the new buffer and its wire, which took up
to 0.37 ns. It now climbs on until the measured advance is reached or the
root, and builds 0.70 to 0.80 ns in the lane and 0.73 to 0.81 ns at the top
(C6).

Test modes
----------

B1 showed the slot datapaths' product adders and the tail sum failing in
``bist`` only, by up to 0.84 ns at placement, since the flow repaired setup
in ``func`` alone and the case analysis of ``func`` cuts some arcs of these
adders. The flow now repairs setup and hold over ``func``, ``shift`` and
``bist`` at once at each stage (``flow/modes.tcl``). At the lane's tree
``bist`` went from -1.047 to +0.066 ns.

The lane's placement stage still ends at -0.58 ns on the tail sum after its
last legalization, where the repair across the modes had reported +0.22 ns
in ``func``. The clock tree stage mends it (-0.663 to +0.072 ns), and the
cause was not traced further.

Lockup links (G2)
-----------------

The rows for the top's lockup latches stand west of ``u_lane0``, one row
of 24 sites at the height of each scan input, with a narrow TopMetal1 pair
over them. With the latches in the tree, the tree builder reached them over
the lanes and took the top's tree from 13 levels to 25 and its insertion
delay from 2.3 to 4.1 ns (C2). Off the tree and hung on the leaf of the flop
that feeds them, their 1.1 ns of wire opened them too late for the half
period into the lane: -0.328 ns (C3). Each latch buffer now climbs until
the latch is clocked no later than its flop. The links into ``u_lane0`` then
pass, and the flop-to-latch paths borrow time through the open latch.

Packer admission (G1)
---------------------

In B1 and C3 the admission failed at the top by 0.3 to 0.6 ns: a unit's
request crossed up to 3 mm to the packer, which compared the budget, granted
in lane order, counted the loss and added it into the budget within the
cycle. Two changes shortened it:

- RTL (C4): the room flags are registers. Each compares the budget with its
  gain against every amount plus every loss that a cycle can take, ahead
  of the grants, and the late loss only selects the answer, so no adder or
  compare follows the grants. Setup went from -0.601 to -0.340 ns at the
  tree.
- Floorplan (C5): each unit's registers that hold its request and take the
  grant joined the packer's fence, so the round trip stays inside one
  block. Placement went from -0.270 to -0.053 ns, and the paths left were
  the words that a closing cluster releases. The request registers drew
  the units' compare logic and its wide state into the fence after them,
  and in C6 global routing failed: 1,142 nets had to cross x = 1,656 um at
  the FIFO's east end, where the router counted 992 tracks. In C7 only the
  registers that take the grant joined the fence. The request then crosses
  once, and the grant, the budget and the released words stay inside the
  block: +0.206 ns at placement, +0.061 ns after the tree, and 16 places
  of overflow at the route stage's global route (12 at placement), which
  detailed routing cleared.

Clock tree
----------

With the latch buffers first placed at the leaves (C5), their input wires on
upper nets of the tree slowed 1,356 registers by about 0.3 ns, and the top's
skew grew to 0.45 ns at ``clk``, which the readout port paths lost. A
climbing buffer now stands beside the buffer whose input net it joins (C6).

After the closure
-----------------

The sign-off's timing checks on the layout of C7 (commit ``1cf44b5`` with
the packer's RTL) passed slack, parasitics, corners, electrical, SDC,
exceptions and constraints at both levels and both ratings, with lane
setup +0.825 ns at 6.25 ns and +0.125 ns at 5.55 ns and hold +0.071 ns.
The top's ``clocks`` check failed at both ratings on the lockup latches'
clock slew at typ, 174.6 ps at ``scan_lockup_7/GATE_N`` against 150 ps,
six pins over. Each latch's clock wire is now repeated every 500 um along
the north strip and driven down past the lane by a ``sg13g2_buf_16`` at the
strip's west end, and the check passed on the next layout (commit
``7e09fda``).

``make spare-check`` then failed in the lane: timing repair, now run over
every mode, had put a buffer in front of the spare flops on 72 inputs of
the 21 to 24 pin tie-low nets, which release 1.1 had kept as known items
over the fanout limit. The lane now shares each group's inputs among tie
cells of at most eight pins and keeps them from repair, as the top does
(commit ``b7e9f19``). The lane's second global route of that run counted 355
places of overflow, against 18 in its first, and detailed routing still
ended with no violation.


Spare rows beside the latches
-----------------------------

The sign-off run F17 left the nine lockup latch rows 287 um from a spare
group that holds each kind of cell, since a spare flop (12.96 um) does not
fit in their 11.52 um. A trial moved the core's west edge from 7.56 to
5.76 um, kept the TopMetal1 straps in their places on the die, and laid 37
rows of 28 sites from the lowest scan input of ``u_lane0`` to the highest,
nine of them for the latches. The route stage put a spare group there, the
spare check's farthest row at the top came to 144 um, the floorplan check
passed, and the sign-off's timing checks of ``tcf_top_180mhz`` passed on its
layout. Its CI run, CI8, failed ``make density``: Metal4 across an SRAM
edge of ``u_lane0`` stepped 21.3 points at x = 62.72 um, y = 1,190.6 um,
over the limit of 20, where F17 had 17.6 at worst. The release run of the
trial was stopped, and the change did not land.

Run C8 took the trial's floorplan again with one change, from a reading of
the Metal4 that CI8 measured. The outer window of the failing pair runs
from the die's west edge to the SRAM's edge at x = 62.72 um. In F17 the
strip between the die's edge and the first vertical wires, x = 0 to
5.5 um, held two columns of fill; the router takes the die's margin
outside the core for the long north-south wires beside the first lane, so
with the core's west edge at 5.76 um those wires moved 2 um west and the
strip held one column. Metal4 over x = 0 to 100 um fell from 35.1% in F17
to 32.9% in the trial, while the SRAM side of the pair stayed the same.
The top now keeps Metal4 wires out of x = 0 to 7.56 um, the other edges'
core margin, by a routing obstruction on Metal4 alone, which the fill
passes; the other layers stay open to the router there.

C8 is the top's flow of commit ``ce666db`` on F17's lane, to its final
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - F17
     - trial (CI8)
     - C8
   * - Metal4, worst step across an SRAM edge at the top
     - 17.6 points
     - 21.3 points (fails)
     - 15.5 points
   * - worst step on any layer at the top
     - 17.6 points
     - 21.3 points
     - 17.6 points (Metal2)
   * - farthest row from a spare group of each kind, top
     - 287 um
     - 144 um
     - 145 um
   * - top setup at slow, 5.55 ns, extracted by the flow
     - (sign-off +0.182 ns)
     - (sign-off passed)
     - +0.203 ns
   * - top hold at fast, extracted by the flow
     - (sign-off +0.061 ns)
     -
     - +0.062 ns
   * - floorplan check
     - 66 passed
     - 66 passed
     - 66 passed

The detailed route ended with no violation. The change went to the release
run F18 and the CI run CI10 (``runs/signoff-2.0.rst``).
