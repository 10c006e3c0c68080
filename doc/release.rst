Release notes
=============

Release 2.2
-----------

Release 2.2 is release 2.1 with the top's TopMetal2 rails laid again, so
that the merged GDS keeps the kit's rule TM2.bR. The RTL is release 2.1's,
frozen at ``c7d7f80``, and the lane is release 2.1's, byte for byte. The
outline, pins, keep-out, supply taps, registers and ratings are those of
release 2.1. The design inputs of the release are those of commit
``1b79b94``, and every figure here comes from its release run F22, a whole
``make signoff`` of that commit from a clean checkout beside the locked
files, with an empty build folder (``runs/signoff-2.2.rst``).

What changed
~~~~~~~~~~~~

- The two TopMetal2 rails along each edge of the top were 10 um wide and
  2 um apart over the whole core width. The kit's rule TM2.bR asks 5.0 um
  beside a TopMetal2 line wider than 5.0 um over a parallel run of more
  than 50.0 um, so the merged GDS broke it twice, in the gap of each edge,
  centred at (2035.92, 13.56) and (2035.92, 2010.08). The rails are now
  8.5 um wide and 5 um apart in the same 22 um band (``doc/floorplan.rst``,
  Top power grid); the edge straps and the taps did not move.
- The sign-off's DRC of the top does not run TM2.bR. ``make wide-space``
  runs it on the merged GDS with the lanes drawn, fails on any gap and on a
  missing file, cell or layer, and is part of ``make signoff`` and CI; its
  case (``make wide-space-cases``) must be rejected for exactly its two
  breaking pairs.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Core period
     - Verdict of run F22
     - Setup at slow, hold at fast
   * - ``tcf_lane``
     - 6.25 ns
     - ``SIGNOFF PASS``, 28 checks, the lock check included
     - +0.943 ns, +0.089 ns
   * - ``tcf_lane_180mhz``
     - 5.55 ns
     - ``SIGNOFF PASS``, 29 checks, the goal ``period_ns`` at most 5.55
       included
     - +0.243 ns, +0.089 ns
   * - ``tcf_top``
     - 6.25 ns
     - ``SIGNOFF PASS``, 30 checks, the levels check on ``tcf_lane``
     - +0.884 ns, +0.053 ns
   * - ``tcf_top_180mhz``
     - 5.55 ns
     - ``SIGNOFF PASS``, 30 checks, the goal and the levels check on
       ``tcf_lane_180mhz``
     - +0.184 ns, +0.053 ns

The project's own checks of the same build all passed at both ratings: the
route check, flat timing (+0.875 and +0.175 ns setup, +0.058 ns hold), the
drop check of the top's grid at each rating's power (0.471% and 0.517%),
scan shift through every chain, the four-state check, the density maps
(worst step 17.2 points), the stricter antenna deck (no marker), off-grid,
minimum-area and wide-space on the merged GDS, clock buffers without
sinks, and the floorplan and spare checks. The power at the workload is
318.9 mW at 160 MHz and 351.7 mW at 180 MHz. The merged top GDS is
``258cfd89...2cfc`` and the lane's ``4e462bdd...166a``. The hand-off views
of the same build passed their checks in run H7 (``runs/handoff-2.2.rst``).

Open items
~~~~~~~~~~

``signoff/pending`` holds no row. The open items of release 2.1 stand,
with F22's figures where they give one (the top's second global route
counts 19 places of overflow, and its hold is +0.053 ns), except the top's
setup at 5.55 ns, now +0.184 ns. In run F22 the lane's
mutant 93 counts as a survivor at 6.25 ns, where the sign-off's proof of
its equivalence ended at its CPU limit, and as equivalent at 5.55 ns
(``runs/signoff-2.2.rst``).

Release 2.1
-----------

Release 2.1 is release 2.0 with three repairs of the RTL, laid out again at
both ratings. The outline, pins, keep-out, supply taps, registers and
ratings are those of release 2.0. The design inputs of the release are those
of commit ``c7d7f80``, and every figure here comes from its release run F21,
a whole ``make signoff`` of that commit from a clean checkout beside the
locked files, with an empty build folder (``runs/signoff-2.1.rst``). The RTL
is frozen again at that commit.

