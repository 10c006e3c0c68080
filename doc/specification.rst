Komarom-TCF specification
=========================

Komarom-TCF removes ion tails from the 32 channels of a continuous-readout TPC
front end. The analog section delivers 32 samples of 10 bits every 50 ns
(20 MSps). The core clock ``clk`` runs at 160 MHz, eight times the sample rate,
so each of four identical lanes (``tcf_lane``) takes one channel-sample per
cycle from its eight channels in a fixed round-robin order. A lane subtracts the
channel's pedestal and the summed tails of earlier pulses, finds new pulses on
the corrected stream, fits their amplitude and phase, and enters each into the
channel's active-pulse list so that its tail is subtracted from later samples.
The top level (``tcf_top``) zero-suppresses the four corrected streams, merges
them with the pulse records and drives a 32-bit valid/ready stream to the
serializer.

The block has two ratings with one RTL, one layout and one set of views.
At the specification's rating the analog section samples at 20 MSps and
``clk`` runs at 160 MHz (6.25 ns). The 180 MHz grade serves an analog
section that samples at 22.5 MSps, with ``clk`` at 5.55 ns, again eight
times the sample rate. Every other target is the same at both ratings, and
every figure in cycles below holds at both. The constraints of each rating
are derived in :doc:`timing`.

The ports, registers, ring protocol and readout words are given in
:doc:`interface`. This document gives the function, the number formats and the
implementation plan. The floorplan, power grid, clock structure and scan are
derived in :doc:`floorplan`, the clocks, modes and constraints in
:doc:`timing`, and the testbench in :doc:`testbench`.

Levels and size
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - lane partition (hardened)
     - ``tcf_lane``
     - ``u_lane0`` to ``u_lane3``, west to east
     - ``TAIL_SLOTS`` template memories (256x64), one record queue (256x32)
   * - top
     - ``tcf_top``
     - the die
     - two readout FIFO memories (256x64)

``TAIL_SLOTS`` is the number of active-pulse slots per channel, a constant of
the package ``tcf_pkg``. It is 5, which gives 26 macros. It may be set from 2
to 6 and is never overridden at an instance.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - ADC sample
     - 10 bits unsigned
     - 0 to 1023
   * - pedestal
     - 10 bits unsigned
     - 0 to 1023
   * - pedestal-subtracted sample ``p``
     - 11 bits signed
     - -1023 to 1023
   * - template sample ``t[k]``
     - 12 bits signed, Q1.11 (value ``t/2048``)
     - -2048 to 2047
   * - amplitude
     - 12 bits unsigned, ADC counts
     - 0 to 4095
   * - phase
     - 4 bits unsigned, sixteenths of a sample
     - 0 to 15
   * - age
     - 7 bits unsigned, samples of the channel since the fitted sample
     - 2 to 127 while in use
   * - corrected sample
     - 13 bits signed, ADC counts, saturated symmetrically
     - -4095 to 4095
   * - thresholds
     - 12 bits unsigned
     - 0 to 4095
   * - frame number
     - 12 bits, counts frames, wraps
     - 0 to 4095

Lane function
-------------

Sequencing
~~~~~~~~~~

``adc_strobe`` is high for one cycle in every frame, in the cycle in which
``adc_sample`` holds the new frame. The lane captures the frame in that cycle
and issues channels 0 to 7 of it in the next eight cycles, one per cycle.
Channel c of lane l is ``adc_sample[10*(8*l+c) +: 10]`` at the top, and
``adc_sample[10*c +: 10]`` at the lane.

The lane is *in step* while every strobe comes exactly eight cycles after the
previous one, so that every cycle issues a channel-sample. A strobe at any other
spacing restarts the lane: the rest of the frame being issued is dropped, the
slot lists and the fit state of all channels are cleared, and
``STROBE_ERROR_COUNT`` counts it. The first strobe after a core reset, after
``CONTROL.run`` is set, or after the lane was idle (eight cycles without a
strobe after channel 7 was issued) restarts the lane in the same way but is not
counted. Without a strobe the lane issues nothing.

Samples are issued only while ``CONTROL.run`` is set. While it is clear, the
slot lists and fit state are held clear, no template is read for the datapath,
``sample_out_valid`` stays low and no record is made. Records already queued
still leave. A sample that was issued but has not left on the corrected stream
when ``run`` is cleared is dropped, and so is every fit whose record is not yet
queued, even where its sample has left: the record is queued four cycles after
the fitted sample leaves (the fit-to-subtraction loop below), and a fit dropped
at a clear of ``run`` makes no record and is not counted by ``PULSE_COUNT``,
``OVERFLOW_COUNT[c]`` or ``STATUS[4]``.

