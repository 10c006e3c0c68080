Komarom-TCF floorplan
=====================

The die holds four hardened lanes (``tcf_lane``) in a row along the ADC edge,
with the top level's own logic in a strip along the north edge and in a
column at the east end. Each lane is a stack of its six macros with the logic
of the data flow between them. This document gives the outline, the macro
stack, the pins, the power grid and the clock structure of both levels, with
the sizes derived. The flow that builds them is in ``flow/`` and runs in the
place-and-route tool named in ``tools/``.

Lane outline
------------

The template macro is 784.48 um wide, and a side channel of 42.76 um on each
side gives the lane its width of 870 um. At the 0.48 um pitch of Metal2 and
Metal4 a channel holds 89 tracks per layer, so the two channels beside a
macro carry 356 vertical tracks in all. The channels hold no rows, so that
they carry only the wires that pass the macros and no supply rail is cut off
there.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - die
     - 870 x 1680 um
     - 784.48 + 2 x 42.76 wide, height from the plan
   * - core
     - 854.4 x 1663.2 um
     - 7.56 um margin, on the 0.48 um site grid and 440 rows of 3.78 um
   * - macro rows
     - 6 x 120.96 um
     - each macro (118.78 um) takes 32 whole rows
   * - logic height
     - 939.12 um
     - 1663.2 less 725.76 of macro rows
   * - macro area
     - 515,391 um2
     - five 256x64 and one 256x32 macro, 36% of the core

Utilization is the standard-cell area (scan flops, buffers and clock cells
included, fill and decap left out) over the core less the macros and their
halos. The rows cover exactly that area, 815,783 um2, because they are cut
under each macro, beside it over the side channels, and one row above and
below it. The target at placement is 62%, and the floorplan check holds it
within 8 points. The lane reads 63.7% at placement and 66.9% with its clock
tree, so the outline of 870 x 1680 um stays. The sign-off command's
``utilisation_pct`` also counts the macros over the whole core, and reads
72.8% for the same placement.

Macro stack
-----------

The lane is built from the south, where the ADC pins enter, to the north,
where the ring node and the output registers meet the top. Each macro's pins
face the logic strip of its own datapath. An orientation of MX puts the pins
on the north edge, R0 on the south edge.

.. list-table::
   :header-rows: 1

   * - From the south
     - Orientation
     - Contents
   * - input region
     -
     - ADC capture and pedestal subtraction, under the ADC pins
   * - T0
     - MX
     - template copy of slot 0
   * - strip 1
     -
     - datapaths and BIST strips of slots 0 and 1
   * - T1
     - R0
     - template copy of slot 1
   * - central region
     -
     - slot store, adder tree, pulse fit
   * - T2
     - MX
     - template copy of slot 2
   * - strip 2
     -
     - datapaths and BIST strips of slots 2 and 3
   * - T3, T4
     - R0, MX
     - template copies of slots 3 and 4, back to back
   * - strip 3
     -
     - datapath of slot 4, record queue logic
   * - record queue
     - R0
     - 256x32 macro, centred
   * - north region
     -
     - ring node, registers, BIST command register, output registers,
       and the rows beside the record queue

The floorplan finds the template macros by their master and the ``g_slot``
index in their names, and the record queue by its master. The logic regions
share the logic height by the cell area that each holds. A register belongs
to the region of its unit by its name, and a gate to the region of the
registers that it feeds. The north region takes what is left, since it also
has the 44,000 um2 of rows beside the record queue, but never less than 60 um,
which the output registers and the ring pins need. With the pedestals in the
input unit and the thresholds in the pulse fit, this gives the heights below.

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area (um2)
     - Height (um)
   * - input
     - 22,402
     - 52.9
   * - strip 1
     - 77,105
     - 181.4
   * - central
     - 137,098
     - 325.1
   * - strip 2
     - 77,054
     - 181.4
   * - strip 3
     - 58,308
     - 136.1
   * - north
     - 44,090
     - 62.2

The registers on each macro's data pins (read data, write data, address,
enables and the BIST port) are placed in the rows in front of its pin edge,
as near their pins as the rows allow, and fixed there before placement. The
read data leave the macro 5.4 ns after the clock, so they must reach a
register with almost no wire, and the registers draw each datapath and BIST
strip to its macro. The other registers of each BIST strip (the compare
pipeline and the fail flag) are fixed beside those of the BIST pins. Left
free, the compare pipeline of T0 followed the command pins to the north edge.
Only products, slot data, the BIST command bus and the fail flags then pass
the macros.

The logic regions set the heights of the stack, but the lane's cells are not
fenced into them. A fence is closed to every other cell, and with the strips
and the central region fenced the ring node and the buffers found no room
near their loads. The trial global route then overflowed in 600 to 900
places, against none with the cells free.

