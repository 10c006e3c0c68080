Komarom-TCF interface
=====================

This document gives what is seen at the ports and registers of ``tcf_top``
and ``tcf_lane``, fully enough to verify the design from. The function behind
it is given in :doc:`specification`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
   * - ``clk``
     - 6.25 ns (160 MHz)
     - ``func``, ``bist``
   * - ``clk``
     - 40 ns (25 MHz scan shift)
     - ``shift``
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - all

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously, and released through a
two-stage synchronizer in each partition and domain, so a domain leaves reset
on the second edge of its clock after the release. Registers that drive a
macro's pins, and the registers that feed them, are reset synchronously by a
copy of the core reset whose assertion is synchronized too, so that a template
write in flight completes on every copy or on none.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - Pipelines, slot lists, fit state, record queue, staging and readout
       FIFO pointers, counters and BIST flags of the core domain are cleared,
       core registers return to their defaults and ``CONTROL.run`` is cleared.
       Template and FIFO memory contents are kept. The ring keeps running and
       passes bytes. A write to a core register during the reset is refused
       (``RING_STATUS.write_refused``), and a read-back returns at once with
       status refused. ``rd_valid`` and ``record_valid`` are low. The first
       readout word after the reset is the sync word.
   * - ``ring_rst_n`` alone
     - Ring nodes, their parsers and the ring-domain registers are cleared;
       ``ring_out_valid`` is low. The crossings between the domains are reset
       on both sides, so no stale write is replayed. Core registers keep their
       values, and the corrected stream and readout are not disturbed.
   * - first cycle after a reset ends
     - A ring byte in the first ring cycle after ``ring_rst_n`` is released
       and synchronized is parsed. A write that reaches its node before
       ``RING_STATUS[0]`` reads 0 after a core reset is refused and sets
       ``RING_STATUS[1]``. Every later write takes effect exactly once.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Purpose
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 0
     - normal processing
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift on both clocks at 25 MHz
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 1
     - memory BIST at 160 MHz

``test_mode`` bypasses the reset synchronizers, so that the resets are
controlled from their ports. ``scan_en`` opens every clock gate.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north, centre
     - core clock and reset
   * - ``adc_sample``
     - in
     - 320
     - south
     - 32 samples; channel ``8*l+c`` is ``adc_sample[10*(8*l+c) +: 10]``
   * - ``adc_strobe``
     - in
     - 1
     - south
     - high in the cycle in which ``adc_sample`` holds a new frame
   * - ``rd_data``
     - out
     - 32
     - north
     - readout word
   * - ``rd_valid``
     - out
     - 1
     - north
     - ``rd_data`` holds a word
   * - ``rd_ready``
     - in
     - 1
     - north
     - the serializer takes the word
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - north, west part
     - register ring clock and reset
   * - ``ring_in``, ``ring_in_valid``
     - in
     - 8, 1
     - north, west part
     - ring bytes into the ring start
   * - ``ring_out``, ``ring_out_valid``
     - out
     - 8, 1
     - north, west part
     - ring bytes from the ring end
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - north, east part
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - north, east part
     - eight ``clk`` chains (bits 0 to 7) and one ``ring_clk`` chain (bit 8)
   * - ``bist_mode``
     - in
     - 1
     - north, east part
     - runs the memory BIST while high
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - north, east part
     - BIST finished; any macro failed

