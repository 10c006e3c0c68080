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
       read with its status byte, repeated when late, or sent without waiting
       for its answer)
   * - ``tb/tcf_adc_driver.sv``
     - one frame per ``adc_strobe``, eight ``clk`` cycles apart unless a run
       sets another spacing, with random data between strobes
   * - ``tb/tcf_readout_checker.sv``
     - ``rd_ready`` pattern, word parser and comparison with the expected words
   * - ``tb/models/``
     - simulation models of the two SRAM macros, with an optional stuck data
       bit and a check of the kit's rule around a change of ``A_BIST_EN``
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
     - one 320-bit frame per line, channel ``8*l+c`` in bits ``10*(8*l+c) +: 10``,
       with zero frames where a run strobes while ``run`` is clear
   * - ``SEGMENT_clusters.hex``
     - the model's cluster words, grouped by channel id, clusters in time order
   * - ``SEGMENT_order.hex``
     - the clusters of each lane in the order in which they open
   * - ``SEGMENT_records.hex``
     - the model's record words, grouped by lane, in fitting order
   * - ``SEGMENT_setup.hex``, ``SEGMENT_final.hex``
     - ring scripts run before the traffic and after it has drained
   * - ``SEGMENT_sizes.hex``
     - frame, word and cluster counts, whether drops are allowed, and the
       number of irregular strobes
   * - ``SEGMENT_strobes.hex``
     - frames whose strobe is not eight cycles after the previous one, with
       their spacing (frame in bits 31:16, spacing in cycles in bits 15:0)
   * - ``templates.hex``
     - the 256 template words, loaded by broadcast for the channels a run uses
   * - ``plan.hex``
     - frame numbers and counts that the run's sequence needs

A ring script line is ``KIND NODE ADDRESS DATA`` in hex digits of widths 1,
1, 4 and 4. Kind 0 is a no-operation command followed by the bytes of a
write, which no node may take. Kind 1 is a write, 3 a broadcast write, 5 a
template load of ``DATA`` words from word ``ADDRESS``, 7 a read that must
return ``DATA``, 8 and 10 a read of ``CLUSTER_DROP_COUNT`` or
``RECORD_DROP_COUNT`` that must equal the drops that the checker counted, and
9 a read that is only printed.
Consecutive writes to consecutive addresses go into one packet of up to
eight registers. Broadcast writes and template loads are sent with node fields
other than zero, which every node must ignore.

The generator checks its own cases where a run depends on them. In the
``thresholds`` segment it checks that every corrected peak lands on its
target, and that any one threshold bit stuck at 0 or 1 changes the records
of every lane.

Checks
------

The ring driver compares every packet that leaves ``ring_out`` with the packet
it sent. The node field of a write or read must come out counted down by one
for each lane, stopping at zero. Every other byte must come out unchanged,
except the status and data bytes of a read.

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
Outside BIST, ``bist_done`` must be low and ``bist_fail`` must hold the
result of the last BIST run since the last core reset.

