Timing constraints
==================

Komarom-TCF has two clocks and three modes. The core clock ``clk`` runs the
lane pipelines, the top's readout path and the memory BIST. The register ring
runs on its own clock ``ring_clk``, which is asynchronous to ``clk``. The same
constraints serve the lane partition (``tcf_lane``) and the top
(``tcf_top``) wherever they agree, and only the port budgets differ between
the levels.

The constraints are kept in ``constraints/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tcf_lane.sdc``, ``tcf_top.sdc``
     - the functional mode of each level, which the flow reads
   * - ``tcf_lane.shift.sdc``, ``tcf_top.shift.sdc``
     - scan shift mode
   * - ``tcf_lane.bist.sdc``, ``tcf_top.bist.sdc``
     - memory BIST mode
   * - ``clocks.sdc``
     - clocks, uncertainty and derates, common to both levels
   * - ``modes.sdc``
     - case analysis of each mode, common to both levels
   * - ``crossings.sdc``
     - bounds between the clock domains and on the reset inputs, common to both levels
   * - ``tcf_lane_ports.sdc``, ``tcf_top_ports.sdc``
     - drivers, loads and port budgets of each level

A mode file sets ``sdc_mode`` and reads the level's file, which reads the
common files in the order that the port budgets need: clocks, case analysis,
loads, then the port delays.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func`` and ``bist``
     - Period in ``shift``
   * - ``clk``
     - ``clk``
     - 6.25 ns (160 MHz), 5.55 ns in the 180 MHz grade
     - 40 ns (25 MHz)
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

One layout serves two ratings, which differ only in the core period of
``func`` and ``bist``. ``clocks.sdc`` takes it from the environment variable
``CORE_PERIOD_NS``, 6.25 ns when it is not set. Synthesis and the layout
flow are run with 5.55 ns, so that the layout closes the 180 MHz grade, and
the sign-off judges the same layout at both:

.. list-table::
   :header-rows: 1

   * - Sign-off level
     - ``CORE_PERIOD_NS``
   * - ``tcf_lane``, ``tcf_top``
     - 6.25
   * - ``tcf_lane_180mhz``, ``tcf_top_180mhz``
     - 5.55

Each level's configuration sets the variable in every mode's ``vars``. The
port budgets are the same in ns at both ratings, and every bound of one core
period follows the rating.

Every clock has an uncertainty of 0.19 ns for setup and 0.05 ns for hold.
Cells and nets are derated by 5%, early and late. Once the flow has built the
clock tree it sets ``::clock_tree_built``, and the clocks are then propagated.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
     - free
   * - ``bist``
     - 0
     - 0
     - 1

In ``shift`` the reset synchronizers are bypassed and every clock gate is
open. ``bist_mode`` is registered at the top and again in each lane, so its
case analysis holds only as far as the first register. Note that the
datapath is then timed at speed in ``bist`` exactly as in ``func``.

Exceptions
----------

Apart from the case analysis of each mode, whose reasons stand in
``modes.sdc``, the design has two kinds of exception. Every one stands in
``crossings.sdc`` with its reason written above it.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - from ``ring_clk`` to ``clk`` and from ``clk`` to ``ring_clk``
     - ``set_max_delay -ignore_clock_latency`` of one core period, ``set_false_path -hold``
     - The clocks are asynchronous. The paths are the Gray-coded write FIFO,
       the read-back handshake with held data, and the synchronized reset
       state. The bound of one core period keeps the skew between the bits of
       a pointer or a held word below the time that the receiving side waits.
   * - from ``rst_n`` and ``ring_rst_n``
     - ``set_max_delay -ignore_clock_latency`` of one core period, ``set_false_path -hold``
     - Both resets are asserted asynchronously and released through a
       two-stage synchronizer in each partition and domain. The bound
       applies outside ``shift``. In ``shift`` the resets are timed as
       inputs, since one core period from the port cannot hold across both
       levels' reset trees.

Clock groups are never used, because they would leave the crossings without
a bound.

Macro clock advance
-------------------

Every macro's read data goes straight into a register at its pins, in every
mode, BIST compare included. The read path is the macro's clock-to-output,
up to 5.52 ns at the slow corner with the late derate
(``RM_IHPSG13_1P_256x64_c2_bm_bist``, run C1), and the capture register's
setup of about 0.32 ns. With the uncertainty of 0.19 ns it needs 6.03 ns
from the macro's clock to the register's, more than either period allows,
so each macro is clocked ahead of the registers on its pins:

