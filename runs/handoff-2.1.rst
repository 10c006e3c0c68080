Hand-off views of release 2.1
=============================

Run H6 built the hand-off views of release 2.1 with ``make handoff``,
``make handoff-check`` and ``make handoff-cases`` at three threads, in the
build folder of the release run F21 of commit ``c7d7f80``, after that run
had ended (``runs/signoff-2.1.rst``). The GDS, netlists and parasitics are
those of F21.

The views are those of release 2.0: the merged GDS, the abstract, the
timing views at slow, typ and fast, both netlists, the parasitics, the
density maps, the spare-cell map and the constraints of each rating,
``sdc/tcf_top_MODE.sdc`` at 6.25 ns and ``sdc/tcf_top_180mhz_MODE.sdc`` at
5.55 ns, for ``func``, ``shift`` and ``bist``. Each constraint file was read
in a clean session at slow and fast and matched every port. The timing
views of the top matched the extracted top within 1% or 0.5 ps at slow and
fast, and every planted case was rejected:

.. code-block:: text

   handoff-views: PASS gds lanes: 4 instances of tcf_lane in tcf_top
   handoff-views: PASS lef pin edges: 79 pin shapes on the north edge, 321 on the south
   handoff-views: PASS lef VDD: 7 ports, 6 of 6 taps on open TopMetal2
   spare map: PASS, every spare input of tcf_lane is driven directly by a tie cell of at most 8 pins
   spare map: PASS, every spare input of tcf_top is driven directly by a tie cell of at most 8 pins
   model-check: 1572 figures compared, largest difference +2.55 ps (bist_fail clock_to_output_late fall (clk))
   model-check: 1572 figures compared, largest difference -1.21 ps (scan_out[1] clock_to_output_early fall (clk))
   handoff-check: every view passed
   handoff-cases: late_arc.lib rejected
   handoff-cases: unknown_port.sdc rejected
   handoff-cases: east_pin.lef rejected

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (run H6)
   * - ``gds/tcf_top.gds``
     - ``d42c0e53e566592541f2286322e5fb45b9ffb27a7c592ece912ad145c67e8230``
   * - ``lef/tcf_top.lef``
     - ``f98fce3c2fc0867f590767b22d40cbfb4d991f53c168768e56d40c2a5f6c7632``
   * - ``sdc/tcf_top_func.sdc``
     - ``6cb45dbef151ded93c405dad9cd50bc059b395efca1262352bed20f70014beb9``
   * - ``sdc/tcf_top_180mhz_func.sdc``
     - ``8eb53ddada3e0403633c81db5e0fa6d3fcb988da843019c48d9a6e1b69edfffe``
   * - the lane's GDS (``build/tcf_lane/final.gds``)
     - ``4e462bdd9dae9c214f501b77e797b6a4d463d603dd001af2faca0474e7e6166a``

``SHA256SUMS`` of the hand-off lists all 28 files. The spare map holds 123
groups of 1,968 cells over the top and its four lanes (47 groups at the top
and 19 in each lane), every one of them unused.