The frame number counts the frames whose channel 0 left the lane on the
corrected stream since the last core reset. It is 12 bits wide and wraps, and
every channel-sample of a frame carries the same number, the first frame after
a reset being frame 0. The lane (for ``FRAME`` and records) and the top (for
cluster trailers) both count it from the channel-0 samples on the corrected
stream, so a sample dropped at a clear of ``run`` is counted by neither.

A restart takes effect before channel 0 of the new frame: the samples issued
before it are processed in full. An early strobe, s cycles after the previous
one (s from 1 to 7), leaves channels 0 to s-1 of the frame in progress issued.
A spacing of 9 to 16 cycles is counted as a strobe error; a spacing of 17 or
more is an idle lane and is not counted.

Pedestal subtraction
~~~~~~~~~~~~~~~~~~~~

``p = sample - PEDESTAL[c]``, 11 bits signed.

Tail subtraction
~~~~~~~~~~~~~~~~

Each channel has ``TAIL_SLOTS`` slots. A slot holds valid, age ``a``,
amplitude ``A`` and phase ``f``. When a channel-sample is issued, every valid
slot of its channel contributes a product, computed exactly as follows, with
``>>>`` an arithmetic shift (rounding towards minus infinity).

.. code-block:: text

   t0     = t[c][a]                      # template sample of the channel
   t1     = t[c][a + 1]                  # t[c][128] is 0
   diff   = t1 - t0                      # 13 bits signed
   interp = 16 * t1 - diff * f           # 17 bits signed, Q1.15
   prod   = (A * interp) >>> 8           # 21 bits signed, ADC counts / 128
   sum    = sum of prod over valid slots # 24 bits signed
   tail   = (sum + 64) >>> 7             # ADC counts, rounded half up
   y      = saturate(p - tail, -4095, 4095)

A larger phase means a later peak, so the slot reads the template earlier
(at ``a + 1 - f/16``). ``y`` is the corrected sample. It leaves the lane on the corrected stream
(``sample_out_*``) and is the input of the pulse fit.

Pulse fit
~~~~~~~~~

Each channel keeps a state (armed, rising or falling) and its last two
corrected samples. With ``y[n]`` the current corrected sample, ``T`` the
channel's ``THRESHOLD[c]`` and ``H`` the lane's ``HYSTERESIS``:

.. code-block:: text

   armed:   if y[n] > T:                   state = rising
   rising:  if y[n] <= y[n-1]:             fit a = y[n-2], b = y[n-1], c = y[n]
                                           state = falling
   falling: if y[n] < T - H:               state = armed

A pulse is thus fitted on sample n, the first sample that is not higher than
its predecessor after an onset, and its peak is sample n-1. In a fit,
``c <= b`` and ``b > 0`` always hold, and ``a < b`` holds unless
``THRESHOLD[c]`` was lowered while the channel was armed. The amplitude and
phase of such a fit are free. The history is cleared to 0 at a restart, a
core reset and while ``run`` is clear, and the state is set to armed.

.. code-block:: text

   D      = 2*b - a - c                  # > 0 where a < b
   N      = b - a                        # > 0 and N <= D where a < b
   f      = min(15, floor(16 * N / D))   # phase
   k      = PHASE_GAIN[f]                # table below
   A      = min(4095, b + ((D * k) >> 8))

``PHASE_GAIN[f]`` is ``round(128 * ((f + 0.5)/16 - 0.5)**2)``, rounded half
up, which is 256 times half the square of the peak offset at the centre of
phase bin ``f``. Its values, held as a constant table in the RTL, are:

.. code-block:: text

   f:  0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
   k: 28 21 15 10  6  3  1  0  0  1  3  6 10 15 21 28

Slot update and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

A pulse fitted on sample n of channel c is inserted when sample n+2 of channel
c is issued, with age 2, so it contributes to sample n+2 and to every later
sample of the channel until its age has been 127. At that issue:

1. The slots are read as they stand, and the new pulse is placed into the
   lowest-numbered slot that is not valid at this read. A slot whose age is
   127 at this read is still valid, and is used for this sample.
2. Every valid slot contributes to this sample, the new pulse included.
3. Each valid slot's age is incremented, and a slot whose age was 127 is freed.

If no slot is free, the channel's ``OVERFLOW_COUNT[c]`` counts one, the pulse
is not subtracted, and its record is flagged ``not_subtracted``. The record of
every fitted pulse goes to the record queue either way.

From release 1.2 the same event also sets the lane's sticky ``STATUS[4]``
(:doc:`interface`, Lane registers). The flag takes the eight counters'
increments where the counters take them, from the fit's record on its way into
the record queue, in the cycle in which the overflow is counted. It takes
nothing that lies behind the queue or behind the counters' saturation, so an
overflow whose record the full queue drops, or which a counter at 65535 no
longer counts, still sets it.