Every SRAM model follows the kit's BIST multiplexer, so ``A_BIST_EN`` selects
which port's enables, address and data the macro takes. The kit's datasheet
(Operation Tables) allows no read or write in the cycle before and the cycle
after ``A_BIST_EN`` changes, and asks for ``A_MEN`` and ``A_BIST_MEN`` both
low there. The model reports an error when either enable is high at one of those
two clock edges. The check starts once ``A_BIST_EN`` and ``A_MEN`` have been
low for four cycles, so that a random start state before the resets act is
not judged. Every run that enters BIST checks the rule at all 26 macros.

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
       high-water mark and the cycle count. Channel 7 of every lane has a
       pedestal above 255. It is also the activity run for power.
     - 1.4
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, twice (once after an odd and once
       after an even word since the sync word). During the reset a read-back
       is refused and ``RING_STATUS`` reads, sets and clears. A template write
       sent in the first ring cycle after the core leaves reset increments
       ``TEMPLATE_ADDRESS`` exactly once. In every lane the registers read
       their defaults and the counters and frame number read zero. ``run``
       stays clear and no word but the sync word leaves for 1,000 cycles.
       After the last segment, ten more core resets of 100 to 160 cycles
       each meet a one-register write to one node, which reaches the node at
       the first or the second ring edge after the reset. After the release,
       ``RING_STATUS`` must read 0x0002 at that node and 0x0000 at the
       others, and the register must keep its default.
     - 1.2
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, with one write in the crossing and
       one half sent. The stream must match the model in full, no stale write
       may appear, the core registers keep their values, and writes sent in
       the first ring cycle after the reset take effect (a broadcast clear of
       ``PULSE_COUNT`` inside a window without fits). After the drain, twelve
       more ring resets each cut the read-back handshake of ``u_lane0`` after
       one or two reads, and a read of ``HYSTERESIS`` sent 0 to 5 ring cycles
       after the first possible one must come back refused or with the
       register's value, never with an earlier answer.
     - 0.9
   * - ``admission``
     - ``rd_ready`` low until 12 FIFO entries are free, then all 32 channels
       over threshold in one frame, a second burst once the FIFO has drained,
       and one channel over threshold for 300 samples (capped and
       continuation clusters). Drops are allowed and accounted. After a core
       reset, the ``stopped`` segment holds a cluster of lane 0 open while the
       lanes stop twice, once with ``run`` cleared and once with the strobes
       stopped. Every cluster closed and every record fitted before a stop
       must have left the port 150 cycles after the last strobe.
     - 0.4
   * - ``calibration``
     - all 32 channels over threshold in the same sample with 8-sample
       clusters into an empty FIFO, four times: every word must arrive.
     - 1.0
   * - ``bist``
     - BIST entered with the FIFO full and records backed up behind it in the
       record buffers, then ``rd_ready`` high: ``bist_done`` rises,
       ``bist_fail`` and every ``BIST_FAIL`` register read zero, no held word
       or record appears, the sync word comes first, then only the new
       segment's data after the templates are loaded again. A core reset at
       the end leaves the flags clear. Twelve short BIST runs follow, each
       after one or two reads of ``u_lane0``. A read of ``HYSTERESIS`` is
       sent before ``bist_mode`` falls, 0 to 5 ring cycles earlier, and must
       come back refused, late or fresh, never with an earlier answer. Ten
       BIST entries of 200 to 400 cycles then meet a write as in
       ``core_reset``.
     - 2.8
   * - ``bist`` with a fault
     - the same with a stuck bit in every macro of the lanes, or of
       ``u_lane0`` alone in the lane's sign-off. ``bist_fail`` rises and stays
       high until the core reset, the top ``STATUS`` shows the fail, and the
       ``BIST_FAIL`` register of each faulty lane reads 0x003F, with zero
       elsewhere. Two short BIST runs follow without a core reset between
       them, each with one faulty macro (see the table below), and only that
       macro's flag may be set in each. A core reset then clears the flags.
     - 1.1
   * - ``template_reset``
     - a core reset during a template load, three times at different points.
       Every copy of each lane must read back the same word, either the old
       or the new one. Then a word is committed by a write of
       ``TEMPLATE_DATA3`` alone after a write of ``HYSTERESIS``, and every
       copy of each lane must hold the first three parts of the word before
       it.
     - 0.7
   * - ``records``
     - pulses on the same samples in all four lanes, ``rd_ready`` low until
       the FIFO is full and then random: every record must arrive, in order.
       After a core reset, channel 0 of every lane carries the number of its
       strobe with a zero-suppression threshold of 0, and ``run`` is set for
       10 to 30 frames and cleared with the strobes running, ten times.
       ``FRAME`` is read 100 cycles after each clear and must equal the
       number of channel-0 samples that reached the top, and every trailer
       must give the place of its first sample among them. A pulse fitted on
       channel 0 at the end must carry the frame number of its fitted sample.
     - 0.6
   * - ``collisions``
     - a fit into a full slot list, a template write and read-backs while
       running and of a copy that does not exist (refused, sticky bits, no
       copy written, read-back register kept), ``PULSE_COUNT`` read while it
       counts, an early, a late and an idle strobe. The overflow counters are
       cleared by the last write before the traffic and must then count
       every overflow.
     - 0.7
   * - ``noise``
     - random pulses and noise on all channels with ``rd_ready`` high 70% of
       the time. After a core reset, the ``thresholds`` segment sets a
       different fit threshold on every channel and places isolated pulses
       whose corrected peaks are exactly T + 1 (fitted) and T (not fitted).
       It then runs plateaus over the zero-suppression threshold through an
       idle gap of 40 cycles, a gap of 300 cycles that follows a closed
       cluster, a late strobe and an early strobe.
     - 1.3
   * - ``record_overflow``
     - ``rd_ready`` low while six channels of every lane fit pulses, so that
       every record queue overflows: dropped flags and ``RECORD_DROP_COUNT``.
     - 1.7

