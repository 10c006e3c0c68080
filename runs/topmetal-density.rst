TopMetal1 density of the lane
=============================

The lane's own GDS breaks the kit's global TopMetal1 minimum (TM1.c, 25%):
its only TopMetal1 shapes are its ten pairs of 6 um supply straps, 13.7% of
the die, because the top runs its own straps and fill between them. Two
trials on the layout of commit ``3a736a5`` (trial builds, not committed)
looked for a way to meet the rule in the lane without losing the density
steps at the top. Densities were measured on the streamed GDS, fill
included; the steps come from ``make density``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane TopMetal1
     - Top TopMetal1 / TopMetal2
     - Worst TopMetal1 step across an SRAM edge (limit 20)
     - Timing (flow, extracted)
   * - 6 um lane straps (as built)
     - 13.7%
     - 51.0% / 49.3%
     - passes
     - lane +0.256 / +0.089 ns, top +0.409 / +0.084 ns
   * - 13 um lane straps, rail via stacks kept 14 columns wide
     - 31.1%
     - 50.7% / 49.3%
     - 25.2 points, 5 of 420 pairs, at the west SRAM edge of ``u_lane0``
       (62.72, 139.98 um)
     - lane +0.282 / +0.086 ns, top +0.270 / +0.120 ns
   * - the same, with TopMetal1 fill squares of 10 um
     - 31.1%
     - 53.9% / 49.3%
     - 26.5 points, same place
     - unchanged

Timing is setup at the slow and hold at the fast corner. The wider straps
routed clean in the lane. At the top they leave 53.7% of TopMetal1 in
straps alone over the lanes' macro span (13 + 13 um of the lane and 9 + 9
um of the top in each 82 um), against about 41% in the die's west margin
and the lane's west channel, so the windows that face each other across
``u_lane0``'s west SRAM edge differ by more than 20 points. More fill
raised both sides.

Decision: the straps stay 6 um wide; ``tcf_lane:drc:rule/TM1.c`` stays open
with these figures, as does TM2.c, since the lane has no TopMetal2 by
design. The merged top GDS meets both rules.
