Integration notes
=================

Komarom-TCF is delivered as one hard block, ``tcf_top``, with four hardened
``tcf_lane`` partitions inside it. You place it beside the analog section, with
its long south edge against the ADC outputs, and connect its readout stream to
the serializer. The layout figures below are those of release 1.1, the
layout of commit ``761c7c4``, whose hand-off views ``make handoff`` built in
run H2, unless a figure names another run. The lane is that of release 1.0,
unchanged.

Releases 2.0 to 2.2
-------------------

Release 2.0 is laid out again so that the same block runs with ``clk`` at
160 MHz (6.25 ns) or at 180 MHz (5.55 ns), the grade for an analog section
that samples at 22.5 MSps. One GDS, one abstract and one set of timing
views serve both. Use the constraints of the rating that your chip runs
at: ``sdc/tcf_top_MODE.sdc`` for 160 MHz and ``sdc/tcf_top_180mhz_MODE.sdc``
for 180 MHz, each for ``func``, ``shift`` and ``bist``. They differ only in
the period of ``clk`` in ``func`` and ``bist`` and in the bound of the
crossings, one core period. The port budgets are the same in ns at both
ratings (``doc/timing.rst``).

The outline, pins, keep-out and supply taps are those of release 1.1, so a
chip floorplan made for release 1.1 or 1.2 takes releases 2.0 to 2.2
unchanged. Release 2.1 repairs three defects of release 2.0 and is laid out
again, so its GDS, netlists and timing views differ from release 2.0's.
Release 2.2 has TopMetal2 rails 8.5 um wide and 5 um apart along the north
and south edges, in the band that release 2.1's rails filled (Supply), and
the top is laid out again; its lane is release 2.1's. The
figures below are those of release 2.2, from run F22
(``runs/signoff-2.2.rst``) and the hand-off of run H7
(``runs/handoff-2.2.rst``), with flat timing of the same layout at both
ratings, and those of release 2.1 from run F21 and the hand-off of run H6
(``runs/handoff-2.1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1
   * - ``clk`` insertion at the top's registers, slow
     - 2.286 to 2.385 ns, mean 2.342
     - 2.168 to 2.277 ns, mean 2.233
   * - ``clk`` insertion at all registers, fast
     - 0.967 to 1.077 ns, mean 1.015
     - 0.917 to 1.036 ns, mean 0.972
   * - ``ring_clk`` insertion at the top's registers, slow and fast
     - 1.701 to 1.744 ns, 0.763 to 0.780 ns
     - 1.807 to 1.865 ns, 0.806 to 0.826 ns
   * - macros ahead of their registers, slow and fast
     - 0.721 to 0.861 ns, 0.306 to 0.359 ns
     - 0.744 to 0.861 ns, 0.313 to 0.359 ns
   * - ADC capture registers from their mean, slow and fast
     - 0.057 ns, 0.049 ns
     - 0.075 ns, 0.058 ns
   * - flat setup and hold, every mode, at 6.25 ns
     - +0.875 ns (slow), +0.058 ns (fast)
     - +0.769 ns (slow), +0.058 ns (fast)
   * - flat setup and hold, every mode, at 5.55 ns
     - +0.175 ns (slow), +0.058 ns (fast)
     - +0.069 ns (slow), +0.058 ns (fast)
   * - merged top GDS (``gds/tcf_top.gds``), SHA-256
     - ``258cfd89c181c78f6a2c390677693410d5053895a483efba5d0491f4c2202cfc``
     - ``d42c0e53e566592541f2286322e5fb45b9ffb27a7c592ece912ad145c67e8230``
   * - lane GDS (``tcf_lane``), SHA-256
     - ``4e462bdd9dae9c214f501b77e797b6a4d463d603dd001af2faca0474e7e6166a``
     - the same

The clock figures in the sections below are those of release 1.1 unless
they name a later release.

Outline
-------

The block is 4,074 x 2,037 um (8.299 mm2), a 2:1 rectangle, with its origin
at the south-west corner. The lanes stand in a row along the south edge, from
x = 20 to 3,620 um and y = 20 to 1,700 um. The two readout FIFO macros are
placed in the north-west corner over ``u_lane0`` and ``u_lane1``, at
x = 20.16 to 1,669.76 um and y = 1,905.12 to 2,023.90 um. The top's own logic
fills the band between the lanes and the north edge and the east column. The
south-east corner holds the 300 x 300 um keep-out for the chip's process
monitor, at x = 3,774 to 4,074 um and y = 0 to 300 um, 154 um clear of
``u_lane3``. These places are those of the final DEF of commit ``761c7c4``.

The keep-out moves with the corner. Release 1.0 had a 4,400 x 2,200 um die
(9.68 mm2), with the keep-out at x = 4,100 to 4,400 um, so a chip floorplan
made for that release must be redrawn for the new outline and pins.

Pins
----

Every signal pin is a 0.30 x 1.00 um rectangle on Metal2 at the die edge.
The east and west edges have no pins. The places below are the pins' centres
in the abstract of run H2 (``lef/tcf_top.lef`` of the hand-off). Buses run
from the lowest index, and pins listed together stand in the order given.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place (x, um)
   * - ``adc_sample[319:0]``
     - south
     - Metal2
     - 4.8 um apart, in four groups of 80 that start at 263.04, 1,173.12,
       2,082.72 and 2,992.80 (one group under each lane), as in release 1.0
   * - ``adc_strobe``
     - south
     - Metal2
     - 1,820.16, in the channel between ``u_lane1`` and ``u_lane2``
   * - ``rd_valid``, ``rd_ready``, ``rd_data[31:0]``
     - north
     - Metal2
     - 1,689.60 to 1,752.96, 1.92 um apart, just east of the FIFO macros
   * - ``clk``, ``rst_n``
     - north
     - Metal2
     - 1,820.16 and 1,824.96, over the middle of the row of lanes
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in[7:0]``, ``ring_in_valid``,
       ``ring_out[7:0]``, ``ring_out_valid``
     - north
     - Metal2
     - 3,787.68 to 3,878.88, 4.8 um apart
   * - ``test_mode``, ``scan_en``, ``bist_mode``, ``bist_done``,
       ``bist_fail``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - north
     - Metal2
     - 3,903.84 to 4,009.44, 4.8 um apart
   * - ``VDD``, ``VSS``
     - north and south
     - TopMetal2
     - six taps of each net, and every strap of the block's grid (below)

The south pins did not move from release 1.0. Every north pin did: the ring
pins were at the west end and the readout, clock and reset pins between the
FIFO macros, centred on x = 2,200 um.

Supply
------

``VDD`` and ``VSS`` each enter at six taps from the chip's TopMetal2 rails,
three on the north edge and three on the south edge, at x = 679, 2,037 and
3,395 um, a sixth, a half and five sixths of the width. Each edge of the
block has two 17.5 um TopMetal2 straps of each net, alternating and 5 um
apart, and the taps land on the pair nearer the die's edge, at the straps'
centre lines (``[power]`` in ``signoff/tcf_top.toml``). Each tap is a 17.5 um
square port of the abstract, centred on the tap point. The block's own grid
runs 8 um TopMetal2 straps across the whole die every 80 um for each net,
TopMetal1 straps north to south, and an 8.5 um TopMetal2 rail of each net
along both edges, the two rails of an edge 5 um apart.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Tap y (um)
     - Tap x (um)
   * - ``VDD``
     - south
     - 38.31
     - 679, 2,037 and 3,395
   * - ``VDD``
     - north
     - 1,916.37
     - 679, 2,037 and 3,395
   * - ``VSS``
     - south
     - 60.81
     - 679, 2,037 and 3,395
   * - ``VSS``
     - north
     - 1,938.87
     - 679, 2,037 and 3,395

The taps of release 1.0 stood at x = 733.3, 2,200.0 and 3,666.7 um, with the
north taps at y = 2,082.69 um (``VDD``) and 2,105.19 um (``VSS``). The south
taps kept their heights.

The current at each tap comes from the static drop check of the sign-off.
``scripts/tap_currents.py`` adds up the current that leaves each tap square
in that check's current reports (``build/signoff/tcf_top/ir/VDD.current.csv``
and ``VSS.current.csv`` after ``make signoff``), and
``python3 scripts/tap_currents.py --out runs/tap_currents.generated.csv``
writes the table. On the release run F15 of release 1.1 (commit
``761c7c4``) each net draws 269.6 mA, from 39.7 to 52.0 mA a tap, the south
taps at x = 679 and 2,037 um taking the most. The check feeds each lane's
power into one node of the top's grid, so the split
between the taps follows that model.

