Metal density map
=================

The density map is a hand-off view of the merged, filled GDS. For each metal
layer of IHP SG13G2 (Metal1 to Metal5, TopMetal1 and TopMetal2) it shows the
pattern density on a grid of windows and the effective density that the
polishing pad sees, and it checks the fill against the kit's density rules
and against the design's own limit on density steps at the SRAM edges and
the keep-out. ``scripts/density_map.py`` makes it:

.. code-block:: sh

   python3 scripts/density_map.py build/tcf_top/tcf_top.gds --out build/density/tcf_top
   python3 scripts/density_map.py build/tcf_lane/tcf_lane.gds --out build/density/tcf_lane --keepout none

The script prints each check as it runs, writes one PNG per layer
(``density_Metal1.png`` and so on), ``density_windows.csv`` with every map
window and ``rule_windows.csv`` with every rule window, and exits with 1 when
a check fails. Only the GDS paths above are examples. Use ``--top`` when the
file has more than one top cell.

How the map is made
-------------------

A layer's metal is its drawing shapes (datatype 0) joined with its fill
(datatype 22), less its slits (datatype 24), which is how the kit's density
deck counts it. The shapes are merged hierarchically, clipped to the die and
rasterized by area into 10 um pixels (``--pixel``), so that every later step
is a sum over pixels. Map windows are 100 um squares (``--window``), as the
sampling windows of *A Method for Die-Scale Simulation of CMP Planarization*
(section II), laid from the die's lower-left corner. A window that reaches
past the die is divided by its area inside the die.

The die is the prBoundary (189/0) when the top cell's hierarchy has one, else
the DIEAREA box (189/4) of the top cell, else the top cell's bounding box.
``--die`` overrides it.

Macros are found by cell name (``--macro-pattern``, by default
``RM_IHPSG13_*``). Only the outermost matching cell counts, because the SRAM
macros hold sub-cells whose names start in the same way. Its outline is the
cell's bounding box. ``--macro`` adds outlines by hand. The keep-out is the
300 x 300 um square at the die's south-east corner unless ``--keepout`` gives
other boxes. A lane has no keep-out, so pass ``--keepout none`` for it.

Effective density
-----------------

The thickness left after polishing follows the density averaged over the
planarization length, not the local window density. *Wafer Scale Variation
of Planarization Length in Chemical Mechanical Polishing* (introduction)
defines the planarization length as the size of the averaging window that
gives this effective density. The script weights the windows around each
window with the nonlinear function of *CHAMPS (CHemical-Mechanical
Planarization Simulator)* (section II.A, equation 1), in which a window at
``l`` columns and ``k`` rows away has the weight ``1 / (|l| + |k|)`` and the
window itself the weight 2. The weights are scaled to a sum of one, so a
uniform layer keeps its density. ``--weighting box`` takes equal weights
instead, which is the plain averaging window of the planarization-length
paper.

The default length is 2566 um, the surround range found by calibration in
*CHAMPS* (table I). The weighting square has an odd number of windows, so
2566 um becomes 25 windows (2500 um). The planarization-length paper
(abstract) measured 6.2 to 7.8 mm for an oxide polish, and down to about
5 mm near the wafer edge. Run with ``--planarization-length 7000`` to see
the map at that scale. Both lengths exceed the lane, and the longer one
exceeds the die, so the effective map depends on what is assumed outside the
die. The default (``--outside mean``) takes the layer's own mean density
there, because the block sits among other blocks of unknown density.
``--outside periodic`` repeats the die, and ``--outside 0.4`` takes a fixed
density, which are the two boundary conditions of *CHAMPS* (section II.B).
The average is computed by FFT, as *A Method for Die-Scale Simulation of CMP
Planarization* (section III) does for its pressure kernel.

Reading the pictures
--------------------

Each PNG has two panels at the same scale, north up. The left panel is the
window density and the right panel the effective density. Colour runs from
0% (dark blue) to 100% (yellow) on the bar below. Macro outlines are drawn
in white and the keep-out in dashed white. A red line on the left panel marks
a macro or keep-out edge where the density step is over the limit. The panel
titles give each panel's range.

Look first for windows near the rule limits of 25% and 75%, and then for red
edges. A fill change is best judged on the left panel. The right panel shows
whether the change still matters at the planarization length. Where the right
panel is nearly flat, the layer will polish evenly even if single windows
differ.

Checks
------

Every check prints one line with its figure, its limit and pass or FAIL.
The script exits with 1 if any check fails or cannot run.

.. list-table::
   :header-rows: 1

   * - Check
     - Layers
     - Limit
     - Source
   * - SRAM edge
     - all seven
     - step of at most 20 points
     - requirements (Fill)
   * - keep-out
     - all seven
     - step of at most 20 points
     - requirements (Fill)

The kit's own density rules (window and die density on every layer) are
checked by the kit's deck in the sign-off DRC (``[decks] density = true``) on
the filled GDS, and are not repeated here.