What changed
~~~~~~~~~~~~

- The frame number is counted where a frame's channel-0 sample leaves the
  lane on the corrected stream, as the top counts it. ``FRAME``, the record
  frame numbers and the trailer frame numbers agree after any number of
  clears of ``run``. What a clear of ``run`` drops, samples and fits, is
  given in ``doc/specification.rst``, Sequencing.
- A ring write that reaches its node after the node's core has entered
  reset or BIST is refused and sets ``RING_STATUS[1]``, at the top's node
  and at every lane's (``doc/interface.rst``, Register ring). In release
  2.0 such a write was lost without a flag.
- The packer writes a part row after its timeout whether or not a cluster
  is open, so the words of closed clusters and the records leave after a
  stop while a stopped lane's cluster stays open (``doc/specification.rst``,
  Packing and admission). In release 2.0 they waited until the lanes ran
  again.
- The top has a spare group beside its lockup latches, and every row of the
  top is within 143 um of a group. A Metal4 obstruction along the west edge
  keeps the density steps within limit, the latches' clock buffers keep to
  the fanout limit and their clock chains are routed at twice the width
  and spacing (``doc/floorplan.rst``).
- CI fails on router violations, antenna violations after detailed routing,
  unrouted nets and open supplies that ``signoff/pending`` does not list
  (``doc/routing.rst``, Route check).

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Core period
     - Verdict of run F21
     - Setup at slow, hold at fast
   * - ``tcf_lane``
     - 6.25 ns
     - ``SIGNOFF PASS``, 28 checks, the lock check included
     - +0.943 ns, +0.089 ns
   * - ``tcf_lane_180mhz``
     - 5.55 ns
     - ``SIGNOFF PASS``, 29 checks, the goal ``period_ns`` at most 5.55
       included
     - +0.243 ns, +0.089 ns
   * - ``tcf_top``
     - 6.25 ns
     - ``SIGNOFF PASS``, 30 checks, the levels check on ``tcf_lane``
     - +0.706 ns, +0.046 ns
   * - ``tcf_top_180mhz``
     - 5.55 ns
     - ``SIGNOFF PASS``, 30 checks, the goal and the levels check on
       ``tcf_lane_180mhz``
     - +0.006 ns, +0.046 ns

The project's own checks of the same build all passed at both ratings: the
route check, flat timing (+0.769 and +0.069 ns setup, +0.058 ns hold), the
drop check of the top's grid at each rating's power (0.469% and 0.516%),
scan shift through every chain, the four-state check, the density maps
(worst step 17.2 points), the stricter antenna deck (no marker), off-grid
and minimum-area on the merged GDS, clock buffers without sinks, and the
floorplan and spare checks. The power at the workload is 319.4 mW at 160
MHz and 352.1 mW at 180 MHz. The merged top GDS is ``d42c0e53...8230`` and
the lane's ``4e462bdd...166a``.

Open items
~~~~~~~~~~

``signoff/pending`` holds no row. Weaknesses that no sign-off row holds:

- The top's setup at 5.55 ns is +0.006 ns after extraction, the thinnest
  margin of the release.
- The sign-off's mutant that drops bit 8 of the packer's gained budget from
  the room flags' compares survives the testbench, which never brings the
  budget into the range where that bit decides. The project's packer bench
  catches it.
- A ring write that reaches its node in the ring cycle before its core
  enters reset or BIST can set ``RING_STATUS[1]`` although it was taken,
  and a template write that reached its node shortly before a core reset
  can be lost without a flag (``doc/integration.rst``, Resets).
- The deadline of 150 cycles for the words after a stop is checked by the
  ``admission`` run for its own traffic; the specification gives no bound
  while the FIFO is full or records are queued.
- Global routing after repair counts 167 places of overflow in the lane
  and 18 at the top; detailed routing ends with no violation. Hold is not
  repaired on extracted parasitics after routing.
