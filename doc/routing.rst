Routing and finishing
=====================

Both levels are routed from their clock tree database to a filled database,
a GDS stream and the timing of each corner. The lane is finished first,
because the top is placed and timed with the lane's abstract and Liberty
views, and its GDS holds the lane's GDS. The stages are scripts in
``flow/tcf_lane/`` and ``flow/tcf_top/``, and each one saves its database and
a DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes
   * - routing
     - ``route.tcl``
     - ``cts.odb``
     - ``route.odb``, ``route.def``
   * - finishing
     - ``finish.tcl``
     - ``route.odb``
     - ``final.odb``, ``final.def``, ``final.v``
   * - lane views, one session a corner
     - ``tcf_lane/abstract.tcl``
     - ``final.odb``
     - ``tcf_lane.lef``, ``tcf_lane_CORNER.lib``, ``final_CORNER.spef``
   * - top timing, one session a corner
     - ``tcf_top/views.tcl``
     - ``final.odb``
     - ``final_CORNER.spef``
   * - GDS
     - ``scripts/stream_gds.py``
     - ``final.def``
     - ``final.gds``

You run them with ``make lane-route``, ``make lane-final`` and
``make lane-abstract`` for the lane, and ``make top-route`` and
``make top-final`` for the top. ``make layout-final`` builds both levels,
and ``make layout-route`` stops after detailed routing. CI builds both
levels through their final databases.

Routing
-------

The routing layers, tracks and global-route adjustments are those of the
floorplan. The lane routes signals on Metal2 to Metal5. The top routes on
Metal2 to TopMetal1 and keeps TopMetal2 for supply. The keep-out of the
process monitor has routing obstructions on Metal1 to TopMetal1, so no
signal wire enters it.

Each routing stage runs in this order:

1. Spare groups are added where a row is more than 150 um from a group.
2. Global routing, then antenna repair on the global routes with 30% of
   each ratio in hand, because the detailed routes come out longer than
   their guides.
3. Electrical and timing repair on the global-route parasitics, with 20% of
   the slew and load limits in hand, a hold margin of 0.1 ns, and a setup
   margin of 0.05 ns in the lane and 0.3 ns at the top. The top's long wires
   read about 0.25 ns worse once extracted than on their global routes.
   At the top, a kept buffer then goes back on each input port whose
   buffer the timing repair remapped into the gates behind it; this once
   left ``rd_ready`` meeting logic straight from the port, which sign-off
   fails.
4. Legalization and a second global route.
5. Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) in all free row
   space that they fit.
6. Detailed routing, which must end with no violation.

Route check
-----------

``make route-check`` judges the routed design of both levels, and CI runs
it right after the layout flow. The route stage writes three files beside
its database:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``route_drc.rpt``
     - the router's violations left at the end, one block each
   * - ``route_antenna.rpt``
     - each net that breaks an antenna ratio after detailed routing
   * - ``route_opens.rpt``
     - the router's and the antenna check's counts, every net with pins in
       two places or more and no wire, every supply pin of a cell on no net,
       the connection check of the VDD and VSS grids, and whether the
       router takes the design as wholly routed

A clean route leaves the first two files empty, so the check holds each of
them to the count in ``route_opens.rpt``, and a truncated report fails. A
missing file or a line that the check does not understand also fails. Each
failure is printed with its key, ``route.LEVEL.KIND.NAME``, for example
``route.tcf_top.drc.short.metal2`` for a short on Metal2, or
``route.tcf_lane.antenna.NET``. An item that ``signoff/pending`` lists
under its key, where ``*`` stands for any text, is reported as open, and a
row of the level under which nothing fails must be removed.

``make route-check-cases`` runs the check on the reports in
``tests/cases/route``, and ``expected.tsv`` there gives the lines that each
run must print. The clean reports must pass. The bad ones hold a short, a
spacing violation and an open from the router, an antenna violation, an
unrouted net, a supply pin on no net with an open grid, a missing antenna
report, a box line without its layer, and an empty DRC report where the
router counted three, and each must fail with exactly its own items. The
router's three violations pass once a pending list holds them, and the same
rows fail against the clean reports.

Gaps of one to three sites take plain fill cells after routing. The kit's
decap cells break its Metal1 spacing rule (M1.b) when they are placed on a
routed design, and are clean when placed before routing.

Spare cells
-----------

The spare stage puts a group of 14 cells on a 300 um grid. Where a grid
point falls over a macro, its group goes to the nearest row, and that can
leave rows without a group. In the lane, the input region under T0 was 186
um from the nearest group, so the routing stage adds a group there. The
finishing stage reports the count and the farthest row. Every spare gate is
under dont_touch. The spare flops are not, because the tree builder stops on
a dont_touch flop, and they are plain flops, so no scan chain takes them.

