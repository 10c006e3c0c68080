Release 1.0
===========

Komarom-TCF 1.0 is the ion-tail cancellation processor as it leaves the
closure work: four hardened ``tcf_lane`` partitions under ``tcf_top``, 26 SRAM
macros, routed, filled and streamed at full size in IHP SG13G2. The design
inputs of the release are those of commit ``5bb6409``, and every figure here
comes from its release run F14, a whole ``make signoff`` of that commit from a
clean checkout with an empty build folder (``runs/signoff-closure.rst``).
The commits after it change only documents and records.

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of run F14
     - Checks
   * - ``tcf_lane``
     - ``SIGNOFF PASS``
     - 27 passed; lock, frozen, rebuilt, levels, goals, faults and record not
       applicable
   * - ``tcf_top``
     - ``SIGNOFF PASS``
     - 29 passed, levels on the lane's run of the same build; lock, frozen,
       rebuilt, faults and record not applicable

The project's own checks of the same build, run by ``make signoff`` after the
sign-off runs, all passed in F14: the stricter antenna deck (no marker in 31 rules),
the grid check outside the kit's SRAM cells, the drop check of the top's
grid (0.53%, 0.68% with the lane's own drop), and the count of clock buffers
without sinks (none at either level). The minimum-area check of the merged
GDS with the lanes drawn passed as well.

Open items
----------

``signoff/pending`` holds no row. The off-grid Metal1 pin row of the kit's
SRAM cells nested in the lanes was taken out before run F14: with the lane
signed off, the top's DRC takes it as a black box and no longer reads those
cells, so the row covered nothing. ``make offgrid`` still checks the merged
GDS outside the kit's SRAM cells, and ``make min-area`` checks the kit's
minimum metal areas on the merged GDS with the lanes drawn, since the top's
DRC counts nothing inside a lane's outline.

Weaknesses that no sign-off row holds:

- Timing repair put a buffer between each spare group's tie-low
  cell and the D and CLK pins of its two spare flops. The flops stay tied
  low, and the spare map shows the buffered net.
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

The views of the release were built by ``make handoff`` from a clean
checkout of commit ``cad4d26``, whose layout and view inputs are those of
``5bb6409`` (run H1, ``runs/handoff.rst``). Its merged GDS is byte-identical
to that of run F14.