- ``make bench`` builds one large C++ file at ``-O1`` and takes most of an
  hour; the sign-off's bench check does not use it. ``make lint`` fails in
  its synthesis rules on the testbench's SRAM models, as before.
- No capture mode is constrained and no test patterns exist; the design
  has about 163,000 placed cells against the plan's 124,000.

Release 2.0
-----------

Release 2.0 is release 1.2's function laid out again, so that one RTL, one
layout and one set of views serve two ratings: the specification's 160 MHz
(``clk`` at 6.25 ns) and a 180 MHz grade (``clk`` at 5.55 ns) for an analog
section that samples at 22.5 MSps. No other target moves. The outline,
pins, keep-out and supply taps are those of release 1.1.

The design inputs of the release are those of commit ``c85235a``, and every
figure here comes from its release run F17, a whole ``make signoff`` of that
commit from a clean checkout beside the locked files, with an empty build
folder (``runs/signoff-2.0.rst``). The RTL is frozen again at that commit.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Core period
     - Verdict of run F17
     - Setup at slow, hold at fast
   * - ``tcf_lane``
     - 6.25 ns
     - ``SIGNOFF PASS``, 28 checks, the lock check included
     - +0.825 ns, +0.079 ns
   * - ``tcf_lane_180mhz``
     - 5.55 ns
     - ``SIGNOFF PASS``, 29 checks, the goal ``period_ns`` at most 5.55
       included
     - +0.125 ns, +0.079 ns
   * - ``tcf_top``
     - 6.25 ns
     - ``SIGNOFF PASS``, 30 checks, the levels check on ``tcf_lane``
     - +0.833 ns, +0.061 ns
   * - ``tcf_top_180mhz``
     - 5.55 ns
     - ``SIGNOFF PASS``, 30 checks, the goal and the levels check on
       ``tcf_lane_180mhz``
     - +0.182 ns, +0.061 ns

The project's own checks of the same build all passed at both ratings: flat
timing (+0.867 and +0.196 ns setup, +0.077 ns hold), the drop check of the
top's grid at each rating's power (0.478% and 0.526%), scan shift through
every chain, the four-state check, the density maps (worst step 17.6
points), the stricter antenna deck (no marker), off-grid and minimum-area
on the merged GDS, clock buffers without sinks, and the floorplan and spare
checks. The power at the workload is 324.9 mW at 160 MHz and 358.3 mW at
180 MHz. The merged top GDS is ``a3b39e43...38e7`` and the lane's
``c35f1ec3...aaaa``. CI (``.ci/run``) took 19 minutes beside the release
run, at its own pinned thread counts.

Open items
~~~~~~~~~~

``signoff/pending`` holds no row. Weaknesses that no sign-off row holds:

