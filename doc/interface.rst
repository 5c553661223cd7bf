Froghopper-TSR interface
========================

Froghopper-TSR takes MPEG transport packets from two ingress links, looks each one up in
the table of every service group, queues the hits per output channel and sends them, paced
and with corrected PCR, on one egress link per group. Software reaches the tables, the
channel settings and the counters over AXI4-Lite. This document gives what is seen at the
ports and in the registers, and is the basis of the testbench and the reference model.

``CHANNELS`` (package ``tsr_pkg``) is 24, and ``CW`` is ``$clog2(CHANNELS)``, so 5.
Cycle counts are in ``clk`` cycles unless they name ``aclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.024 GHz
   * - ``aclk``
     - in
     - 1
     -
     - register clock, ``clk`` / 2, rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``aresetn``
     - in
     - 1
     -
     - register interface reset, active low, asynchronous
   * - ``ing0_valid``, ``ing1_valid``
     - in
     - 1
     - clk
     - beat offered
   * - ``ing0_ready``, ``ing1_ready``
     - out
     - 1
     - clk
     - beat accepted when valid and ready are high at a rising edge
   * - ``ing0_sop``, ``ing1_sop``
     - in
     - 1
     - clk
     - first beat of a packet
   * - ``ing0_eop``, ``ing1_eop``
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``ing0_data``, ``ing1_data``
     - in
     - 128
     - clk
     - beat, first byte in bits [127:120]
   * - ``egN_valid`` (N = 0 to 7)
     - out
     - 1
     - clk
     - word offered by group N
   * - ``egN_ready``
     - in
     - 1
     - clk
     - word accepted when valid and ready are high at a rising edge
   * - ``egN_sop``, ``egN_eop``
     - out
     - 1
     - clk
     - first (word 0) and last (word 46) word of a packet
   * - ``egN_channel``
     - out
     - CW
     - clk
     - output channel of the packet, constant through the packet
   * - ``egN_data``
     - out
     - 32
     - clk
     - word, first byte in bits [31:24]
   * - ``s_axi_*``
     - both
     - AXI4-Lite
     - aclk
     - register interface, 20-bit byte address, 32-bit data
   * - ``mclk_sync``
     - in
     - 1
     - clk
     - high for one ``clk`` cycle in each period of the 10.24 MHz master clock
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - clk
     - held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 176
     - clk
     - scan chains (20 for each group, then 16 of the top level)

Every output is driven by a register, gated by its domain's reset where it is a valid or a
ready. A valid, once high, stays high until its word or beat is accepted, unless a reset
takes it low, and data, sop, eop and channel are held with it. The same is expected of the
inputs.

Ingress links
-------------

A packet is twelve beats of 16 bytes. Beat 0 carries the stream tag in its first two bytes
(bits [127:112]), two reserved bytes, and transport bytes 0 to 11 in bits [95:0]. Beats 1 to
11 carry transport bytes 12 to 187. Transport byte 0 is the sync byte, 0x47. The PID is the
low five bits of transport byte 1 and all of byte 2. Transport byte 3 holds the adaptation
field control in bits [5:4] and the continuity counter in bits [3:0].

Acceptance and the shared bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both links feed one internal bus that carries one packet at a time, in twelve consecutive
cycles while its front end keeps valid high. A port is either between packets or inside one.

- Between packets, ``ingN_ready`` is low until the port is granted the next bus slot.
  A port asks for a slot while ``ingN_valid`` is high. A port that asks while a slot is free,
  and that the other port does not win, is granted at once: ready rises at the next ``clk``
  edge and the beat on offer is accepted at the edge after it. The beat is expected to be a
  sop beat.
- Inside a packet, ready stays high, so a front end that keeps valid high sends its twelve
  beats in twelve cycles.
- A port also asks for the next slot in the cycle in which beat 11 of its packet is accepted
  with eop and without sop (changed in release 2.2). If the other port does not ask in that
  cycle, the slot is granted to this port and ready stays high for one more cycle, so a sop
  beat offered in the cycle after beat 11 is accepted at the next edge. If no sop beat is
  accepted then, ready falls and the slot is given back. A request of the other port is then
  granted one cycle later than it would have been without the held slot: a sop beat that it
  offers from the cycle after beat 11 is accepted at the third edge after beat 11's, where it
  is otherwise accepted at the second. A beat without sop accepted in the held slot is a
  stray beat, and the slot is given back in the same way.
