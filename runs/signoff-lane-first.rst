First whole sign-off of the lane
================================

The sign-off command ran every check on the routed, filled lane of commit
``5cda728`` (the flow's ``final.def`` and ``final.gds``, scan chains stitched),
in 46 minutes at two cores. It ended ``SIGNOFF FAIL`` with 21 checks passed.
Placement, routing, antennas, LVS, the power grid, equivalence, the RTL
comparison, crossings, clocks, constraints and the static drop passed.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 843 s
   PASS  antenna      1 of 1 items passed, 956 s
   PASS  lvs          11 of 11 items passed, 984 s
   PASS  ir           2 of 2 items passed, 1893 s
   FAIL  slack        54 of 60 items passed, 1842 s
           fail output_setup/func/slow_1p08V_125C: -0.90247 ns (at least 0), scan_lockup_7/Q to scan_out[7]
   FAIL  electrical   27 of 28 items passed, 1841 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: bist_mode, scan_in[8]
   FAIL  gatesim      0 of 22 items passed, 2197 s
           fail synth/test=workload: ... tcf_bist_strip.sv:98: Assertion failed in
           tcf_tb.dut.u_readout_fifo.g_macro[0].u_bist_strip.assert_compare_on_read
   FAIL  drc          3 of 10 items passed, 2722 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   FAIL  mutants      1 of 2 items passed, 2764 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow (worst register path, flat timing)
     - +0.235 ns
   * - setup slack, func, slow (port paths included)
     - -0.902 ns at ``scan_out[7]``
   * - hold slack, fast
     - +0.020 ns
   * - static drop at the peak workload
     - 0.148% (1.78 mV), limit 0.8%
   * - power at the peak workload
     - 64.2 mW
   * - placed cells, utilization (sign-off's figure, macros counted)
     - 28,705, 75.1%

Causes and fixes:

- The scan outputs leave through lockup latches that launch on the falling
  edge, and they had the 3.1 ns budget of the lane's other outputs in func
  and bist. Outside shift they feed only deselected scan inputs, so they now
  have a 0.5 ns budget there (commit ``453537a``).
- The gate simulations ran the top's RTL around the lane's netlist from a
  random start, where the synchronous reset copy is unknown for two cycles,
  so an assertion guarded by it alone fired before reset. The assertions are
  now also held off by the asynchronous reset, and the testbench lowers both
  resets after 1 ns so that they act from any start state (commit
  ``7e33b2d``).
- The lockup latches were not listed as allowed latches (now listed).
- ``bist_mode`` and ``scan_in[8]`` have no input buffer. Open.
- The metal density of Metal2 to Metal5 is under the kit's 35% die minimum
  after fill. Open with the fill.
- The lane has no TopMetal2 and only its supply straps on TopMetal1, since
  the top owns those layers over the lane. The kit's die density rules for
  TopMetal1 and TopMetal2 cannot hold on the lane alone; they are checked on
  the merged top GDS. Listed in ``signoff/pending``.
- Five mutants survived the lane's own draw. Better tests are being added.
