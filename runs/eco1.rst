ECO 1 of the lane
=================

These runs made the slot-overflow flag of release 1.2 on the lane's
routed, filled database of release 1.1 (``doc/eco.rst``). Each started
from a rebuild whose lane and merged top GDS had run F15's checksums, and
ran the stage ``flow/eco1/lane.tcl`` at eight threads, then the lane's
views one corner a session. The whole stage takes about 5 s, and the views
about a minute.

Run X1: fill left in place outside the change
---------------------------------------------

The first stage took out only the fill inside the region around the change
before the detailed route. The route closed with no violation and no
antenna violation, and the flag's paths had slack at both corners. A
comparison of the DEF's nets with release 1.1 then showed 161 changed nets
where 15 had been touched, and the lane's abstract differed from that of
release 1.1 in the antenna areas of five pins:

.. code-block:: text

   only old 0 only new 5 changed 161
   1703c1703  (PIN clk)
   <     ANTENNAPARTIALMETALAREA 4.738000 LAYER Metal3 ;
   >     ANTENNAPARTIALMETALAREA 4.570000 LAYER Metal3 ;
   2150,2151c2150,2151  (PIN ring_clk)

The ``clk`` input wire at the north edge, 600 um from the change, had a new
jog. The router takes fill for obstructions, and the fill stands 0.42 um
from the wires, closer than the double spacing of the clock's non-default
rule, so the router most likely saw violations there and moved those
wires. The cause was not traced shape by shape. The make rule that
compares the abstracts stopped the run.

Run X2: all fill out for the route
----------------------------------

The stage now takes all fill out for the detailed route and puts the fill
outside the region back shape for shape (211,502 shapes), then fills the
region again and thins it to the finish stage's caps. Only the 15 touched
nets changed, and the abstract equals that of release 1.1 byte for byte.

.. code-block:: text

   eco: 15 nets to route: _00876_ _00918_ _01054_ _01056_ _01106_ _17813_ clknet_leaf_407_clk eco1_answer_bit4 eco1_overflow_event eco1_slot_overflow eco1_slot_overflow_keep_n eco1_slot_overflow_next net6292 spare_2_3_high spare_2_3_low
   eco: fill region (625.0, 950.0) to (775.0, 1125.0)
   eco: 3626 fill shapes taken out in the region, 211502 outside it to put back
   eco: antenna violations after detailed routing: 0
   eco: 3526 fill shapes put back in the region (59 taken out over the caps)
   eco: the lane's abstract equals that of release 1.1

The flag's own paths from the stage's extracted views:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - increments to the flag's D
     - +3.420
     - +0.166
   * - flag to ``held_response[4]``, through the mux and the buffer north
     - +0.822
     - +0.488

Checks of X2 in the working build
---------------------------------

Before the release run, the project's own checks ran on the layout of X2 in
the working build, with ``BUILD`` at ``build/eco1`` where they read the
levels' files (commits ``46dcd10`` to ``2e54383``, four to eight threads).
Every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO design
   * - ``make antenna-strict``
     - 0 markers in 31 rules, none within 1.1 times a limit
   * - ``make offgrid``, ``make min-area``
     - pass, as on release 1.1
   * - ``make density``
     - every step within 20 points; lane worst 16.8 (Metal5, SRAM edge,
       16.6 in release 1.1), Metal4 10.7 (10.1); top worst 18.6 (Metal2,
       as in release 1.1)
   * - ``make clock-sinks``
     - no clock buffer without sinks at either level
   * - ``make flat-timing`` (run FT5)
     - every mode at slow and fast passes: setup +0.129 ns, hold +0.093 ns,
       ADC capture registers within 43 ps (slow) and 40 ps (fast) of their
       mean, as in FT4; the planted late lane clock is rejected
   * - ``make scan-shift``
     - every chain of both levels shifts its pattern through
   * - ``make check-floorplan-eco``
     - 65 of 65 items on the changed lane's and the top's final DEF
   * - ``make spare-check-eco``
     - the five used spares wired, every other spare tied; 223 of 228 left,
       farthest row 142 um from a group with each kind left; the released
       19 tie nets over the fanout limit listed as known
   * - ``make eco-equiv``
     - the ECO netlist equals the patched RTL (no unmatched register)
   * - ``make eco-gate-bench``
     - every run passes with the ECO lane netlist under the top's RTL and
       under the top's routed netlist
   * - ``make xcheck-eco``
     - the patched RTL and the ECO lane netlist under the top's synthesized
       netlist reach no unknown value after each reset

A whole sign-off run of ``tcf_lane_eco1`` in the working build passed 30
checks, DRC, LVS, equivalence, frozen and the goals among them, and failed
only ``record``, since ``runs/signoff.csv`` had no row of the level before a
``--record`` run: setup +0.270 ns, hold +0.047 ns, 16 nets rerouted by the sign-off's count
against the 15 that the stage routed again (its layer comparison also names
the fill as one, which may be the 16th; not traced), and no cell added,
removed, moved or resized.

Pictures
--------

``make eco-pictures`` draws the window x = 600 to 800 um, y = 930 to
1,145 um of the lane from the GDS of X2 and of release 1.1. The first
picture shows the wires that differ, Metal1 to Metal5 without fill, the
second every shape that differs with the fill, which stays inside the
region of the change (3,585 shapes in the window in all).

.. image:: eco1_wires.png
   :width: 400

.. image:: eco1_difference.png
   :width: 400