.. list-table::
   :header-rows: 1

   * - Period
     - Advance needed
     - Advance built
   * - 6.25 ns
     - none beyond the skew
     - 0.7 ns
   * - 5.55 ns
     - 0.48 ns and the skew of the capture registers' leaves, up to 0.73 ns
     - 0.7 ns

The flow makes the advance when it builds the clock tree. Each macro's clock
pins move up the tree through buffers, onto a buffer of their own, until
they arrive 0.7 ns ahead of the mean arrival at the registers on the
macro's data pins or reach the root. Placement times ideal clocks, so until
the tree is built the macros' clock pins carry the advance as an ideal
latency of -0.7 ns (``set_clock_latency`` on ``A_CLK`` and
``A_BIST_CLK``), in every mode. Without it every read endpoint shows the
advance as a miss at placement (352 in each lane and 128 at the top, at
-0.41 ns in run B1), which the repair cannot mend. The clock tree stage
prints the advance that it built for each macro.

The input side gains from the advance. The address, enables and write data
come from registers at the macro's pins, so their setup has more than 3 ns
to spare at 5.55 ns, and their hold at the fast corner needs fewer delay
cells, since the macro's clock now arrives before the data's launch.

Crossings
---------

Each ring node (``tcf_lane_ring_node`` in a lane, ``tcf_ring_ends`` at the
top) holds one ``tcf_ring_crossing``. The sign-off crossing check finds every
crossing in the netlist and holds it to the scheme that the ``[[crossing]]``
entries of ``signoff/tcf_lane.toml`` and ``signoff/tcf_top.toml`` give it:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - write FIFO pointers (``write_gray``, ``read_gray``)
     - both
     - two-stage synchronizer on each Gray-coded bit
   * - read-back toggles (``request_toggle``, ``acknowledge_toggle``)
     - both
     - two-stage synchronizer
   * - reset state (``core_up`` and its synchronized copy)
     - both
     - two-stage synchronizer
   * - FIFO entries (``storage``)
     - ring to core
     - qualified, read only once the synchronized write pointer shows them
   * - read-back address and answer (``held_address``, ``held_response``)
     - both
     - qualified, held while the toggle crosses
   * - BIST done and fail flags
     - core to ring
     - two-stage synchronizer, changing once per BIST run
   * - ``rst_n``, ``ring_rst_n``
     - from the ports
     - reset synchronizer in each domain, bypassed in ``shift``

At the top the resets also enter the lanes, which synchronize them
themselves and are checked at their own level.

Top port budgets
----------------

Port delays count from the mean clock arrival at the registers, through
``at_mean_arrival`` of the SDC procedures of the sign-off command. Before the clock
tree that is the ideal clock edge. Every input is driven by ``sg13g2_buf_4``,
clocks included, and every output has a load of 20 fF. The budgets are the
specification's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, ``bist``
     - ``shift``
   * - ``adc_sample``, ``adc_strobe``
     - ``clk``
     - 2.2 ns in
     - 18 ns in
   * - ``rd_data``, ``rd_valid``, ``rd_ready``
     - ``clk``
     - 3.1 ns in and out
     - 18 ns in and out
   * - ``ring_in``, ``ring_in_valid``, ``ring_out``, ``ring_out_valid``
     - ``ring_clk``
     - 18 ns in and out
     - 18 ns in and out
   * - ``test_mode``, ``scan_en``, ``bist_mode``, ``bist_done``,
       ``bist_fail``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 3.1 ns in and out
     - 18 ns in and out
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 3.1 ns in and out
     - 18 ns in and out
   * - ``rst_n``, ``ring_rst_n``
     - none, ``clk`` and ``ring_clk`` in ``shift``
     - bounded as above
     - 18 ns in

Lane port budgets
-----------------

Every lane input goes to a register and every lane output comes from one, so
each path between the levels is register, top-level wire, register in one
cycle. A lane budget is the time that the path may spend outside the lane,
and the lane keeps the rest of the period less the uncertainty.

The delays outside a lane are estimated at the slow corner with the 5%
derate, from the kit's Liberty and the flow's wire model (2.07 ohm and
0.173 fF per um):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Delay
   * - clock to output of a top register (``sg13g2_dfrbpq_1``)
     - 0.47 ns
   * - 200 um of wire with one ``sg13g2_buf_4``
     - 0.20 ns
   * - 1.5 mm of wire, repeated every 0.5 mm with ``sg13g2_buf_4``
     - 0.84 ns
   * - input port buffer and the wire to a lane's south edge (about 50 um)
     - 0.25 ns
   * - setup of a top register
     - 0.15 ns