The scan enable and the core and ring resets reach several thousand flops.
Their trees are built one band at a time, from the middle of one macro to
the middle of the next, each from its own buffer on the root net, so that a
tree crosses a band once and not at every branch.

Lane pins
---------

North and south pins are on Metal2, east and west pins on Metal3. The ADC
pins lie in the same place in every lane, so the top puts each of its ADC
pins straight under the lane pin that it feeds.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``adc_sample[79:0]``, ``adc_strobe``
     - south
     - centred, 4.8 um apart, from x = 243.0 to 627.0
   * - ``ring_in[7:0]``, ``ring_in_valid``
     - west
     - 4.2 um apart, from 20 um above the bottom of the north region
   * - ``ring_out[7:0]``, ``ring_out_valid``
     - east
     - at the heights of the ring inputs
   * - ``scan_in[8:0]``
     - west
     - 16.8 um apart, from 20 um above the bottom of the central region
   * - ``scan_out[8:0]``
     - east
     - at the heights of the scan inputs
   * - ``clk``
     - north
     - centre, x = 434.88
   * - ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``,
       ``bist_mode``, ``bist_command_*``
     - north
     - 4.8 um apart, west of ``clk``
   * - ``rst_n``, ``sample_out_*``, ``record_*``, ``bist_fail``
     - north
     - 4.8 um apart, east of ``clk``

A lane's ring and scan outputs face the next lane's inputs across the 40 um
channel, so the wires between lanes run straight.

Lane power grid
---------------

The lane's grid has three layers of its own and joins the macros' supply pins
on Metal4. Its TopMetal1 straps are the lane's ``VDD`` and ``VSS`` pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Where
   * - Metal1
     - 0.44
     - 7.56 (rails on the rows)
     - logic rows
   * - Metal5
     - 1.6
     - 37.8
     - over the logic, along the middle of a row
   * - Metal5
     - 2.0
     - 20.16
     - over each macro
   * - TopMetal1
     - 6.0
     - 81.94
     - ten straps of each net over the template macros

The Metal5 straps over the logic run along the middle of a row, because the
via stacks from the rails to TopMetal1 stand at every row edge and must not
pass a strap of the other net. The grid builder takes the parallel Metal5 for
the rails' next layer up if both are in one grid, so these straps are laid in
a second pass. Over the macros the Metal5 straps cross the Metal4 pins
``VDD!`` (the periphery, the lowest 38.8 um of the macro), ``VDDARRAY!`` (the
array, above 45.5 um) and ``VSS!``. At a pitch of 20.16 um at least one
``VDD`` strap crosses the periphery band and three cross the array. Both
``VDD!`` and ``VDDARRAY!`` join ``VDD``.

The TopMetal1 straps stand over the template macros only, from x = 42.72 to
827.2, one every 40.97 um (81.94 um for each net). The side channels hold
none, because each strap drops a via stack from the rails to TopMetal1 at
every row, and Metal2 and Metal4 have no tracks through such a stack. With a
strap over each channel the vertical wires found no way into the channels at
the edges of the logic regions, and the lane's trial global route overflowed
there. The straps take 60 um of the lane's width for each net, 6.9%, and the
gaps between them are 34.97 um wide, which leaves room for the top's own
TopMetal1 straps.

The abstract that the top reads blocks Metal1 to Metal5 over the whole lane,
and has only the supply straps on TopMetal1. The writer of the abstract also
blocks TopMetal1 whole, so the flow takes that obstruction out again. The
timing views are written from the routed lane with its extracted
parasitics, one corner in each session and without the input drivers of the
constraints. A view written before the lane's tree is built shows the clock
pin driving every flop of the lane, a load that the top's tree could not
drive.

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um, origin at the south-west corner of the die)
   * - die
     - 4074 x 2037, a 2:1 rectangle (8.299 mm2)
   * - lanes
     - ``u_lane0`` to ``u_lane3`` from x = 20, 20 um above the south edge,
       40 um apart, up to x = 3620 and y = 1700
   * - core
     - 7.56 um from the die's edges, 5.76 um on the west
   * - rows under the lanes
     - y from 7.56 to 20, x up to 3640, for the ADC port buffers
   * - rows west of ``u_lane0``
     - x from 5.76 to 19.2, y from 521.6 to 661.5: the lockup latches and a
       spare group
   * - east column
     - x from 3640 to 4074
   * - keep-out
     - x from 3774 to 4074, y from 0 to 300
   * - north strip
     - y from 1723.7 to 2029.4 (core edge)
   * - lane columns
     - over each lane from y = 1723.7 to 1806.8, the lane's zero-suppress
       unit
   * - readout FIFO
     - two macros in the north-west corner from x = 20.16, 80.64 um apart,
       y from 1905.1, pins south
   * - readout band
     - under the FIFO's east macro and the gap, x from 709.4 to 1669.8, y
       from 1806.8 to 1901.3: the FIFO's logic and the readout port
   * - packer block
     - the strip east of the FIFO (x from 1669.8 to the core's east edge,
       y from 1806.8) and the top of the east column (y from 1496.9 to
       1806.8): the packer, the ring ends and the BIST controller

