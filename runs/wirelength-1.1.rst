Wire length of the top by net class
===================================

The routed top of release 1.1 holds 3.41 m of wire against 2.74 m in
release 1.0, by the router's own totals (``Total wire length`` in each
``route.log``), on a die 14% smaller. Run W1 reads the routed database of
each release (``build/tcf_top/route.odb``) by net class with
``make wire-classes``, which runs ``scripts/wire_classes.tcl``. The two
databases were rebuilt for it with ``make layout-final THREADS=4``:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit built
     - SHA-256 of the merged top GDS
   * - 1.0
     - ``5bb6409``, in a clone of its own with its own build folder
     - ``5c74a26e687881ab22f34f30e1a1ccf73f1cd62c9027224ce27e45f25f3897f3``,
       which begins as run F14's does (``doc/release.rst``)
   * - 1.1
     - ``9152884``, whose layout inputs are those of ``761c7c4``, with an
       empty build folder
     - ``a623d185696096d5f5325a1d97ffb9ad11b48998f3321add64b8ab48a7d19086``,
       the same as run F15

Both sets of figures come from the script of commit ``0e639f5``, the
release 1.0 set on the clone's database:
``make wire-classes WIRE_DATABASE=<clone>/build/tcf_top/route.odb WIRE_CLASSES=build/wire_classes/rel10_tcf_top.csv``.

Classes
-------

The script joins the nets on either side of every buffer, inverter and
delay cell outside the clock tree into one logical net, so a wire that
repair cut into repeated pieces counts once. A logical net's span is the
half perimeter of the box around its other pins and ports. Each logical net
takes the first class that fits it:

.. list-table::
   :header-rows: 1

   * - Class
     - Logical nets in it
   * - clock
     - any net of the clock trees
   * - readout
     - nets that reach an ``rd_*`` port
   * - long
     - nets that span more than 800 um, the wires that the routing stage of
       release 1.1 repeats (``repair_design -max_wire_length 800``)
   * - packer
     - nets whose every pin lies in the packer's fence unit of release 1.1
       (``u_packer``, ``u_mbist``, ``u_reset_sync``, ``u_ring_ends`` and the
       gates that feed them)
   * - rest
     - every other net

The units are those of the top's fences in release 1.1, taken by the same
procedure as the floorplan for both databases, so that a class holds the
same logic in each release. Release 1.0 had one centre fence for the
packer and the readout logic together.

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 logical nets
     - 1.0 wire (m)
     - 1.1 logical nets
     - 1.1 wire (m)
     - Change (m)
   * - clock
     - 1,318
     - 0.143
     - 1,282
     - 0.144
     - +0.001
   * - readout
     - 34
     - 0.049
     - 34
     - 0.025
     - -0.024
   * - long
     - 444
     - 0.871
     - 755
     - 1.555
     - +0.684
   * - packer
     - 18,808
     - 0.959
     - 19,567
     - 0.995
     - +0.036
   * - rest
     - 9,928
     - 0.732
     - 9,593
     - 0.703
     - -0.029
   * - total
     -
     - 2.755
     -
     - 3.421
     - +0.666

The long class, split by the units that its nets join:

.. list-table::
   :header-rows: 1

   * - Units joined
     - 1.0 nets
     - 1.0 wire (m)
     - 1.1 nets
     - 1.1 wire (m)
   * - zero-suppress column 0 and packer
     - 20
     - 0.027
     - 159
     - 0.248
   * - zero-suppress column 1 and packer
     - 1
     - 0.001
     - 68
     - 0.169
   * - zero-suppress column 2 and packer
     - 34
     - 0.040
     - 67
     - 0.121
   * - zero-suppress column 3 and packer
     - 9
     - 0.012
     - 14
     - 0.018
   * - packer and readout
     - 9
     - 0.013
     - 132
     - 0.231
   * - packer alone
     - 191
     - 0.242
     - 157
     - 0.229
   * - every other link (scan enable and reset trees, lane pins, ports)
     - 180
     - 0.536
     - 158
     - 0.540

From the log of release 1.1:

.. code-block:: text

   wire classes: class     logical nets     nets    buffers   wire (m)  share
   wire classes: long               755     6574       5819      1.555  45.5%
   wire classes:     0.248 m, spans   0.219 m,  159 nets,   511 buffers: column0+packer (widest net2762, 2637 um)
   wire classes:     0.231 m, spans   0.208 m,  132 nets,   476 buffers: packer+readout (widest net30386, 2341 um)

Cause
-----

The growth lies in the long class, and within it in five links that add
0.694 m together: from the zero-suppress units over lanes 0 to 2 into the
packer, and from the packer to the readout logic. In release 1.0 the
zero-suppress columns (y = 1,724 to 1,807 um) lay right under the centre
fence, which ran from x = 655 to 3,745 um and held the packer and the
readout logic together, so these links ran a few hundred microns north. In
release 1.1 the packer's fence starts at the FIFO's east end
(x = 1,670 um) and reaches the east edge and down the east column, so
column 0 (x = 20 to 890 um) lies at least 780 um west of it. The FIFO's
write registers stand in front of the macros' pins between x = 20 and
1,670 um, west of the packer, so its 128-bit row bus now runs up to
1.6 mm west from the packer's edge. The widest such link, from
``g_zero_suppress[0].u_zero_suppress.trailer_word[11]`` at x = 227 um to
packer gates at x = 2,300 um, spans 2,637 um.

The repeaters of the routing stage cost little wire of their own. The
routed wire of the long links between two units is 1.10 times their span
in release 1.0 and 1.14 times in release 1.1, and the long class holds
5,819 buffers and inverters against 4,609. The packer's own wire grew by
4%, the readout pins' wire halved, since the pins now stand beside the
readout logic, and the clock trees are unchanged.

Release 1.1 is frozen, so nothing follows for its layout. The wire costs
no target of the release: its top closes setup at +0.306 ns and its drop
at 0.59% (run F15).

Not checked
-----------

- The database's wire lengths sum to 0.5% more than the router's totals
  (2.755 against 2.742 m, and 3.421 against 3.407 m). The class figures use
  the database's, and the difference was not traced.
- A span is the half perimeter of the pin box, a lower bound for a net of
  more than two pins, so the ratios above overstate the detour of
  multi-pin nets.
- The effect of the longer wires on power was not separated from the rest
  of the release's change.