The step check compares pairs of 100 um windows that face each other across
a macro or keep-out edge, one just inside and one just outside, stepped along
every edge of the merged outlines. Their sides are taken to the nearest pixel
line, which moves a window by at most 5 um. Pairs are taken at the edge and
not on the map grid, because an edge that runs through a map window would
split its step between two pairs. A pair is skipped when the die edge
leaves less than half of either window inside the die, as between a macro
and a die edge 10 um away. ``--step-limit`` sets the limit in
points of density.

A layout without any macro fails the SRAM edge check, because the check
could not run. Pass ``--no-macros`` for a layout that has none.

Limits of the model
-------------------

The effective density is a weighted average of pattern density. It omits
the feature-size and deposition effects of *A Method for Die-Scale
Simulation of CMP Planarization* (section II) and predicts no thickness. The
lengths in the references come from other processes, so the map ranks areas
and does not give nanometres.

A GDS in which the SRAMs are abstracts has no metal inside the macros, and
its SRAM edge steps are then meaningless. Run the map on the merged GDS.

Test cases
----------

``tests/test_density_map.py`` draws the layouts described in
``tests/cases/density/`` as fill squares on a 10 um pitch and runs the
script on them.

.. list-table::
   :header-rows: 1

   * - Case
     - Layout
     - Expected result
   * - ``good``
     - 1600 x 800 um, 45% on Metal1 to Metal5, 40% on the top metals, one
       macro at 55% on Metal1 to Metal4, keep-out at 35%
     - PASS, 14 checks
   * - ``bad``
     - as ``good``, with Metal1 at 10% in the west half, Metal2 at 80% in
       the macro and no Metal3 in the keep-out
     - FAIL on the SRAM edge on Metal2 and the keep-out on Metal3
   * - ``good`` with no macro found
     - as ``good``, with a macro pattern that matches nothing
     - FAIL on the SRAM edge check

Where each layer's density is judged
-------------------------------------

The sign-off runs the kit's density deck on the top only: the specification's
limits for the lane turn it off (``[decks] density = false``), since the top
owns TopMetal1 between the lane's straps and all of TopMetal2 over the lane,
and the lane alone cannot meet the kit's global rules of those layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's density rules (sign-off)
     - Steps at SRAM edges and keep-out (``make density``)
   * - Metal1 to Metal5
     - on the merged top GDS, which holds the four lanes with their own fill
     - on the lane's GDS and on the merged top GDS
   * - TopMetal1
     - on the merged top GDS: the lane's straps and the top's straps and
       fill between them
     - on the merged top GDS (the lane's own map shows its straps only)
   * - TopMetal2
     - on the merged top GDS: the top's grid and fill; the lane has none
     - on the merged top GDS

Results
-------

``make density`` on the filled GDS of the final layout (commit ``9a40d94``,
the same GDS as in the whole sign-off run F13 of commit ``a7c64fd``, and run
again in CI on that commit) passed every check at both levels. Die density is
the layer's metal and fill over the whole die; the step is the worst
difference between facing 100 um windows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top: die density
     - Top: worst step at SRAM edges, keep-out
     - Lane: die density
     - Lane: worst step at SRAM edges
   * - Metal1
     - 42.8%
     - 13.2, 12.4
     - 42.1%
     - 11.5
   * - Metal2
     - 36.7%
     - 19.0, 3.3
     - 35.8%
     - 15.6
   * - Metal3
     - 37.3%
     - 14.9, 0.8
     - 36.9%
     - 14.7
   * - Metal4
     - 46.9%
     - 13.6, 3.7
     - 47.6%
     - 10.1
   * - Metal5
     - 39.9%
     - 16.6, 1.3
     - 40.2%
     - 16.6
   * - TopMetal1
     - 51.6%
     - 14.3, 3.4
     - 13.7% (straps only)
     - 2.2
   * - TopMetal2
     - 51.7%
     - 13.5, 1.0
     - 0%
     - 0.0

The top's TopMetal2 windows along the north and south edges reach 75% (the
rails and the edge straps, with fill between), against 45 to 55% elsewhere.
With one 40 um edge strap of each net (layout of commit ``7ef9a59``) they
reached 85%. The kit's TopMetal2 density rules are global (25% to 70%), and
the sign-off's density deck is judged on the whole merged GDS. With both
north edge straps inside the readout FIFO's outline, a first layout of the
grid stepped 36 points across the FIFO's south edge (``doc/floorplan.rst``).

The closest margins are the top's Metal2 step at the SRAM edges (19.0
points against 20) and the lane's Metal2 density (35.8% against the kit's
35%). ``runs/density_top_Metal2.png``, ``runs/density_top_TopMetal1.png`` and
``runs/density_top_TopMetal2.png`` are the top's maps of those layers from
the same run, copied from ``build/density/tcf_top/``.
