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
three on the north edge and three on the south edge. The block's own grid runs
TopMetal2 straps over the whole die and TopMetal1 straps north to south. The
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

The views are handed over once the block is signed off. Until then the flow
leaves them in ``build/``, and a ``make handoff`` target that gathers them is
still to be written.

.. list-table::
   :header-rows: 1

   * - View
     - Where the flow writes it today
   * - merged GDS with fill
     - ``build/tcf_top/final.gds`` (``make top-final``)
   * - netlist
     - ``build/tcf_top/final.v`` and ``build/tcf_lane/final.v``
   * - parasitics, per corner
     - ``build/tcf_top/final_*.spef`` and ``build/tcf_lane/final_*.spef``
   * - constraints, per mode
     - ``constraints/tcf_top.sdc``, ``tcf_top.shift.sdc``, ``tcf_top.bist.sdc``
   * - density maps
     - ``build/density/tcf_top/`` (``make density``)
   * - abstract and timing model of the top
     - not written yet
   * - spare-cell map
     - not written yet; the spare groups are listed in the flow's logs
