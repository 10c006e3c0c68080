Hold repair in every mode
=========================

Release 1.0 repaired hold only with the functional constraints, which hold
``test_mode``, ``scan_en`` and ``bist_mode`` at 0 by case analysis. Its
thinnest hold path was ``bist_mode`` to ``u_mbist.mode_q`` in ``shift`` at
fast: +0.050 ns in the top's sign-off and +0.025 ns in flat timing.

The clock-tree and routing stages of the top now repair hold in ``func``,
``shift`` and ``bist`` at once (``flow/tcf_top/hold.tcl``). Each test mode
gets a mode and a scene at each corner of the session beside the functional
one, so that a hold buffer on a test path is weighed against functional
setup too. Reading a second mode's SDC into one mode does not replace the
first: the shift file read after the functional one left ``bist_mode`` at 0
and the old port delays in place. New scenes start without wire values, so
the procedure sets them before the test constraints take their port delays
from the clock arrivals. At the end the test modes lose their clocks, and
the stage stops if a test mode is still timed.

The repair may take setup slack only down to the worst setup slack as it
stands, and never below the stage's own setup margin (0.05 ns after the
clock tree, 0.3 ns at global routing). With the first guard alone, a 0.71 ns
delay cell that the estimates allowed on a lane's BIST fail flag left that
path 0.357 ns short once extracted (run T14 in the record *Top floorplan of
release 1.1*).

Before and after
----------------

On the layout of release 1.0 the change alone gave the figures below, at
the fast corner. "Top" is the routed top timed with its extracted
parasitics and the lanes' views, one session per mode. "Flat" is
``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Top before (ns)
     - Top after (ns)
     - Flat before (ns)
     - Flat after (ns)
   * - ``func``
     - +0.086
     - +0.103
     - +0.044
     - +0.057
   * - ``shift``
     - +0.068
     - +0.069
     - +0.025
     - +0.023
   * - ``bist``
     - +0.086
     - +0.103
     - +0.044
     - +0.057

The ``func`` and ``bist`` worst paths run from ``scan_in`` into a staging
buffer's scan input. Functional setup at slow stayed at +0.295 ns in flat
timing. The ``shift`` path did not move, because the estimate at global
routing read the port buffer ``bist_mode_input66`` at 0.175 ns against
0.102 ns extracted, so the path stood at +0.153 ns there, above the repair's
margin of 0.1 ns, and was never repaired.

On the layout of release 1.1 the stages' own lines read, at the routing
stage, hold -0.033 ns before the repair and +0.110 ns (``func``), +0.106 ns
(``shift`` and ``bist``) after it, with setup unchanged at +0.225 ns. The
release run F15 and flat timing of the same layout gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Top sign-off, fast (ns)
     - Flat, fast (ns)
   * - ``func``
     - +0.093
     - +0.093
   * - ``shift``
     - +0.093
     - +0.093
   * - ``bist``
     - +0.093
     - +0.093

The worst hold path of every mode is now a FIFO macro's data input
(``u_readout_fifo.macro_write_data[18]`` to ``A_DIN[18]``). The
``bist_mode`` path lies above it in every report of the run.

Unchecked
---------

The lane was not implemented again, so its own hold in ``shift``
(+0.047 ns at its sign-off) stays as released. Hold is not repaired on
extracted parasitics after detailed routing, which would close the gap
between the estimate and extraction that left the ``shift`` path alone on
the old layout. The extra scenes raise the peak memory of the clock-tree
stage from 0.9 to 3.9 GB and of the routing stage from 1.4 to 5.2 GB.
