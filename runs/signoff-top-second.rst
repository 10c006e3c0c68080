Whole sign-off of the top, commits 4dad63b and bf88965
======================================================

Second run (F6): layout of commit ``4dad63b``
----------------------------------------------

``make signoff`` ran the top after the lane, at eight threads, on the
layout of commit ``4dad63b``. It ended ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 227 s
           fail port_buffers: 1 ports meet logic with no buffer or pad
           between: rd_ready
   OPEN  lvs          11 of 12 items passed, 830 s
           error inside/tcf_lane: nothing shows that this macro is clean
   FAIL  gatesim      24 of 25 items passed, 1723 s
           fail pending/*: nothing fails under the pending row
           tcf_top:gatesim:*: remove the row
   OPEN  drc          2 of 3 items passed, 7623 s
           error run: klayout exited with -9
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tcf_top:record
   SIGNOFF FAIL tcf_top (not signed off): 25 passed; failed: gatesim,
   electrical, record; open: drc, lvs, levels

Setup +0.275 ns and hold +0.035 ns over every mode and corner, static drop
0.32% (3.9 mV), coverage 98.8% of lines and 98.2% of branches, all mutants
caught. The lanes counted there only with their Liberty power, because the
lane's GDS had been streamed again with a new date after the lane's own run,
so the run did not find it. One of the DRC decks was killed (exit -9) when a
second sign-off run and the flat runs took the machine's memory with it.
The stricter antenna deck found no marker on this GDS.

What followed: a kept buffer goes back on a port whose buffer the timing
repair remapped (``rd_ready``), the stale pending rows went, GDS streams
carry no date, and the ring scan chain ends on a top flop.

Third run (F8): commit bf88965, layout of commit a743afc
--------------------------------------------------------

The lane's run had come from ``make signoff`` on commit ``a743afc``
(``runs/signoff-lane-third.rst``). The top's whole run then ran with the
same command that ``make signoff`` uses (``signoff run signoff/tcf_top.toml
-j 8 --record``) on commit ``bf88965``, which changed only pending rows on
the same layout, with swap added to the machine so that no deck is killed.

At the time of writing the run had ended every check but drc, and the
verdict line and its record row were not yet written:

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, coverage, antenna,
         equiv, placement, grid, rtl, parasitics, electrical (28 of 28),
         slack (72 of 72), corners, constrained, clocks, exceptions, sdc,
         macros, power, routing, gatesim (24 of 24), mutants
   OPEN  lvs          11 of 12 items passed, 1500 s
           error inside/tcf_lane: nothing shows that this macro is clean
   FAIL  ir           0 of 2 items passed, 2071 s
           fail drop/VDD: 5.6511 % (at most 0.8), 67.8 mV at u_lane0
           (475.42, 859.16)
           fail drop/VSS: 1.2013 % (at most 0.8), 14.4 mV at u_lane0
           (434.45, 859.16)
           note: each tcf_lane counts with the 63.67 mW of its own run

The run's timing reports give setup +0.108 ns (``func``, slow) and hold
+0.043 ns. Of the DRC decks, density, wells and four of the six extra
decks had ended with no marker; the back-end deck had ended with 22,528
``metal1_pin_Offgrid`` markers, spread over every lane's SRAMs. All come
from the kit's SRAM layouts: their sub-cells ``RM_IHPSG13_1P_BLDRV``,
``RSC_IHPSG13_WLDRVX4``, ``RSC_IHPSG13_WLDRVX8`` and ``RSC_IHPSG13_CBUFX8``
hold Metal1 pin shapes off the 5 nm grid (one at x = 1 nm). The lane's own
run takes these macros as the kit's black boxes; at the top they sit inside
the lane's GDS. The front-end deck and two extra decks were still running
after 2.5 hours. The stricter antenna deck (``make antenna-strict``) found
no marker on this GDS.

The drop check counted each lane with its own run's 63.7 mW for the first
time and failed; its voltage file lists each lane as one node on Metal1 at
one of the lane's TopMetal1 pins (``u_lane0`` VDD at 475.42, 859.16 um), in
a top that has no Metal1 over the lanes. ``make ir-lanes`` put the same
power on sink cells at every TopVia2 landing on the lanes' pins (200 VDD and
210 VSS landings a lane): the solver listed the sinks on Metal1 too, carried
69 mA in one TopMetal1 strap segment over the channel between ``u_lane2``
and ``u_lane3`` and current in Metal4 and Metal5, and read 5.56% on VDD and
1.12% on VSS. The rows are listed as the tool's in ``signoff/pending``; no
check of the project's own stands in for them yet. The run had started
before those rows were written, so it counts ir as failed.
