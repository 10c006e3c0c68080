Hand-off views of release 2.0
=============================

Run H4 built the hand-off views of release 2.0 with ``make handoff``,
``make handoff-check`` and ``make handoff-cases`` at three threads, on commit
``c85235a`` in a build folder whose layout the flow of commit ``b7e9f19``
had written. The two commits differ in no flow script or constraint, and
the GDS, netlists and parasitics of that build are those of the release run
F17 byte for byte (``runs/signoff-2.0.rst``).

The views are those of release 1.1 and 1.2, with the constraints written
for each rating: ``sdc/tcf_top_MODE.sdc`` at 6.25 ns and
``sdc/tcf_top_180mhz_MODE.sdc`` at 5.55 ns, for ``func``, ``shift`` and
``bist``. Each was read in a clean session at slow and fast and matched
every port. The timing views of the top matched the extracted top within
1% or 0.5 ps at slow and fast, and every planted case was rejected:

.. code-block:: text

   handoff-views: PASS gds lanes: 4 instances of tcf_lane in tcf_top
   handoff-views: PASS lef pin edges: 79 pin shapes on the north edge, 321 on the south
   handoff-views: PASS lef VDD: 7 ports, 6 of 6 taps on open TopMetal2
   spare map: PASS, every spare input of tcf_lane is driven directly by a tie cell of at most 8 pins
   spare map: PASS, every spare input of tcf_top is driven directly by a tie cell of at most 8 pins
   model-check: 1572 figures compared, largest difference +2.96 ps (bist_fail clock_to_output_late rise (clk))
   model-check: 1572 figures compared, largest difference -1.27 ps (rd_data[27] clock_to_output_early rise (clk))
   handoff-check: every view passed
   handoff-cases: late_arc.lib rejected
   handoff-cases: unknown_port.sdc rejected
   handoff-cases: east_pin.lef rejected

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (run H4)
   * - ``gds/tcf_top.gds``
     - ``a3b39e438d2328015ffdff7ce1f98fea5f639e68ad532046ec68ab257c0d38e7``
   * - ``lef/tcf_top.lef``
     - ``3200a5c3f3e0c0ebc94fe50f54a1a7ed69aa65324be5138b914c13dee818c84c``
   * - ``sdc/tcf_top_func.sdc``
     - ``f0fba1eb5fa78c800b9e4f9e9f9ca0dab126d295b6f2ed9616c044d93d8aadc9``
   * - ``sdc/tcf_top_180mhz_func.sdc``
     - ``2f6a233009c68c732c03a9df0ad3f3c884bd2f5a61120a8c36dd3c68b58be02d``
   * - the lane's GDS (``build/tcf_lane/final.gds``)
     - ``c35f1ec3b5b415b141657902a2493cf6d2896f08b97650ccd72425503ec1aaaa``

``SHA256SUMS`` of the hand-off lists all 28 files. The spare map holds 123
groups of 1,968 cells over the top and its four lanes (19 groups in each
lane), every one of them unused.