- Grants for sop beats alternate between the two ports when both ask. Stray beats are taken
  outside this order and use no slot. A grant for a new sop beat puts that beat on the bus
  no sooner than twelve cycles after the previous sop beat, from either port. A port that
  holds the bus keeps it until its packet ends, even while its front end pauses, so the
  other port waits. A saturated link alone therefore carries one packet in 12 cycles, and two
  saturated links one packet each in 24 cycles, so the bus is not idle while one link or
  both are saturated with well-framed packets.
- The ready for a sop beat rises only while the port holds a grant, so a header never
  waits inside the block, and the header latency below holds with both ports busy.
- ``ingN_ready`` is also low while the core reset is in effect, and after it until every
  group has cleared its table (see Resets).

Errors on a link
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - what happens
     - counter
   * - sync byte of beat 0 is not 0x47
     - the packet is dropped at the top: none of its beats reach the groups. The port keeps
       its slot until the packet ends as in the rows below.
     - ``PORTn_SYNC_ERRORS``
   * - eop on beat 0 to 10 (short packet)
     - the beat with eop is the last one. It goes to the groups marked aborted, and every
       group drops the packet. The port is then between packets.
     - ``PORTn_FRAMING_ERRORS``
   * - no eop on beat 11 (long packet)
     - beat 11 goes to the groups marked aborted and ends the packet. The beats that follow
       up to the next sop beat are stray beats.
     - ``PORTn_FRAMING_ERRORS``
   * - sop on beat 1 to 11
     - this beat ends the packet instead of carrying data. It goes to the groups marked
       aborted, and the interrupted packet is dropped. The new packet that this sop began
       is lost as well: its beats that follow are stray beats. The new packet is not counted
       in ``PORTn_PACKETS``.
     - ``PORTn_FRAMING_ERRORS``
   * - a beat that is not sop, offered between packets
     - the port takes a grant, accepts the beat and discards it, and gives the grant back
       without using a bus slot. A beat that is not sop, taken in the slot that a port holds
       after its last beat, is discarded too, and the slot is given back (see Acceptance).
     - ``PORTn_STRAY_BEATS``

A packet with bad sync and a framing error counts only as a sync error. Every packet whose
sop beat is accepted with good sync counts once in ``PORTn_PACKETS``, aborted or not.

Service groups
--------------

Every packet that reaches the bus is seen by all eight groups. Each group decides, once for
every packet other than a null packet (PID 0x1FFF, see Null packets), exactly one outcome:
enqueued on a channel, or dropped as a miss, by the cap, as full, or as aborted. So for each
group the sum of ``ENQUEUED[c]`` over its channels and its four drop counters grows by one for
every packet counted in ``PORTn_PACKETS`` that is not a null packet (changed in release 2.1).

Lookup
~~~~~~