Every output comes from a register. ``rd_data``, ``rd_valid``, ``ring_out``
and ``ring_out_valid`` change only at their clock's rising edge.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - north
     - clocks and resets
   * - ``adc_sample``, ``adc_strobe``
     - in
     - 80, 1
     - south
     - the lane's eight channels, channel c in ``adc_sample[10*c +: 10]``
   * - ``sample_out_valid``, ``sample_out_channel``, ``sample_out_value``
     - out
     - 1, 3, 13
     - north
     - corrected stream, one channel-sample per cycle while running
   * - ``record_valid``, ``record_data``, ``record_ready``
     - out, out, in
     - 1, 32, 1
     - north
     - pulse records (registered valid/ready link)
   * - ``ring_in``, ``ring_in_valid``
     - in
     - 8, 1
     - west
     - ring bytes from the previous node
   * - ``ring_out``, ``ring_out_valid``
     - out
     - 8, 1
     - east
     - ring bytes to the next node
   * - ``bist_mode``
     - in
     - 1
     - north
     - registered BIST mode from the top
   * - ``bist_command_enable``, ``bist_command_access``, ``bist_command_write``,
       ``bist_command_address``, ``bist_command_data``, ``bist_command_compare``
     - in
     - 1, 1, 1, 8, 1, 1
     - north
     - March command bus (13 bits)
   * - ``bist_fail``
     - out
     - ``TAIL_SLOTS`` + 1
     - north
     - sticky fail flag per macro: bits 0 to ``TAIL_SLOTS``-1 the template
       copies, bit ``TAIL_SLOTS`` the record queue
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - north
     - test controls
   * - ``scan_in``
     - in
     - 9
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - east
     - scan chain outputs

Every lane output comes from a register and every lane input goes to a
register, so each path between the levels is register, wire, register in one
cycle. The ring runs from the top's ring start through ``u_lane0`` to
``u_lane3`` to the top's ring end. In the RTL the scan outputs are tied low
until scan is inserted.

Corrected stream
~~~~~~~~~~~~~~~~

While the lane runs and is in step, ``sample_out_valid`` is high in every
cycle, with ``sample_out_channel`` counting 0 to 7 and ``sample_out_value``
the corrected sample. There is no ready: the top takes every sample.

Record link
~~~~~~~~~~~

The record port is a registered valid/ready link, and the same rule holds for
every such link between the partitions:

- The sender sends a word only in a cycle in which its registered copy of
  ready is high, and then holds ``valid`` high for exactly that one cycle.
