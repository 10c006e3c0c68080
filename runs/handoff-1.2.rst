Hand-off views of release 1.2
=============================

Run H3 built the hand-off views of the ECO design with ``make eco-handoff``
at four threads, on commit ``2e54383`` in the build folder that already
held release 1.1 and the ECO layout. The target runs ``make handoff``,
``make handoff-check`` and ``make handoff-cases`` with the build folder at
``build/eco1``, where the changed lane's database, GDS, netlist, parasitics
and views stand beside links to the top's released database, netlist and
parasitics, and the top's abstract and timing views written again with the
changed lane's views (``make eco-views``). The spare map takes the list of
spares that the change used. It took 4 minutes 30 seconds.

Every check and every planted case passed as in run H2. The top's abstract
written with the changed lane is byte-identical to that of release 1.1, as
``make eco-views`` checks, and so is the lane's (``make eco-lane``).

.. code-block:: text

   handoff-views: PASS gds lanes: 4 instances of tcf_lane in tcf_top
   handoff-views: PASS lef pin edges: 79 pin shapes on the north edge, 321 on the south
   handoff-views: PASS lef VDD: 7 ports, 6 of 6 taps on open TopMetal2
   spare map: used spare_2_3_11 (sg13g2_dfrbpq_1), inputs RESET_B:net6292 D:eco1_slot_overflow_next CLK:clknet_leaf_407_clk, Q drives eco1_slot_overflow (2 loads)
   model-check: 1572 figures compared, largest difference -3.72 ps (rd_data[8] clock_to_output_early rise (clk))
   model-check: PASS, every figure within 1% or 0.5 ps
   handoff-check: every view passed
   handoff-cases: late_arc.lib rejected
   handoff-cases: unknown_port.sdc rejected
   handoff-cases: east_pin.lef rejected

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (run H3)
   * - ``gds/tcf_top.gds``
     - ``3b66e5831c8ba18acf14e5501262f0e7871aa880a357000829657467a8df1692``
   * - ``lef/tcf_top.lef``
     - ``462956a4699a88b82f74bd4f497bafa55597888ce3f82137bf8cc48107320a34``
   * - the changed lane's GDS (``build/eco1/tcf_lane/final.gds``)
     - ``cc0d38f40e3d05440037639613cce7719d178ebb073255962f644d737af12fc6``

The spare map ``spares/tcf_top_spares.csv`` has a last column ``use``, with
20 rows ``used`` (five spares in each of the four lanes). Not run here: a
comparison of the hand-off LEF with that of run H2, which this build folder
did not hold; the top's abstract that it is made from was compared.