The set index is the 8-bit hash of tag and PID::

    hash = tag[15:8] ^ tag[7:0] ^ pid[7:0] ^ {3'b000, pid[12:8]}

Both ways of that set are read. A way hits when its entry is valid and its tag and input
PID equal the packet's. Software keeps at most one hit per set. If both ways hit, way 0 is
taken. A hit whose entry has a channel of ``CHANNELS`` or more counts as a miss and leaves
its entry as it was.

Null packets
~~~~~~~~~~~~

A packet whose input PID is 0x1FFF is a null packet (stuffing). From release 2.1, every
group treats it as a miss whatever its table holds, and an entry written with input PID
0x1FFF is kept and read back as written but never hits. A null packet:

- takes no slot and no count against a cap, and is never sent on egress;
- leaves every table entry as it was, continuity counters included;
- is counted in no group counter. ``DROP_MISS`` does not count it, and neither does
  ``DROP_ABORT`` when it ends aborted, because it never holds a slot.

The top counts null packets as before in ``PORTn_PACKETS`` and its other port counters, and
they take the bus like any packet. PIDs that differ from 0x1FFF in any bit (0x1FFE or
0x0FFF, say) are looked up as in release 2.0. After ``rst_n`` the first null packet is taken,
like any packet, at the first ingress ready after the table is cleared.

Table entry (64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - valid
     - entry in use
   * - 62
     - known
     - the last input counter is known
   * - 61:46
     - tag
     - stream tag
   * - 45:33
     - input PID
     -
   * - 32:28
     - channel
     - output channel
   * - 27:15
     - output PID
     - written into the packet
   * - 14:11
     - output counter
     - continuity counter of the last payload packet sent on the output PID
   * - 10:7
     - last input counter
     - continuity counter of the last payload packet received
   * - 6:0
     -
     - kept as written, not used

Continuity counters
~~~~~~~~~~~~~~~~~~~

A packet carries payload when its adaptation field control is 01 or 11. On a hit (a null
packet never hits, so it moves no counter):

.. list-table::
   :header-rows: 1

   * - packet
     - counter sent
     - entry after
   * - payload, known = 1 and input counter equals last input counter (duplicate)
     - output counter
     - unchanged
   * - payload, otherwise
     - output counter + 1 (mod 16)
     - output counter + 1, last input counter = input counter, known = 1
   * - no payload (adaptation field control 00 or 10)
     - output counter
     - unchanged

The entry is updated on every hit, whatever then happens to the packet, so a packet dropped
later by the cap, for want of a slot or by abort still advances the counter, and a receiver
sees the loss. Software writes known = 0 when it points an entry at a new source, so that
the first payload packet from it is never taken for a duplicate.

The stored packet differs from the received one in beat 0 only: bits [127:96] hold the
arrival stamp (see PCR correction), the PID is replaced by the output PID, and the
continuity counter by the counter sent. Every other bit is kept.

Buffer and caps
~~~~~~~~~~~~~~~

Each group stores up to 80 packets in one shared pool of slots, with a queue per channel.

- At the header beat, a hit is checked against its channel's cap: it passes when the
  channel's count, which includes packets still arriving, is below ``CAP[c]``. It is then
  given a free slot, and the count rises. A hit with the count at the cap is dropped by the
  cap; one that passes the cap when no slot is free is dropped as full. A miss takes
  neither a slot nor a count.
- A packet that holds a slot is linked to the tail of its channel's queue at its last
  beat. If that beat is marked aborted (and any aborted packet ends with such a beat),
  the slot is returned and the count falls instead.
- A returned or freed slot and a count that falls are seen by the next header check,
  including one in the same cycle.
- Queues are first in, first out per channel.

Pacer
~~~~~

Each channel has a token bucket, in units of 1/256 byte. At every step of the master time
(one step for each ``mclk_sync`` pulse), every channel's tokens become
``min(TOKENS + RATE, DEPTH)``. A channel is eligible when its queue holds a linked packet
and it has at least 48,128 tokens (188 bytes). When egress can take a packet, the pacer picks
the next eligible channel in round-robin order after the one it picked last, takes the head
packet of that channel, and subtracts 48,128 tokens. After reset it starts at channel 0.
Egress can take the next packet once it has read the last beat of the packet it is sending
from the buffer, after that packet's word 0 and before its word 46. A step reaches the
buckets within 16 cycles of its ``mclk_sync`` pulse. Tokens after reset are 0, and RATE and
DEPTH are 0, so nothing leaves a group until software sets them.

Egress link
~~~~~~~~~~~

A group sends one packet at a time as 47 words: transport bytes 0 to 187, four to a word,
first byte in bits [31:24]. ``egN_sop`` is high on word 0 and ``egN_eop`` on word 46, and
``egN_channel`` gives the channel throughout. Valid may be low between words of a packet.
The slot is free for a new header from the cycle after word 46 is accepted. The next packet
may start in the cycle after word 46.

PCR correction
~~~~~~~~~~~~~~

The arrival stamp is the master-time count when the header beat is accepted at ingress.
The residence ``d`` is the count when word 0 is accepted at egress less the stamp, plus the
group's ``PCR_OFFSET``, modulo 2^32. ``PCR_OFFSET`` (added in release 1.2) stands for the
fixed delay of the modulator bank after the egress link, which differs between the chip's
configurations. The count plus ``PCR_OFFSET`` is registered once a cycle, so a packet uses
the count and the ``PCR_OFFSET`` value of the ``clk`` cycle before the one in which its word 0
is accepted: one cycle older than the count that release 1.1 used, and two cycles younger than
release 1.2's. The tolerance on the count below covers it. At its reset value of 0 every packet
leaves as in release 1.1.

A packet carries PCR when its adaptation field control is 10 or 11, its adaptation field
length (transport byte 4) is not 0, and the PCR flag (bit 4 of transport byte 5) is 1.
Its PCR (transport bytes 6 to 11) is a 33-bit base and a 9-bit extension, and is corrected
as follows, with ``r = (9 * d) mod 1024``::

    ext  = ext + floor(75 * r / 256)
    base = base + floor(9 * d / 1024) + (ext >= 300)      (mod 2^33)
    ext  = ext - 300 * (ext >= 300)

The six reserved bits between base and extension are kept. The master-time count reaches
the groups a few cycles after the top counts it, so a ``mclk_sync`` pulse within 16 cycles
of header acceptance or of word 0 acceptance may be counted on either side. Word 1, which
holds the first PCR bytes, waits for the correction of the count at word 0 acceptance, and
egress valid can be low for up to four cycles after word 0 for this.

Master time
~~~~~~~~~~~

The master-time count is the number of rising edges of ``mclk_sync`` (a cycle sampled high
after one sampled low) since the core reset ended. It is 32 bits and wraps. A pulse in the
first three ``clk`` cycles after ``rst_n`` rises may or may not be counted.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - header beat accepted at ingress to its write into the group's buffer
     - 8 cycles, in every group
   * - bus
     - one packet every 12 cycles, with one link saturated or both
   * - group decisions
     - one enqueue or drop for every packet on the bus, in every group
   * - header accepted to word 0 offered, for an idle group with tokens and egress ready
     - the same number of cycles in every group, at most 40
   * - a channel becomes eligible in an idle group with egress ready, to its word 0 offered
     - at most 8 cycles
   * - egress
     - one packet in at most 51 cycles while ready stays high

Register interface
------------------

AXI4-Lite on ``aclk``, 20-bit byte address, 32-bit data. Address bits [19:16] select the
block: 0 to 7 a group, 8 the top level, 15 every group at once (writes only). Bits [1:0]
are ignored. ``awprot`` and ``arprot`` are ignored.

Transactions
~~~~~~~~~~~~

- One transaction is handled at a time. While the interface is idle, ``awready``,
  ``wready`` and ``arready`` are high. An address or data beat is accepted and held; a
  write starts once its address and data are both held. No new address is accepted from
  then until the response handshake completes, nor while a read runs, from its address to
  its response handshake.
- If a write address and a read address are accepted at the same edge, the write is done
  first, then the read.
- A write with ``wstrb`` other than 4'b1111 changes nothing and gets SLVERR (2'b10).
- Reading or writing an address that is not in the tables below, writing a read-only
  register, reading a write-only register, reading at group 15, or any access at block 9
  to 14 changes nothing and gets SLVERR. A read that gets SLVERR returns 0 on ``rdata``.
- A write to group 15 is done in every group, in order from group 0 to 7, and gets SLVERR
  if any group refused it.
- The response to a write comes after the write has taken effect. The response to a table
  command comes after the table's memory has been written or read.

Top-level registers (block 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x54535201
     -
   * - 0x0004
     - ``CONFIG``
     - RO
     - 0x00500818
     - [23:16] slots, [15:8] groups, [7:0] ``CHANNELS``
   * - 0x0008
     - ``MASTER_TIME``
     - RO
     - 0
     - master-time count
   * - 0x000C
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits, no effect
   * - 0x0010 + 0x10 n
     - ``PORTn_PACKETS``
     - RO
     - 0
     - packets accepted with good sync on port n (n = 0, 1)
   * - 0x0014 + 0x10 n
     - ``PORTn_SYNC_ERRORS``
     - RO
     - 0
     -
   * - 0x0018 + 0x10 n
     - ``PORTn_FRAMING_ERRORS``
     - RO
     - 0
     -
   * - 0x001C + 0x10 n
     - ``PORTn_STRAY_BEATS``
     - RO
     - 0
     -

Group registers (block 0 to 7, and 15 for writes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``STATUS``
     - RO
     - 0
     - [0] table cleared and ready
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits, no effect
   * - 0x0008
     - ``FREE_SLOTS``
     - RO
     - 80
     - [6:0] slots not held by any packet
   * - 0x000C
     - ``PCR_OFFSET``
     - RW
     - 0
     - [15:0] master-time steps added to the residence of every packet that carries PCR
       (added in release 1.2)
   * - 0x0010
     - ``TABLE_INDEX``
     - RW
     - 0
     - [8] way, [7:0] set
   * - 0x0014
     - ``TABLE_LO``
     - RW
     - 0
     - entry bits [31:0]
   * - 0x0018
     - ``TABLE_HI``
     - RW
     - 0
     - entry bits [63:32]
   * - 0x001C
     - ``TABLE_CMD``
     - WO
     -
     - 1: write {TABLE_HI, TABLE_LO} to the entry at TABLE_INDEX; 2: read that entry into
       TABLE_HI and TABLE_LO. Other values get SLVERR.
   * - 0x0020
     - ``DROP_MISS``
     - RO
     - 0
     - packets dropped as a miss, null packets not included (changed in release 2.1)
   * - 0x0024
     - ``DROP_CAP``
     - RO
     - 0
     - dropped by the cap
   * - 0x0028
     - ``DROP_FULL``
     - RO
     - 0
     - dropped for want of a slot
   * - 0x002C
     - ``DROP_ABORT``
     - RO
     - 0
     - dropped as aborted after taking a slot
   * - 0x0400 + 0x10 c
     - ``CAP[c]``
     - RW
     - 80
     - [6:0] packets that channel c may hold
   * - 0x0404 + 0x10 c
     - ``RATE[c]``
     - RW
     - 0
     - [15:0] tokens added at each master-time step
   * - 0x0408 + 0x10 c
     - ``DEPTH[c]``
     - RW
     - 0
     - [23:0] most tokens
   * - 0x040C + 0x10 c
     - ``QUEUE[c]``
     - RO
     - 0
     - [6:0] packets counted against the cap (linked or arriving)
   * - 0x0800 + 4 c
     - ``ENQUEUED[c]``
     - RO
     - 0
     - packets linked to channel c
   * - 0x0C00 + 4 c
     - ``TOKENS[c]``
     - RO
     - 0
     - [23:0] tokens

Channel registers exist for c below ``CHANNELS``. Counters are 32 bits and wrap.
``PCR_OFFSET`` is a core register like the others (added in release 1.2): ``rst_n`` sets it
to 0, ``aresetn`` alone leaves it as it is, and a write to it that is inside the block when
``aresetn`` falls still lands. Accesses at 0x000C, which got SLVERR in release 1.1, now
complete with OKAY. A value
written to a register with fewer bits keeps the bits that the register has, and the others
read 0.

Table access and lookups
~~~~~~~~~~~~~~~~~~~~~~~~

The table's memory has no write mask, so an entry is staged in ``TABLE_LO`` and
``TABLE_HI`` and written whole by ``TABLE_CMD``. The write waits while any lookup is
between its read and its write-back, so a write-back never restores an entry that
software has just changed, and a lookup never sees half of an entry. A packet whose header
is accepted at ingress after the write response sees the new entry. One whose header was
accepted before the edge at which the command's address and data had both been accepted
sees the old one. Between the two, either. A read command waits for lookups in the same
way. It returns the entry with the write-back of every packet whose header was accepted
before the command was issued, and without that of any packet accepted after its response.
Between the two, either.

Resets
------

Both resets are asynchronous inputs. Each is synchronized to its own clock, on falling and
rising edges alike, so that ready and valid outputs change only on clock edges and every
handshake that was visible at the ports before the reset completes or is answered.
``rst_n`` and ``aresetn`` must each be held low for at least eight ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - event
     - ports during it
     - after it
   * - ``rst_n`` low
     - At the third ``clk`` edge after the fall and every edge after it, ``ingN_ready`` is
       low. The groups take the reset through the bus spine's two register stages and
       their own, so ``egN_valid`` is low from the sixth edge. ``awready``, ``wready`` and
       ``arready`` are low from the second ``aclk`` edge at or after the third ``clk`` edge
       after the fall. An address taken at the first such edge gets SLVERR, and a data beat
       taken then waits for its address as usual. Packets inside the block are lost. An access whose
       address was accepted before and whose response is not yet offered gets SLVERR (and
       ``rdata`` 0). A response already offered is kept until its handshake. ``bvalid`` and ``rvalid``
       still work, since the register interface is not in reset.
     - Every core register, counter and queue holds its reset value, and the master-time
       count starts from 0. Each group clears every entry of both ways to 0 (256 cycles),
       and ``STATUS[0]`` reads 1 once done. ``ingN_ready`` stays low until all eight groups
       are done. Accesses are taken in the first ``aclk`` cycle after the reset has ended
       at the bridge; a table command waits until its group is done, and its response
       with it.
   * - ``aresetn`` low
     - From the third ``aclk`` edge after the fall, ``awready``, ``wready``, ``arready``,
       ``bvalid`` and ``rvalid`` are low. The core
       runs on, and packet traffic is not touched.
     - The bridge accepts nothing until an access that was on its way inside the block when
       the reset came has finished. A write among them still takes effect, and its response
       is dropped. Then it is idle. A write whose address and data were both accepted at
       least two ``aclk`` edges before the fall is such an access. One accepted at the
       last edge before the fall may take effect or not, and an address or data beat
       accepted without its partner is discarded.
   * - both low
     - as for each. An access that was inside the block when ``aresetn`` fell may take
       effect or not if ``rst_n`` falls before it has finished.
     - as for each. The bridge is idle once both resets have ended.

Test ports
----------

``scan_en`` and ``test_mode`` are low in functional operation. With ``test_mode`` high the
reset synchronizers are bypassed, so scan patterns control every reset directly, and
``ingN_ready`` is low from the first ``clk`` edge after ``rst_n`` falls, and ``awready``,
``wready``, ``arready``, ``bvalid`` and ``rvalid`` from the first ``aclk`` edge after
``aresetn`` falls.
``scan_out`` is low until scan chains are stitched in the layout.

Contention
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - both links offer a sop beat in one cycle
     - the grant alternates, starting with the port that was not granted last; after reset
       port 0 first. The other port's ready stays low until its slot.
   * - one port's beat 11 with eop is accepted in the cycle in which the other port asks
       (release 2.2)
     - the other port is granted the next slot: its ready rises at the edge that accepts beat
       11, and its sop beat is accepted at the next edge. The first port's ready falls at
       the edge that accepts beat 11
   * - the other port asks from the cycle after a port's last beat, while that port holds
       the slot granted at its last beat (release 2.2)
     - if a sop beat is accepted from the first port at the next edge, the other port waits
       for the slot after that packet. If not, the other port's sop beat is accepted at the
       third edge after the first port's beat 11
   * - software writes an entry while a packet of the same set is looked up
     - the write waits until that lookup's write-back, then lands (see Table access)
   * - software writes or reads an entry while a null packet of the same set is looked up,
       the entry holding input PID 0x1FFF before or after the write (release 2.1)
     - the command waits for the lookup's window as for any packet, then lands. The null
       packet misses whichever entry it reads and writes nothing back, so the entry ends as
       software wrote it, and no counter moves
   * - a null packet ends aborted (release 2.1)
     - no group counter moves, as for a null packet that ends normally
   * - a table command right after ``rst_n`` ends
     - it waits until the group has cleared its table, then lands, and is never cleared
   * - a packet is linked to a channel whose only packet the pacer takes in that cycle
     - the new packet becomes the head; both are sent, in order
   * - a slot is freed by egress and another taken by a header in one cycle
     - both happen; the free count is exact
   * - a packet is aborted in the cycle that another header is checked
     - the returned slot and count are seen by that check
   * - egress reads a beat from a bank that a header or data beat is written to
     - the write goes first, the read waits a cycle; neither is seen at the ports except
       as a gap in egress valid
   * - a write and a read address accepted at one edge
     - the write first, then the read
   * - software writes ``CAP[c]`` while a header of channel c is checked
     - the old or the new cap. A header accepted after the write response is checked against
       the new one, one accepted eight cycles or more before the write was issued against the
       old one
   * - software writes ``RATE[c]`` or ``DEPTH[c]`` near a master-time step
     - a step whose pulse comes after the write response uses the new value, one whose pulse
       came 16 cycles or more before the write was issued the old one. Between, either
   * - software writes ``PCR_OFFSET`` while a packet of that group is between word 0
       acceptance and its correction (added in release 1.2)
     - the packet keeps the value held in the cycle before its word 0 acceptance. At the ports, a
       packet whose word 0 is accepted after the write response uses the new value, one
       whose word 0 was accepted before the write address uses the old one, and one in
       between either. A write to group 15 lands in each group at its own time, so in
       between, the groups may differ.