The power is that of the sign-off's power check at the typical corner
(1.20 V, 25 C), with the activity of the testbench's ``workload`` run, which
is the peak workload (every slot busy on all 32 channels). The lane's figure
holds for release 1.1, since the lane is unchanged, and the top's figures
are those of the release run F15.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Source
   * - each lane
     - 63.62
     - the lane's own sign-off in run F15, as in release 1.0
   * - four lanes
     - 254.5
     - the same figure, four times
   * - the top's cells and FIFO macros
     - 69.0
     - the top's sign-off in run F15
   * - block
     - 323.5
     - the top's drop check in run F15

The static drop inside the block is budgeted at 0.8% of the supply for the
top's grid and 0.8% for each lane's grid at the peak workload, so that the
drop at 1.25 times the peak workload stays within 2%. The lane's run measured
0.15% (1.83 mV) inside a lane, which holds for release 1.1. The top's grid
of release 1.1 measured 0.59% (7.03 mV on ``VDD``, 6.99 mV on ``VSS``) in
run F15, against 0.64% on the grid of release 1.0. The drop of the chip's own rails comes on top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Corner
     - Insertion delay, min to max (ns)
     - Mean at the top's registers (ns)
   * - ``clk``
     - 160 MHz, 25 MHz in scan shift
     - slow, 1.08 V, 125 C
     - 1.73 to 2.52
     - 2.440
   * -
     -
     - typical, 1.20 V, 25 C
     - 1.15 to 1.64
     - not run
   * -
     -
     - fast, 1.32 V, -40 C
     - 0.81 to 1.14
     - 1.052
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``clk``
     - slow
     - 1.75 to 2.00
     - 1.957
   * -
     -
     - typical
     - 1.17 to 1.30
     - not run
   * -
     -
     - fast
     - 0.83 to 0.91
     - 0.870