The width of the row of lanes is 20 + 4 x 870 + 3 x 40 = 3620 um, and the
rows under the lanes end 20 um past it. The keep-out must lie clear of those
rows, so the die is at least 3640 + 300 = 3940 um wide and, at 2:1, 1970 um
high. The height above that bound is what the north strip needs for the
top's own logic. The north strip carries the top's data flow from south to
north: each lane's corrected stream leaves the lane's north edge into its
zero-suppress unit, the four units and the four record ports feed the
packer, and the packer fills the FIFO.

Cell area by unit
~~~~~~~~~~~~~~~~~

The table gives the top's own cell area by unit as the floorplan sizes it
(the synthesis netlist with scan flops), at placement, and routed, for the
layout of the release. A gate counts to the unit of the registers that it
feeds. Timing repair and the clock tree add 16% in all, and 38% to the
packer's admission and row logic, whose paths are the longest.

.. list-table::
   :header-rows: 1

   * - Unit
     - Floorplan (um2)
     - Placed (um2)
     - Routed (um2)
   * - zero-suppress units, four
     - 189,478
     - 196,798
     - 210,512
   * - packer staging buffers, four
     - 240,790
     - 245,541
     - 258,285
   * - packer record buffers, four
     - 99,379
     - 104,185
     - 109,685
   * - packer admission and row
     - 52,160
     - 65,999
     - 72,246
   * - FIFO logic
     - 29,578
     - 33,378
     - 38,141
   * - readout port
     - 29,410
     - 29,918
     - 32,231
   * - ring ends
     - 67,338
     - 69,764
     - 74,938
   * - BIST controller and reset synchronizers
     - 5,605
     - 6,095
     - 6,673
   * - spare cells
     -
     -
     - 9,765
   * - ADC port buffers, clock tree and the rest
     - 87
     - 6,964
     - 14,688
   * - total
     - 713,825
     - 758,642
     - 827,164

Row budget
~~~~~~~~~~

The north strip holds 80 rows (305.8 um) from y = 1723.7 to the core's
edge. The FIFO pair is 1649.6 um wide and takes the upper 35 rows (131.9 um,
the macro and two rows of halo) over the first two lane columns, so the
column budget at 65% is as below. A lane column is the lane's width and its
half of each channel, 910 um.

.. list-table::
   :header-rows: 1

   * - Column
     - Rows (um2)
     - FIFO (um2)
     - Left (um2)
     - Holds
   * - lane 0
     - 276,000
     - 119,000
     - 157,000
     - zero-suppress unit (72,300 at 66%), west end of the readout band
       (19,000), 66,000 free for the repairs
   * - lane 1
     - 276,000
     - 100,000
     - 176,000
     - zero-suppress unit (72,300), readout band (71,800), packer block
       (33,000)
   * - lanes 2 and 3
     - 276,000 each
     -
     - 276,000 each
     - zero-suppress unit (72,300), packer block (203,000)
   * - east column, strip
     - 130,000
     -
     - 130,000
     - packer block
   * - east column, below the strip
     - 560,000
     -
     - 560,000
     - packer block from y = 1496.9 (132,000), spare cells and decap

The FIFO is in the north-west corner because there its bite falls where
the strip has the least to carry: only the first two zero-suppress units
and the readout band lie west of it, and the packer block meets the east
column at the strip's full height. A first layout put the FIFO in the
north-east corner, over the last lane and the east column, with the readout
band and the ring ends in the east column below it. Everything there then
had to pass the 177 um left under the FIFO to reach the strip, and global
routing overflowed in 6,515 places (run T6, in the run record *Top floorplan of release 1.1*).

The readout band takes the FIFO's logic and the readout port, 58,988 um2 at
65%, at the east end of the band under the FIFO, next to the packer, since
the packer's row bus of 128 bits is their widest link. At the west end of
the band the row bus of the east macro ran back east to its pins and
overflowed the band's mouth (run T9). The FIFO's macros keep their pins
south, facing the band and the packer, and two rows stay free under them
for the wires into their pins (runs T16 and T17).