The slot and the overflow can be decided when the pulse is fitted, since the
slots that sample n+2 finds are those after sample n, less any slot whose age
is 127 at sample n+1. A restart between the fit and sample n+2 cancels the
insertion only: the record is still queued with its flag, and an overflow
stays counted.

Records
~~~~~~~

A record holds the channel, the ``not_subtracted`` flag, the ``dropped`` flag
(set on the first record queued after one or more records were dropped), the
amplitude, the phase and the low six bits of the frame number of sample n
(the sample on which it was fitted). Its 32-bit layout is the readout record
word (:doc:`interface`), with the lane bits left at zero for the top to fill.

The record queue holds 256 records in the 256x32 macro. When it is full, the
new record is dropped, ``RECORD_DROP_COUNT`` counts it, and the next record
that is queued carries the ``dropped`` flag. ``PULSE_COUNT`` counts every fitted
pulse.

The fit-to-subtraction loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample n+2 of a channel is issued 16 cycles after sample n, so fit, slot
update, template read, interpolation, multiply and sum close within 16 cycles.
Counted from the cycle in which sample n reads its slots:

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Cycles
     - Cycle index
   * - slot read, age update, template address
     - ``tcf_slot_store``
     - 1
     - 0
   * - address register at the macro
     - ``tcf_slot_datapath``
     - 1
     - 1
   * - SRAM access, read data registered at the macro pins
     - ``tcf_slot_datapath``
     - 1
     - 2
   * - tap select and difference
     - ``tcf_slot_datapath``
     - 1
     - 3
   * - phase interpolation
     - ``tcf_slot_datapath``
     - 1
     - 4
   * - amplitude multiply (two stages)
     - ``tcf_slot_datapath``
     - 2
     - 5, 6
   * - adder tree over ``TAIL_SLOTS`` products
     - ``tcf_tail_sum``
     - 1
     - 7
   * - subtract and saturate
     - ``tcf_tail_sum``
     - 1
     - 8
   * - onset and peak test, fit numerators
     - ``tcf_pulse_fit``
     - 1
     - 9
   * - phase division, 4 bits
     - ``tcf_pulse_fit``
     - 2
     - 10, 11
   * - amplitude correction
     - ``tcf_pulse_fit``
     - 1
     - 12
   * - slot allocation, record ready for insertion
     - ``tcf_pulse_fit``
     - 1
     - 13
   * - total
     -
     - 14
     -

The record is inserted at cycle 16, when sample n+2 reads its slots, so two
cycles are spare. The loop is the same at both ratings: 16 cycles are
100 ns at 6.25 ns and 88.8 ns at 5.55 ns, two sample periods in either
case, and release 2.0 closed 5.55 ns without using the spare cycles. No register may be added to this loop without taking one
from the spare. One channel never fits on two consecutive samples (a fit needs
``y[n-1] > y[n-2]`` and is followed by the falling state), so an insertion never
meets another insertion of the same channel.

Template memory
~~~~~~~~~~~~~~~

Each slot reads its own copy of the lane's templates, held in one 256x64
macro. Word address ``{c[2:0], a[6:2]}`` holds template samples ``4m`` to
``4m+4`` of channel c, with ``m = a[6:2]``, in bits ``12*j+11 : 12*j`` for
``j`` = 0 to 4. Bits 63:60 are written as zero. A slot at age ``a`` reads word
``{c, a[6:2]}`` and takes ``t0`` from tap ``a[1:0]`` and ``t1`` from tap
``a[1:0] + 1``, so one read gives both samples that the interpolation needs.
Word 31 of a channel holds samples 124 to 127 and, in tap 4, sample 128,
which must be zero.

Templates are loaded word by word over the ring, into every copy at once, and
only while ``CONTROL.run`` is clear. They are not reset. Memory BIST overwrites
them, so they must be loaded again after a BIST run.

Top function
------------

Zero suppression
~~~~~~~~~~~~~~~~

Each lane's corrected stream goes to its own ``tcf_zero_suppress``, which
forms clusters of each channel's samples around threshold crossings. A sample
``y`` is *over* when ``y > ZS_THRESHOLD[8*l+c]``. A cluster holds at most
eight samples: one pre-sample, the samples over threshold and one post-sample.
Each channel keeps its previous sample and whether that sample already belongs
to a cluster. For each issued sample ``y`` of a channel:

.. code-block:: text

   if not open:
       if over(y) or continue_next:
           open = 1; count = 0
           continuation = continue_next; continue_next = 0
           admit or drop the cluster (see packing)
           if not continuation and previous_valid and not previous_in_cluster:
               append(previous)
           append(y)
   else:
       append(y)
   if open:
       if not over(y):                   close (y was the post-sample)
       elif count == 8:                  close, continue_next = 1
   previous = y; previous_valid = 1; previous_in_cluster = (y was appended)