The wires come from the floorplan. Each zero-suppress unit sits in the north
strip right above its lane, so the corrected stream crosses about 200 um. The
packer, the ring ends and ``tcf_mbist`` sit near the middle of the north
strip, so the record link and the BIST ports of ``u_lane0`` and ``u_lane3``
cross up to 1.5 mm. ``test_mode`` and ``scan_en`` come from the test pins in
the east part of the north edge and cross up to 3.5 mm to ``u_lane0``. The
ADC pins of a lane lie about 20 um above the die's south edge.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Clock
     - Wire
     - Outside, estimated
     - ``func``, ``bist``
     - ``shift``
   * - ``record_ready``, ``bist_mode``, ``bist_command_*`` (in)
     - ``clk``
     - 1.5 mm
     - 1.31 ns
     - 3.1 ns
     - 18 ns
   * - ``sample_out_*``, ``record_valid``, ``record_data``, ``bist_fail`` (out)
     - ``clk``
     - 200 um to 1.5 mm
     - 0.99 ns
     - 3.1 ns
     - 18 ns
   * - ``adc_sample``, ``adc_strobe`` (in)
     - ``clk``
     - 50 um
     - 2.45 ns
     - 2.8 ns
     - 18.6 ns
   * - ``test_mode``, ``scan_en`` (in)
     - ``clk``
     - 3.5 mm
     - 5.06 ns
     - 5.1 ns
     - 20 ns
   * - ``ring_in``, ``ring_in_valid`` (in)
     - ``ring_clk``
     - 40 um to 1.5 mm
     - 1.31 ns
     - 18 ns
     - 18 ns
   * - ``ring_out``, ``ring_out_valid`` (out)
     - ``ring_clk``
     - 40 um to 1.5 mm
     - 0.99 ns
     - 22 ns
     - 22 ns
   * - ``scan_in`` (in)
     - ``clk``, ``ring_clk`` for bit 8
     - 40 um to 1.5 mm
     - 21.3 ns in ``shift``
     - 3.1 ns
     - 22 ns
   * - ``scan_out`` (out)
     - ``clk``, ``ring_clk`` for bit 8
     - 40 um to 1.5 mm
     - 0.99 ns
     - 0.5 ns
     - 18 ns

The budgets follow from these rules:

- The core ports take 3.1 ns, about half of the 6.06 ns that the uncertainty
  leaves at 6.25 ns, and 58% of the 5.36 ns at 5.55 ns. The longest path outside needs 1.31 ns, and the lane side of a port
  path (pin, buffer, register at the lane edge) needs well under 1 ns, so both
  sides keep more than 1.7 ns of margin.
- The ADC inputs take the top's 2.2 ns, the port buffer and wire (0.25 ns),
  and 0.3 ns for the offset between the top's mean clock arrival and the
  lane's capture registers, which flat timing holds within 300 ps. That is
  2.75 ns, rounded to 2.8 ns, and 18.6 ns in ``shift``.
- ``test_mode`` and ``scan_en`` take the top's budget and 2.0 ns for 3.5 mm
  of repeated wire. They are constant in ``func`` and ``bist``, so the
  budget binds only in ``shift``, where the lane keeps 19.8 ns for its
  ``scan_en`` tree.
- The ring and the scan chains also pass from lane to lane, so the two
  budgets of such a link must add up to at least the period less the
  uncertainty and the wire across the 40 um channel (39.86 ns). The ring input
  keeps the top's 18 ns, and the ring output takes 22 ns. A scan chain leaves
  each partition through a lockup latch that opens on the falling edge, so
  its path out of a lane already spends half of the 40 ns cycle. The scan
  input therefore takes 22 ns (20 ns, the latch and 1.5 mm of wire, rounded
  up), and the scan output 18 ns.
- Inputs are driven by ``sg13g2_buf_4``. The top places its first repeater
  within 300 um of each lane pin, so every lane output has a load of 60 fF
  (52 fF of wire and one buffer input).
- Every minimum delay is 0, so hold is met against a top register that
  changes right at the mean clock edge.

The same numbers stand in ``signoff/tcf_lane.toml``, where the sign-off
command holds the lane's SDC to them. When you write the lane's timing views,
set ``::writing_views`` to 1 before you read the SDC. The driving cells are
then left out, because a view that counts the driver into every arc is wrong
at the top.

