Whole sign-off of the lane, commit a743afc
==========================================

``make signoff`` (eight threads) built the lane from an empty build folder
and ran every check of ``signoff/tcf_lane.toml`` with ``--record`` on the
design of commit ``a743afc``, in 17 minutes. The same layout had passed the
same checks at commit ``4dad63b``, with the same figures, before the flow
and bench changes that followed touched nothing in the lane. The run ended
``SIGNOFF OPEN``: 27 checks passed, and drc is open on the two rows of
``signoff/pending``.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, antenna, grid, placement,
         crossings, routing, coverage, bench, macros, parasitics, corners,
         electrical, slack (63 of 63), power, lvs, ir, constrained, clocks,
         exceptions, sdc, gatesim (24 of 24), rtl, mutants
   OPEN  drc          3 of 5 items passed, 985 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density
           [%]: 25.00.' at (435.00, 840.00) in tcf_lane [open: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density
           [%]: 25.00.' at (435.00, 840.00) in tcf_lane [open: ...]
   N/A   levels, goals, faults, record (17 figures written)
   SIGNOFF OPEN tcf_lane (not signed off): 27 passed; open: drc

   note: not a full proof: 60 of 17337 compare points rest on 20000
         random cycles (g_slot[0].u_datapath.interp_q[10], ...)
   note: survivor 9 (all): rtl/tcf_reset_sync.sv:15:
         u_core_reset.release_stages is never reset
   note: survivor 15 (all): rtl/tcf_sram_256x32.sv:19:
         u_record_queue.u_bist_strip.macro_bist_access stuck at 1 at pin
         A_BIST_MEN of u_record_queue.u_sram.u_macro
   note: survivor 93 (control): rtl/tcf_pulse_fit.sv:269:
         u_pulse_fit.sample_valid stuck at 1 ...
   note: survivor 100 (control): rtl/tcf_slot_datapath.sv:190:
         u_ring_node.g_overflow[0].u_counter.hold stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Figure (from the run's report)
     - Value
   * - setup slack, every mode and corner
     - +0.226 ns (``func`` and ``bist`` at slow)
   * - hold slack, every mode and corner
     - +0.047 ns (``shift`` at fast)
   * - placed cells, utilization of the core with macros
     - 28,335; 75.0%
   * - router violations, DRC markers
     - 0; 2 (TM1.c, TM2.c)
   * - static IR drop at the peak workload
     - 0.15% (1.83 mV), limit 0.8%
   * - power at the workload
     - 63.7 mW
   * - clock latency and skew (``clk``, slow)
     - 1.739 ns, 0.247 ns
   * - line and branch coverage
     - 99.5%, 98.3%
   * - mutants killed (all, control)
     - 93.3%, 90.0%

An earlier whole run on the layout of commit ``9204c89`` (run F4) had the
same figures, and failed drc also on MxFil.a2 and MxFil.c on Metal1 to
Metal5: fill shapes up to 6 um long and 0.3 um from other metal, against the
kit's 5 um and 0.42 um. Commit ``b8cbde1`` keeps the fill within those rules.

The two density rules are the kit's global rules for a die; the merged top
GDS meets both (``runs/topmetal-density.rst``). The four mutant survivors
stand: a bench check written for survivor 9 (no lane may offer data during
a core reset) did not kill it from a zero start, and reached inside the
design, which the design check refuses, so it was taken out again.