The packer block holds the packer whole, with the ring ends and the BIST
controller, 465,147 um2. The packer's admission runs from the zero-suppress
units through the budget, the grant chain and the stage and record heads in
one cycle. Split over the lanes, that path crossed the strip three times and
missed the clock by 2.052 ns at placement on a 4200 x 2100 um die (run T2 of
release 1.0) and by 0.373 ns on 4400 x 2200 um (T3), so the staging and
record buffers stay in the block. The strip east of the FIFO gives 533,900
um2 of rows, and the block reaches as far down the east column as a density
of 70% needs. At 65% it reached 490 um down, the staging buffers of two
lanes followed it there, and the admission path missed by 0.250 ns at
placement (run T10). The packer's own logic is padded by one site on each
side, because its packing multiplexers filled every horizontal track across
the strip without it (run T8).

In the release layout the placer put three staging buffers into the east
column: those of lanes 1 and 2 in its strip part (61,600 and 61,400 um2 at
placement) and that of lane 3 below the strip, from y = 1516 to 1663 um
(60,800 um2). Their writes come from the zero-suppress units over 0.5 mm
(lane 3) to 2.8 mm (lane 1), and their head registers feed the packer's own
logic (x = 2714 to 3184 um) over 0.5 to 1.3 mm. These are full-cycle paths
between registers, and the sign-off of run F15 read the worst of them, from
``g_zero_suppress[1].u_zero_suppress.trailer_valid`` into lane 1's staging
storage, at +0.764 ns, and the worst budget path at +0.471 ns.

For release 2.0 at 5.55 ns the block also takes each zero-suppress unit's
registers that hold its admission request and take the grant: the
``decision_*`` registers, ``admitted_state``, the drop counts, and the
sample and trailer words with their valid flags. The request, the grant
and the registers that take it then make one round trip inside the block,
where over the lanes they crossed up to 3 mm twice in one cycle. The
compare stage of each unit stays over its lane and feeds these registers
over one full cycle. With the packer's room flags compared ahead of the
grant, this took the top's placement from -0.270 to -0.053 ns (runs C4 and
C5 in ``runs/closure-2.0.rst``).

The ring ends run on the 25 MHz ring clock, but their 384 threshold
registers feed the zero-suppress units' comparators at 160 MHz in one
cycle, and their read-back multiplexer reads all of them. Fenced into the
east column, 1.6 to 3.4 mm from the zero-suppress units, that path was left
with 0.068 ns once the clock tree had put 0.28 ns of skew on it (run T8), so
the ring ends stay in the packer block. No other unit was moved into the east
column beyond the packer block's reach.

The 2:1 outline is the smallest on which global routing stays within a few
places of overflow: at 4060 x 2030 um the band under the FIFO, 7 um lower,
overflowed in 21 places at its mouth (run T18). The top's own cells take
758,642 um2 at placement, 44.2% of its 1.72 mm2 of rows.

The fences are made in the floorplan by instance query. A cell belongs to a
zero-suppress unit, the readout band or the packer block by its name
(``g_zero_suppress[N]``, ``u_readout_fifo``, ``u_readout_port``,
``u_packer``, ``u_ring_ends``, ``u_mbist``, ``u_reset_sync``) or by the
registers that it feeds. Placement lifts the fences after global placement,
so that the repairs and the clock tree can use every row. Left free, the
four zero-suppress units followed the packer away from their lanes.

The channels between the lanes hold no rows, since cells there draw the north
strip's logic down the channels. The keep-out has no rows, a placement
blockage and a routing blockage on every layer from Metal1 to TopMetal1, so
that only the top's TopMetal2 straps and fill cross it.

The top routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for supply.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``adc_sample[319:0]``
     - south
     - each under the lane pin that it feeds
   * - ``adc_strobe``
     - south
     - middle of the channel between ``u_lane1`` and ``u_lane2``
   * - ``rd_valid``, ``rd_ready``, ``rd_data[31:0]``
     - north
     - 1.92 um apart from x = 1689.6, east of the FIFO
   * - ``clk``, ``rst_n``
     - north
     - 4.8 um apart from x = 1820.16, over the middle of the lane row
   * - ``ring_*``
     - north
     - 4.8 um apart, ending 20 um west of the test pins
   * - ``test_mode``, ``scan_en``, ``bist_*``, ``scan_in``, ``scan_out``
     - north
     - 4.8 um apart, ending 60 um from the east edge

The readout pins stand east of the FIFO and not in the gap between its
macros, because the 40 um of rows in the gap could not take their buffers,
and the legalizer put some of them in the rows under the lanes, 2 mm away
(run T11). The ADC inputs get no port buffer at the top, since each goes
straight up to its lane pin 20 um away, behind which the lane has its own
buffer.

Top power grid
--------------

