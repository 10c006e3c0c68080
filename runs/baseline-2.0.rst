Baseline at 5.55 ns
===================

Run B1 is the floorplan and flow of release 1.1 with the RTL of release 1.2
folded into the sources, synthesized and laid out against a core period of
5.55 ns (commit ``18522d0``, ``CORE_PERIOD_NS`` = 5.55), to placement and to
the clock tree at both levels. The top took the lane's views from the same
run. The macros were advanced as in release 1.1, 0.5 ns at the tree and not
at all at placement. Each table counts the failing endpoints of one stage
by class, at the slow corner with placement estimates, from
``flow/report_paths.tcl``.

Lane
----

.. list-table::
   :header-rows: 1

   * - Class
     - Placement, ``func``
     - Placement, ``bist``
     - Clock tree, ``func``
     - Clock tree, ``bist``
   * - macro read
     - 352, -0.410
     - 352, -0.410
     - 64, -0.256
     - 64, -0.256
   * - lane internal, slot datapaths
     - 26, -0.274
     - 84, -0.644
     - 0
     - 30, -0.381
   * - lane internal, tail sum
     - 6, -0.261
     - 11, -0.839
     - 0
     - 6, -0.374
   * - lane internal, input stage
     - 3, -0.222
     - 3, -0.222
     - 0
     - 0
   * - lane internal, pulse fit
     - 0
     - 3, -0.113
     - 0
     - 0
   * - macro input, lockup links, ADC capture, crossings, BIST compare
     - 0
     - 0
     - 0
     - 0

Setup WNS was -0.410 ns at placement and -0.256 ns after the tree, where
the tree put the macros 0.41 to 0.61 ns ahead of their registers (0.41 ns
for slot 2, whose macro the tree could not move further). No path fails in
``shift``. Hold after the tree was +0.100 ns.

Two findings decided the next runs:

- Every read endpoint fails at placement by the advance that the tree adds
  later, as the review of the grade foresaw (G3). The placement repair
  then works on 352 endpoints that it cannot mend.
- The slot datapaths' product adders and the tail sum fail in ``bist``
  only. The flow repairs setup in ``func`` alone, where case analysis on
  ``bist_mode`` cuts some arcs of these adders, so their ``bist`` paths
  stay as synthesis left them. At 6.25 ns they passed with margin.

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - Placement, ``func`` and ``bist``
     - Clock tree, ``func`` and ``bist``
   * - macro read (readout FIFO)
     - 128, -0.411
     - 30, -0.036
   * - packer admission
     - 32, -0.318
     - 8, -0.315
   * - ``bist_done`` port
     - 0
     - 1, -0.075
   * - readout (``rd_data``)
     - 0
     - 2, -0.023
   * - falling edge and lockup links
     - 0
     - 1, -0.013 (``scan_lockup_7`` to ``u_lane0/scan_in[7]``)
   * - lane-top boundary, ADC capture, crossings, BIST compare
     - 0
     - 0

``func`` and ``bist`` fail on the same endpoints at the top, and ``shift``
on none. The tree put the two FIFO macros 0.48 to 0.64 ns ahead of their
registers. The admission path runs from a zero-suppress unit's registers
through the grant to the packer's ``budget`` (G1), and the lockup link is
the half-cycle path from the north strip to the first lane's scan inputs
(G2).

Not checked in this run: routing, hold at the fast corner after routing,
and sign-off. The lane of this run was routed once to give the top its
views (setup -0.161 ns at global route), and nothing else was read from it.