The insertion delay is the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the hand-off's timing views of run H2 at an input
slew of 0.097 ns, over every sink of the clock, the macros included, and the
earlier and later of the rising and falling edge. The ``clk`` macros are
clocked about 0.5 ns ahead of their registers (0.44 to 0.63 ns at slow),
which sets the low end of the range. A slower edge adds to every figure
(0.09 ns at slow for a 0.33 ns slew). The mean arrival at the top's own
registers is that of flat timing (``make flat-timing`` on commit
``761c7c4``), which runs at the slow and the fast corner only. It is the
reference of every port budget. Note that it moved with the outline. At slow
``clk`` reaches the top's registers 0.22 ns sooner than in release 1.0
(2.656 ns) and ``ring_clk`` 0.36 ns later (1.594 ns), so the chip's clock
balancing must be redone against these figures.

Your clock must meet the following:

- Its jitter must stay within the block's uncertainty of 0.19 ns for setup
  and 0.05 ns for hold, which closed the block's own paths. The timing views
  hold the block's 5% derates but no uncertainty, so set your own in the
  chip's constraints.
- Its edge at each clock pin must be as sharp as that of ``sg13g2_buf_4``,
  which drove every input in the block's sign-off. At the slow corner that
  gave 0.063 ns at ``clk`` and 0.053 ns at ``ring_clk`` on the release 1.0
  layout (the timing reports of the sign-off run of commit ``047cce6``).
  Both pins moved in release 1.1, and their edge was not measured again. A
  slower edge must be timed with the views.
- The analog section's launching registers and the serializer's registers
  should see the clock at the mean arrival in the table. The port budgets
  below count from that arrival, so the block takes an ADC sample that
  settles within 2.2 ns after it and changes no earlier than it.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Modes
   * - ADC inputs
     - 2.2 ns of 6.25 ns
     - ``func``, ``bist``
   * - readout stream
     - 3.1 ns of 6.25 ns, inputs and outputs
     - ``func``, ``bist``
   * - ring
     - 18 ns of 40 ns
     - all
   * - test and status pins
     - 3.1 ns of 6.25 ns
     - ``func``, ``bist``
   * - every port
     - 18 ns of 40 ns
     - ``shift``

Every minimum delay is 0. Ports are driven by ``sg13g2_buf_4`` and loaded
with 20 fF in the block's own constraints. The constraints by mode are in
``constraints/``, and :doc:`timing` gives their exceptions and reasons. The
resets are asynchronous and bounded by one core period from their pins
outside ``shift``. In ``shift`` they are timed as inputs with 18 ns. Time
your side of each port with the timing views, which hold the block's side.

Instantiating the block
-----------------------

Instantiate ``tcf_top`` once, with no parameter. ``TAIL_SLOTS`` is a constant
of the package ``tcf_pkg``. Tie ``test_mode``, ``scan_en`` and ``bist_mode``
low for normal operation, or drive them from your test controller.
``adc_strobe`` must be high in one cycle of every eight, in the cycle in
which ``adc_sample`` holds the new frame. ``ring_clk`` is asynchronous to
``clk``. :doc:`interface` gives the registers and the ring packets.