Antennas at the lane boundary
-----------------------------

The checker at the top sees only what the lane's abstract states of the
gates and wires behind each pin. The top therefore puts an ``sg13g2_antennanp`` beside each lane input pin
and beside each top-level gate that a lane output drives, before global
routing. A pin with no row within 20 um gets no diode when a port or
another lane drives it. These are the ADC pins, whose nets run 20 um
straight up from the die edge, and the pins that face another lane across a
channel, which holds no rows. A diode moved to the nearest row drew such a
net hundreds of microns away, and the scan paths across a channel then
missed the clock by 2.4 ns. A pin that the top's own logic drives, such as
the ring and scan inputs on the west edge of ``u_lane0``, gets its diode in
the nearest row. Without it, the net to ``u_lane0/scan_in[4]`` broke the
Metal4 ratio at sign-off (1182 against 200).

``make antenna-strict`` runs a stricter copy of the kit's antenna deck on
the merged top GDS, and is the check that sees the gates inside the lanes.
``scripts/antenna_strict.py`` writes the copy into ``build/antenna/``: a net
counts as protected on a layer only by a diffusion that its metal up to that
layer already joins, so a driver's drain that only a higher metal reaches
protects nothing. The script fails on a marker whose ratio is over 1.1 times
its rule's limit (220 against 200 on the metals), on a marker of a rule
without a ratio, on a ratio that it can't read, and when the kit's deck no
longer holds the lines that the copy changes. ``make antenna-strict-cases``
builds a gate with a 400 um2 Metal1 wire and no diode, and fails unless the
check rejects it. The deck runs mostly on one core, 24 minutes on the top's
GDS, so CI runs only the case, and the check itself runs with each whole
sign-off (``make signoff``).

Metal fill
----------

Fill goes into the database before the final extraction, so that timing is
signed off with it. ``flow/metal_fill.json`` holds the fill shapes and
spacings.

.. list-table::
   :header-rows: 1

   * - Layers
     - Shapes (um)
     - Space to fill (um)
     - Space to other metal (um)
   * - Metal1 to Metal5
     - 1 to 2 wide in steps of 0.2, 1 to 5 long, along the layer's routing
       direction
     - 0.42
     - 0.42
   * - TopMetal1, TopMetal2
     - 5 wide, 5 to 10 long
     - 3.0
     - 3.2

Fill alone may cover at most a share of each 25 um tile, so that windows
next to SRAMs and the keep-out stay within 20 points of each other: in the
lane 40, 48, 45, 50 and 40% on Metal1 to Metal5, and 16% on Metal5 over a
macro; at the top 35, 40, 40, 45 and 40%, and 16% on Metal5 over a macro.
``cap_fill_density`` in ``flow/common.tcl`` thins the shapes of a tile in
order of position, so that those kept spread evenly.

The kit's rules are a fill width of 5 um at most, 0.42 um from other metal
on Metal1 to Metal5, and 3 um on the top metals. The lane fills Metal1 to
Metal5 over its whole die. It leaves TopMetal1 and TopMetal2 to the top,
which runs its own straps between the lane's TopMetal1 straps. The top fills
every layer, the keep-out included, since the fill passes the keep-out's
routing obstructions.

The global density rules (35% on Metal1 to Metal5, 25% to 70% on the top
metals) are the kit's rules for a die. The lane meets those of Metal1 to
Metal5 in its own GDS. It has no TopMetal2 and only its own TopMetal1
straps (13.7%), so its own GDS breaks TM1.c and TM2.c, which the merged top
GDS meets (about 51% TopMetal1 and 49% TopMetal2 with fill). Straps of 13
um met TM1.c in the lane's GDS (31.1%) in a trial, but raised the top's
TopMetal1 step across the west SRAM edge of ``u_lane0`` to 25.2 points, over
the map's 20, so the straps stay 6 um wide. The density map and the window
checks are described in ``doc/density.rst``.

Timing after routing
--------------------

The final database is written before any extraction, which would drop the
router's patches. Each corner is then timed in a session of its own, with
the platform's extraction rules. The lane's views are written in the same
sessions, from the lane's SDC without the input drivers, and the top is
timed with the lane's view of the same corner.

GDS
---

``scripts/stream_gds.py`` reads the final DEF with the kit's layer map in
KLayout. It takes the layouts of the standard cells, the SRAM macros and,
at the top, the lane from their GDS files, and writes the design's top cell
and all below it. A cell that is already present is kept, so the lane's own
copies of the standard cells and macros give way to the kit's. The top's
GDS has one top cell, ``tcf_top``, with the four lanes as instances of the
cell ``tcf_lane``. Fill is streamed on the fill datatype (22) of each metal
layer, and pins on datatype 2 with their labels.
