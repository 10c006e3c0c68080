Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan added the cases
S1 to S4. Each row gives the failing case, its severity, the fix that is now
part of the specification, and the testbench run or layout run that covers it.
The rows A1 to A4 come from the review of the smaller top outline of
release 1.1 against the requirements and the floorplan of release 1.0, and
the rows E1 to E4 from the review of the metal-only change of release 1.2
(:doc:`eco`), and the rows G1 to G3 from the review of the 180 MHz grade of
release 2.0.
Testbench runs are named by their ``+test`` argument (:doc:`testbench`).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A ring reset alone after three consumed writes zeroes the crossing's
       write pointer while its read pointer stays at 3, so the core replays
       stale writes. A core reset alone is the mirror case, and a read-back
       to a core in reset never gets its acknowledge.
     - Each crossing is reset as one unit on both sides while either domain
       is in reset. The ring side keeps a synchronized copy of the core's
       reset state, and writes and read-backs to a core in reset complete at
       once as refused.
     - ``ring_reset``, ``core_reset``
   * - R2
     - high
     - With 12 FIFO entries free, 32 clusters opening in one frame are all
       admitted and leave truncated. A cluster can grow without end, and a
       full record queue loses records without a count.
     - Clusters are capped at eight samples. A cluster is admitted only if
       the free words less the reserved words cover its maximum, and is
       otherwise dropped whole and counted, with the count in the next
       admitted trailer. A full record queue drops, counts and flags.
     - ``admission``
   * - R3
     - high
     - At the peak workload the records alone take 5 bits per cycle, so
       the FIFO overflows, while a throughput figure that counts dropped
       samples still reads 4.0.
     - The peak workload is budgeted to at most 90% of the port, in whole
       words (S4). ``samples_per_cycle`` counts only samples delivered and
       matched, or suppressed where the model suppresses them.
     - ``workload``
   * - R4
     - high
     - BIST entered with 300 entries held leaves March data in the shared
       read registers and 600 stale words after exit. Nothing holds the
       memory enables low around a change of ``A_BIST_EN``.
     - A registered ``bist_mode`` holds every core datapath in reset except
       the BIST logic. ``A_BIST_EN`` changes only with both memory enables
       low in the cycles before and after. Leaving BIST is leaving a core
       reset.
     - ``bist``, and an assertion in each SRAM wrapper
   * - R5
     - medium
     - A core reset between the two halves of a FIFO entry makes the
       serializer pair every later word wrongly.
     - Every readout word carries its own type, and the first word after each
       core reset or BIST run is the sync word.
     - ``core_reset``
   * - R6
     - medium
     - A core reset during a template write clears the write enables of the
       five copies asynchronously, and skew lets some copies take the write.
     - Registers that drive macro pins are reset synchronously from the
       synchronized core reset (see S3).
     - ``template_reset``
   * - R7
     - high
     - The top lowers its registered ready while the lane still sees the old
       value, so a record is lost or duplicated.
     - Registered valid/ready between partitions: the sender sends only while
       its registered ready is high, every word sent is taken, and the
       receiver keeps room for the words in flight (see S2).
     - ``records``
   * - R8
     - high
     - The band beside T3 and T4 needs about 565 vertical wires through side
       channels with about 356 tracks.
     - BIST expansion and compare sit in each macro's strip behind a 13-bit
       command bus, template and configuration writes use a byte-wide bus,
       and the pedestals stay in the input unit.
     - lane global route (:doc:`floorplan`), runs/
   * - R9
     - medium
     - The macros' address, data and mask pins need up to 1.05 ns of hold at
       slow, about 280 pins per macro.
     - Each macro's clock runs about 0.5 ns ahead of its neighbouring
       registers, and the bit-mask inputs are tied high.
     - lane clock tree and routed hold, runs/
   * - R10
     - medium
     - With 5% of the TopMetal1 width per net for the top's straps over the
       lanes, the far end of ``u_lane0`` drops 8 to 12 mV.
     - The top's TopMetal1 straps over the lanes take at least 10% of the
       width for each net.
     - top static IR drop, runs/
   * - S1
     - high
     - A calibration pulse puts all 32 channels over threshold at once. The
       FIFO has room, so all 32 clusters are admitted, but a write port of one
       64-bit entry per cycle takes 128 words in the 64 cycles in which 160
       arrive, and the corrected streams cannot wait.
     - Rows of four words are written in one cycle over both FIFO macros, so
       the write side takes four words per cycle against at most 2.5 on
       average. Each lane has a 16-word staging buffer that drains one word
       per cycle, and a lane adds at most one word per issued sample on
       average, so it never overflows (asserted).
     - ``calibration``, ``admission``
   * - S2
     - high
     - A receiver that clears ready with room for two words can get four: the
       word in its input register and three sent while the low ready travels
       to the sender's register.
     - The receiver sets ready for the next cycle only if, after the push of
       the word in its input register, at least four places are free.
     - ``records``
   * - S3
     - medium
     - The reset synchronizer asserts asynchronously, so registers that drive
       macro pins and sample its output can still split at one edge.
     - A second copy of the core reset has both edges synchronized
       (``reset_sync_n``). It resets every register that drives a macro pin,
       and the registers that feed them, synchronously.
     - ``template_reset``
   * - S4
     - medium
     - Counted in whole words, a pulse with 8-sample clusters takes six
       words, which puts the peak workload at 94% of the port.
     - One pre-sample and one post-sample, so a pulse over threshold for at
       most four samples gives six samples: three sample words, a trailer and
       a record, five words per pulse and 78% of the port.
     - ``workload``
   * - A1
     - high
     - On 4000 x 2000 um with the arrangement of release 1.0, the north
       strip holds 711,600 um2 of cells in 939,100 um2 of rows (75.8%), so
       101,200 um2 must leave it to reach 65%. Run T1 of release 1.0 gave
       -0.154 ns and 1,120 overflows at that outline.
     - The FIFO pair moves to the north-west corner, the packer block
       reaches down the top of the east column at 70%, and the outline is
       4,074 x 2,037 um, where the strip holds 80 rows. The row budget is
       in :doc:`floorplan` (Top outline).
     - runs T7 to T18 of the record *Top floorplan of release 1.1*
   * - A2
     - high
     - With each stage over its own lane the admission path crosses at least
       2,730 um of strip (T2 of release 1.0, -2.052 ns). A gate of -5% of
       the period at placement would have let a candidate at -0.23 ns
       through.
     - The staging and record buffers stay in the packer block, and a
       candidate goes on to routing only with no negative slack at
       placement. The packer block's depth in the east column is held by a
       density of 70% (T10 at 65% missed by 0.250 ns).
     - runs T10 and T11
   * - A3
     - medium
     - The FIFO pair's rows over lanes 1 and 2 leave 52,200 and 68,800 um2
       of headroom at 65%, less than one lane's staging storage of about
       91,000 um2.
     - The FIFO stands over lanes 0 and 1, where only the zero-suppress
       units and the readout band sit under it, and no staging storage
       has to fit there.
     - runs T7 and T17
   * - A4
     - medium
     - A die of 3,930 um puts the rows under the lanes 10 um into the
       keep-out. The geometric bound is 3,940 um.
     - The floorplan check holds the keep-out clear of every row, and the
       outline is 4,074 um wide.
     - ``make check-floorplan``, run T17
   * - E1
     - high
     - With the event taken from records in the lane's north region, an
       overflow whose record is dropped at a full record queue never sets
       the flag, and with the queue stalled an overflow at t, a ``STATUS``
       write at t+1,000 and the record leaving at t+3,000 end with the flag
       set where it must be clear.
     - The event is the OR of the eight ``OVERFLOW_COUNT[c]`` increments,
       taken from the two NAND3 gates that decode them, in the cycle of the
       fit and ahead of the record queue. No signal after the queue is used.
     - ``record_overflow`` (flags set while ``RECORD_DROP_COUNT`` counts,
       and cleared while records wait in the queues), on the patched RTL
       and the ECO netlists; equivalence of the ECO netlist with the
       patched RTL
   * - E2
     - medium
     - The nearest ``clk`` leaf can lie behind a clock gate that only a ring
       write opens, so an overflow without ring traffic gives the flag no
       edge.
     - The stage takes the nearest leaf whose path to the ``clk`` pin holds
       only buffers and inverters, ``clknet_leaf_407_clk``, and lists the
       trace. The flag's paths are timed with the added load.
     - the segment ``stall`` of ``record_overflow`` (overflows 1,000 cycles
       after the last ring access); the stage's trace in ``runs/eco1.rst``;
       sign-off ``clocks`` and ``slack`` of ``tcf_lane_eco1``
   * - E3
     - medium
     - Renaming the spare flop to the RTL's register name reads as one cell
       removed and one added in the ``[frozen]`` comparison.
     - The flop keeps its name ``spare_2_3_11``, and the equivalence check
       matches it to ``u_ring_node.slot_overflow`` without a map.
     - ``[frozen]`` of ``tcf_lane_eco1`` with no cell added, removed, moved
       or resized; ``equiv`` of ``tcf_lane_eco1`` and ``make eco-equiv``
       with no unmatched register
   * - E4
     - held
     - A GDS writer that stamps the date would make the rebuilt release 1.1
       GDS differ from F15's checksum, so the ECO could never start.
     - None needed: the released flow writes fixed dates.
     - the start check of ``make eco-layout`` (``eco/release-1.1.sha256``),
       which passed in the release run of 1.2 from an empty build folder
   * - G1
     - high
     - The packer's admission grants each unit's request in its cycle from
       the word budget, and the budget is a one-cycle loop through the
       grants, about -0.40 ns at 5.55 ns. A registered grant drops every
       cluster while charging its five words, and a registered budget
       lets two lanes in successive cycles be granted the same free words.
     - Neither takes a register. The room flags are registers, compared
       ahead of the grants for every loss that a cycle can take and
       selected by the loss, so a grant is one flag select deep, and
       assertions hold each flag to its compare of the budget. The units'
       registers that take the grant stand in the packer's fence.
     - path classes at placement and after the tree in runs C4 to C6
       (``runs/closure-2.0.rst``); sign-off of ``tcf_top_180mhz``; the
       testbench at both periods (``admission``, ``calibration``,
       ``workload``), with the packer's flag, room and no-overflow
       assertions
   * - G2
     - medium
     - The top's worst path at 6.25 ns is the falling-edge link from a
       lockup latch in the north strip to ``u_lane0``'s scan inputs 1,100 um
       away, about -0.04 ns at 5.55 ns.
     - Each latch stands in a row of its own west of ``u_lane0`` beside the
       scan input that it feeds, off the clock tree and clocked no later
       than the flop that feeds it.
     - run C6 (the lockup links pass after the tree); setup of the links in
       ``func``, ``bist`` and ``shift`` in the sign-off of
       ``tcf_top_180mhz``; ``make scan-shift``
   * - G3
     - medium
     - Placement times ideal clocks, so every read endpoint (352 in each
       lane, 128 at the top) shows about -0.41 ns at 5.55 ns, and the
       repair works on endpoints that it cannot mend.
     - The macros' clock pins carry the planned advance of 0.7 ns as an
       ideal latency until the tree is built, which then builds it and
       prints it for each macro.
     - runs B1 and C1 (placement with and without the latency); the built
       advance in C6, 0.70 to 0.80 ns in the lane and 0.73 to 0.81 ns at
       the top; ``make flat-timing``, which compares each macro's clock with
       its registers' at slow and fast