Resets
------

``rst_n`` resets the ``clk`` domain (the core) and ``ring_rst_n`` the
``ring_clk`` domain (the ring). Both are active low and asserted
asynchronously. Each is released through a two-stage synchronizer in each
partition, so a domain leaves reset on the second edge of its own clock after
the release. Keep both clocks running while a reset is asserted and
released. The shortest resets in the testbench are those at power-up, which
hold ``ring_rst_n`` low for eight ``clk`` cycles and ``rst_n`` for 13.

.. list-table::
   :header-rows: 1

   * - Event
     - Ring
     - Readout stream
     - Registers and memories
   * - ``rst_n`` alone
     - keeps passing bytes. A write to a core register is refused and sets
       ``RING_STATUS[1]``, and a read-back answers at once with status
       ``0x82``. The ring-domain registers (``RING_STATUS``, ``BIST_FAIL``
       and the top's ``STATUS``) still answer.
     - ``rd_valid`` is low and ``rd_ready`` is ignored. Words held in the
       FIFO are lost. The first word after the release is the sync word
       ``0xF0E1D2C3``.
     - core registers return to their defaults, ``CONTROL.run`` is cleared,
       counters, frame number and BIST flags are cleared. Templates and FIFO
       memory contents are kept.
   * - ``ring_rst_n`` alone
     - nodes and parsers are cleared, ``ring_in`` is ignored,
       ``ring_out_valid`` is low and packets in flight are lost. The crossings are reset on both sides, so no
       stale write is replayed. A packet sent in the first ring cycle after
       the release is taken once the crossing is up.
     - not disturbed
     - core registers keep their values

To start the block after power-up:

1. Start ``clk`` and ``ring_clk``, with ``rst_n`` and ``ring_rst_n`` low and
   ``test_mode``, ``scan_en`` and ``bist_mode`` low.
2. Release ``ring_rst_n`` and then ``rst_n``. The testbench releases the
   core five ``clk`` cycles after the ring.
3. Read ``RING_STATUS`` (address ``0x0040``) of every node, the top (node 0)
   and ``u_lane0`` to ``u_lane3`` (nodes 1 to 4), until bit 0 (core in
   reset) reads 0.
4. Configure each lane (pedestals, thresholds, hysteresis), load its
   templates while ``CONTROL.run`` is clear, and set the zero-suppression
   thresholds at the top. Then read ``STATUS`` of each lane and
   ``RING_STATUS`` of each node to check that no write was refused.
5. Set ``CONTROL.run`` in every lane, for example by one broadcast write
   (command byte ``0xC0``, address ``0x0000``, data ``0x0001``).

After a core reset alone, repeat steps 3 to 5. The templates survive the
reset. A ring write that reaches a node after its core entered reset is
refused and sets ``RING_STATUS[1]``, but one that reached it just before can
be lost with the reset, and a template word that was being loaded then may
hold its old value. So your software must either read every template word back
from every copy (``TEMPLATE_ADDRESS``, ``TEMPLATE_COPY`` and
``TEMPLATE_DATA0`` to ``3``) and compare it with the intended word, or load
the templates again. After a ring reset alone, send again every packet that
was in flight and read back what it wrote.

Memory BIST
-----------

BIST tests all 26 macros in parallel with March C- at 160 MHz.

1. With the core out of reset and ``test_mode`` and ``scan_en`` low, raise
   ``bist_mode``. Every core datapath is then held in reset, ``rd_valid``
   stays low and the FIFO is cleared.
2. Wait for ``bist_done``. March C- makes ten accesses to each of the 256
   words, so a run takes about 2,580 ``clk`` cycles (16 us), as counted
   from the BIST controller's RTL. Lowering ``bist_mode`` earlier ends the
   run without ``bist_done``.
3. ``bist_fail`` is high if any macro failed. To find the macro, read the
   ``BIST_FAIL`` registers over the ring, which answer during BIST and
   during a core reset.
4. Lower ``bist_mode``. ``bist_done`` falls, the core leaves reset as after a
   core reset, and the first readout word is the sync word. BIST overwrites
   the templates, so configure the block and load the templates again
   (steps 3 to 5 above). The fail flags hold until the next core reset or
   the next rise of ``bist_mode``.

.. list-table::
   :header-rows: 1

   * - Node
     - Register
     - Bits
   * - top (0)
     - ``STATUS`` (``0x0001``)
     - ``[0]`` BIST done, ``[1]`` any macro failed
   * - top (0)
     - ``BIST_FAIL`` (``0x0010``)
     - ``[0]`` even FIFO macro, ``[1]`` odd FIFO macro
   * - ``u_lane0`` to ``u_lane3`` (1 to 4)
     - ``BIST_FAIL`` (``0x0038``)
     - ``[4:0]`` template copies of slots 0 to 4, ``[5]`` record queue

A read of node n is the command byte ``0x80 + 8n``, the address high byte
first, four wait bytes and three bytes that the node fills (status ``0x80``,
data high, data low).

Scan
----

The block has nine scan chains, on ``scan_in[8:0]`` and ``scan_out[8:0]``.
Each chain runs from its ``scan_in`` pin through the top's head segment, a
lockup latch of the top, ``u_lane0`` to ``u_lane3`` (each leaving through a
lockup latch of its own) and the top's tail segment to its ``scan_out``
pin. The lockup latches (``sg13g2_dllrq_1``) are open while their clock is
low and add no shift cycle. The spare flops are in no chain. The lengths are
those of the placement's chain tables (``build/tcf_top/scan_chains.txt``
and ``build/tcf_lane/scan_chains.txt``) of commit ``761c7c4``, the top's head
and tail segments and four times the lane's segment.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 7
     - ``clk``
     - 3,387, 3,391, 3,392, 3,391, 3,391, 3,392, 3,391 and 3,392
   * - 8
     - ``ring_clk``
     - 1,010