The seconds are the wall-clock times of the runs at 6.25 ns in the
sign-off's bench check of ``tcf_top`` in run F21, without the build.

Rules and runs
--------------

The following rules of the interface are each checked in the run named.

.. list-table::
   :header-rows: 1

   * - Rule
     - Run
   * - a lane counts down the node field of a write or read, and passes a
       broadcast or no-operation command unchanged
     - every run (setup scripts and template loads)
   * - a no-operation command changes no register
     - every run with a setup script
   * - a counter write clears the counter once, and it counts on afterwards
     - ``collisions``
   * - ``TEMPLATE_DATA0`` to ``2`` keep their values, and writes of other
       registers leave them alone
     - ``template_reset``
   * - every bit of ``THRESHOLD[c]`` decides which pulses are fitted
     - ``noise`` (``thresholds`` segment)
   * - a cluster stays open while the lane issues no samples, and a sample
       after a gap takes no pre-sample that was already in a cluster
     - ``noise`` (``thresholds`` segment)
   * - an idle strobe restarts the lane without counting, a late or early
       one is counted
     - ``noise`` (``thresholds`` segment), ``collisions``
   * - BIST entry clears the FIFO and the record buffers, and no word or
       record from before BIST leaves after it
     - ``bist``
   * - no memory enable is high in the cycle before or after a change of
       ``A_BIST_EN``
     - ``bist``, ``bist`` with a fault (in the memory models)
   * - the ``BIST_FAIL`` registers name exactly the failing macro, and
       ``bist_fail`` stays high until a core reset
     - ``bist`` with a fault
   * - a core reset clears the BIST flags
     - ``bist``, ``bist`` with a fault
   * - the rise of ``bist_mode`` clears the flags of the run before
     - ``bist`` with a fault
   * - each reset alone in mid-traffic, and an access in the first cycle after
       it ends
     - ``core_reset``, ``ring_reset``
   * - a read-back that meets a ring reset or the end of BIST is refused or
       answered with the register's value
     - ``ring_reset``, ``bist``
   * - a write that reaches its node just after the core enters reset or
       BIST is refused and flagged at that node alone
     - ``core_reset``, ``bist``
   * - admission and the drop counts
     - ``admission``, ``noise``
   * - the words of closed clusters and the records leave after a stop while
       another cluster stays open
     - ``admission`` (``stopped`` segment)
   * - record order, the record queue's 256 places and dropped records
     - ``records``, ``record_overflow``
   * - the lane and the top count the same frames across clears of ``run``
       in traffic
     - ``records``
   * - the cases of "Where requests meet"
     - ``collisions``, ``core_reset``, ``bist``

Running
-------

Build the testbench from the project root, with the memory models of
``tb/models/`` and the clock-gate cell model:

.. code-block:: sh

   CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   verilator --binary --timing -Wno-fatal -j 2 +define+FUNCTIONAL \
     --top-module tcf_tb -Mdir build/bench/tb -o tcf_tb \
     rtl/tcf_pkg.sv $(ls rtl/*.sv | grep -v tcf_pkg.sv) \
     tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
     $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v \
     tb/tcf_ring_driver.sv tb/tcf_adc_driver.sv tb/tcf_readout_checker.sv tb/tcf_tb.sv

Then run every test, also from the project root:

.. code-block:: sh

   for test in workload core_reset ring_reset admission calibration bist \
               template_reset records collisions noise record_overflow; do
     build/bench/tb/tcf_tb +test=$test +period_ns=6.25 | grep -E "^(ERROR|FIGURE|BENCH)"
   done
   build/bench/tb/tcf_tb +test=bist +bist_fault=u_lane,u_lane1.g_slot3,u_readout_fifo.g_macro1 \
     +bist_fail_nodes=1e,04,01 +bist_fail_flags=3f,08,02 +period_ns=6.25 | grep -E "^(ERROR|BENCH)"

Release 2.0 runs every test at both ratings' core periods: ``make bench``
runs each at ``+period_ns=6.25`` and ``+period_ns=5.55``, and the sign-off
runs the bench at 5.55 ns for ``tcf_lane_180mhz`` and ``tcf_top_180mhz``,
whose design files give ``clk`` that period. The bench counts in cycles, so
the same cases hold at both.

A memory model holds a stuck bit when its instance path, without brackets,
contains the text of ``+bist_fault``. The bit is stuck at 1 and is bit 63 (31
in the record queue) of word 0, unless ``+bist_fault_bit`` and
``+bist_fault_word`` say otherwise. These defaults leave the function intact,
because the templates leave bits 63:60 at zero and every record word has bit
31 set, so a run can go on with traffic after BIST.

``+bist_fault`` can hold a list of texts separated by commas, one for each
BIST run in turn. Each model counts the BIST runs on the rising edges of its
own ``A_BIST_EN`` pin and takes the next text at the start of each run, so
the testbench needs no path into the design. The last text stays in force
after its run. ``+bist_fail_flags`` (hexadecimal) gives the expected
``BIST_FAIL`` value of each run, and ``+bist_fail_nodes`` the nodes that must
show it, as a hexadecimal mask of nodes (bit 0 the top, bits 1 to 4 the
lanes), in lists of the same length. ``+bist_fail_node`` (0 to 4) can stand
in for a mask that names one node in every run. The first run of the list is
the whole ``bist`` sequence and every further one is a short BIST run.

.. list-table::
   :header-rows: 1

   * - Level
     - BIST run
     - Faulty macros
     - Expected ``BIST_FAIL``
   * - top
     - 1
     - every macro of the four lanes (``u_lane``)
     - 0x003F at nodes 1 to 4
   * - top
     - 2
     - the template copy of slot 3 in ``u_lane1`` (``u_lane1.g_slot3``)
     - 0x0008 at node 2
   * - top
     - 3
     - the odd readout FIFO macro (``u_readout_fifo.g_macro1``)
     - 0x0002 at node 0
   * - lane
     - 1
     - every macro of ``u_lane0``
     - 0x003F at node 1
   * - lane
     - 2
     - the record queue of ``u_lane0`` (``u_lane0.u_record_queue``)
     - 0x0020 at node 1
   * - lane
     - 3
     - the template copy of slot 2 in ``u_lane0`` (``u_lane0.g_slot2``)
     - 0x0004 at node 1

The lane's sign-off runs its list with ``+bist_fault=u_lane0,u_lane0.u_record_queue,u_lane0.g_slot2
+bist_fail_node=1 +bist_fail_flags=3f,20,04``. The names also match the
flattened instance names of the synthesized netlists.

The build takes about three and a half minutes, and all runs together take
about 7 seconds.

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
  must show BIST done, and the fail bit only in the run with a fault.
- The core configuration registers are written again after BIST, since the
  interface does not say whether BIST resets them.
- A broadcast write or a no-operation command leaves the ring with its node
  field unchanged, since no node takes it by that field.
- The top ``STATUS`` fail bit, like ``bist_fail``, keeps the result of the
  last BIST run until a core reset.
- ``THRESHOLD[7]`` and ``ZS_THRESHOLD[8l+7]`` of channels that carry no
  pulses serve as scratch registers in ``ring_reset``, since any value above
  1023 leaves the output unchanged.

Mutant survivors
----------------

Two mutants of the lane's draw survive every run. Each one changes the
lane only where ``tcf_top`` never looks, so no test at the ports of the top
can reach it. The sign-off's bars allow for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run can catch it
   * - 9
     - ``u_core_reset.release_stages`` is never reset, so ``rst_n`` no
       longer resets the lane's core domain
     - In ``tcf_top`` the lane's ``bist_mode`` is the top's BIST hold, which
       the top's own synchronizer sets asynchronously from the same
       ``rst_n``. The lane's hold then clears every register that the core
       reset clears, from the first ``clk`` edge of the reset on. After the
       release the lane's hold falls one cycle after the top's hold, with or
       without the lane's own synchronizer, so the lane issues its first
       sample in the same cycle. The lane's outputs differ only in the first
       cycle of the reset, while the top's zero suppression, record buffers
       and readout port are in reset themselves. The ring crossing sees the
       reset up to two ``clk`` cycles later, which can move its recovery by
       one ring cycle. The interface leaves that time open, and the write
       sent in the first ring cycle after the release is still taken exactly
       once (``core_reset``). The registers that only the reset clears
       (pipeline data, the sample history and the read-back word) are never
       used before a fresh frame or a new read overwrites them.
   * - 100
     - the hold no longer clears the slot valid pipeline of template copy 2
       (the sign-off names the net after the overflow counter's ``hold``
       port, which is the same net)
     - With the hold high, at most one slot read enters the pipeline, in the
       hold's first cycle, and its product reaches the tail sum a few cycles
       later. The same hold drops every sample in flight and clears
       ``CONTROL.run``, so no sample is issued again until a ring write sets
       it, long after the pipeline has emptied. Only the lane's
       ``sample_out_value`` differs, while ``sample_out_valid`` is low.

Mutant 93 of the same draw, in which the fit states of ``u_pulse_fit``
rotate in every cycle, is proved equivalent to the design by the sign-off
(run F21, and run F22 at 5.55 ns) and is then not counted as a survivor. In
run F22 at 6.25 ns the proof ended at its CPU limit without a verdict, and
the sign-off counted the mutant as a survivor (18 of 20 caught).

Release 1.2
-----------

Release 1.2 adds ``STATUS[4]`` to the lane (:doc:`interface`, Lane
registers). Release 1.2 carried its RTL, model and testbench changes as
patches applied to a copy (commit ``d08bea1``). From release 2.0 they are
part of ``rtl/``, ``model/`` and ``tb/``, and the testbench is release
1.2's, with the same twelve runs.

The bench also reads ``tests/cases/eco1/RUN/``, which
``tests/gen_eco1_cases.py`` writes from the model. The generator first runs
the generator of the other cases with this model and stops unless every locked case file comes out unchanged.
Two script kinds are added: 11 is a read of ``STATUS`` whose bit 4 must equal
bit 4 of ``DATA``, and 12 is the same read sent at once, without waiting for
the ring to empty, and repeated while it is refused or late (at most 20
times), for the first read after a reset or BIST.

Every run reads the flag of every lane when it closes a segment, compares it
with the model, clears it with a broadcast write and reads it again as zero.
``template_reset`` does the same at its end. A run that checked no flag
fails. The design check allows twelve runs and release 1.1 uses all twelve,
so the flag steps go into the runs whose traffic they need:

.. list-table::
   :header-rows: 1

   * - Run
     - Flag steps
   * - ``collisions``
     - lane 2 cleared between two of its overflows and read back as 0; a
       write of ``OVERFLOW_COUNT[7]`` of lane 1 leaves its flag set and its
       counter at 0; lanes 0, 1 and 3 read set in mid-traffic, and lane 2
       reads set again after its next overflows
   * - ``record_overflow``
     - 24 broadcast ``STATUS`` writes back to back among dense overflows;
       a clear once every record queue is full, then the flags read set after
       overflows whose records are dropped, while ``RECORD_DROP_COUNT`` of
       every lane counts. After a core reset, the segment ``stall`` of
       ``tests/cases/eco1/record_overflow/`` starts its overflows 1,000
       cycles after the last ring access and reads the flags set, checks
       that the FIFO is full, and clears the flags while the records of the
       last overflows wait in the lanes' queues. They read 0 after the drain
   * - ``core_reset``
     - a set and a clear flag read before the first reset, and every lane's
       flag read as 0 in the first read after each release
   * - ``ring_reset``
     - every lane's flag, set before the ring reset, read set in the first
       read after the release
   * - ``bist``, ``bist`` with a fault
     - every lane's flag read set before BIST, a lane ``STATUS`` read refused
       during BIST, and every lane's flag read as 0 in the first read after
       BIST

A step that depends on the traffic runs inside a window of frames that the
generator gives in ``plan.hex``, in which no overflow lies within four frames
of the step, and the bench fails a step that runs outside its window.

The bench cannot place a ring write on a given core cycle from the ports, so
the two cases of "Where requests meet" for the flag are checked by two
assertions in the ring node, in every cycle of every run on the RTL:
an overflow leaves the flag set after its cycle, whatever else happens, and
a ``STATUS`` read answers the flag as it stood at the start of its cycle. The
24 writes of ``record_overflow`` make the first case occur. A copy of the RTL
in which the write wins over the overflow fails that run on the assertion.

The bench starts its run after a ``#0``, so that every other initial
block has run first. The checker's initial block sets the ready mode that
``power_up`` changes. Verilator ran the checker's block first, the four-state
simulator ran the bench's first and kept ``rd_ready`` low.

Release 1.2's own targets (``make eco-bench``, ``eco-bench-release``,
``eco-gate-bench``, ``eco-gate-bench-release`` and ``eco-function``) ran
the patched bench on the patched RTL and on the RTL of release 1.1. They
stand at commit ``d08bea1``, and their results in the run record of release
1.2's function checks in ``runs/``. From release 2.0 the targets of this
document run the same bench on the sources.

Four-state check after reset
----------------------------

The bench ``tcf_xcheck_tb`` in ``tests/xcheck/`` shows that no control output
is unknown once a reset has acted, after BIST, and after each reset alone.
It holds ``tcf_top`` with every input driven and asserts ``rst_n`` and
``ring_rst_n`` from time 0 for six ring cycles. ADC samples and the
``rd_ready`` pattern are random throughout. The run then goes through four
phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - What happens
   * - after both resets
     - every ``ZS_THRESHOLD`` is written as 64, ``CONTROL.run`` is set with a
       broadcast write, and ``STATUS`` and every ``BIST_FAIL`` are read, for
       2,000 core cycles. No pulse is fitted, because the templates are still
       unknown.
   * - after BIST
     - ``bist_mode`` is raised in mid-traffic and held until ``bist_done``.
       BIST leaves every macro at zero, so the templates are known from here
       on. The setup is written again with every ``THRESHOLD`` at 512, so
       that pulses are fitted and records flow, for 2,000 core cycles after
       the setup has been sent.
   * - after ``rst_n`` alone
     - ``rst_n`` is asserted for 40 core cycles in mid-traffic with reads sent
       into the reset, then the setup is written again in the first ring
       cycles after the release.
   * - after ``ring_rst_n`` alone
     - ``ring_rst_n`` is asserted for three ring cycles with a read packet
       half sent, then ``STATUS`` and every ``BIST_FAIL`` are read again while
       records flow.

Every output is sampled at the falling edge of its clock, from the fourth
``clk`` edge and the first ``ring_clk`` edge of the first reset on, and
through every phase, resets and BIST included. The BIST flags are cleared by
the reset copy that asserts through two stages, so ``bist_fail`` is known
only from the fourth edge.

.. list-table::
   :header-rows: 1

   * - Place
     - Known at every check
     - Known while its valid is high
   * - top, ``clk``
     - ``rd_valid``, ``bist_done``, ``bist_fail``
     - ``rd_data``
   * - top, ``ring_clk``
     - ``ring_out_valid``
     - ``ring_out``
   * - each lane, ``clk``
     - ``sample_out_valid``, ``record_valid``, ``bist_fail``
     - ``sample_out_channel``, ``sample_out_value``, ``record_data``
   * - each lane, ``ring_clk``
     - ``ring_out_valid``
     - ``ring_out``

The lane signals are taken at the ports of ``u_lane0`` to ``u_lane3``, so the
same bench runs on the RTL and on the synthesized netlists. You run it with
``make xcheck``, which simulates the RTL and then both synthesized netlists in
four states from X, with the kit's cells and without timing. Each run ends with
``XCHECK PASS`` or ``XCHECK FAIL``. It also fails when ``bist_done`` does not
rise, or when a phase sees no valid readout word, ring byte or lane sample, or
no record in the last three phases, since those checks would then not have
run. Each phase prints its counts as it ends.

``make xcheck`` then runs the RTL once more with ``+xcheck_plant=sample``,
which feeds unknown ADC samples for one frame after BIST. That run must end
``XCHECK FAIL`` with unknown values, and it does: the lane samples and records
that follow carry them until the core reset.

Scan shift
----------

``make scan-shift`` writes each level's placed netlist and shifts a known
pattern through every chain with ``test_mode`` and ``scan_en`` high, in four
states with the kit's cells and without timing, comparing what comes out with
the chain length from the stitching report. It ends with ``SCAN SHIFT PASS``
or ``SCAN SHIFT FAIL``, and failed as it should on a netlist with one chain
cut.

Packer unit bench
-----------------

The packer's room flags must equal their compares of the budget at every
value that the budget can take, but the testbench never brings the budget
into every range: a sign-off mutant that drops bit 8 of the budget from the
flags' compares survives it. ``tests/packer/tcf_packer_tb.sv`` drives
``tcf_packer`` alone. It requests clusters on every lane until the budget
is nearly gone and clusters are refused, closes them with trailers, and
then frees rows until it is full again, three times, with records taken
throughout. The packer's assertions compare every flag with its compare of
the budget in every cycle, and the bench fails unless the budget has been
at 5 words or fewer, at 1,019 or more, and in at least 16 of the 17 bands
of 64 words.

``make packer-bench`` runs it in the four-state simulator on the RTL, where
it must pass, and on a copy of ``tcf_packer.sv`` whose compares lose bit 8
of the budget, where an assertion must fire. Each log is capped at 20 MB,
since the copy fails in every cycle. The bench models the FIFO's reads only
as rows freed at random, so each sweep ends with words still promised; it
checks the flags and not the packing.