Checking the constraints
------------------------

``make early`` reads every mode of both levels at every corner on the
synthesized netlists, and fails when a constraint matches nothing, an
exception has no reason, a budget is looser than the limits, or an endpoint is
unconstrained. At the top, ``tcf_lane`` is judged by its timing views once the
lane's flow has written them for all three corners, and as a box with its RTL
ports before that.

Flat timing
-----------

The sign-off command times the top against the lane's timing view, so it
never sees a path inside a lane together with the top's wires and clock tree.
``make flat-timing`` closes that gap. It links the top's netlist with the
lane's netlist under all four lane instances, reads the top's parasitics and
the lane's parasitics once for each of ``u_lane0`` to ``u_lane3``, and times
the whole die with propagated clocks. Each mode runs at the slow and the fast
corner, and each of the six runs is a session of its own, because a session
with several corners mixes their clock latencies.

Delays come from the cells' tables alone, as the sign-off command's timer
reads them. The layout tool by default times the inputs of a gate that
carry one signal as switching together, which its hook
``signoff_delay_model`` turns off for these runs. With that default, ``bist``
at the slow corner read a lane's multiplier path 0.262 ns short, a path that
the lane's own sign-off passes with 0.425 ns in every mode and that flat
``func`` passes with 0.327 ns.

A level takes its routed netlist and parasitics (``final.v`` and
``final_<corner>.spef`` in ``build/<level>/``) once its flow has written them.
Until then the target writes the netlist of the level's clock tree database
and estimates its wires from the placement. The nets of tie cells and spare
cells have no parasitics, and neither do some nets of the repair's buffers in
the estimates. Each run prints how many drivers that leaves. The target builds
no layout itself, so run the layout targets first.

.. list-table::
   :header-rows: 1

   * - Output in ``build/flat/``
     - Content
   * - ``<mode>_<corner>.log``
     - the run, with the figures below
   * - ``<mode>_<corner>/setup.rpt``, ``hold.rpt``
     - the 20 worst endpoints of each path group
   * - ``<mode>_<corner>/setup_paths.rpt``, ``hold_paths.rpt``
     - the three worst paths of each path group in full
   * - ``<mode>_<corner>/boundary.rpt``
     - the worst path of each boundary class in full
   * - ``func_<corner>/clock.rpt``
     - the arrival at every ADC capture register and the figures of each macro

A run fails on a negative setup or hold slack anywhere in the die. It also
prints the worst setup and hold path of each class of paths that cross a
lane boundary:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - ADC ports to lanes
     - from ``adc_sample`` and ``adc_strobe`` through the top to a lane
   * - top to lanes
     - from a top register into a lane
   * - lanes to top
     - from a lane into a top register
   * - lane to lane, ring
     - into the ring inputs of ``u_lane1`` to ``u_lane3``
   * - lane to lane, scan
     - into the scan inputs of ``u_lane1`` to ``u_lane3``

The ring link from the top into ``u_lane0`` and from ``u_lane3`` back to the
top counts as top to lanes and lanes to top.

Clock arrival
~~~~~~~~~~~~~

The functional runs also report the clock tree as the flat design sees it.
Every arrival is taken midway between the early and the late arrival, as the
port budgets count them. For ``clk`` and ``ring_clk`` you get the insertion
delay and skew of the registers of each level. For ``clk`` you also get the
port registers and the macros:

- The ADC capture registers are found by query, as every register whose data
  input is reached from a lane's ADC pins (81 in each lane).
- The readout registers are those that launch ``rd_data`` and ``rd_valid``
  and those that capture ``rd_ready``.
- Each macro's ``A_CLK`` is compared with the mean arrival at the registers
  that launch into its pins or capture from them. The macros are meant to run
  0.7 ns ahead (Macro clock advance).

The run passes only if every ADC capture register of the four lanes lies
within 300 ps of the mean arrival over all of them, at each corner, and if
every ADC pin of a lane reaches a capture register.

To see the check fail, the target also runs ``func`` at the slow corner with
``tests/cases/flat/late_lane_clock.sdc``. That file reads the functional
constraints and derates the buffer that drives the clock pin of ``u_lane2``
by eight, which makes that lane's clock about 0.8 ns late and puts its ADC
capture registers about 0.7 ns from the mean. The target fails unless that
run reports the clock check as failed. A derate of four was not enough
once the top's tree changed: the registers fell 0.292 ns from the mean and
the case was accepted.
