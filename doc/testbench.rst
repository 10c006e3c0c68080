Testbench
=========

The testbench ``tcf_tb`` holds one instance of ``tcf_top`` (``dut``) and
works only through its ports. It sends register settings and templates over
the ring, plays ADC frames, takes the readout stream and compares every word
with the output of the reference model. Each run is selected with
``+test=NAME``, prints its progress, and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends any run that has not finished after 4 ms of
simulated time.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/tcf_tb.sv``
     - clocks, resets, the design, the runs and the ring scripts
   * - ``tb/tcf_ring_driver.sv``
     - ring packets on ``ring_clk`` (write, broadcast write with auto-increment,
       read with its status byte, repeated when late)
   * - ``tb/tcf_adc_driver.sv``
     - one frame per ``adc_strobe``, eight ``clk`` cycles apart unless a run
       sets another spacing, with random data between strobes
   * - ``tb/tcf_readout_checker.sv``
     - ``rd_ready`` pattern, word parser and comparison with the expected words
   * - ``tests/gen_cases.py``
     - case generator, which runs ``model/tcf_model.py``
   * - ``tests/cases/RUN/``
     - generated case data of each run

``clk`` takes its period from ``+period_ns`` (6.25 ns by default). ``ring_clk``
runs at 40 ns with an offset chosen so that no edge of the two clocks meets.
``+seed=N`` seeds the random ``rd_ready`` pattern and the data between strobes.

Case data
---------

A run consists of one or more segments. A segment is the traffic between two
core resets, and the generator runs the model over it from a clear design.
Every file starts with a comment line that names the generator. You
regenerate all cases with ``python3 tests/gen_cases.py``, or some of them by
naming their runs.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``SEGMENT_frames.hex``
     - one 320-bit frame per line, channel ``8*l+c`` in bits ``10*(8*l+c) +: 10``
   * - ``SEGMENT_clusters.hex``
     - the model's cluster words, grouped by channel id, clusters in time order
   * - ``SEGMENT_order.hex``
     - the clusters of each lane in the order in which they open
   * - ``SEGMENT_records.hex``
     - the model's record words, grouped by lane, in fitting order
   * - ``SEGMENT_setup.hex``, ``SEGMENT_final.hex``
     - ring scripts run before the traffic and after it has drained
   * - ``SEGMENT_sizes.hex``
     - frame, word and cluster counts, and whether drops are allowed
   * - ``templates.hex``
     - the 256 template words, loaded by broadcast for the channels a run uses
   * - ``plan.hex``
     - frame numbers and counts that the run's sequence needs

A ring script line is ``KIND NODE ADDRESS DATA`` in hex digits of widths 1,
1, 4 and 4. Kind 1 is a write, 3 a broadcast write, 5 a template load of
``DATA`` words from word ``ADDRESS``, 7 a read that must return ``DATA``,
8 and 10 a read of ``CLUSTER_DROP_COUNT`` or ``RECORD_DROP_COUNT`` that must
equal the drops that the checker counted, and 9 a read that is only printed.
Consecutive writes to consecutive addresses go into one packet of up to
eight registers.

Checks
------

The checker requires the sync word as the first word after power-up, after
every core reset and after BIST, and refuses it anywhere else. Filler words
are skipped. Every other word must be a sample word, a trailer or a record.

Sample words are collected per channel id until the channel's trailer. The
cluster must be consistent in itself (sample count, the empty second sample
only in the last word of an odd count) and must equal a cluster of the model
for that channel, with the drop field left out of the comparison. Received
clusters must be an ordered subsequence of the model's. Where drops are
allowed, the clusters left out are counted per lane, the drop field of each
received trailer must equal the number of the lane's clusters lost since the
lane's previous received cluster (saturated at 63), and the lane's total must
equal ``CLUSTER_DROP_COUNT``. Elsewhere a missing cluster is an error.

Records are compared per lane in order. Where record drops are allowed, a
record with the dropped flag must follow one or more lost records, a record
without it must follow none, and the lost records must equal
``RECORD_DROP_COUNT``.

