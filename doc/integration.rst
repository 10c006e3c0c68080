Integration notes
=================

Komarom-TCF is delivered as one hard block, ``tcf_top``, with four hardened
``tcf_lane`` partitions inside it. You place it beside the analog section, with
its long south edge against the ADC outputs, and connect its readout stream to
the serializer.

Placement in the chip
---------------------

The block is a 2:1 rectangle with the ADC bus along its south edge. Its
south-east corner holds a 300 x 300 um keep-out for the chip's process
monitor: the block has no cells and no wires below TopMetal2 there, but the
area holds the block's fill, so the abstract blocks it below TopMetal2.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Note
   * - ``adc_sample[319:0]``, ``adc_strobe``
     - south
     - Metal2 to Metal4
     - channel ``8*l+c`` lies over lane l, west to east
   * - ``clk``, ``rst_n``
     - north, centre
     - Metal3 to Metal5
     -
   * - ``rd_data``, ``rd_valid``, ``rd_ready``
     - north
     - Metal3 to Metal5
     -
   * - ``ring_*``
     - north, west part
     - Metal3 to Metal5
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_*``
     - north, east part
     - Metal3 to Metal5
     -
   * - ``VDD``, ``VSS``
     - north and south
     - TopMetal2
     - six taps per net, three on each edge

Supply
------

``VDD`` and ``VSS`` each enter at six taps from the chip's TopMetal2 rails,
three on the north edge and three on the south edge, at x = 733.3, 2200.0
and 3666.7 um. Each edge of the block has two 17.5 um TopMetal2 straps of
each net, alternating and 5 um apart, and the taps land on the pair nearer
the die's edge, at the straps' centre lines: ``VDD`` at y = 38.31 and
2082.69 um, ``VSS`` at y = 60.81 and 2105.19 um (``[power]`` in
``signoff/tcf_top.toml``). The
block's own grid runs TopMetal2 straps over the whole die and TopMetal1
straps north to south, and 10 um TopMetal2 rails along both edges. The
static drop inside the block is budgeted at 0.8% of the supply for the top's
grid and 0.8% for each lane's grid, at the peak workload, so that the drop at
1.25 times the peak workload stays within 2%. The chip's own rails come on top
of that.

Timing
------

The ports are timed against the mean clock arrival at the block's registers.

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

Ports are driven by sg13g2_buf_4 and loaded with 20 fF in the block's own
constraints. The constraints by mode are in ``constraints/``, and
:doc:`timing` gives their exceptions and reasons.

Instantiating the block
-----------------------

Instantiate ``tcf_top`` once, with no parameter. ``TAIL_SLOTS`` is a constant
of the package ``tcf_pkg``. Tie ``test_mode``, ``scan_en`` and ``bist_mode``
low for normal operation. ``adc_strobe`` must be high in one cycle of every
eight, in the cycle in which ``adc_sample`` holds the new frame. ``ring_clk``
is asynchronous to ``clk``.

After a core reset, configure each lane over the ring (pedestals, thresholds,
hysteresis), load the templates while ``CONTROL.run`` is clear, set the
zero-suppression thresholds at the top, and then set ``CONTROL.run`` in every
lane, for example by one broadcast write. :doc:`interface` gives the registers
and packets.

Hand-off views
--------------

You build the views with ``make handoff``. It takes the final databases of
both levels from ``build/`` and writes ``build/handoff/``, with a
``SHA256SUMS`` file over every view. The views are for integration work, and
the block is not signed off until both levels pass (see the README).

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
is a port of its own, a square as wide as the 40 um edge strap and centred on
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
command's helper, which counts the port budgets from the mean clock arrival
of the layout. The hand-off files hold numbers instead. Each is written by
the timer's ``write_sdc`` from the final database, with its parasitics at
the slow and the fast corner, after the clock tree, so that every port delay
names the register nearest the mean arrival at both corners as its
``-reference_pin``. The library name is taken off the input drivers, so the
file reads at every corner. The drivers (``sg13g2_buf_4``) stay in, since
these are the block's own constraints and not those of its timing views.

Spare cells
~~~~~~~~~~~

The map has one row for each spare cell: its instance, group, master, place
in um (lower left) and orientation, the tie-low and tie-high nets of its
group, and the net on each input (``pin:net``). Lane rows carry the lane's
instance name and are moved to its place. At the top, the two flops of each
group have ``D`` and ``CLK`` on a net of their own, not on the group's tie
net, and the map shows that net.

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

On the layout of commit ``7ef9a59`` every figure agreed within 2.83 ps at
the slow corner and 1.60 ps at the fast corner (1,572 figures at each), and
every SDC read clean at both corners. The views of the layout flow before
this change failed every figure: their session extracted the wires but never
passed them to the timer, and the hold of ``adc_sample[0]`` read 1.070 ns
against 1.310 ns on the extracted top at the slow corner.

The lane's own abstract and timing views (``build/tcf_lane/tcf_lane.lef`` and
``tcf_lane_<corner>.lib``) are not part of the hand-off, since the chip takes
the top whole.