- The nine rows that hold the top's lockup latches west of ``u_lane0``
  have room for their latch and tie cell only, and no spare group can
  stand in them. The spare check reports the top's farthest row at 287 um
  from a group that holds each kind of cell, over the specification's
  150 um, and does not fail on it. Measured from the spare cells' own
  places (a query of F17's top, not a project check), the latch rows are
  590 to 650 um from a spare of each kind, and every other row of the top
  is within 152 um (143.6 um for every kind but ``sg13g2_mux2_1``, 151.2
  um for it). The lane's farthest row is 144 um. A spare flop
  (``sg13g2_dfrbpq_1``, 12.96 um) does not fit in the 11.52 um of row
  between the core's edge and the lane. Run CI8 tried rows of 28 sites
  there, with the core's west edge 1.8 um nearer the die's edge and the
  TopMetal1 straps in their places: a spare group stood beside the latches
  and the top's farthest row came to 144 um, with setup at 5.55 ns still
  met after extraction, but ``make density`` then found a Metal4 step of
  21.3 points at an SRAM edge of ``u_lane0`` (x = 62.72 um, y = 1,190.6 um),
  over the limit of 20. Later commits add a Metal4 obstruction west of
  x = 7.56 um (worst Metal4 step 15.5 points), keep the latches' clock
  buffers to the fanout limit and route their clock chains at twice the
  width and spacing. Release runs F18 and F19 of the first two failed the
  tops (fanout 10 on one latch clock net; clock slew 151.4 ps at one latch
  at typ), with both lanes and every project check passing; the head,
  commit ``e5e5508``, passed the sign-off's clocks, electrical and slack
  checks on its top layout (run C10). Release 2.1 signs off that layout
  (run F21).
- The sign-off's mutant that drops bit 8 of the packer's gained budget from
  the room flags' compares survives the locked testbench; the project's
  packer bench catches it.
- The lane's placement stage ends at -0.58 ns on the tail sum, which its
  clock tree stage mends; the cause was not traced.
- Global routing after repair counts 355 places of overflow in the lane
  and 38 at the top; detailed routing ends with no violation.
- Hold is not repaired on extracted parasitics after routing.
- ``make bench`` builds one large C++ file and took about 50 minutes; the
  sign-off's bench check does not use it. ``make lint`` fails in its
  synthesis rules on the testbench's SRAM models, as before.
- No capture mode is constrained and no test patterns exist; the design
  has about 163,000 placed cells against the plan's 124,000.

What changed
~~~~~~~~~~~~

- ECO 1 is part of the sources: its patches to ``rtl/``, ``model/`` and
  ``tb/`` were applied as they stood, so the testbench is release 1.2's.
  The ECO stage and its configurations left the sources, and release 1.2
  rebuilds from commit ``d08bea1`` (below).
- One variable, ``CORE_PERIOD_NS``, gives the constraints their core
  period. Synthesis and layout are built at 5.55 ns, and four sign-off
  levels judge the one layout: ``tcf_lane`` and ``tcf_top`` at 6.25 ns,
  ``tcf_lane_180mhz`` and ``tcf_top_180mhz`` at 5.55 ns with the goal
  ``period_ns`` at most 5.55 (``doc/timing.rst``).
- The packer's room flags are registers, compared ahead of the grants for
  every loss that a cycle can take, so a grant is one flag select deep
  (``doc/specification.rst``, Packing and admission). Behaviour at the
  ports is unchanged; assertions hold each flag to its compare, and
  ``make packer-bench`` sweeps the budget through its whole range.
- Layout (``runs/closure-2.0.rst``): the macros' planned clock advance of
  0.7 ns stands as an ideal latency at placement and is built at the tree
  (0.70 to 0.81 ns); setup and hold are repaired in every mode at both
  levels; the top's lockup latches stand in rows of their own beside
  ``u_lane0``'s scan inputs, off the clock tree, with repeated clock wires;
  the zero-suppress units' registers that take the grant stand in the
  packer's fence; the lane's spare tie nets hold at most eight pins.
- Checks: the testbench at both periods, flat timing and the drop check of
  the grid at both ratings, hand-off constraints of each rating, the
  floorplan check of the admission registers, the spare check without a
  released list, and CI runs its function checks beside the layout and its
  routed checks in four groups.

Release 1.2 from its commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 rebuilds from commit ``d08bea1``, the last commit that holds the
ECO stage, with a whole ``make signoff`` there from an empty build folder:

.. code-block:: text

   git checkout d08bea1
   make signoff THREADS=10

That run rebuilds release 1.1, checks its GDS checksums against run F15,
makes the change and signs off ``tcf_lane``, ``tcf_top``, ``tcf_lane_eco1``
and ``tcf_top_eco1``, as run F16 did (129 minutes at ten threads).

Release 1.2
-----------

Komarom-TCF 1.2 is release 1.1 with one more register bit in each lane:
``STATUS[4]``, ``slot_overflow``, a sticky flag that an overflow sets and a
``STATUS`` write clears (``doc/interface.rst``, Lane registers). The bit was
added as a metal-only change of the lane's routed, filled database of
release 1.1, through five of the lane's spare cells (``doc/eco.rst``). No
cell was added, removed, moved or resized, the lane's abstract is that of
release 1.1 byte for byte, and the top's own database is that of release
1.1 as it is. The frozen RTL, testbench and model of release 1.1 stay in
``rtl/``, ``tb/`` and ``model/``; the change to each is a patch under
``eco/``.

The design inputs of the release are those of commit ``c055fe5``, and every
figure here comes from its release run F16, a whole ``make signoff`` of that
commit from a clean checkout beside the locked files, with an empty build
folder (``runs/signoff-1.2.rst``). The run rebuilt release 1.1 with run
F15's GDS checksums before the change started, and signed off all four
levels.

What changed
~~~~~~~~~~~~

- ``STATUS[4]`` of the lane, from the OR of the eight overflow counters'
  increments, ahead of the record queue and of the counters' saturation.
  The reference model and the testbench compare it in every run
  (``doc/testbench.rst``, Release 1.2).
- The ECO stage (``flow/eco1/lane.tcl``): it refuses to start unless the
  rebuilt release 1.1 has F15's checksums, finds its nets and spares by
  query, routes again only the 15 nets whose pins changed, and redoes the
  fill only around the change. Its record is ``runs/eco1.rst``.
- Sign-off configurations of the ECO levels, ``tcf_lane_eco1`` and
  ``tcf_top_eco1``, with the same locked limits and a ``[frozen]`` table
  each. ``make signoff`` runs the released and the ECO levels side by side
  in pairs, and the project's layout checks of both beside the tops.
- The project's checks on the ECO design: ``make eco-checks``, and in CI the
  ECO stage, the function checks of the ECO levels with their mutants and
  coverage, and the equivalence of the ECO netlist with the patched RTL.
- Hand-off views of the ECO design (``make eco-handoff``, run H3), whose
  spare map marks the used spares.
- Findings of the review of release 1.1, with no change to its layout: the
  top's wire length by net class (run W1, ``runs/wirelength-1.1.rst``: the
  links from three zero-suppress units to the packer and from the packer to
  the readout logic grew from 0.09 to 0.79 m, since the packer block moved
  east of the FIFO); the top's bad floorplan case now fails only on its
  planted faults; and the checks read the fanout limit from the kit's
  Liberty and the FIFO gap and row height from the flow's settings.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of run F16
     - Checks
   * - ``tcf_lane``
     - ``SIGNOFF PASS``
     - 28 passed, the lock check included
   * - ``tcf_lane_eco1``
     - ``SIGNOFF PASS``
     - 30 passed, the lock check, frozen (no cell added, removed, moved or
       resized, 16 nets rerouted) and the goals included
   * - ``tcf_top``
     - ``SIGNOFF PASS``
     - 30 passed, the lock check and the levels check included
   * - ``tcf_top_eco1``
     - ``SIGNOFF PASS``
     - 31 passed, the lock check, frozen, the goals and the levels check on
       ``tcf_lane_eco1``'s run of the same build included