To shift, hold ``test_mode`` and ``scan_en`` high, ``bist_mode`` low and both
resets high, and run both clocks at 25 MHz. ``test_mode`` bypasses the reset
synchronizers, so the reset pins clear the flops directly and a low reset
clears the chains. ``scan_en`` opens every clock gate. ``make scan-shift``
drives each ``scan_in`` on the falling edge and reads each ``scan_out`` just
before the rising edge, and each chain returns its pattern delayed by
exactly its length in flops. In ``shift`` every port has 18 ns of the 40 ns
cycle.

Keep-out
--------

The block has no cells, rows, vias or signal wires in the keep-out. The
merged GDS holds only the block's fill on Metal1 to TopMetal2 there, and
the TopMetal2 straps and rails of the grid, which cross it. It holds no
front-end layer. The abstract blocks the whole die on Metal1 to TopMetal1,
the keep-out included, because the fill stands there on every metal layer.
On TopMetal2 it blocks all but the straps, which are ports of ``VDD`` and
``VSS``. So the chip may place nothing over the keep-out below TopMetal2
and must leave the straps on TopMetal2 as they are. If your process monitor
needs any metal layer inside the square, the block's fill there has to come
out of the merged GDS first, and that layer's density must then be checked
again on the chip. The hand-off has no GDS without that fill.

Fill at the boundary
--------------------