Each supply net enters at six taps from the chip's TopMetal2 rails, three on
the north edge and three on the south edge, at a sixth, a half and five
sixths of the width. Beside the rails each edge has two 17.5 um
TopMetal2 straps of each net, alternating and 5 um apart. The taps land on
the pair nearer the die's edge, at the heights that ``[power]`` in
``signoff/tcf_top.toml`` gives.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Where
   * - TopMetal2
     - 8.5
     - one rail of each net
     - along the north and the south edge, over the rows under the lanes;
       the two rails of an edge 5 um apart, as the kit asks beside a
       TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR)
   * - TopMetal2
     - 17.5
     - two edge straps of each net on each edge
     - alternating, 5 um apart; in the south 5 um beside the rails, in the
       north two on each side of the readout FIFO's south edge
   * - TopMetal2
     - 8.0
     - 80.0
     - over the whole die between the edge straps
   * - TopMetal1
     - 9.0
     - 85.44
     - the top's own regions and over the channels
   * - TopMetal1
     - 9.0
     - 81.94
     - over each lane, in the gaps between the lane's straps
   * - TopMetal1
     - 6.0 and 9.0
     - as the lane's pins and the top's straps over it
     - from each lane to the south rail of its net and to its net's first
       TopMetal2 strap north of the lanes
   * - Metal5
     - 2.0
     - 20.16
     - over each FIFO macro
   * - Metal1
     - 0.44
     - 7.56
     - the top's rows

Over each lane the top puts a 9 um TopMetal1 strap in the middle of each gap
between the lane's straps and over each side channel, 21 straps at 40.97 um,
centred from x = 25.24 in the lane. The flow takes their pitch and offset
from the lane's supply pins in its abstract. That is ten straps of ``VSS``
and eleven of ``VDD``, at least 90 um or 10.3% of the lane's width for each
net. With the lane's own straps, at least 150 um of TopMetal1 carries each
net north and south over a lane. The TopMetal2 straps cross both sets of
TopMetal1 straps and join them. The keep-out gets the TopMetal2 straps only.

