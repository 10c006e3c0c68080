ECO 1: the lane's slot-overflow flag
====================================

This document describes release 1.2 as it stands at commit ``d08bea1``,
where the ECO stage, its patches and its make targets live. From release
2.0 on, the change is part of the sources (``doc/release.rst``).

Release 1.2 adds bit 4 of the lane's ``STATUS`` register, ``slot_overflow``,
as a metal-only change of the lane's released layout. The bit is set in
every cycle in which the lane counts an overflow, cleared by a ring write
to ``STATUS``, cleared by a core reset and held clear while BIST holds the
core (``doc/interface.rst``, Lane registers). The base layers of release
1.1 stay as they are: every cell keeps its master, place and orientation,
filler and decap included, and only Metal1 to Metal5 and their vias change.
All four lanes are instances of the one hardened ``tcf_lane``, so the
change is made once.

How the change is built
-----------------------

The RTL, model and testbench of release 1.1 are frozen. The change to each
is a patch under ``eco/``, which make applies to a copy under
``build/eco1/src`` (``doc/testbench.rst``). The layout change is a scripted
stage, ``flow/eco1/lane.tcl``, that starts from the lane's released final
database:

.. code-block:: text

   make eco-layout      # start check, the change, GDS, views, merged top GDS

The stage refuses to start unless the rebuilt release 1.1 gives the lane
GDS and the merged top GDS of the release run F15 byte for byte
(``eco/release-1.1.sha256``). The released flow writes fixed GDS dates, so
the checksums are compared as they are.

The stage finds every object by query, and stops with an error where the
netlist does not have the expected form:

- the two NAND3 gates that decode the overflow counters' increments from
  ``record_push`` and ``record_word[23]``, one for each value of
  ``record_word[26]``,
- the complement of a ``STATUS`` write and the BIST hold, in the next-state
  gate of ``template_write_refused``, whose form the flag shares,
- the select of a ``STATUS`` read, the NAND2 partner of
  ``template_read_refused`` in bit 3 of the read data,
- bit 4 of the read data, the input of ``held_response[4]``'s AOI22 that
  does not fan out, and the buffer that drives it north,
- the spare group nearest the centre of those sources that still has a
  NAND2, an A21OI, a NOR2, a MUX2 and a flip-flop free,
- the nearest ``clk`` leaf with a free load whose path to the ``clk`` pin
  holds only buffers and inverters, and the core reset of
  ``template_write_refused``, traced to the core reset synchronizer.

It then lifts ``dont_touch`` from the spares for the edit, takes their inputs
off the group's tie nets, joins them, and routes again only the nets whose
pins changed.

Gate-level patch
----------------

The next state of the flag is ``~hold & (event | (flag & ~write_status))``,
with ``event`` the OR of the eight overflow increments. The increments are
``record_push & record_word[23] & (record_word[26:24] == c)``, so their OR
is the NAND2 of the two NAND3 gates that already decode
``record_push & record_word[23]`` with ``record_word[26]`` and its
complement. The event is taken in the cycle in which the counters take it,
ahead of the record queue and of the counters' saturation.

Bit 4 of the read data is 0 whenever the ``STATUS`` select is high, since
no other register drives bit 4 at that address and the select excludes the
cycle that returns a unit's word. A MUX2 that passes the flag under that
select therefore gives the OR of the flag and the old bit, ahead of
``held_response[4]``, the register that holds the answer for the ring.

Every spare used comes from group ``spare_2_3``, 92 um from the centre of
the sources. Places are the lower-left corners in the lane, in um.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Place
     - Inputs
     - Output
   * - ``spare_2_3_1``
     - ``sg13g2_nand2_1``
     - overflow event
     - 713.76, 979.02
     - ``_01106_``, ``_01056_`` (increment decodes)
     - ``eco1_overflow_event``
   * - ``spare_2_3_7``
     - ``sg13g2_a21oi_1``
     - keep or set
     - 719.52, 979.02
     - ``_17813_`` (``~write_status``), ``eco1_slot_overflow``,
       ``eco1_overflow_event``
     - ``eco1_slot_overflow_keep_n``
   * - ``spare_2_3_3``
     - ``sg13g2_nor2_1``
     - next state with the hold
     - 721.92, 975.24
     - ``eco1_slot_overflow_keep_n``, ``_01054_`` (BIST hold)
     - ``eco1_slot_overflow_next``
   * - ``spare_2_3_11``
     - ``sg13g2_dfrbpq_1``
     - the flag, ``u_ring_node.slot_overflow``
     - 722.88, 986.58
     - D ``eco1_slot_overflow_next``, CLK ``clknet_leaf_407_clk``,
       RESET_B ``net6292``
     - ``eco1_slot_overflow``
   * - ``spare_2_3_9``
     - ``sg13g2_mux2_1``
     - bit 4 of the read data
     - 718.08, 986.58
     - A0 ``_00918_`` (old bit 4), A1 ``eco1_slot_overflow``,
       S ``_00876_`` (``STATUS`` select)
     - ``eco1_answer_bit4``

