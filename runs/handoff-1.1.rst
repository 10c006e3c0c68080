Hand-off views of release 1.1
=============================

Run H2 built the hand-off views of the release 1.1 top, 4,074 x 2,037 um
with the keep-out at x = 3,774 to 4,074 um, on commit ``761c7c4`` at three
threads: ``make handoff``, ``make handoff-check`` and ``make handoff-cases``,
one after the other in the build folder that already held both routed and
filled levels. The stamps of every layout stage matched their inputs, so no
stage ran again except the top's abstract and timing views, which the build
did not yet hold (``flow/tcf_top/abstract.tcl`` at each corner), and the
routed picture of the top, which is older than its script in a fresh
checkout. The lane is that of release 1.0, and its GDS kept its checksum
(``40a7cd96...dbfa85``).

Every check passed on the first run, and no check or case had to change. The
view check takes the die from the abstract's ``SIZE``, the keep-out from the
top's flow settings and the taps from ``[power]`` of the sign-off
configuration. The east-edge case moves ``adc_strobe`` to the abstract's own
width, and the other two cases name a port and an arc that the new outline
keeps. So the checks hold no number of the old outline, and each planted
case still fails for its own reason.

.. code-block:: text

   handoff: VDD has 27 TopMetal2 straps and 6 tap ports
   handoff: wrote build/handoff/lef/tcf_top.lef, 163 TopMetal2 obstructions between the straps, keep-out [3774.0, 0.0, 4074.0, 300.0] blocked below TopMetal2
   density: PASS, 14 checks
   spare map: PASS, every spare input of tcf_top is driven directly by a tie cell of at most 8 pins
   handoff-views: PASS lef pin edges: 79 pin shapes on the north edge, 321 on the south
   handoff-views: PASS lef VDD: 7 ports, 6 of 6 taps on open TopMetal2
   handoff-views: PASS lef keep-out: [3774.0, 0.0, 4074.0, 300.0] blocked on every layer below TopMetal2
   handoff: 25 files in build/handoff, listed with their checksums in SHA256SUMS
   model-check: 1572 figures compared, largest difference -3.72 ps (rd_data[8] clock_to_output_early rise (clk))
   model-check: 1572 figures compared, largest difference -1.51 ps (rd_data[4] clock_to_output_early rise (clk))
   handoff-check: every view passed
   model-check: FAIL adc_sample[100] setup rise (clk): model -1.08038 ns, top -1.10038 ns at u_lane1/adc_sample[20], +20.00 ps, allowed 11.00 ps
   handoff-cases: unknown_port.sdc rejected
   handoff-views: FAIL lef pin edges: 79 pin shapes on the north edge, 320 on the south, 1 elsewhere (adc_strobe)

The largest difference is 0.1% of its figure (3.772 ns at slow), against the
1% that the sign-off allows a rebuilt Liberty figure. The SDC case was
rejected on the timer's warning that ``adc_sample[320]`` matches no port.

For the integration notes the run also took ``make flat-timing``, which
passed every mode at both corners and rejected its late lane clock case, and
``make spare-check spare-check-cases``, which passed the top, listed the
lane's 19 released tie-low nets as known findings and rejected the planted
buffer on a spare flop's ``D`` and ``CLK``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (H1, ``cad4d26``)
     - Release 1.1 (H2, ``761c7c4``)
   * - die
     - 4,400 x 2,200 um
     - 4,074 x 2,037 um
   * - keep-out blocked below TopMetal2
     - x = 4,100 to 4,400 um
     - x = 3,774 to 4,074 um
   * - TopMetal2 straps of each net, obstructions between them
     - 29, 175
     - 27, 163
   * - abstract pins on the north and south edges only
     - 79 north, 321 south
     - 79 north, 321 south
   * - timing views against the extracted top, slow
     - 1,572 figures, largest difference 2.22 ps
     - 1,572 figures, largest difference 3.72 ps
   * - timing views against the extracted top, fast
     - 1,572 figures, largest difference 1.19 ps
     - 1,572 figures, largest difference 1.51 ps
   * - each mode's constraints in a clean session, slow and fast
     - six reads without a warning
     - six reads without a warning
   * - ``adc_sample[100]`` setup 20 ps late
     - rejected (+20.01 ps against 11.24 ps allowed)
     - rejected (+20.00 ps against 11.00 ps allowed)
   * - input delay on ``adc_sample[320]``
     - rejected
     - rejected
   * - ``adc_strobe`` on the east edge
     - rejected
     - rejected
   * - spare-cell map
     - 133 groups, 1,862 cells
     - 122 groups, 1,800 cells, the top passing the tie check
   * - worst density step
     - 19.0 points (Metal2)
     - 18.6 points (Metal2)
   * - flat timing, worst setup and hold
     - +0.295 ns, +0.025 ns (FT3)
     - +0.129 ns, +0.093 ns

Not run or not checked
----------------------

The sign-off has not been run on the release 1.1 top, so the build holds no
drop reports. ``python3 scripts/tap_currents.py --out
runs/tap_currents.generated.csv`` stopped on the missing
``build/signoff/tcf_top/ir/VDD.current.csv`` and wrote nothing, and the
table still holds the currents of the release 1.0 taps. The tap currents, the
top's power and its static drop on the new grid are therefore unknown, and
so is the edge at the moved clock pins. The GDS part of the view check (four
lanes, fill on every layer) still has no planted case, and the timing views
are compared at the slow and fast corners only. Flat timing reported 1,472
drivers without parasitics in every session, which this run did not look
into.