``append`` adds a sample to the cluster and increments ``count``. A
continuation cluster (``continue_next`` set) takes the next sample whether or
not it is over threshold. A sample that closes the cluster because it is not
over threshold is its post-sample. The cluster's samples leave as sample words
of two samples each, in order, and the cluster ends with a trailer word that
gives its channel, its sample count, whether it is a continuation, whether it
was capped, the number of the lane's clusters dropped before it, and the frame
number of its first sample. ``previous_valid`` is cleared by a core reset.

Packing and admission
~~~~~~~~~~~~~~~~~~~~~

Words leave each zero-suppress unit into a 16-word staging buffer of its lane.
The packer moves at most one word from each staging buffer, and at most one
from each lane's record buffer, into a row of four words. A full row is written
into the readout FIFO in one cycle. The FIFO holds 256 rows: words 0 and 1 of
row r are entry 2r in the even macro, and words 2 and 3 are entry 2r+1 in the
odd macro. A row that has held between one and three words for 32 cycles
without a new word is written with filler words in its empty places.

A cluster is admitted, when it opens, only if the FIFO's free words, less the
words in the staging buffers and in the row being assembled and less the words
reserved for open clusters, are at least 5 (its maximum size) for each cluster
admitted in the same cycle, lanes taken in order 0 to 3. An admitted cluster
reserves 5 words and releases what it did not use when its trailer is staged.
A cluster that is not admitted is dropped whole: none of its words leave, and
``CLUSTER_DROP_COUNT[l]`` and the lane's pending drop count count it. The
pending drop count (six bits, saturating) goes into the trailer of the next
admitted cluster of that lane, captured when that cluster is admitted, and is
then cleared.

Because every admitted word has a place in the FIFO, the staging buffers drain
at one word per cycle per lane. A lane adds on average at most one word per
issued sample (a cluster of n samples, n at least 2 or following a capped
cluster, gives at most n words), and at most two in one cycle. The worst case
is a capped cluster followed at once by a continuation that closes, on all
eight channels, which stages two words per cycle for 16 cycles. A head
register ahead of the 16 entries of each staging buffer covers it exactly, and
an assertion in ``tcf_packer`` checks that no staging buffer overflows.

Filler words are charged to the free words like any other word. Because the
free words already exclude the words reserved for open clusters, fillers never
use reserved space, and a part row is written after its timeout whether or not
a cluster is open. A cluster that is still open when its lane stops issuing
(``run`` cleared, or no more strobes) stays open until the lane issues again or
a core reset clears it. The words of the clusters that closed before the stop,
and the records, still leave with the next part row.

A record is taken from a lane's record buffer only if the free words as above
are at least 5. Records have lower priority than sample words.

The admission is decided in the cycle of the request, and the free words
are a one-cycle loop through the grants, so neither can take a register.
A registered grant would drop every cluster while still charging its five
words, and a registered count would let two lanes in successive cycles be
granted the same free words. ``tcf_packer`` instead keeps one registered
room flag for each number of grants in a cycle (four for clusters, five for
records). Each flag is the compare of the next cycle's free words with its
amount, computed ahead of the grants for every loss that a cycle can take
and selected by the loss, so that a grant is a flag select and the grants
feed no adder or compare. Assertions check in every cycle that each flag
equals its compare of the free words. The units' registers that take the
grant stand with the packer (:doc:`floorplan`).

Readout
~~~~~~~

``tcf_readout_port`` reads the FIFO entry by entry and presents each 32-bit
word on ``rd_data`` with ``rd_valid``, in FIFO order, word 0 of an entry
first. A word is transferred in a cycle in which ``rd_valid`` and
``rd_ready`` are both high. While ``rd_ready`` is low, ``rd_valid`` stays
high and ``rd_data`` holds its word. The first word after each core reset and after
each BIST run is the sync word.

Peak workload and readout budget
--------------------------------

The peak workload is every slot busy on all 32 channels: at least 5 pulses
per 128 samples on each channel, or ``32 * 5 / 1024 = 0.156`` pulses per cycle.
Each pulse gives one record word and one cluster. With a pulse that is over
the zero-suppression threshold for at most four samples, its cluster has at
most six samples (pre-sample, four, post-sample), which is three sample words
and a trailer. So a pulse costs five words, and the peak workload needs
``0.156 * 5 = 0.78`` words per cycle, 78% of the port with ``rd_ready`` high,
within the 90% budget. The sample words alone would take 16 bits per cycle of
the 32, as the plan counted, but the whole-word count is what binds.