After a segment has drained, the final script reads every lane's
``PULSE_COUNT``, ``RECORD_DROP_COUNT``, ``STROBE_ERROR_COUNT``, ``FRAME`` and
``OVERFLOW_COUNT`` and compares them with the model. Every read must come
back filled and neither refused nor late. A word taken while ``rst_n`` is
low or during BIST is an error, and so is ``rd_valid`` high in either case.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Seconds
   * - ``workload``
     - peak workload (every slot busy on all 32 channels) with ``rd_ready``
       high. Prints ``FIGURE samples_per_cycle``, the drop count, the FIFO
       high-water mark and the cycle count. It is also the activity run for
       power.
     - 1.0
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, twice (once after an odd and once
       after an even word since the sync word). During the reset a read-back
       is refused and ``RING_STATUS`` reads, sets and clears. A template write
       sent in the first ring cycle after the core leaves reset increments
       ``TEMPLATE_ADDRESS`` exactly once. Registers read their defaults,
       ``run`` stays clear and no word but the sync word leaves for
       1,000 cycles.
     - 0.9
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, with one write in the crossing and
       one half sent. The stream must match the model in full, no stale write
       may appear, the core registers keep their values, and writes sent in
       the first ring cycle after the reset take effect (a broadcast clear of
       ``PULSE_COUNT`` inside a window without fits).
     - 0.6
   * - ``admission``
     - ``rd_ready`` low until 12 FIFO entries are free, then all 32 channels
       over threshold in one frame, a second burst once the FIFO has drained,
       and one channel over threshold for 300 samples (capped and
       continuation clusters). Drops are allowed and accounted.
     - 0.4
   * - ``calibration``
     - all 32 channels over threshold in the same sample with 8-sample
       clusters into an empty FIFO, four times: every word must arrive.
     - 0.7
   * - ``bist``
     - BIST entered with about 300 FIFO entries held and ``rd_ready`` high:
       ``bist_done`` rises, ``bist_fail`` and every ``BIST_FAIL`` register
       read zero, no held word appears, the sync word comes first, then only
       the new segment's data after the templates are loaded again.
     - 0.8
   * - ``template_reset``
     - a core reset during a template load, three times at different points.
       Every copy of each lane must read back the same word, either the old
       or the new one.
     - 0.7
   * - ``records``
     - pulses on the same samples in all four lanes, ``rd_ready`` low until
       the FIFO is full and then random: every record must arrive, in order.
     - 0.7
   * - ``collisions``
     - a fit into a full slot list, a template write and read-backs while
       running and of a copy that does not exist (refused, sticky bits, no
       copy written, read-back register kept), ``PULSE_COUNT`` read while it
       counts, an early, a late and an idle strobe.
     - 0.6
   * - ``noise``
     - random pulses and noise on all channels with ``rd_ready`` high 70% of
       the time.
     - 0.9
   * - ``record_overflow``
     - ``rd_ready`` low while six channels of every lane fit pulses, so that
       every record queue overflows: dropped flags and ``RECORD_DROP_COUNT``.
     - 0.7

The seconds are wall-clock times of Verilator runs on the project machine,
without the build.

Running
-------

Build the testbench from the project root, with the kit's memory models and
the clock-gate cell model:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   verilator --binary --timing -Wno-fatal -j 2 +define+FUNCTIONAL \
     --top-module tcf_tb -Mdir build/bench/tb -o tcf_tb \
     rtl/tcf_pkg.sv $(ls rtl/*.sv | grep -v tcf_pkg.sv) \
     $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v \
     tb/tcf_ring_driver.sv tb/tcf_adc_driver.sv tb/tcf_readout_checker.sv tb/tcf_tb.sv

Then run every test, also from the project root:

.. code-block:: sh

   for test in workload core_reset ring_reset admission calibration bist \
               template_reset records collisions noise record_overflow; do
     build/bench/tb/tcf_tb +test=$test +period_ns=6.25 | grep -E "^(ERROR|FIGURE|BENCH)"
   done

The build takes about three and a half minutes, and all runs together take
about 8 seconds.

Choices
-------

Where the interface leaves a point open, the testbench expects the following.

- A read sent after a write packet has fully entered the ring returns the
  written value.
- ``TEMPLATE_ADDRESS`` can be written while ``run`` is set, and a refused
  template write does not increment it.
- After a refused template read-back, a read of ``TEMPLATE_DATA0`` to ``3``
  comes back with status refused until ``STATUS`` is written, and then
  returns the value that the read-back register kept.
- The read status of a refused read has bit 1 set. Its other bits and data
  are not checked.
- During BIST the top ``STATUS`` register may be refused. If it is read, it
  must show BIST done and no fail.
- The core configuration registers are written again after BIST, since the
  interface does not say whether BIST resets them.
- ``THRESHOLD[7]`` and ``ZS_THRESHOLD[8l+7]`` of channels that carry no
  pulses serve as scratch registers in ``ring_reset``, since any value above
  1023 leaves the output unchanged.