The block is filled up to its outline on every metal layer, with the kit's
fill rules as the flow applies them (``flow/metal_fill.json``): fill shapes
0.42 um apart and 0.42 um from other metal on Metal1 to Metal5, and 3.0 um
apart and 3.2 um from other metal on TopMetal1 and TopMetal2. In the merged
GDS of run H2 the nearest fill lies 0.315 um inside the outline on Metal2 to
Metal5, 0.33 um on Metal1, 2.38 um on TopMetal1 and 2.2 um on TopMetal2 (the
bounding box of each layer's fill shapes). Keep your own metal, fill
included, at least 0.11 um outside the outline on Metal1 to Metal5 and
1.0 um outside on the top metals, or run your fill with the block's shapes
in place.

.. list-table::
   :header-rows: 1

   * - Layer
     - Die density
     - Outermost windows
     - Keep-out windows
   * - Metal1
     - 42.6%
     - 32.7 to 53.0%
     - 32.6 to 35.5%
   * - Metal2
     - 36.2%
     - 31.1 to 51.8%
     - 38.8 to 41.3%
   * - Metal3
     - 37.1%
     - 32.3 to 53.7%
     - 38.5 to 41.9%
   * - Metal4
     - 46.7%
     - 39.4 to 57.2%
     - 43.4 to 46.4%
   * - Metal5
     - 39.7%
     - 36.5 to 55.8%
     - 38.5 to 41.8%
   * - TopMetal1
     - 52.1%
     - 30.5 to 52.9%
     - 46.2 to 49.2%
   * - TopMetal2
     - 51.6%
     - 44.3 to 75.4%
     - 44.3 to 75.4%

The figures are read from ``density/density_windows.csv`` of the hand-off of
run H2, whose windows are 100 um squares laid from the die's lower-left
corner. The die is not a whole number of windows, so the last column
(x = 4,000 to 4,074 um) and the top row (y = 2,000 to 2,037 um) are narrower.
The outermost windows are those along the four edges. The keep-out windows
are the nine that lie wholly inside the keep-out (x = 3,800 to 4,074 um,
y = 0 to 300 um). TopMetal2 reaches 75% along the south edge, where the rails
and edge straps stand. Match your own fill near the edges to these windows,
so that the step across the boundary stays small.

Density maps
~~~~~~~~~~~~

The hand-off holds one picture of each metal layer
(``density/density_<layer>.png``) and the window table. Each picture has two
panels at the same scale, north up. The left panel is the density of each
100 um window, and the right panel is the effective density, the window
density averaged over the planarization length, which is what the polish
sees. Colour runs from 0% (dark blue) to 100% (yellow). Macro outlines are
drawn in white, the keep-out in dashed white, and a red line on the left
panel marks a macro or keep-out edge whose step is over 20 points. There is
none on the layout of release 1.1, where ``scripts/density_map.py`` on the
merged GDS (``make density``, which ``make handoff`` runs first) found the
worst step at 18.6 points (Metal2, at an SRAM edge) and 11.3 points at the
keep-out (Metal1), and passed all 14 checks. The table has one row for each
layer and window, with its column, row, box in um, density and effective
density. :doc:`density` gives the model and the checks.

Spare cells
-----------

The block holds 122 groups of 12 spare cells: 46 groups at the top and 19
in each lane (``spares/tcf_top_spares.csv`` of run H2, 1,800 cells with the
tie cells). A group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_inv_1``, an ``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1``, an
``sg13g2_mux2_1``, an ``sg13g2_buf_2``, two ``sg13g2_dfrbpq_1`` and its own
tie cells. No row is more than 150 um from a group (143 um at the top and
142 um in the lane, as the finishing stage of each level reports). The
inputs are tied and the outputs are open.

Every spare input sits directly on the net of a tie cell, with no buffer
between. The cells' fanout limit is 8, so at the top each tie cell drives
at most 8 spare inputs, and the tie cells and their nets are kept from
repair. A top group has three ``sg13g2_tielo`` and one ``sg13g2_tiehi``:

.. list-table::
   :header-rows: 1

   * - Tie net
     - Inputs on it
   * - ``spare_<n>_<m>_low``
     - both inputs of the two ``nand2`` and the two ``nor2`` (8)
   * - ``spare_<n>_<m>_low1``
     - the two ``inv``, the ``a21oi`` and the ``o21ai`` (8)
   * - ``spare_<n>_<m>_low2``
     - the ``mux2``, the ``buf_2``, and ``D`` and ``CLK`` of both flops (8)
   * - ``spare_<n>_<m>_high``
     - ``RESET_B`` of both flops (2)

A lane group has one ``sg13g2_tielo`` and one ``sg13g2_tiehi``, and its
tie-low net holds all 24 low inputs of the group, three times the fanout
limit. The lane was released so and is unchanged. ``make spare-check`` on
commit ``761c7c4`` passed the top and listed the lane's 19 tie-low nets of
24 inputs as known findings of the released lane, and
``make spare-check-cases`` saw the check reject a top with one spare flop's
``D`` and ``CLK`` behind a planted buffer.

The map has one row for each spare cell and tie cell: its instance, group,
cell, place in um (lower left, in the die's coordinates) and orientation,
the tie-low and tie-high nets that the cell's inputs sit on, and the net on
each input (``pin:net``). Lane rows carry the lane's instance name and are
moved to its place.

For a metal-only change:

1. Find the group nearest the logic to be changed by the places in the map.
2. Take the spare's inputs off the group's tie nets and wire them to the
   signals, and wire its output to the load. Only metal and via layers
   change.
3. For a flop, take ``CLK`` from the nearest leaf of the clock tree and
   ``RESET_B`` from the domain's reset, and time the new paths with the
   clock skew of the layout.
4. List every spare that the change uses in a file, one instance name a
   line, and run ``make spare-check-eco`` (the database and list are
   ``SPARE_ECO_LANE`` and ``SPARE_ECO_USED``, by default
   ``build/eco1/tcf_lane/final.odb`` and
   ``build/eco1/tcf_lane/spares_used.txt``).
5. Extract, time, and check DRC, LVS and equivalence with the changed RTL
   on the changed database.

The spare check fails where a listed spare still has an input on a tie
cell, an open input or no load on its output, and where a spare that the
list does not name drives a load or has an input off its tie net. It takes
the fanout limit from ``default_max_fanout`` of the kit's slow Liberty
(``SPARE_LIBERTY``). It reports the spares left of each cell and in each
group, and for each cell the farthest row from a group that still holds
one, measured as the finishing stage measures it. On release 1.1 every
spare is left, and the farthest row is 142 um in the lane and 143 um at the
top for every cell. ``make spare-check-cases`` sees the check pass a lane
with two spare inverters wired in and both listed, and reject it when the
list names a still-tied ``nand2`` in place of one inverter.

A change inside a lane changes ``tcf_lane``, which is one cell for all four
lanes, so it acts in every lane. Use a group in the lane's own rows (rows of
``u_lane0`` to ``u_lane3``) for it.

Release 1.2
-----------

Release 1.2 adds bit 4 of each lane's ``STATUS`` register (lane address
``0x0001``), ``slot_overflow``: set in every cycle in which the lane counts
an overflow, cleared by a ring write to ``STATUS`` (an overflow in the same
cycle wins), cleared by a core reset and held clear during BIST, and kept
through a ring reset. One read of ``STATUS`` per lane now tells whether any
tail went unsubtracted since the last clear, where release 1.1 needed the
eight ``OVERFLOW_COUNT[c]`` reads. In release 1.1 the bit reads 0
(``doc/interface.rst``, Lane registers).

