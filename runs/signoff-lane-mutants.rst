Mutant survivors of the lane
============================

The lane's function checks (``--only design,bench,coverage,mutants``) left
four survivors in its draw of 50 mutants. Each was worked through against
the top's ports, since the bench holds the whole ``tcf_top`` and works only
through its ports.

Mutant 15 holds ``A_BIST_MEN`` of the record queue's macro at 1. The models
already followed the kit's BIST multiplexer, so the extra accesses were BIST
reads while ``A_BIST_EN`` was high and no BIST access was due, and no output
used their data. The kit's datasheet (Operation Tables) forbids any access in
the cycle before and the cycle after ``A_BIST_EN`` changes. Both memory
models now report an enable that is high at either of those edges, and the
mutant fails the bist run with a fault:

.. code-block:: text

   %Error: RM_IHPSG13_1P_256x32_c2_bm_bist.sv:99: Assertion failed in
   tcf_tb.dut.u_lane0.u_record_queue.u_sram.u_macro: memory enable high in
   the cycle before or after A_BIST_EN changes

Mutants 9, 93 and 100 stay. Each changes the lane only where the top never
looks, as the testbench document sets out under Mutant survivors, so no
extra run was added for them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, draw over all modules (bar 26 of 30)
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic (bar 14 of 20)
     - 18 of 20
     - 18 of 20
   * - bench runs passing, lane and top
     - 12 and 12
     - 12 and 12
   * - coverage
     - pass
     - pass

The top's bench passed with ``--only design,bench``. The lane's bench
binary also passed all twelve runs from an all-ones start and from a random
start, with no report from the new check. Gate-level simulation (``gatesim``)
was not run with the new models.