The project's own checks of the same build all passed on both releases:
the stricter antenna deck (no marker), the grid, minimum-area and drop
checks of the merged GDS and grid, clock buffers without sinks, and on the
ECO design also density, flat timing, scan shift, the floorplan and spare
checks, equivalence, the gate-level runs and the four-state check
(``runs/signoff-1.2.rst``).

The figures of both releases are in ``runs/signoff-1.2.rst``. Timing at
both levels, flat timing, DRC and the top's outline are those of release
1.1. The lane's GDS is ``cc0d38f4...12fc6`` and the merged top GDS
``3b66e583...1692``.

Open items
~~~~~~~~~~

``signoff/pending`` holds no row. Weaknesses that no sign-off row holds:

- The sign-off refuses a ``[frozen]`` start layout that equals the final
  one (``frozen.start is the final layout itself``), and the top's layout is
  exactly that of release 1.1. The top's table therefore starts from the
  released netlist and judges ports, netlist, clock tree and logic, with no
  cell added, removed or resized. Its placement, wires, pins and outline
  rest on the ECO's start check, which holds the top's merged GDS of
  release 1.1, streamed from the same DEF, to F15's checksum, and
  ``cells_moved`` and ``nets_rerouted`` are not measured at the top.
- The design check allows twelve testbench runs and release 1.1 uses all
  twelve, so the flag's cases are steps inside the existing runs, and the
  two meeting cases of ``doc/interface.rst`` are checked by assertions in
  the patched RTL, not by directed runs.
