Hand-off views of the release layout
====================================

Run H1 built the hand-off views from a clean checkout of commit ``cad4d26``
(the design inputs of ``a7c64fd``) with an empty build folder:
``make layout-final``, then ``make handoff handoff-check handoff-cases``, at
four threads. The merged top GDS came out byte-identical to that of run F13,
which ran the flow at twelve threads, and every one of the 25 views matched,
by its checksum, the views that ``make handoff`` had built in the working
tree at eight threads.

.. code-block:: text

   handoff: VDD has 29 TopMetal2 straps and 6 tap ports
   handoff: wrote build/handoff/lef/tcf_top.lef, 175 TopMetal2 obstructions between the straps, keep-out [4100.0, 0.0, 4400.0, 300.0] blocked below TopMetal2
   handoff-views: PASS gds lanes: 4 instances of tcf_lane in tcf_top
   handoff-views: PASS lef pin edges: 79 pin shapes on the north edge, 321 on the south
   handoff-views: PASS liberty tcf_top_slow_1p08V_125C.lib: pg_pin VDD, VSS, 406 of 406 pins related to them
   handoff: 25 files in build/handoff, listed with their checksums in SHA256SUMS
   model-check: 1572 figures compared, largest difference +2.22 ps (rd_data[15] clock_to_output_late fall (clk))
   model-check: PASS, every figure within 1% or 0.5 ps
   sdc-check: clocks clk, ring_clk, 347 inputs, 53 outputs
   handoff-check: every view passed

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Planted case
   * - timing views against the extracted top, slow
     - 1,572 figures, largest difference 2.22 ps
     - the setup of ``adc_sample[100]`` 20 ps late: rejected (+20.01 ps
       against 11.24 ps allowed)
   * - timing views against the extracted top, fast
     - 1,572 figures, largest difference 1.19 ps
     -
   * - each mode's constraints in a clean session, slow and fast
     - six reads without a warning
     - an input delay on ``adc_sample[320]``: rejected on the timer's
       "port not found" warning
   * - abstract pins on the north and south edges only
     - 79 north, 321 south
     - ``adc_strobe`` moved to the east edge: rejected

Not compared: the setup arcs of ``rst_n`` and ``ring_rst_n``, whose bound
ignores clock latency, and the clock pins' own arcs. The GDS part of the view
check (four lanes, fill on every layer) has no planted case.
