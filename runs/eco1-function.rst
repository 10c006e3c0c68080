Release 1.2 function: STATUS[4] on the RTL and the netlists
===========================================================

The lane's ``STATUS[4]`` (``slot_overflow``) is one register in
``tcf_lane_ring_node``, set by the OR of ``overflow_event[7:0]``, the
increments of the eight overflow counters, and cleared by a ring write to
``STATUS`` unless an overflow meets it. It reads as bit 4 of
``register_data`` for address 1. The patches are in ``eco/``, and the
testbench document describes the bench, cases and targets in its section
Release 1.2. Every figure below comes from the patches, cases and make rules
of this record's commit.

What was run
------------

.. code-block:: sh

   make eco-src eco-cases eco-model eco-synth eco-equiv THREADS=4
   make eco-gate-bench THREADS=4
   make eco-gate-bench-release THREADS=4
   signoff run signoff/tcf_top_eco1.toml -j 4 --only lock,design,bench,mutants,coverage \
     --out build/signoff/tcf_top_eco1.function
   signoff run signoff/tcf_lane_eco1.toml -j 4 --only lock,design,bench \
     --out build/signoff/tcf_lane_eco1.function

The two sign-off runs are what ``make eco-function`` runs. Until the ECO's
layout netlist exists, ``ECO_LANE_NETLIST`` is the patched lane's synthesized
netlist (22,712 cells, 5,237 registers, one more than release 1.1), which
the equivalence checker proves equal to the patched RTL (``EQUIVALENT (exit
0)``, 6 s). The top's netlist is the routed one of release 1.1, whose
``final.v`` the flow rebuilt in this build folder with the same SHA-256 as
run F15's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - model tests (``eco/test_model.py``)
     - 7 passed; 6 of 7 fail on the model of release 1.1 (``ECO_SOURCE=.``)
     - ``make eco-model``
   * - locked cases from the patched model
     - all 130 files of the eleven runs unchanged
     - ``make eco-cases``
   * - sign-off function checks, top
     - lock, design, bench (12 runs), coverage, mutants pass: 98.8% of lines,
       98.2% of branches, 30 of 30 and 20 of 20 mutants caught,
       ``SIGNOFF PARTIAL`` (13 minutes at four threads)
     - ``tcf_top_eco1.function``
   * - sign-off function checks, lane
     - lock, design, bench (12 runs, tested through the top as
       ``tcf_tb.dut.u_lane0`` to ``u_lane3``) pass, ``SIGNOFF PARTIAL``
     - ``tcf_lane_eco1.function``
   * - lane netlist under the top's RTL, 13 runs
     - every run passes, 32 s in all
     - ``make eco-gate-bench``
   * - lane netlist under the top's routed netlist, 13 runs
     - every run passes, 59 s in all
     - ``make eco-gate-bench``

Each run reads between 8 and 28 flags (``flag:`` lines of its log). The
first read after each core reset, ring reset and BIST was answered at its
first try in every run.

Failure on release 1.1
----------------------

``make eco-gate-bench-release`` runs the patched bench on the RTL of release
1.1 (level rtl), on its lane netlist ``build/tcf_lane/final.v`` under the
top's RTL (level lane), and under the top's routed netlist (level top). The
target passes only when every run whose cases expect a set flag fails on
``STATUS[4]`` and on nothing else, and every other run passes. It passed at
all three levels, with the same counts at each:

.. list-table::
   :header-rows: 1

   * - Run
     - Patched RTL and netlists
     - Release 1.1, flag misses
   * - ``workload``
     - pass
     - fail, 4
   * - ``core_reset``
     - pass
     - fail, 4
   * - ``ring_reset``
     - pass
     - fail, 8
   * - ``admission``, ``calibration``, ``template_reset``, ``records``
     - pass
     - pass (no overflow, the flag reads 0 throughout)
   * - ``bist``, both runs with a fault
     - pass
     - fail, 8 each
   * - ``collisions``
     - pass
     - fail, 8
   * - ``noise``
     - pass
     - fail, 4
   * - ``record_overflow``
     - pass
     - fail, 12

A line from the lane level of release 1.1::

   ERROR record_overflow: node 1 register 0001 reads 0000, expected 0010 (mask 0010)

Mutants of the new logic
------------------------

The sign-off draws its mutants from each expression's own text
(``signoff help function``), so the draw of release 1.1 barely moves. None
of its 52 mutants in ``mutants/mutants.csv`` lies on the new lines
(``tcf_lane_ring_node.sv`` lines 219 to 233 and 351 of the patched copy).
The new logic was therefore mutated by hand, one change at a time in a copy
of the patched ring node, and every run was simulated on the RTL in the
four-state simulator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs that fail
   * - set term stuck at 0
     - 9 of 13 (every run that expects a set flag)
   * - flag set to 0 instead of 1
     - 9 of 13
   * - ``STATUS`` write no longer clears
     - 9 of 13 (the clear and read back at each close)
   * - BIST hold no longer clears
     - 3 of 13 (the three ``bist`` runs)
   * - bit 4 of the read stuck at 0
     - 9 of 13
   * - only channel 0's overflows set the flag
     - 9 of 13
   * - a write of any ``OVERFLOW_COUNT[c]`` clears the flag
     - 1 of 13 (``collisions``)
   * - the write wins over an overflow in the same cycle
     - 1 of 13 (``record_overflow``, on the assertion)
   * - core reset no longer clears
     - none

The last one survives, as mutant 9 of the lane's draw does in release 1.1
(testbench document, Mutant survivors). In ``tcf_top`` a core reset
also raises the lane's hold from its first ``clk`` edge, and the hold clears
the flag, so no port of the top shows the missing reset.

The write that wins over an overflow first survived every run: no ring write
met an overflow in one cycle. The better test is the 24 broadcast writes among
dense overflows in ``record_overflow``, after which the assertion fails on
that mutant (7 times in the run) and holds on the patched RTL.

Not run
-------

- ``make eco-bench`` and ``make eco-bench-release`` were not run to the end.
  Their Verilator build of the bench takes over half an hour here, where the
  sign-off builds the same bench in about 5 minutes with split output
  functions. The patched RTL in Verilator is covered by the sign-off's bench
  check above, and the RTL of release 1.1 was run only in the four-state
  simulator (level rtl).
- No run on the ECO's own layout netlist, ``build/eco1/tcf_lane/final.v``,
  since it does not exist yet. ``make eco-gate-bench`` takes it as soon as it
  does.
- No gate-level run with a flag flop on a gated clock leaf. The run with
  1,000 quiet cycles before the overflows is the test for that, and it can
  only fail on a netlist that has one.
- The sign-off's ``gatesim`` check, which the integrator's configuration runs.