The change is metal-only inside ``tcf_lane`` (``doc/eco.rst``). The block's
outline, pins, abstract, supply straps and taps, timing views' pins and the
top's own layout are those of release 1.1, so a chip floorplan made for 1.1
takes 1.2 unchanged. Only the lane's Metal1 to Metal5 around x = 625 to
775 um and y = 950 to 1,125 um of each lane differ. The views of run H3
(``runs/handoff-1.2.rst``):

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 (run F15)
     - Release 1.2 (run H3)
   * - lane GDS (``tcf_lane``), SHA-256
     - ``40a7cd961cd79433f1884003bcdd58334b199209fecca86ea825e0dd65dbfa85``
     - ``cc0d38f40e3d05440037639613cce7719d178ebb073255962f644d737af12fc6``
   * - merged top GDS (``gds/tcf_top.gds``), SHA-256
     - ``a623d185696096d5f5325a1d97ffb9ad11b48998f3321add64b8ab48a7d19086``
     - ``3b66e5831c8ba18acf14e5501262f0e7871aa880a357000829657467a8df1692``

The change used five spares of the group ``spare_2_3`` in each lane: a
``nand2``, the ``a21oi``, a ``nor2``, the ``mux2`` and a flop. The spare map
of the hand-off has a column ``use`` that marks those 20 cells ``used``. Of
the 228 spare gates and flops of a lane, 223 are left, and every lane row
is still within 142 um of a group that holds each kind of cell
(``make spare-check-eco``). The top's 46 groups are untouched.

Known limits
------------

- Templates survive a core reset, so a lost template write leaves the old
  word in place. After every core reset, read the templates back or load
  them again (see Resets).
- No capture mode is constrained. Only ``func``, ``shift`` and ``bist`` are
  timed, and no test pattern has been generated.
- The tap currents rest on a drop check that feeds each lane's
  power into one node, and figures at 1.25 times the workload can only be
  scaled from them, since that load is not run.

Hand-off views
--------------

You build the views with ``make handoff``. It takes the final databases of
both levels from ``build/`` and writes ``build/handoff/``, with a
``SHA256SUMS`` file over every view. The lane is the signed-off lane of
release 1.0. The top of release 1.1 was routed, filled and timed by the flow
(setup +0.130 ns at slow and hold +0.108 ns at fast in the flow's extracted
timing), flat timing passed every mode at both corners (worst setup
+0.129 ns, worst hold +0.093 ns), and the release run F15 of the same
commit signed it off (setup +0.306 ns at slow, hold +0.093 ns at fast).

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made from
   * - ``gds/tcf_top.gds``
     - the merged GDS with fill, the four lanes as instances of ``tcf_lane``
     - ``build/tcf_top/final.gds``, copied
   * - ``lef/tcf_top.lef``
     - the abstract, with signal pins on the north and south edges only
     - the abstract of the filled database, edited as below
   * - ``lib/tcf_top_<corner>.lib``
     - timing views at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, with ``pg_pin`` groups for ``VDD`` and ``VSS``
     - one layout session a corner, edited as below
   * - ``netlist/tcf_top.v``, ``netlist/tcf_lane.v``
     - the final netlists of both levels
     - ``final.v`` of each level, copied
   * - ``spef/tcf_top_<corner>.spef``, ``spef/tcf_lane_<corner>.spef``
     - the extracted parasitics of both levels at each corner
     - ``final_<corner>.spef`` of each level, copied
   * - ``sdc/tcf_top_<mode>.sdc``
     - the constraints of ``func``, ``shift`` and ``bist``, one file a mode
     - written by the timer from the final database
   * - ``density/``
     - a density map of each metal layer and the window table
     - ``make density``
   * - ``spares/tcf_top_spares.csv``
     - every spare cell of the top and the four lanes
     - both final databases

