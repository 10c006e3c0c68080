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
monitor: the block has no cells and no wires below TopMetal2 there, and the
area is filled. You may place the monitor's own cells and wiring in it.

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

``make handoff`` builds the top and gathers its views in ``build/handoff/``,
with a ``SHA256SUMS`` file over all of them. The views are for integration
work; the block is not signed off until both levels pass (see the README).

.. list-table::
   :header-rows: 1

   * - Folder
     - View
   * - ``gds/``
     - ``tcf_top.gds``: the merged GDS with fill, the four lanes as instances
       of the cell ``tcf_lane``
   * - ``lef/``
     - ``tcf_top.lef``: the abstract of the top, written from the filled
       database
   * - ``lib/``
     - ``tcf_top_<corner>.lib`` at the slow, typical and fast corners, each
       written in a session with that corner alone, from constraints without
       the input drivers
   * - ``netlist/``
     - ``tcf_top.v`` and ``tcf_lane.v``, the routed netlists
   * - ``spef/``
     - ``tcf_top_<corner>.spef`` and ``tcf_lane_<corner>.spef``; the lane's
       file is read once for each instance (``read_spef -path u_laneN``)
   * - ``sdc/``
     - ``tcf_top.sdc``, ``tcf_top.shift.sdc``, ``tcf_top.bist.sdc`` and the
       files that they read; they source the sign-off command's helper
       ``/opt/signoff/sdc.tcl`` for the clock arrival that the port budgets
       count from
   * - ``density/``
     - one map for each metal layer and the window table (``make density``)
   * - ``spares/``
     - ``tcf_top_spares.csv``: every spare cell of the top and of the four
       lanes, with its group, master, place in um and orientation

The lane's own abstract and timing views (``build/tcf_lane/tcf_lane.lef`` and
``tcf_lane_<corner>.lib``) are not part of the hand-off, since the chip takes
the top whole.
