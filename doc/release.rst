Release 1.0
===========

Komarom-TCF 1.0 is the ion-tail cancellation processor as it leaves the
closure work: four hardened ``tcf_lane`` partitions under ``tcf_top``, 26 SRAM
macros, routed, filled and streamed at full size in IHP SG13G2. The design
inputs of the release are those of commit ``a7c64fd``. The release commit
adds only this document, records and the README's figures, so every figure
here comes from run F13, the whole ``make signoff`` of commit ``a7c64fd`` from
a clean checkout with an empty build folder (``runs/signoff-closure.rst``).

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of run F13
     - Checks
   * - ``tcf_lane``
     - ``SIGNOFF PASS``
     - 27 passed; lock, frozen, rebuilt, levels, goals, faults and record not
       applicable
   * - ``tcf_top``
     - TOP_RELEASE_VERDICT
     - TOP_RELEASE_CHECKS

The project's own checks of the same build, run by ``make signoff`` after the
sign-off runs, gave: OWN_CHECKS

Open items
----------

Every open row of ``signoff/pending``, with its figure and cause:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and stand-in
   * - ``tcf_top:drc:rule/metal1_pin_Offgrid``
     - OFFGRID_FIGURE
     - The markers are Metal1 pin shapes off the 5 nm grid inside the kit's
       own SRAM layouts, nested in the four lanes. The sign-off takes those
       cells as the kit's black boxes where the lane or the top places them,
       but reads them as drawn inside a hardened block. ``make offgrid``
       stands in: no vertex lies off the grid on any layer outside the kit's
       SRAM cells of the merged GDS.

Weaknesses that no sign-off row holds:

- Hold margins are thin. The top's sign-off reads +0.050 ns (``bist_mode``
  to ``u_mbist.mode_q``, ``shift`` at fast) and flat timing +0.025 ns on the
  same path. The flow does not repair hold in ``shift``.
- Three mutants of the lane's draw survive (9, 93 and 100). None changes an
  output of the top that a test can observe; ``doc/testbench.rst`` gives the
  argument for each.
- The sign-off's RTL check proves 17,284 of 17,337 compare points of the lane
  and leaves 53 bits of the multiply-add registers ``interp_q`` and
  ``amplitude_q`` to random cycles. The equivalence checker proves them
  (``tools/README.rst``).
- The design has about 160,000 placed cells against the plan's 124,000
  (``runs/synthesis-size.rst``).
- No capture mode is constrained and no test patterns exist. The scan chains
  are shifted at gate level only (``make scan-shift``).
- The keep-out holds the block's fill on every metal layer, as the
  specification asks. A process monitor that needs any layer below TopMetal2
  there needs that fill removed first (``doc/integration.rst``).

Hand-off views
--------------

``make handoff`` builds the views from the final databases into
``build/handoff/``, with ``SHA256SUMS``. ``doc/integration.rst`` (Hand-off
views) gives how each is made, and ``make handoff-check`` and
``make handoff-cases`` check them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is built
   * - merged GDS with fill and the four lanes
     - ``gds/tcf_top.gds``
     - the top's final stream, with the lane's GDS and the kit's cells and
       SRAMs merged in, copied
   * - abstract
     - ``lef/tcf_top.lef``
     - the abstract of the filled database, with tap ports, the TopMetal2
       straps as ports and the area below TopMetal2 blocked
   * - timing views, slow, typical and fast
     - ``lib/tcf_top_<corner>.lib``
     - one layout session a corner on the extracted top with the lane's
       views, supply pins added; compared with the extracted top at slow and
       fast within 1% or 0.5 ps
   * - netlists of both levels
     - ``netlist/tcf_top.v``, ``netlist/tcf_lane.v``
     - the final netlists, copied
   * - parasitics of both levels at each corner
     - ``spef/<level>_<corner>.spef``
     - the final extraction, copied
   * - constraints, one file a mode
     - ``sdc/tcf_top_<mode>.sdc``
     - written by the timer from the final database; each reads in a clean
       session with only the netlist and the timing views
   * - density maps of every metal layer
     - ``density/density_<layer>.png``, ``density/density_windows.csv``
     - ``make density`` on the merged GDS
   * - spare-cell map
     - ``spares/tcf_top_spares.csv``
     - every spare group of both final databases with its cells, location
       and tie nets

The views of the release were built by ``make handoff`` on the layout of
commit ``a7c64fd`` (HANDOFF_NOTE).
