Lane RTL check, points on random cycles
=======================================

The lane's whole sign-off run on commit ``0a6aa32`` passed every check, and
its ``rtl`` check passed with a note:

.. code-block:: text

   rtl  registers  5176 of 5236 registers' next states proved equal to the RTL
        random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 60 of 17337 compare points rest on 20000 random
         cycles (g_slot[0].u_datapath.interp_q[10], ...)

The check's ``points.txt`` lists 52 bits of ``interp_q`` (bits 6 to 16 in
slots 0 and 2, 7 to 16 in slots 1, 3 and 4) and 8 bits of
``u_pulse_fit.amplitude_q`` (0, 4 to 8, 10, 11). The ``equiv`` check, which
compares the routed netlist with the synthesized one, proves all 5,236
registers.

Cause
-----

Both registers load a multiply-add. ``interp_q`` takes ``t1_q`` times 16 minus
the signed product of ``diff_q`` and the phase, and ``amplitude_q`` takes the
peak plus the curvature times a gain from a phase table. Synthesis keeps every
register of both cones by name and polarity, and builds each expression as
one sum of partial products from full adders and a carry adder. The check
reads the RTL with Yosys, whose multiplier array shares hardly any inner net
with that sum, so each upper bit becomes one SAT problem over 29 or 30
register bits. The check allows 3,000 conflicts, and those bits need more.
Nothing was retimed, merged or folded.

What was run
------------

The cones of the 60 registers were cut out of the routed netlist at register
outputs by a short Python script, kept outside the repository, and compared
with the two RTL expressions, typed in as small modules. ABC's ``dsat`` took
each output bit at three conflict limits, and the equivalence checker took
each cone in its register-by-register mode. The lane proof of ``make equiv``
then ran on the routed netlist and on a copy with one gate of slot 0's cone
changed (``_31381_``, a partial product's NAND made a NOR).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ABC, ``interp_q`` cones of the five slots, 3,000 conflicts
     - bits 6 to 16 of every slot undecided
   * - the same, 30,000 conflicts
     - bits 12 or 13 to 16 undecided
   * - the same, no limit
     - all 85 bits proved, at most 1.1 s each
   * - ABC, ``amplitude_q`` cone, 3,000, 30,000 and no limit
     - 12, 1 and 0 bits undecided, at most 0.9 s each
   * - equivalence checker, the six cones, register by register
     - all equivalent, 0.3 s each
   * - the same on the cone with the changed gate
     - not equivalent, bits 7 to 16 differ (ABC agrees)
   * - ``make equiv`` on the lane, routed netlist
     - equivalent, 6 s
   * - ``make equiv`` on the lane with the changed gate
     - fails after 6 minutes and names ``_31381_`` as the suspect

So the 60 points are proved equal to the RTL, and the project's own lane
proof covers them. The lane's clock stage was rebuilt later (commit
``58cf305``). On that netlist the ``interp_q`` cones are unchanged, the
``amplitude_q`` cone differs only in cell sizes and proves the same way, and
``make equiv`` passes in 5 s.

What stays open
---------------

The sign-off note stays. No setting of the sign-off command sets its proof
effort, and the netlist is fixed with the layout, so the 60 points keep their
random runs. A register-by-register proof of the whole lane with the
equivalence checker does not run either, because synthesis removed the four
low bits of each slot's ``partial_q[0]``, which feed only the fraction that
``product`` drops. ``tools/README.rst`` gives the details. The top's ``rtl``
check was not looked at, and the cone scripts are not part of ``make``.