- Every word sent with ``valid`` high is taken.
- The receiver sets its ready register for the next cycle only if its buffer,
  after the word now in its input register has been pushed and before this
  cycle's pop, still has at least four free places. After ready falls, up to
  four more words can arrive (ready takes one cycle to the pin and one into
  the sender's register, and two words are already in flight).

Record words are queued in the lane in fitting order and leave in that order.
The queue holds 256 records, counted over every place (skid register, macro,
reads in flight and prefetch), and a record pushed while 256 are held is
dropped. A record appears on ``record_valid`` seven cycles after it is queued,
and the lane sends at most one record every second cycle.

BIST command bus
~~~~~~~~~~~~~~~~

``tcf_mbist`` drives the same March command to every lane and to its own two
macros. A lane registers the command at its north edge and forwards it to each
macro's strip, where the pattern is expanded and compared.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``bist_command_enable``
     - drives ``A_BIST_EN`` of every macro
   * - ``bist_command_access``
     - one access of every macro in this cycle (``A_BIST_MEN``)
   * - ``bist_command_write``
     - the access is a write (``A_BIST_WEN``), else a read
   * - ``bist_command_address``
     - word address
   * - ``bist_command_data``
     - the background bit: every data bit is written as, or expected to read
       as, this value
   * - ``bist_command_compare``
     - compare the data of this read against the background

A macro's fail flag is set when a compared read differs in any bit. The flags
are cleared by a core reset and when ``bist_mode`` rises, and are kept after
``bist_mode`` falls, so ``bist_fail`` and the top's ``STATUS[1]`` hold until
then.

Readout words
-------------

Every word carries its own type, so no word depends on its neighbour. ``id``
is ``{lane[1:0], channel[2:0]}``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Fields
   * - sample
     - ``[31] = 0``
     - ``[30:26]`` id, ``[25:13]`` first sample, ``[12:0]`` second sample
       (13 bits signed each); a second sample of ``13'h1000`` means none
   * - cluster trailer
     - ``[31:29] = 100``
     - ``[28:24]`` id, ``[23]`` continuation, ``[22]`` capped, ``[21:18]``
       sample count (1 to 8), ``[17:12]`` clusters of this lane dropped
       before this one (saturating at 63), ``[11:0]`` frame number of the
       first sample
   * - pulse record
     - ``[31:29] = 101``
     - ``[28:24]`` id, ``[23]`` not subtracted, ``[22]`` records dropped before
       this one, ``[21:10]`` amplitude, ``[9:6]`` phase, ``[5:0]`` low six bits
       of the frame number of the fitted sample
   * - filler
     - ``32'hE000_0000``
     - no content; skipped by the receiver
   * - sync
     - ``32'hF0E1_D2C3``
     - the first word after each core reset and each BIST run

The value ``13'h1000`` (-4096) never occurs as a corrected sample, since
corrected samples saturate at -4095. A cluster's sample words come in order
and are followed by its trailer. Words of different channels interleave freely:
within one channel, clusters and their words keep their time order, and each
lane's records keep their fitting order. The order between channels and
between a channel's clusters and records is free.

The lane's ``record_data`` is the record word with ``[28:27]`` zero. The top
writes the lane number into those bits.

Register ring
-------------

The ring is a chain of byte-wide nodes on ``ring_clk``. Each node registers
the bytes it receives and passes them on one ring cycle later, changing only
the bytes of a packet addressed to it. A packet is a run of consecutive bytes
with ``ring_in_valid`` high. A byte with ``valid`` low ends a packet early; a
packet that ends early has no effect (a write register whose two data bytes
were both received is still written).

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - command: ``[7:6]`` operation (``01`` write, ``10`` read, ``11``
       broadcast write to every lane, ``00`` no operation), ``[5:3]`` node
       (0 the top, 1 to 4 ``u_lane0`` to ``u_lane3``), ``[2:0]`` number of
       registers minus one, for writes
   * - 1, 2
     - register address, high byte first
   * - write: 3 onwards
     - two data bytes per register, high byte first; the address increments
       by one for each register
   * - read: 3 to 6
     - four wait bytes, passed unchanged
   * - read: 7, 8, 9
     - status, data high, data low, sent as zero and filled by the target

A lane node whose node field is 1 takes the packet and passes the command
with the node field set to 0; with a larger node field it passes the command
with the field decremented. The top's ring start takes packets for node 0 and
passes every command unchanged. A broadcast or no-operation command leaves
every node with its node field unchanged. So each packet reaches one node, or
every lane for a broadcast write, whose node field is ignored. A read has one
register.

The read status byte is ``[7]`` filled (set by the target), ``[1]`` refused
(the register's domain is in reset or BIST, or a template read-back was
refused), ``[0]`` late (the target's domain had not answered by byte 7; the
read may be repeated). So an answered read gives ``0x80``, a late one ``0x81``
and a refused one ``0x82``, and a late or refused answer has zero data bytes.
A status byte of zero means that no node took the read. A read of an unmapped
address answers ``0x80`` with zero data, and a write to one is ignored.

Writes leave the ring domain through an asynchronous FIFO with Gray-coded
pointers and take effect in the core in arrival order. Each register of a
write packet is taken or refused when its second data byte arrives, so a
packet sent in the first ring cycles after a ring reset is taken once the
crossing is up, a few ring cycles later. A write that reaches a node after
its core has entered reset or BIST is refused and sets ``RING_STATUS[1]``.
The node's copy of the core state follows the reset two ring cycles late, so
the writes that it passes to the crossing in those cycles are cleared from
the FIFO and flagged as refused too. A write that reached the node before the
reset is taken or lost with the reset, and one that reached it in the ring
cycle before may also set the flag. Read-backs cross by a
request/acknowledge handshake with held data. Each crossing is reset as one
unit, on both sides, while either domain is in reset. The ring side keeps a
synchronized copy of the core's reset state, and a write or read-back sent to
a core in reset completes at once as refused.

Lane registers
--------------

All registers are 16 bits; unused bits read as zero and are ignored on write.
Counters are 16 bits, saturate at 65535, and are cleared by any write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x0000``
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` run
   * - ``0x0001``
     - ``STATUS``
     - RO, write clears the sticky bits
     - 0
     - ``[0]`` run, ``[1]`` in step: set by a strobe eight cycles after the
       previous one, cleared by any other strobe, by an idle lane and while
       run is clear, ``[2]`` template write refused (sticky),
       ``[3]`` template read-back refused (sticky), ``[4]`` slot overflow
       (sticky, from release 1.2; reads 0 in release 1.1)
   * - ``0x0002``
     - ``HYSTERESIS``
     - RW
     - 0
     - ``[11:0]`` re-arm hysteresis H
   * - ``0x0003``
     - ``FRAME``
     - RO
     - 0
     - ``[11:0]`` frames whose channel-0 sample has left on the corrected
       stream since the core reset (1 once frame 0's has left)
   * - ``0x0010`` + c
     - ``PEDESTAL[c]``
     - RW
     - 0
     - ``[9:0]``
   * - ``0x0018`` + c
     - ``THRESHOLD[c]``
     - RW
     - 4095
     - ``[11:0]`` fit onset threshold T
   * - ``0x0020`` + c
     - ``OVERFLOW_COUNT[c]``
     - counter
     - 0
     - pulses of channel c not subtracted for want of a slot
   * - ``0x0028``
     - ``PULSE_COUNT``
     - counter
     - 0
     - fitted pulses
   * - ``0x0029``
     - ``RECORD_DROP_COUNT``
     - counter
     - 0
     - records dropped at a full record queue
   * - ``0x002A``
     - ``STROBE_ERROR_COUNT``
     - counter
     - 0
     - strobes out of step
   * - ``0x0030``
     - ``TEMPLATE_ADDRESS``
     - RW
     - 0
     - ``[7:0]`` word address ``{channel, m}``; increments after each commit
   * - ``0x0031``
     - ``TEMPLATE_COPY``
     - WO
     - 
     - ``[2:0]`` copy k: a write reads word ``TEMPLATE_ADDRESS`` of copy k into
       the read-back register. While ``STATUS[3]`` is set, reads of
       ``TEMPLATE_DATA0`` to ``3`` answer refused. Reads of ``TEMPLATE_COPY``
       answer ``0x80`` with zero data
   * - ``0x0034`` to ``0x0037``
     - ``TEMPLATE_DATA0`` to ``3``
     - RW
     - 0
     - write: bits ``[16*i+15 : 16*i]`` of the word to be written; a write of
       ``TEMPLATE_DATA3`` commits the word to every copy (bits 63:60 as zero).
       Bytes are staged while running too; only the commit is refused, and
       ``TEMPLATE_ADDRESS`` increments only after a commit that was taken.
       ``TEMPLATE_DATA0`` to ``2`` keep their values after a commit.
       Read: the read-back register
   * - ``0x0038``
     - ``BIST_FAIL``
     - ring domain, RO
     - 0
     - ``[TAIL_SLOTS:0]`` the lane's fail flags, synchronized into the ring
       domain, so they can be read during BIST and core reset
   * - ``0x0040``
     - ``RING_STATUS``
     - ring domain, RO, write clears the sticky bit
     - 0
     - ``[0]`` core in reset, ``[1]`` a write was refused (sticky)

``STATUS[4]`` (``slot_overflow``) is set in every cycle in which the lane
counts an overflow, that is a fitted pulse of any channel that is not
subtracted for want of a slot. It is set whether or not ``OVERFLOW_COUNT[c]``
has saturated and whether or not the pulse's record is later dropped at a
full record queue. A ring write to ``STATUS`` clears it together with bits 2
and 3. A core reset clears it, BIST holds it clear, and a ring reset alone
leaves it. A write to ``OVERFLOW_COUNT[c]`` clears only that counter and
leaves the flag as it is. So a single read of ``STATUS`` tells you whether
any tail went unsubtracted in the lane since ``STATUS`` was last written.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x0001``
     - ``STATUS``
     - ring domain, RO
     - 0
     - ``[0]`` BIST done, ``[1]`` BIST fail (any macro), synchronized into the
       ring domain, so they can be read during BIST
   * - ``0x0002``
     - ``FIFO_HIGH_WATER``
     - RO, a write sets it to ``FIFO_LEVEL``
     - 0
     - ``[8:0]`` most rows held since it was last written
   * - ``0x0003``
     - ``FIFO_LEVEL``
     - RO
     - 0
     - ``[8:0]`` rows held
   * - ``0x0008`` + l
     - ``CLUSTER_DROP_COUNT[l]``
     - counter
     - 0
     - clusters of lane l dropped at admission
   * - ``0x0010``
     - ``BIST_FAIL``
     - ring domain, RO
     - 0
     - ``[1:0]`` fail flags of the even and odd FIFO macros, readable during
       BIST
   * - ``0x0020`` + 8l + c
     - ``ZS_THRESHOLD[8l+c]``
     - RW
     - 4095
     - ``[11:0]`` zero-suppression threshold
   * - ``0x0040``
     - ``RING_STATUS``
     - ring domain
     - 0
     - as in the lanes

Memory BIST
-----------

BIST is entered and left only through a reset of the core datapath, and it
returns the core registers to their defaults like a core reset. The top
registers ``bist_mode`` and passes it to the lanes, which register it again.
While it is high, every core datapath is held in reset except ``tcf_mbist``,
the BIST strips and their flags: ``rd_valid`` and ``record_valid`` are low,
pointers, slot lists and the run bit are cleared. ``tcf_mbist`` then raises
``bist_command_enable`` with every memory enable low, runs March C- on all 26
macros in parallel (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0),
one access per cycle, lowers the enable again with every memory enable low,
and raises ``bist_done``. ``bist_fail`` is the OR of every flag. When
``bist_mode`` falls, ``bist_done`` falls, the datapath leaves reset as after a
core reset, and the first readout word is the sync word. The templates must
then be loaded again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a counter read in the cycle in which it increments
     - the read returns the value before the increment; the increment is kept
   * - a counter cleared in the cycle in which it increments
     - the counter becomes 1
   * - a record queued and another read from the queue in one cycle
     - the macro serves one access per cycle; the write takes it and the read
       is made in the next cycle without a write. The queue sends at most one
       record every second cycle, so a delayed read costs no output cycle
       while records arrive at less than one in two cycles
   * - a FIFO row write and an entry read in one cycle
     - a row write uses both macros and takes the cycle; the read is made in
       the next cycle without a row write. The port's prefetch of three
       entries hides an isolated row write (a read takes four cycles from
       request to use). While rows are written in consecutive cycles,
       ``rd_valid`` can be low for a cycle although the FIFO holds words
   * - a template write while running
     - refused: no copy is written, ``STATUS[2]`` is set
   * - a template read-back while running, or of a copy that does not exist
     - refused: the read-back register keeps its value, ``STATUS[3]`` is set
   * - a fit into a full slot list
     - the pulse is not subtracted, ``OVERFLOW_COUNT[c]`` counts it, and its
       record is flagged and queued. From release 1.2 it also sets
       ``STATUS[4]``
   * - an overflow and a ring write to ``STATUS`` in one cycle (release 1.2)
     - ``STATUS[4]`` ends set, as bits 2 and 3 do when their own event meets
       the write
   * - a ``STATUS`` read in the cycle of an overflow (release 1.2)
     - the read returns ``STATUS[4]`` as it stood before that cycle, as a
       counter read does; the next read shows the overflow
   * - a ring write to a core domain in reset
     - refused, ``RING_STATUS[1]`` is set, no register changes
   * - a ring read-back from a core domain in reset
     - returns at once with status refused
   * - two lanes open clusters in one cycle
     - admitted in lane order 0 to 3, each against the space left by those
       before it
   * - BIST entry with words held in the FIFO
     - the pointers are cleared; no held word leaves after BIST. The first
       word after BIST is the sync word, followed only by new data
   * - several registers written in one ring packet while the core leaves
       reset
     - each register is taken or refused by the core's state when its last
       byte arrives
