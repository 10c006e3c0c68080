First whole sign-off of the top
===============================

The sign-off command ran every check on the routed, filled top of the routing
flow (``runs/routing.rst``, before the antenna diodes at lane inputs and the
port buffers) with the RTL and configuration of commit ``136a345``, at four
cores. The lanes enter as hardened blocks through their abstract, timing views
and GDS. After 75 minutes these checks had finished:

.. code-block:: text

   PASS  design, size, structure, crossings, bench, grid, coverage, placement,
         power, parasitics, corners, routing, constrained, clocks, exceptions,
         sdc, ir
   FAIL  antenna      0 of 1 items passed, 317 s
           fail nets: 1 nets break an antenna rule: net12101 on Metal4 at
           u_lane0/scan_in[4] (ratio 1181.94, at most 200.00)
   ERROR lvs          11 of 12 items passed, 1082 s
           error inside/tcf_lane: nothing shows that this macro is clean
   FAIL  electrical   27 of 28 items passed, 3090 s
           fail port_buffers: 321 ports meet logic with no buffer or pad between
   FAIL  slack        69 of 72 items passed, 3093 s
           fail removal/shift/slow_1p08V_125C: -0.032629 ns, rst_n to
           u_reset_sync.release_stages[0]$_DFF_PN0_/RESET_B
   FAIL  equiv        5 of 6 items passed, 3388 s
           fail macros: 9 of 1044 macro inputs differ from the synthesised
           netlist: u_lane0/scan_in[0] ...
   FAIL  rtl          4 of 6 items passed, 4383 s

DRC of the merged GDS, the gate simulations and the mutant check had not
finished when this record was written, so they are listed as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - static drop at the peak workload, twelve taps on TopMetal2
     - 0.29% (3.5 mV) on one net, 0.24% on the other, limit 0.8%; an
       estimate, since the lanes' own current enters only through their views
   * - router violations
     - 0

What followed: the antenna diode beside each lane input that top logic drives
(``runs/routing.rst``), input buffers at every port and a delay cell on
``rst_n`` (``runs/port-buffers.rst``), and the lanes' scan inputs listed as
inserted for the equivalence and RTL checks. The LVS error waits on a lane
whose DRC passes, which needs the lane's die-density items to be settled.