Abstract
~~~~~~~~

The layout tool's abstract blocks Metal1 to TopMetal2 over the whole die. The
hand-off keeps that on every layer below TopMetal2, which also blocks the
keep-out, because the block's fill stands there on every metal layer. On
TopMetal2 it blocks only the space between the supply straps, which are the
ports of ``VDD`` and ``VSS`` (27 of each net). Each of the six taps of a net
is a port of its own, a 17.5 um square as wide as the edge strap, centred on
the tap point of ``[power]`` in ``signoff/tcf_top.toml``.

Timing views
~~~~~~~~~~~~

Each corner's view is written in a session with that corner alone, from the
functional constraints without their input drivers (``::writing_views``),
with the top's wires extracted for the timer and each gate's inputs timed
one at a time, as the sign-off's timer does. Setup and hold arcs hold the
5% derates of the constraints. The clock-to-output arcs are written without
them, so your timer derates them as it does any cell. An output pin's
capacitance is the wire inside the block up to the port, which the timer
adds to the load that you put on it. The hand-off adds ``related_power_pin``
and ``related_ground_pin`` to every pin and bus.

Constraints
~~~~~~~~~~~

The constraints in ``constraints/`` read Tcl variables and the sign-off
command's SDC procedures, which count the port budgets from the mean clock
arrival of the layout. The hand-off files hold numbers instead. Each is written by
the timer's ``write_sdc`` from the final database, with its parasitics at
the slow and the fast corner, after the clock tree, so that every port delay
names the register nearest the mean arrival at both corners as its
``-reference_pin``. The library name is taken off the input drivers, so the
file reads at every corner. The drivers (``sg13g2_buf_4``) stay in, since
these are the block's own constraints and not those of its timing views.

Checks
~~~~~~

``make handoff`` ends with a check of the views: four ``tcf_lane`` instances
and fill on every metal layer in the GDS, every signal pin of the abstract on
the north or south edge, each tap on an open TopMetal2 port of its net, the
keep-out blocked on every layer below TopMetal2, and the supply pins in
every timing view.

``make handoff-check`` runs two more checks on the built folder, at the
slow and the fast corner:

- The timing view is compared with the extracted top. A session reads the
  hand-off netlist and SPEF with the lanes' timing views and the constraints
  that the view was written from, and times each input's setup and hold and
  each output's early and late clock-to-output from the clock port's edge,
  for a rising and a falling port. ``scripts/model_check.py`` reads the same
  figures from the view, at ideal slews and the constraints' 20 fF load, and
  each must lie within the sign-off's tolerance for a rebuilt Liberty figure:
  1% of the figure, or 0.5 ps where that is more. The two resets are bounded
  by ``set_max_delay``, which ignores the clock latency that their setup arcs
  count, so they are listed as not compared, and so are the clock pins' own
  arcs.
- Each hand-off SDC is read in a clean session of the timer, with the
  netlist and the Liberty views only. The file fails on any error or warning
  while it is read, such as a name that matches nothing.

``make handoff-cases`` must see each check fail on a bad input: a view with
the setup of ``adc_sample[100]`` 20 ps late, an SDC with an input delay on
``adc_sample[320]``, and an abstract with ``adc_strobe`` moved to the east
edge. The cases are made from the built views by
``tests/cases/handoff/make_cases.py``.

On the views of release 1.1 (run H2, ``make handoff-check`` on commit
``761c7c4``) every figure agreed within 3.72 ps at the slow corner and
1.51 ps at the fast corner (1,572 figures at each, each within its
tolerance), and every SDC read clean at both corners. ``make handoff-cases``
saw all three cases rejected. The release 1.0 views had agreed within
2.22 ps and 1.19 ps. Views written before the session passed the extracted
wires to the timer failed every figure: the hold of ``adc_sample[0]`` read
1.070 ns against 1.310 ns on the extracted top at the slow corner.

The lane's own abstract and timing views (``build/tcf_lane/tcf_lane.lef`` and
``tcf_lane_<corner>.lib``) are not part of the hand-off, since the chip takes
the top whole.
