Hand-off views of release 2.2
=============================

Run H7 built the hand-off views of release 2.2 with ``make handoff``,
``make handoff-check`` and ``make handoff-cases`` at three threads, in the
build folder of the release run F22 of commit ``1b79b94``, after that run
had ended (``runs/signoff-2.2.rst``). The GDS, netlists and parasitics are
those of F22.

The views are those of release 2.1: the merged GDS, the abstract, the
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
   model-check: 1572 figures compared, largest difference +2.51 ps (bist_done clock_to_output_late rise (clk))
   model-check: 1572 figures compared, largest difference +1.09 ps (rd_data[9] clock_to_output_late fall (clk))
   handoff-check: every view passed
   handoff-cases: late_arc.lib rejected
   handoff-cases: unknown_port.sdc rejected
   handoff-cases: east_pin.lef rejected

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (run H7)
   * - ``gds/tcf_top.gds``
     - ``258cfd89c181c78f6a2c390677693410d5053895a483efba5d0491f4c2202cfc``
   * - ``lef/tcf_top.lef``
     - ``dae33c3f119d950e1abd8c6dcc4cc821e4e211247509759760f177a9a60dc3a8``
   * - ``sdc/tcf_top_func.sdc``
     - ``f61d5f0142adb68a92f65d8b0f2fcc1975454e3b299d85e147491281bcfc4607``
   * - ``sdc/tcf_top_180mhz_func.sdc``
     - ``e82ccccc32b4e57ccc7f4f3ec3b29ad9505fdd4bec470351e947a3079db2077f``
   * - the lane's GDS (``build/tcf_lane/final.gds``)
     - ``4e462bdd9dae9c214f501b77e797b6a4d463d603dd001af2faca0474e7e6166a``

Against release 2.1 the abstract's supply ports hold the new rails on
TopMetal2: ``VDD`` from y = 2.56 to 11.06 um and 1,999.08 to 2,007.58 um,
``VSS`` from y = 16.06 to 24.56 um and 2,012.58 to 2,021.08 um, each from
x = 5.76 to 4,066.08 um. The outline, the signal pins, the keep-out and the
taps are release 2.1's.

``SHA256SUMS`` of the hand-off lists all 28 files. The spare map holds 123
groups of 1,968 cells over the top and its four lanes (47 groups at the top
and 19 in each lane), every one of them unused.