- None of the sign-off's drawn mutants falls on the new lines. Hand-made
  mutants of the new logic were run (``runs/eco1-function.rst``): every one
  is caught but "a core reset no longer clears the flag", which no port can
  show, because the core reset also raises the hold that clears it.
- The flag's flop is in no scan chain, so no scan test reaches it or its
  four gates.
- ``make eco-bench`` and ``make eco-bench-release``, the patched testbench in
  Verilator outside the sign-off, were not run to their end; the sign-off's
  bench check runs the patched testbench in Verilator, and the release 1.1
  RTL ran the patched testbench in the four-state simulator.
- CI took 47 minutes at four threads with a release run beside it, over the
  aim of about 30 minutes; the mutants of both releases' top runs take most
  of it.
- The items of release 1.1 hold for release 1.2 too.

Hand-off views
~~~~~~~~~~~~~~

``make eco-handoff`` built the views of release 1.2 (run H3,
``runs/handoff-1.2.rst``), and its checks and planted cases passed. The
outline, pins, abstract and taps are those of release 1.1.


Release 1.1
-----------

Komarom-TCF 1.1 is release 1.0 on a smaller top outline: 4,074 x 2,037 um
(8,298,738 um2) in place of 4,400 x 2,200 um (9,680,000 um2), with both
levels signed off again. The RTL (commit ``7e33b2d``), the testbench, the
four lanes and the 26 macros are those of release 1.0, and the lane is not
implemented again. The design inputs of the release are those of commit
``761c7c4``, and every figure here comes from its release run F15, a whole
``make signoff`` of that commit from a clean checkout beside the locked
files, with an empty build folder (``runs/signoff-1.1.rst``). Release 1.0
rebuilds from commit ``5bb6409``.

What changed
~~~~~~~~~~~~

- The top's outline, derived in ``doc/floorplan.rst`` (Top outline) and
  chosen from the candidates of ``runs/floorplan-1.1.rst``: the readout FIFO
  macros in the north-west corner over the first two lanes, the FIFO's logic
  and the readout port in the band under them, and the packer with the ring
  ends and the BIST controller in one block east of the FIFO that reaches
  down the top of the east column. The keep-out moved with the south-east
  corner to x = 3,774 to 4,074 um.
- The north pins: readout pins east of the FIFO, ``clk`` and ``rst_n`` over
  the middle of the lane row, ring and test pins at the east end. The ADC
  pins did not move.
- The supply taps moved to a sixth, a half and five sixths of the new width,
  and the north taps with the FIFO's south edge (``doc/integration.rst``,
  Supply).
- The spare cells of the top sit on tie cells of at most eight pins, kept
  from repair, so that each spare input is driven by its tie cell. The spare
  check (``make spare-check``) rejects a buffered tie net.
- The top repairs hold in every mode at the fast corner
  (``runs/hold-modes.rst``).
- The flow's wire estimates at the top use the extraction's capacitance on
  Metal3 and Metal5, and wires over 800 um get repeaters at global routing.
- ``make signoff`` checks the commands and Python modules that it needs
  before its first stage.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of run F15
     - Checks
   * - ``tcf_lane``
     - ``SIGNOFF PASS``
     - 28 passed, the lock check included; frozen, rebuilt, levels, goals,
       faults and record not applicable
   * - ``tcf_top``
     - ``SIGNOFF PASS``
     - 30 passed, the lock check, the levels check on the lane's run of the
       same build and both outline goals included; frozen, rebuilt, faults
       and record not applicable