One net is broken: ``_00918_`` no longer drives ``rebuffer8064/A``, which
now takes ``eco1_answer_bit4``, so the buffer still drives the 350 um wire
to ``held_response[4]``. Five nets are made (the outputs above), and the
inputs of the five spares leave ``spare_2_3_low`` and ``spare_2_3_high``. The
flip-flop keeps its spare name, and the equivalence check matches it to the
RTL's ``slot_overflow``. It is a plain flip-flop and in no scan chain.

The clock leaf ``clknet_leaf_407_clk`` drives four registers of the overflow
counter of channel 3 and now the flag, five loads. Its path to the ``clk``
pin is ``clkbuf_leaf_407_clk``, ``clkbuf_8_59__f_clk``,
``clkbuf_leaf_15_clk``, ``clkbuf_6_2__f_clk``, ``clkbuf_5_1_0_clk`` and the
five ``sg13g2_buf_16`` of the trunk up to ``clkbuf_0_clk``, all buffers, so
no clock gate can stop it. The reset net ``net6292`` comes through 14
buffers from the test bypass mux of ``u_core_reset``, whose functional input
is ``u_core_reset.release_stages[1]``.

Routing and fill
----------------

The stage routes globally, opens an incremental session, joins the spares,
destroys the wires of the 15 touched nets and closes the session. The
router then takes only those nets, since the wires already in the design
are kept unless they must make way.

The router takes fill for obstructions. With the fill in place it changed
161 nets, the ``clk``, ``ring_clk`` and three ``sample_out_value`` input
wires at the north edge among them, and the lane's abstract then differed
in those pins' antenna areas (run X1, ``runs/eco1.rst``). The stage
therefore takes all fill out for the route and puts back, shape for shape,
the fill outside a region around the change. The region is the box of the
touched nets' cells, widened by 10 um and snapped out to the 25 um tiles of
the fill caps, x = 625 to 775 um and y = 950 to 1,125 um. The region is
filled again with the rules of the finish stage, 0.42 um inside its edge,
and each of its tiles is thinned to the same caps.

Layers that changed
-------------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Change
   * - Activ to Cont, the cells
     - none: no cell added, removed, moved or resized
   * - Metal1 to Metal5, Via1 to Via4
     - the 15 nets' wires and the fill inside the region
   * - TopVia1, TopMetal1
     - none: the supply straps and their vias
   * - pins, ports, outline
     - none; the abstract ``tcf_lane.lef`` equals that of release 1.1, which
       make checks byte for byte

The top keeps its own release 1.1 database, DEF, netlist and parasitics
whole. Only its merged GDS is new, with the changed lane inside.

What was run and what was not
-----------------------------

The sign-off command runs on the changed design as the levels
``tcf_lane_eco1`` and ``tcf_top_eco1`` (``signoff/tcf_lane_eco1.toml``,
``signoff/tcf_top_eco1.toml``), with the same locked limits as the released
levels, the resynthesized patched RTL as the equivalence reference, and a
``[frozen]`` table against the rebuilt release 1.1. Their goals hold the
cells added, removed, moved and resized at 0 and record the nets rerouted.
The project's own checks run on the ECO design with ``BUILD`` pointed at
``build/eco1`` (``make eco-checks``). The results are in ``runs/eco1.rst``
and ``doc/release.rst``.

The flag is outside every scan chain, so the scan patterns of the lane
cannot reach a stuck-at fault on the flip-flop or its four gates, and a
fault there shows only as a wrong bit 4 in a ``STATUS`` read. The testbench
covers the function of the flag on the patched RTL and on the ECO netlists
(``doc/testbench.rst``). The lane has no capture mode and no test patterns
in any release, so no fault coverage figure is claimed for the rest of the
lane either.
