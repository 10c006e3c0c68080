Port buffers and the shift reset path
=====================================

The first whole sign-off run of the top (commit ``136a345``) and the second of
the lane found ports that reach logic with no buffer, and a removal miss in
scan shift:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 3090 s
           fail port_buffers: 321 ports meet logic with no buffer or pad between:
           adc_sample[0], adc_sample[100], ... and 316 more
   FAIL  slack        69 of 72 items passed, 3093 s
           fail removal/shift/slow_1p08V_125C: -0.032629 ns (at least 0), rst_n to
           u_reset_sync.release_stages[0]$_DFF_PN0_/RESET_B

The ADC bus went straight from the top's ports to the lanes' pins, and the
lane's ``bist_mode`` (under case analysis, which the port buffering skips) and
``scan_in[8]`` (joined to a flop by the scan stitching after the port
buffering) had no buffer. Every such input now gets a dont-touch buffer at its
port. The top's keep-out step had removed the bottom rows, so the first ADC
buffer was placed in the north strip and global routing failed; two rows under
the lanes now hold them, and they are inserted after the stitching. The ADC
buffers slowed the packer's admission paths (-0.213 ns in the flow), which a
setup margin of 0.3 ns in the top's placement repair recovered. A delay cell
on ``rst_n`` before the top's reset synchronizer mends the removal check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top, sign-off electrical / slack
     - 27 of 28 / 69 of 72
     - 28 of 28 / 72 of 72
   * - top, sign-off setup / hold
     - -0.033 ns (removal)
     - +0.007 / +0.037 ns
   * - lane, sign-off slack, setup / hold
     - +0.421 / +0.023 ns
     - +0.076 / +0.005 ns
   * - top, flow setup at slow / hold at fast
     - +0.295 / +0.037 ns
     - +0.176 / +0.046 ns
   * - lane, flow setup at slow / hold at fast
     - +0.446 / +0.015 ns
     - +0.191 / +0.014 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The sign-off figures after the change come from runs of the electrical and
slack checks alone. Equivalence, the scan shift simulation, DRC and LVS were
not run on these netlists in this record. The top's setup margin of 7 ps is
thin.