The grid builder keeps the straps over a lane inside the lane's outline.
There they meet the rails and the straps of the top's north region only
through the side channels, and the lane at the far end of a rail took
its current along the rail: a resistive solve of that grid
(``scripts/ir_grid.py``, at the layout of commit ``a743afc``) put 4.1% of
the supply on the top's grid at ``u_lane0``'s pins. So the power stage
carries each lane pin and each top strap over a lane on TopMetal1 south to
its net's rail and north to its net's first TopMetal2 strap beyond the
lanes, with a TopVia2 array at each, wherever the piece keeps the layer's
spacing to the other wires (the stage's log counts the pieces left out), and
the taps land on the edge straps, which spread the current along each
edge. A first layout with the north edge straps beside the rails put them
inside the FIFO macros' outline, and the density map found TopMetal2 stepping
36 points across the FIFO's south edge (85% against 49%), so the north edge
straps straddle that edge. The same solve of that grid with an even 50 mW for
the top's cells gave 0.42% at the lanes' pins, against the top's share of
0.8%, and on the layout of commit ``7ef9a59`` the sign-off's drop check, which
feeds each lane's power into one node, read 0.54% on ``VDD`` and 0.53% on
``VSS`` (``runs/signoff-top-third.rst``).

The edge straps were then one 40 um strap of each net, which breaks the
kit's 30 um limit on TopMetal2 without a slit (``Slt.c.TM2``). Each pair
became four 17.5 um straps, alternating between the nets, in the same 85 um,
and the taps moved to the pair nearer the die's edge. That leaves 35 um of
each net on each edge instead of 40, and only one of its two straps under
the taps. On the final layout the sign-off's drop check read 0.65% on
``VDD`` and 0.64% on ``VSS`` (run F13, ``runs/signoff-closure.rst``), and
``make ir-grid``, with each lane's current along its pins, 0.53% on either
net, 0.68% with the lane's own drop added.

On the outline of release 1.1 the north edge straps straddle the FIFO's
south edge at y = 1905.1 um, over the first two lanes, and the taps stand
at x = 679, 2037 and 3395 um. The sign-off's drop check read 0.59% on
``VDD`` and 0.58% on ``VSS`` (run F15, ``runs/signoff-1.1.rst``), and
``make ir-grid``, with each lane's current along its pins, 0.47% on ``VDD``
and 0.48% on ``VSS``, 0.62% with the lane's own drop added.

Clock structure
---------------

``clk`` enters each lane at the centre of its north edge and the top at the
centre of its north edge. The tree builder makes clusters of eight sinks at
most, since the cells' fanout limit of eight holds on clock nets too. Its
skew is bounded to 0.15 ns by an option of the place-and-route tool, which
the tool settings in ``tools/`` give, because the builder otherwise spends
skew on timing. The bound counts every sink, the macros included. Without it
the lane's tree spread its sinks over 0.88 ns, with the registers within
0.07 ns and the macros 0.6 to 0.9 ns ahead of them. With it the tree holds
all sinks within 0.20 ns, and the macros then move ahead as below.
``ring_clk`` gets its own small tree.

Each macro is clocked 0.7 ns ahead of the registers on its data pins, the
advance that the read path needs at 5.55 ns (``doc/timing.rst``, Macro
clock advance). Placement carries it as an ideal latency on the macros'
clock pins. Once the tree is built, each macro clock pin moves up the tree,
through buffers, until its clock arrives that far ahead, measured after
each move. The read path gains that
margin, and the macro inputs' hold of up to 1.05 ns at slow needs far fewer
delay cells. The top's FIFO macros are treated alike. The lanes' clock pins
are sinks of the top's tree with the insertion delay of the lane timing view.

The clock stage prints the insertion delay and skew of each clock at the
registers, at the macros and at the partitions' clock pins apart. At the slow
corner before routing:

.. list-table::
   :header-rows: 1

   * - Level and sinks
     - Insertion (ns)
     - Skew (ns)
   * - ``tcf_lane`` registers on ``clk``
     - 1.69 to 1.83
     - 0.14
   * - ``tcf_lane`` macros on ``clk``
     - 0.95 to 1.01, 0.72 to 0.78 ahead of their registers
     - 0.06
   * - ``tcf_lane`` registers on ``ring_clk``
     - 0.72 to 0.74
     - 0.02
   * - ``tcf_top`` registers and lockup latches on ``clk``
     - 2.45 to 2.82
     - 0.37
   * - ``tcf_top`` FIFO macros on ``clk``
     - 1.93 to 1.94, 0.76 and 0.79 ahead of their registers
     - 0.01
   * - ``tcf_top`` lane clock pins on ``clk``
     - 0.86 to 0.92
     - 0.06

The figures are the clock stages' own lines in run F17 (release 2.0). A
lane's registers see its clock pin's arrival plus the lane's own 1.75 ns
on average. Flat timing of the same layout puts the top's registers at
2.27 to 2.47 ns and every lane's at 2.23 to 2.41 ns at slow, within
0.24 ns over all levels.

Each macro's clock comes from a buffer of its own, hung on the tree at the
level that gives the advance. Hung on the upper net directly, a macro's clock
pins and their wire slowed the whole branch below, and the lane's registers
spread over 0.54 ns.

DFT
---

Every level has nine scan chains. Bits 0 to 7 of ``scan_in`` and
``scan_out`` are the ``clk`` chains and bit 8 is the ``ring_clk`` chain. At
the top each chain runs from its ``scan_in`` pin through the top's own head
segment, a lockup latch, ``u_lane0`` to ``u_lane3`` and the top's tail
segment to its ``scan_out`` pin. In shift mode (``test_mode`` and ``scan_en``
at 1) every clock gate is open and the resets come straight from their pins.

After the floorplan every flop is swapped for its mux-D twin with the same
reset pin (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1``, ``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1``, and their size 2 cells). The scan enable goes to SCE.
Until the chains are stitched, SCD takes the flop's own output, so that no
scan input floats. The swap comes before the placement is timed, because the
scan flops are wider and slower.

The chains are stitched by location after the first global placement, and
the detailed placement that follows legalizes the new latches. Each flop's
SCD takes the previous flop's Q. The flops of each clock are sorted by height
and cut into as many bands as the clock has chains, with equal counts, so
that the eight ``clk`` chains differ by one flop at most. A band is walked in
columns from one side to the other, up one column and down the next. The
column width is the square root of three times the band's area over its
flop count, which makes the wire across the columns about equal to the wire
along them. A chain never starts or ends on the first stage of a data or
reset synchronizer (``*.stage1``, ``*.release_stages[0]``), and such a flop
found at an end is swapped with its nearest neighbour in the chain. The
spare cells are placed after the stitching and are plain flops, so they are
in no chain.

The lane's bands run from its west edge, where ``scan_in`` enters, to its
east edge. The top's flops west of the east edge of ``u_lane3`` form the
heads, which run from the pins at the north-east westward to ``u_lane0``.
The flops of the east column form the tails, from the east edge of
``u_lane3`` up to the pins.

Lockup latches
~~~~~~~~~~~~~~

A chain leaves a partition through a lockup latch (``sg13g2_dllrq_1``,
``RESET_B`` tied high) clocked by the last flop's clock on ``GATE_N``. The
latch is open while the clock is low, so its output changes on the falling
edge and the first flop of the next partition has half a period of hold
margin whatever the skew between the two trees. The lane's latches stand at
the east edge beside ``scan_out``, so that the wire back from a band is timed
from the rising edge and only a short path starts at the falling edge.

The top's latches stand in front of ``u_lane0``, since the lane's registers
are clocked about 0.2 ns ahead of the top's own and that link is the one
with a hold hazard. Each stands in a row west of the lane, at the height of
the scan input that it feeds, so that the path from the falling edge into
the lane is a few um long. The top's core begins at x = 5.76 um on the west,
1.8 um nearer the die's edge than on the other sides, and the floorplan lays
37 rows of 28 sites (13.44 um) between that edge and the lane, from the row
of the lowest scan input to that of the highest. Nine of them hold the
latches, and the rows between leave room for a spare group, whose flops
(12.96 um) do not fit in fewer than 27 sites, so that no row of the top lies
over 150 um from a spare group of each kind. A TopMetal1 pair 2 um wide over
the rows supplies their rails, since the core's first TopMetal1 strap stands
over the lane; the straps keep their places on the die. A routing
obstruction keeps Metal4 wires out of x = 0 to 7.56 um, so that the fill
there holds Metal4 within 20 points across the west edges of the lane's
SRAMs (``runs/closure-2.0.rst``, Spare rows beside the latches). In the
north strip, 1,100 um from the pins, a latch left the half-period path
0.04 ns short at 5.55 ns.

The latches are kept off the clock tree, which reached them over the lanes
with 12 more levels. After the tree is built, each latch is clocked through
a buffer of its own from the tree of the flop that feeds it, as high up as
it takes to clock the latch no later than that flop. The latch then closes
after its data leaves the flop, and the data into the lane have the half
period. The climbs keep to the Liberty's fanout limit of eight: where one
brings a latch's buffer onto a full net of the tree, the buffer hands its
repeater chains to another latch's buffer on that net, or climbs a level
more, and a buffer that took chains over climbs again until each of its
latches is clocked no later than its flop.
The top puts no latch behind ``u_lane3``: the lane's own latch already holds
the data for the low phase, and the top's registers are clocked later than
the lane's.

.. list-table::
   :header-rows: 1

   * - Level
     - Latches
     - Place (um)
   * - ``tcf_lane``
     - ``scan_lockup_0`` to ``scan_lockup_8``, each driving ``scan_out[i]``
     - x = 831, y = 507 to 643, beside the pins
   * - ``tcf_top``
     - ``scan_lockup_0`` to ``scan_lockup_8``, each driving
       ``u_lane0.scan_in[i]``
     - x = 5.76, y = 521.6 to 657.7, beside the pins

Chains
~~~~~~

The placement stage writes the flop count of each segment to
``build/<level>/scan_chains.txt`` and prints the wire between the flops. With
the synthesis of 5,236 lane flops and 7,193 top flops, the chains are as
below. Lane segments count four times at the top.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Lane segment
     - Top head
     - Top tail
     - Total at the top
   * - 0
     - ``clk``
     - 628
     - 848
     - 26
     - 3,386
   * - 1
     - ``clk``
     - 629
     - 849
     - 27
     - 3,392
   * - 2
     - ``clk``
     - 629
     - 849
     - 26
     - 3,391
   * - 3
     - ``clk``
     - 629
     - 849
     - 27
     - 3,392
   * - 4
     - ``clk``
     - 629
     - 848
     - 27
     - 3,391
   * - 5
     - ``clk``
     - 629
     - 849
     - 26
     - 3,391
   * - 6
     - ``clk``
     - 629
     - 849
     - 27
     - 3,392
   * - 7
     - ``clk``
     - 629
     - 849
     - 27
     - 3,392
   * - 8
     - ``ring_clk``
     - 205
     - 190
     - 0
     - 1,010

The eight ``clk`` chains must lie within 10% of each other in total length.
They lie within 0.2%.

The scan enable reaches 5,281 pins in a lane (the flops and the clock gates)
and 7,193 at the top, so it is buffered as a tree. In the lane the tree is
built band by band as described above, and at the top by the electrical
repair. Both keep every net of the tree to the cells' fanout limit of eight.

Shift simulation
~~~~~~~~~~~~~~~~

You run ``make scan-shift`` to shift a pattern through every chain of both
levels. It writes each level's placed netlist to ``build/scan/`` and runs
``tests/scan/scan_shift_tb.sv`` in the simulator, four-state, with the kit's
cell and macro models and no timing. The top's run takes the lane's placed
netlist for all four lanes. The bench holds ``test_mode`` and ``scan_en`` at 1
and the resets released, drives a separate pseudo-random sequence into each
chain on the falling edge and reads ``scan_out`` just before the rising edge.
Each chain must return its sequence delayed by exactly its expected length,
which ``tests/scan/chain_lengths.py`` takes from the chain tables, for 200
bits after the longest chain has filled. The run prints PASS or FAIL for
every chain and ends with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``. A chain
with one scan input cut, or an expected length one flop off, fails.

The kit's flop models pass their data on in the same time step as the clock
edge. The shift passed on the netlists after the clock tree as well as after
placement, at both levels, so no delay on Q is needed in this simulator.

Spare cells
-----------

Groups of 14 spare cells (gates, a buffer, a multiplexer and two flops) stand
on a 300 um grid in every row area, so that no row is more than 150 um from a
group. That is about 1% of the instances. Their inputs are tied and their
outputs open. The gates are kept from repairs, but the flops stay free for the
tree builder. At the top each group's inputs are shared among tie cells of
at most eight pins, never splitting a cell, and those tie cells and nets are
kept from repairs too. With one tie-low cell for a group's 24 pins, timing
repair put a buffer between it and the spare flops in every group of
release 1.0, and ``make spare-check`` now rejects a spare input that is not
driven by a tie cell. The lane shares its groups' inputs among tie cells of
at most eight pins in the same way since release 2.0.

Routing
-------

The lane routes signals on Metal2 to Metal5, the top on Metal2 to TopMetal1.
Metal1 carries the rails and the cells' own pins. The tracks on Metal1 to
Metal5 have pitches of 0.48 um in x and 0.42 um in y, on the cells' grid.
Global routing keeps 20% of Metal2 and Metal3 and 10% of the layers above in
hand for pin access and vias. The channels beside the macros hold no cells,
and with 65% of Metal2 and 50% of Metal3 kept in hand they overflowed on
paper while tracks were still free.

The lane's placement ends with a trial global route, which prints its
overflow and the share of Metal2 and Metal4 tracks that cross the middle of
T3 and of T4 in each side channel. The side channels must stay under 70% on
both layers and both sides, and the route free of overflow. The configuration
writes travel on one byte-wide bus and the pedestals and thresholds sit in
their units, so the route is free of overflow and the channels beside T3 and
T4 use 47% to 57% of their tracks.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF of each level and the
flow's settings, and holds them to the floorplan and scan targets. You run it
with ``make check-floorplan``. It checks the outline, the utilization of the
lane (cell area over row area, 62% with 8 points either way), the macro
count, order, orientation and side channels of the stack, the pin edges and
layers, the clock pin, the top routing layer against the limits file, the
swap to scan flops, each BIST strip's registers (all but the sticky fail
flag) within 200 um of their macro, the lanes' places and channels, at least
90% of each zero-suppress unit's cells in the north strip over its own lane,
the keep-out (cells, rows, blockages and supply wires), each top ADC pin
against its lane pin and the top's TopMetal1 share over each lane. Both FIFO
macros of the top must be unflipped (R0, pins south) with their north edges in
the core's last row, 80.64 um apart, from within 2 um of the lanes' west edge
to an east end over ``u_lane1``. Every top pin but the ADC pins must be on the
north edge, the readout pins within 100 um east of the FIFO, ``clk`` and
``rst_n`` within 50 um of the middle of the lane row, and the ring and test
pins east of the west edge of ``u_lane3``. The check also follows each scan
chain through the nets, and through the
repair's buffers, from ``scan_in`` to ``scan_out``. Every scan flop must be
in exactly one chain on the chain's own clock, the eight ``clk`` chains must
be balanced as given under DFT (at the top with the lane segments of the
lane's DEF), no segment may start or end on a synchronizer's first stage or hold a
spare, and a lockup latch on the chain's clock with ``RESET_B`` tied high
must stand where the chain leaves the level. A miss that ``signoff/pending``
lists under its key (``floorplan.LEVEL.ITEM``, printed with each failure) is reported as
open. ``make check-floorplan-cases`` runs it on the cases in
``tests/cases/floorplan``, which must pass, and on one bad case of each level,
which must fail. The good cases are placed DEFs written by the flow, cut down
to what the check reads, the top's by ``tests/cases/floorplan/make_top_cases.py``,
which you run again when the floorplan changes. Each bad case is its good
case with its defects put in (a cut chain, a synchronizer at a chain end, a
missing lockup latch, a pin on the wrong edge, a cell in the keep-out, a
wide channel, a zero-suppress unit away from its lane and, at the top, a
FIFO macro moved from its corner and one flipped). The top's bad case is
checked with the good lane case, which gives the lane segments of each
chain, so its scan balance fails on the cut chain. Each bad case must fail
exactly the checks that ``tests/cases/floorplan/planted.tsv`` lists, with
the planted defect in each message. The check takes the row height and the
FIFO gap from the flow's scripts (``flow/common.tcl`` and
``flow/tcf_top/floorplan.tcl``) and fails where either is missing or is not
a number, which the same target also sees on a copy of the scripts.