The project's own checks of the same build, run by ``make signoff`` after the
sign-off runs, all passed in F15: the stricter antenna deck (no marker in 31 rules, none
within 1.1 times a limit), the grid check outside the kit's SRAM cells, the
minimum-area check of the merged GDS with the lanes drawn, the drop check of
the top's grid (0.48%, 0.62% with the lane's own drop) and the count of
clock buffers without sinks (none at either level).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (F14)
     - Release 1.1 (F15)
   * - die
     - 4,400 x 2,200 um, 9,680,000 um2
     - 4,074 x 2,037 um, 8,298,738 um2
   * - setup at slow, top
     - +0.241 ns
     - +0.306 ns
   * - hold at fast, top
     - +0.050 ns
     - +0.093 ns
   * - flat timing, worst setup and hold
     - +0.295 ns, +0.025 ns (FT3)
     - +0.129 ns, +0.093 ns (FT4)
   * - static drop at the top
     - 0.65% (``VDD``)
     - 0.59% (``VDD``)
   * - power at the workload
     - 324.7 mW
     - 323.5 mW
   * - placed cells, top and four lanes
     - 159,796
     - 162,147
   * - SHA-256 of the lane's GDS
     - ``40a7cd961cd79433f1884003bcdd58334b199209fecca86ea825e0dd65dbfa85``
     - the same
   * - SHA-256 of the merged top GDS
     - begins ``5c74a26e687881ab``
     - ``a623d185696096d5f5325a1d97ffb9ad11b48998f3321add64b8ab48a7d19086``

The lane's GDS checksum of release 1.0 was taken from a rebuild of commit
``8d6e90e``, whose lane inputs are those of ``5bb6409``, and the merged top
GDS of that rebuild matched run F14's checksum. CI at four threads and a
build at eight gave the same top GDS as F15 at ten.

Open items
~~~~~~~~~~

``signoff/pending`` holds no row. Weaknesses that no sign-off row holds:

- The candidates were judged by a global route free of overflow at
  placement and after the routing stage's repairs. The release layout keeps
  four overflows of one track each at the routing stage (release 1.0 had
  eight), and the detailed route ends with no violation.
- The released lane keeps its spare tie-low nets, 19 nets of 24 pins each,
  over the cells' fanout limit of eight, which the sign-off passed. The
  spare check lists them as known items of the released
  lane and fails on any other finding.
- The lane's hold in ``shift`` stays at +0.047 ns as released, and hold is
  not repaired on extracted parasitics after detailed routing.
- The release outline, 8,298,738 um2, sits 1,262 um2 under the goal of
  8,300,000 um2. One step smaller, 4,060 x 2,030 um, overflowed in 21 places
  at the mouth of the band under the FIFO (run T18).
- The items of release 1.0 below that concern the mutants, the RTL check's
  random points, the cell count, the capture mode and the keep-out's fill
  hold for release 1.1 too.

Correction to the release 1.0 notes: the spare tie net of the lane was not
buffered. In the lane each spare input sits on its tie cell, on tie-low nets
of 24 pins; only the top's tie nets went through a repair buffer.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` built the views of release 1.1 from the layout of commit
``761c7c4``, and ``make handoff-check`` and ``make handoff-cases`` passed on
them (run H2, ``runs/handoff-1.1.rst``). The views are those of the table
under Release 1.0, and their merged GDS has the checksum of run F15.

Release 1.0
-----------

Komarom-TCF 1.0 is the ion-tail cancellation processor as it leaves the
closure work: four hardened ``tcf_lane`` partitions under ``tcf_top``, 26 SRAM
macros, routed, filled and streamed at full size in IHP SG13G2. The design
inputs of the release are those of commit ``5bb6409``, and every figure here
comes from its release run F14, a whole ``make signoff`` of that commit from a
clean checkout with an empty build folder (``runs/signoff-closure.rst``).
The commits after it change only documents and records.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of run F14
     - Checks
   * - ``tcf_lane``
     - ``SIGNOFF PASS``
     - 27 passed; lock, frozen, rebuilt, levels, goals, faults and record not
       applicable
   * - ``tcf_top``
     - ``SIGNOFF PASS``
     - 29 passed, levels on the lane's run of the same build; lock, frozen,
       rebuilt, faults and record not applicable

The project's own checks of the same build, run by ``make signoff`` after the
sign-off runs, all passed in F14: the stricter antenna deck (no marker in 31 rules),
the grid check outside the kit's SRAM cells, the drop check of the top's
grid (0.53%, 0.68% with the lane's own drop), and the count of clock buffers
without sinks (none at either level). The minimum-area check of the merged
GDS with the lanes drawn passed as well.

Open items
~~~~~~~~~~

``signoff/pending`` holds no row. The off-grid Metal1 pin row of the kit's
SRAM cells nested in the lanes was taken out before run F14: with the lane
signed off, the top's DRC takes it as a black box and no longer reads those
cells, so the row covered nothing. ``make offgrid`` still checks the merged
GDS outside the kit's SRAM cells, and ``make min-area`` checks the kit's
minimum metal areas on the merged GDS with the lanes drawn, since the top's
DRC counts nothing inside a lane's outline.

Weaknesses that no sign-off row holds:

- Timing repair put a buffer between each spare group's tie-low
  cell and the D and CLK pins of its two spare flops. The flops stay tied
  low, and the spare map shows the buffered net.
- Hold margins are thin. The top's sign-off reads +0.050 ns (``bist_mode``
  to ``u_mbist.mode_q``, ``shift`` at fast) and flat timing +0.025 ns on the
  same path. The flow does not repair hold in ``shift``.
- Three mutants of the lane's draw survive (9, 93 and 100). None changes an
  output of the top that a test can observe; ``doc/testbench.rst`` gives the
  argument for each.
- The sign-off's RTL check proves 17,284 of 17,337 compare points of the lane
  and leaves 53 bits of the multiply-add registers ``interp_q`` and
  ``amplitude_q`` to random cycles. The equivalence checker proves them
  (``tools/README.rst``).
- The design has about 160,000 placed cells against the plan's 124,000
  (``runs/synthesis-size.rst``).
- No capture mode is constrained and no test patterns exist. The scan chains
  are shifted at gate level only (``make scan-shift``).
- The keep-out holds the block's fill on every metal layer, as the
  specification asks. A process monitor that needs any layer below TopMetal2
  there needs that fill removed first (``doc/integration.rst``).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views from the final databases into
``build/handoff/``, with ``SHA256SUMS``. ``doc/integration.rst`` (Hand-off
views) gives how each is made, and ``make handoff-check`` and
``make handoff-cases`` check them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is built
   * - merged GDS with fill and the four lanes
     - ``gds/tcf_top.gds``
     - the top's final stream, with the lane's GDS and the kit's cells and
       SRAMs merged in, copied
   * - abstract
     - ``lef/tcf_top.lef``
     - the abstract of the filled database, with tap ports, the TopMetal2
       straps as ports and the area below TopMetal2 blocked
   * - timing views, slow, typical and fast
     - ``lib/tcf_top_<corner>.lib``
     - one layout session a corner on the extracted top with the lane's
       views, supply pins added; compared with the extracted top at slow and
       fast within 1% or 0.5 ps
   * - netlists of both levels
     - ``netlist/tcf_top.v``, ``netlist/tcf_lane.v``
     - the final netlists, copied
   * - parasitics of both levels at each corner
     - ``spef/<level>_<corner>.spef``
     - the final extraction, copied
   * - constraints, one file a mode
     - ``sdc/tcf_top_<mode>.sdc``
     - written by the timer from the final database; each reads in a clean
       session with only the netlist and the timing views
   * - density maps of every metal layer
     - ``density/density_<layer>.png``, ``density/density_windows.csv``
     - ``make density`` on the merged GDS
   * - spare-cell map
     - ``spares/tcf_top_spares.csv``
     - every spare group of both final databases with its cells, location
       and tie nets

The views of the release were built by ``make handoff`` from a clean
checkout of commit ``cad4d26``, whose layout and view inputs are those of
``5bb6409`` (run H1, ``runs/handoff.rst``). Its merged GDS is byte-identical
to that of run F14.
