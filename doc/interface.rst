=====================================
Simeulue-SRP interface specification
=====================================

1 Overview
==========

Simeulue-SRP (top module ``srp``) processes the SRv6 segment list of one
packet a pass. A pass looks up at most two segments in the local-segment
table and then forwards a 256-bit result to the rewrite stage or sends a
recirculation request. A recirculated packet returns on the parser stream as
a one-beat descriptor and continues with the next two segments, which the
block keeps in its context store. Tables, configuration and counters are
reached over an AXI4-Lite slave.

Every value in this document is binding for the RTL, the reference model and
the testbench. ``NUM_WAYS`` is the number of lookup ways (default 4, legal 3
to 6). Bit ranges are written ``[high:low]``. Segments are numbered from 1 in
processing order, so segment 1 is the active segment of a new packet.

2 Clocks and resets
===================

The following table lists the clock and reset inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 943 ps (1.06 GHz)
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two. Every rising edge of
       ``axi_clk`` coincides with a rising edge of ``clk``, within 25 ps at
       the pins at every corner
   * - ``rst_n``
     - in
     - Core reset, synchronous to ``clk``, active low, at least two ``clk``
       cycles long
   * - ``axi_rst_n``
     - in
     - AXI reset, synchronous to ``axi_clk``, active low, at least one
       ``axi_clk`` cycle long

Each reset acts on its own domain only. Their effects are given in section 9.

The block is made in two speed grades, which share the RTL of release 4.0,
the ports, the outline, the pin sides and every rule of this document. The
following table gives what differs between them.

.. list-table::
   :header-rows: 1

   * - Item
     - ``srp`` (1.06 GHz)
     - ``srp_1120`` (1.12 GHz)
   * - ``clk`` period
     - 943 ps (1.06 GHz)
     - 893 ps (1.12 GHz)
   * - ``axi_clk`` period
     - 1,886 ps
     - 1,786 ps
   * - External delay, parser stream and rewrite result
     - 380 ps
     - 360 ps
   * - External delay, recirculation request
     - 470 ps
     - 446 ps
   * - External delay, AXI4-Lite
     - 1,040 ps
     - 985 ps
   * - Power of each SRAM macro for the static drop
     - 8 mW
     - 8.5 mW

3 Parser stream input
=====================

3.1 Handshake
-------------

The input is a valid/ready stream on ``clk``. A beat is transferred at a
rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are both 1. The
first beat of a packet, or a descriptor, starts a pass. ``in_last`` is 1 on
the last beat of a packet and on every descriptor.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``in_valid``
     - 1
     - in
     - Beat offered
   * - ``in_ready``
     - 1
     - out
     - Beat accepted at the next rising edge if ``in_valid`` is 1
       (a register)
   * - ``in_data``
     - 512
     - in
     - Beat contents
   * - ``in_last``
     - 1
     - in
     - Last beat of the packet

A packet with N segments (N = Segments Left + 1, from 1 to 10) has one beat
when N is at most 2, two beats when N is 3 to 6, and three beats when N is 7
to 10. The parser must send exactly that number of beats. A packet whose beat
count disagrees with N gives an undefined result.

3.2 First beat of a new packet
------------------------------

Bit 511 is 0 on the first beat of a new packet. The following table gives
the fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use in the block
   * - ``[127:0]``
     - Segment 1 (the active segment)
     - Key of lookup A
   * - ``[255:128]``
     - Segment 2
     - Key of lookup B
   * - ``[383:256]``
     - Destination address
     - Not used
   * - ``[391:384]``
     - SRH Next Header
     - Not used
   * - ``[399:392]``
     - SRH Hdr Ext Len
     - Not used
   * - ``[407:400]``
     - SRH Routing Type
     - Not used
   * - ``[415:408]``
     - SRH Segments Left (SL)
     - N = SL + 1. Legal values 0 to 9
   * - ``[423:416]``
     - SRH Last Entry
     - Not used
   * - ``[431:424]``
     - SRH Flags
     - Not used
   * - ``[447:432]``
     - SRH Tag
     - Not used
   * - ``[479:448]``
     - Packet handle
     - Copied to the result
   * - ``[510:480]``
     - Reserved
     - Must be 0
   * - ``[511]``
     - Beat type
     - 0 for a new packet

3.3 Later beats
---------------

Beat 2 carries segments 3 to 6 and beat 3 carries segments 7 to 10, one
segment each in ``[127:0]``, ``[255:128]``, ``[383:256]`` and ``[511:384]``
in increasing order. Bits of segments beyond N are not used.

3.4 Descriptor
--------------

A descriptor is one beat with bit 511 set. Its bits ``[511:448]`` are the
64-bit recirculation request word of section 5, returned unchanged. Bits
``[447:0]`` are not used. A descriptor must be returned once, and only for a
request that the block sent since the last core reset.

3.5 Admission
-------------

``in_ready`` is a register, masked to 0 while the core is in reset. It is 0
in each of these cases:

- The core is in reset (section 9.1), or ``CONTROL.ADMIT`` (section 8.2)
  was 0 in the previous cycle and no packet is in progress. Clearing
  ``CONTROL.ADMIT`` stops new passes only. The later beats of a packet in
  progress are still taken.
- ``in_valid`` was 0 in the previous cycle and no packet is in progress. A
  first beat offered after an idle cycle is therefore accepted one cycle
  later than it could be otherwise. The clock gates of the input stage open
  on registers only, because the parser's ``in_valid`` arrives too late in
  the cycle for a gate near the clock root.
- In the cycle after the acceptance of a first beat with ``in_last`` = 1
  (one-beat packet or descriptor). The next pass therefore starts two cycles
  after a one-beat pass, two cycles after a two-beat packet and three cycles
  after a three-beat packet.
- Either output queue might overflow: the queue's occupancy and the passes
  in flight after edge e - 2, plus the pass that may be accepted at edge e,
  would exceed the queue depth of 8.
- A table access has waited 16 cycles for an empty slot, and this is the
  first edge at which the next new pass could start. That pass then starts
  one cycle later than it could, which leaves its slot A free. The same
  happens to every following pass until the access has had its slot, so
  ``in_ready`` can be 1 while an access is waiting.

In every other cycle ``in_ready`` is 1. With ``in_valid`` held at 1, both
outputs ready and no table access waiting, a new pass is accepted at every
permitted edge, which gives a pass every two cycles, or every three cycles
for a three-beat packet.

4 Rewrite result output
=======================

The result is a valid/ready stream on ``clk``. ``rw_data`` is held while
``rw_valid`` is 1 and ``rw_ready`` is 0. Results leave in pass order.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rw_valid``
     - 1
     - out
     - Result offered
   * - ``rw_ready``
     - 1
     - in
     - Rewrite stage takes the result at the next rising edge
   * - ``rw_data``
     - 256
     - out
     - Result

The following table gives the result fields. Reserved bits are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[127:0]``
     - Destination
     - The deciding segment (section 6.3), 0 for a rejected descriptor
   * - ``[159:128]``
     - Handle
     - Packet handle
   * - ``[163:160]``
     - Result code
     - Table in section 6.4
   * - ``[167:164]``
     - Segments left
     - N minus the number of the deciding segment
   * - ``[171:168]``
     - Pass count
     - Passes that the packet has taken, this one included
   * - ``[179:172]``
     - Behavior index
     - Index of the deciding hit, 0 for a miss
   * - ``[183:180]``
     - Behavior code
     - From the most recent hit of the packet, 0 if none
   * - ``[191:184]``
     - Egress port
     - From the most recent hit of the packet, 0 if none
   * - ``[207:192]``
     - Adjacency
     - From the most recent hit of the packet, 0 if none
   * - ``[208]``
     - Corrected
     - A lookup of this packet, in any pass, corrected a single-bit error
   * - ``[209]``
     - Uncorrectable
     - A lookup of this packet, in any pass, found a double-bit error
   * - ``[210]``
     - Hit
     - The deciding segment hit a local entry
   * - ``[223:211]``
     - Reserved
     -
   * - ``[255:224]``
     - Rewrite argument
     - Bits ``[95:64]`` of the deciding hit's behavior entry, 0 for a miss

For a rejected descriptor (code 5) every field but Handle, Result code and
Pass count (the descriptor's pass count plus one) is 0.

5 Recirculation request output
==============================

The request is a valid/ready stream on ``clk`` with the same rules as the
result. Requests leave in pass order.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rc_valid``
     - 1
     - out
     - Request offered
   * - ``rc_ready``
     - 1
     - in
     - Arbiter takes the request at the next rising edge
   * - ``rc_data``
     - 64
     - out
     - Request word

The following table gives the request word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:0]``
     - Handle
     - Packet handle
   * - ``[37:32]``
     - Context
     - Context number, 0 to 63
   * - ``[41:38]``
     - List pointer
     - Number of the next segment to look up: 3, 5, 7 or 9
   * - ``[45:42]``
     - Pass count
     - Passes taken so far, 1 to 4
   * - ``[62:46]``
     - Reserved
     - 0
   * - ``[63]``
     - Beat type
     - 1

6 Pass processing
=================

6.1 Lookup
----------

The key of a segment S is K = S[127:32] masked to its first ``KEY_BITS``
bits: bit 95 - i of K is S[127 - i] for i below ``KEY_BITS`` and 0 for the
others. Way w (0 to ``NUM_WAYS`` - 1) reads the entry at index

  h_w(K) = XOR over i = 0..11 of rotl8(K[8i+7:8i], (i x (2w + 1) + w) mod 8)

where rotl8(x, r) rotates the byte x left by r bits. The way entry is decoded
(section 7.1). Way w hits when its word has no double-bit error, its valid
bit is 1, and its stored key equals K on the first ``KEY_BITS`` bits. When
several ways hit, the lowest-numbered way wins. A hit gives a behavior index,
which reads the behavior table (section 7.2).

Behavior code 0 (End) continues to the next segment. Every other code is
terminal and ends the packet's processing with a forward.

6.2 Passes
----------

A new packet starts at segment 1. A descriptor starts at its list pointer L
and takes segments L and L + 1 from the context store. A pass looks up
segment L (lookup A). Lookup B, on segment L + 1, is made only when lookup A
hit with code 0 and L + 1 is at most N.

A pass ends in exactly one of these ways:

- Lookup A misses and no way found a double-bit error: forward, code 0,
  deciding segment L.
- Lookup A misses and at least one way found a double-bit error: forward,
  code 3, deciding segment L.
- Lookup A hits a terminal code: forward, code 1, deciding segment L.
- Lookup A hits code 0 and L = N: forward, code 2, deciding segment L.
- Lookup B misses and no way found a double-bit error: forward, code 0,
  deciding segment L + 1.
- Lookup B misses and at least one way found a double-bit error: forward,
  code 3, deciding segment L + 1.
- Lookup B hits a terminal code: forward, code 1, deciding segment L + 1.
- Lookup B hits code 0 and L + 1 = N: forward, code 2, deciding segment L + 1.
- Lookup B hits code 0 and L + 1 is below N: recirculate with list pointer
  L + 2. If the packet holds no context, it is forwarded instead with code
  4, deciding segment L + 1.

A lookup hits when any way hits, so a hit in one way decides the pass even
when another way found a double-bit error in the same lookup. Code 3 marks a
miss only. A lookup that ends with code 3 still counts as a miss and as
uncorrectable (section 8.2), and the pass frees its context as any forward
does.

Code 3 is produced from release 2.0 on (revision 2 and later, section 8.2).
Releases 1.0 to 1.4 (revision 1) forward such a pass with code 0 instead.
The other outcomes do not differ between releases.

A descriptor is checked against the context state before its result is
used. It is rejected when its context is not allocated, or when its list
pointer, its pass count or bits [13:0] of its handle differ from the saved
state. A rejected descriptor is forwarded with code 5. Its lookups count in
no counter, and it changes neither the free list nor any context.

6.3 Deciding segment and result
-------------------------------

The deciding segment is the one named in the list above. The result's
behavior index, Hit and rewrite argument belong to that segment's lookup.
Behavior code, egress port and adjacency come from the most recent hit of
the packet, in this pass or an earlier one, so a miss reports the last local
hit before it.

6.4 Result codes
----------------

The following table gives the result codes.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - Transit
     - The deciding segment is not local; forward on it
   * - 1
     - Behavior
     - A terminal local behavior; apply the behavior code
   * - 2
     - End of list
     - The last segment was a local End
   * - 3
     - Table error
     - The deciding segment missed while a way read a word with a double-bit
       error, so it may be local. From release 2.0 on (revision 2 and
       later). Earlier releases give code 0
   * - 4
     - Context exhausted
     - The packet had to recirculate but holds no context
   * - 5
     - Stale descriptor
     - The descriptor failed its check

Codes 6 to 15 are not produced. Bit 3 of the field (``rw_data[163]``) is
therefore always 0.

6.5 Contexts
------------

The context store holds 64 contexts. A new packet of more than one beat
takes a free context at its first beat. The block chooses which, and a test
must not rely on the number. Beats 2 and 3 are written into that context. If
no context is free, the packet is accepted all the same, its later beats are
dropped, and it is forwarded with code 4 if it must recirculate.

A recirculating pass saves list pointer, pass count, N, the error flags, bits
[13:0] of the handle and the most recent hit's behavior code, egress port and
adjacency. A context is freed only by the forward of a pass that owns it: the
first pass of the packet that took it, or a descriptor that passed its
check. A forward frees its context at the edge after its decision (edge
n + L + 1 of section 6.6), and a context freed at an edge can be taken from
the next edge on.

6.6 Latency
-----------

Latency is counted from the rising edge that accepts the first beat (or the
descriptor), edge n, to the rising edge n + L after which ``rw_valid`` or
``rc_valid`` first shows the pass's result, with the output ready and its
queue empty. L is 10, or 11 when slot B has moved (section 6.7). L is never
above 11.

6.7 Slots and collisions
------------------------

Lookup A uses the ways one cycle after the accepting edge (slot A), and
lookup B five cycles after slot A (slot B). The behavior table is read two
cycles after each way slot. When slot A of a later pass falls on slot B of an
earlier one, slot A is served and slot B moves one cycle later, where no
other slot can fall. Slots that no pass uses are empty, and table accesses
take empty slots only.

7 Tables
========

7.1 Way entries
---------------

Each way is a 256-entry table of 128-bit words. The following table gives
the word as stored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[95:0]``
     - Key, aligned as K in section 6.1
   * - ``[103:96]``
     - Behavior index
   * - ``[104]``
     - Valid
   * - ``[111:105]``
     - Hamming check bits c[6:0]
   * - ``[112]``
     - Overall parity
   * - ``[127:113]``
     - Unused, written as 0 and ignored by lookups

The code is an extended Hamming code over the 105 data bits d = word[104:0].
Codeword positions run from 1 to 112. Check bit c[j] stands at position 2^j,
and the data bits fill the other positions in increasing order, so d[0] is
at position 3, d[1] at 5, d[2] at 6, d[3] at 7 and d[4] at 9. Check bit c[j]
is the XOR of the data bits whose position has bit j set. Bit 112 is the XOR
of word[111:0].

On a lookup the decoder computes the syndrome s (the recomputed check bits
XOR the stored ones) and the overall parity p of word[112:0]:

- s = 0 and p = 0: no error.
- p = 1: a single-bit error. When s names a data position, that data bit is
  corrected. When s is 0 or names a check position, the data is already
  right. When s is above 112 the word is treated as a double-bit error.
  Every single-bit error, in a data, check or parity bit, counts as
  corrected (result bit 208 and counter CORRECTED).
- s not 0 and p = 0: a double-bit error. The way misses.

7.2 Behavior entries
--------------------

The behavior table has 256 entries of 128 bits, stored in two macros side by
side (bits [63:0] and [127:64]).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - Behavior code (0 is End)
   * - ``[7:4]``
     - Reserved, stored
   * - ``[15:8]``
     - Egress port
   * - ``[31:16]``
     - Adjacency
   * - ``[63:32]``
     - Reserved, stored
   * - ``[95:64]``
     - Rewrite argument
   * - ``[127:96]``
     - Reserved, stored

8 AXI4-Lite slave
=================

8.1 Ports
---------

The slave runs on ``axi_clk``. It has a 16-bit byte address, 32-bit data
and WSTRB, and no AxPROT. Port names are ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and
``s_axi_rresp[1:0]``.

The slave serves one transaction at a time. AW and W may arrive in either
order. When a read and a write wait together, the order in which they are
served is free. Responses are OKAY (0) or SLVERR (2). An address that the
map does not hold gives SLVERR, and a write to it changes nothing. A write
to a read-only register answers OKAY and changes nothing. Address bits [1:0]
are ignored. Every writable field honours WSTRB.

A request that meets the first or the last cycle of a core reset may end
with OKAY or SLVERR. A write answered SLVERR was not performed or, for a
fill, was stopped before its last entry (section 8.4). A table write or fill
answered OKAY was performed, and its entries stand. For the registers that
a core reset clears (CONTROL and KEY_BITS), a write answered OKAY
whose BVALID rises at or before the second ``clk`` edge with ``rst_n`` low
was performed before the reset, which then clears it. One answered OKAY
later than that was performed after the reset and stands.

TABLE_CMD reads 0 after a core reset until a command handed over after the
reset is performed (section 8.2), whatever the response of a command that
the core held.

8.2 Register map
----------------

Registers below 0x0100 are in the AXI domain. The others are in the core
domain, which the slave reaches by handing the request over to the core.
Bits that the map does not define read as 0, and writes to them are
ignored. The following table gives the map.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x5352_0R0W
     - [31:16] block code 0x5352. [15:8] R, the revision: 1 for releases
       1.0 to 1.4, 2 for releases 2.0 and 3.0, 3 from release 4.0 on.
       [7:4] 0. [3:0] W, ``NUM_WAYS``
   * - 0x0004
     - STATUS
     - RO, W1C
     - 0
     - [0] BUSY: a core access is in progress. [1] CORE_RESET_SEEN: a core
       reset has occurred since the flag was last cleared (write 1 to
       clear). It is set at every ``axi_clk`` edge at which the core is in
       reset (section 9.1) and ``axi_rst_n`` is 1, so after power-up it
       reads 1 when ``rst_n`` is released at the same edge as ``axi_rst_n``
       or later. [2] CORE_IN_RESET: the core is in reset now (section 9.1)
   * - 0x0010 to 0x001C
     - DATA0 to DATA3
     - RW
     - 0
     - Staging entry, 128 bits; DATA0 holds bits [31:0]
   * - 0x0100
     - CONTROL
     - RW
     - 0
     - [0] ADMIT: the input accepts packets
   * - 0x0104
     - KEY_BITS
     - RW
     - 64
     - [6:0] key length in bits. A written field value below 32 is stored
       as 32, and one above 96 as 96
   * - 0x0108
     - TABLE_CMD
     - RW
     - 0
     - Table command, section 8.3. A read returns the last command
       performed since the core was last reset, or 0 if none was. A command
       answered SLVERR does not change it
   * - 0x010C
     - CONTEXTS_USED
     - RO
     - 0
     - [6:0] contexts allocated now
   * - 0x0200
     - PASSES
     - RO
     - 0
     - Passes accepted (first beats and descriptors)
   * - 0x0204
     - FORWARDS
     - RO
     - 0
     - Results sent to the rewrite queue, exceptions included
   * - 0x0208
     - RECIRCULATIONS
     - RO
     - 0
     - Requests sent to the recirculation queue
   * - 0x020C
     - SECOND_LOOKUPS
     - RO
     - 0
     - Lookups B issued
   * - 0x0210
     - MISSES
     - RO
     - 0
     - Lookups (A or B) in which no way hit
   * - 0x0214
     - CORRECTED
     - RO
     - 0
     - Lookups in which at least one way corrected a single-bit error
   * - 0x0218
     - UNCORRECTABLE
     - RO
     - 0
     - Lookups in which at least one way found a double-bit error
   * - 0x021C
     - CONTEXT_EXHAUSTED
     - RO
     - 0
     - Results with code 4
   * - 0x0220
     - STALE_DESCRIPTORS
     - RO
     - 0
     - Results with code 5

Counters are 32 bits and wrap. A rejected descriptor's lookups are counted
in none of them (section 6.2). A counter read returns a value that the
counter held between the request and the response.

8.3 Table commands
------------------

A write to TABLE_CMD starts a table access with the staging entry,
whatever its WSTRB. A field whose byte has no strobe keeps its value in
TABLE_CMD (section 8.2). The write response comes when the access has been
performed.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[1:0]``
     - Operation
     - 0 read, 1 write, 2 fill (write the entry at every index), 3 reserved
   * - ``[2]``
     - Raw
     - For a way write or fill: store DATA0 to DATA3 as they are, check bits
       included. With Raw at 0 a way write or fill computes bits
       [112:105] and writes [127:113] as 0. A behavior-table write stores
       DATA0 to DATA3 as they are and ignores Raw
   * - ``[6:4]``
     - Table
     - 0 to ``NUM_WAYS`` - 1: way; 7: behavior table
   * - ``[15:8]``
     - Index
     - Entry
   * - ``[31:16]``
     - Reserved
     - 0

A read copies the stored 128 bits (a way word with its check bits, unchanged)
into DATA0 to DATA3 before the response. A command with operation 3 or a
table that does not exist gives SLVERR and touches no table. Fill takes at
least 256 empty slots. Table accesses use only empty slots (section 6.7), so
a lookup in flight sees an entry either before or after a write to it; the
order is free.

After power-up the tables hold unknown words. Software must fill every way
before it sets ``CONTROL.ADMIT``, so that no lookup reads a word with
arbitrary check bits.

8.4 Hand-over
-------------

A request to a core-domain register is held in the slave and handed over to
the core together with the staging entry. The slave hands over nothing while
the core is in reset or while an earlier request is still in the core, and
responds when the core acknowledges. A request that reaches the slave during
a core reset is handed over after the reset and performed normally.

A core reset cancels a request that the core holds. A table write or fill
whose last entry was written ends with OKAY, and its entries stand, since
the tables keep their contents through a core reset (section 9.1). This
holds even when the last entry is written at the first edge at which the
core is in reset. Every other request that a core reset cancels ends with
SLVERR. A write or fill is then not performed, or is stopped before its last
entry, and a table read leaves DATA0 to DATA3 unchanged.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` is registered at the block's edge. The core is in reset at every
``clk`` edge that follows an edge at which ``rst_n`` is 0, and at the second
edge at which ``rst_n`` is 1 again, so the core enters reset one cycle after
``rst_n`` falls and leaves it two cycles after ``rst_n`` rises. A register
behind a closed clock gate is cleared from the second edge of the reset on,
which is why ``rst_n`` must last at least two cycles.

In reset the core clears the pass pipeline, both output queues, the free
list (every context free), CONTROL, KEY_BITS (to 64), TABLE_CMD, the
counters and the table engine. SRAM contents are kept. ``in_ready``,
``rw_valid`` and ``rc_valid`` are 0 from the first edge with ``rst_n`` at 0
until the core leaves reset. The slave sets STATUS.CORE_RESET_SEEN, and a
request that the core holds is cancelled as section 8.4 gives. Packets,
results and requests in flight are lost, so the parser, the recirculation
arbiter and the rewrite stage must be reset with ``rst_n``.

After the reset software restores KEY_BITS and sets CONTROL.ADMIT. Until
then ``in_ready`` stays 0, so that no packet is looked up with a cleared
configuration.

9.2 AXI reset
-------------

While ``axi_rst_n`` is 0 the slave holds AWREADY, WREADY, ARREADY, BVALID
and RVALID at 0, and clears DATA0 to DATA3 and STATUS.CORE_RESET_SEEN. A
transaction in progress gets no response. The core domain and its traffic
are not affected.

A request is handed over at the second ``axi_clk`` edge after its last
channel transfer, or later while the slave or the core is busy or the core
is in reset. An AXI reset at or before that edge drops it unperformed. A
request already handed over is completed by the core, and the slave hands
over no new request until the core has finished it. DATA0 to DATA3 stay
cleared when a table read that was handed over before the AXI reset
completes after it.

10 Scan and test ports
======================

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift mode: every scan flop shifts and every clock gate is open
   * - ``scan_in``
     - 16
     - Chain inputs
   * - ``scan_out``
     - 16
     - Chain outputs

Chains are stitched after placement, 16 in all, each in one clock domain.
In functional mode ``scan_en`` is 0.

11 Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
resource.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Slot A of a pass and slot B of an earlier pass
     - Slot A is served; slot B moves one cycle (latency 11)
   * - A table access and a lookup
     - The lookup is served; the access waits for an empty slot. After 16
       cycles each new pass starts one cycle late until the access has had
       its slot (section 3.5). Each entry of a fill is one access
   * - A context-state write (recirculation) and a descriptor read of the
       same context in one cycle
     - The read returns the new state through the write buffer
   * - A free and an allocation at one edge
     - The freed context can be taken from the next edge on
   * - Both outputs held not ready
     - ``in_ready`` falls before a queue can overflow; every result arrives
       once and in order
   * - An AXI read and write waiting together
     - Served one after the other; the order is free
   * - A table write and a lookup of the same entry in flight
     - The lookup sees the old or the new entry; the order is free
   * - A KEY_BITS or CONTROL write during traffic
     - Passes accepted up to 16 cycles after the write may use either value
   * - A second core-domain request while one is in the core
     - Held in the slave until the first is acknowledged
   * - A core-domain request during ``rst_n``
     - Held, then performed after the reset
   * - A core reset while the core holds a request
     - Cancelled as section 8.4 gives; CORE_RESET_SEEN set
   * - An AXI reset while the core holds a request
     - The core completes it; no response; the next request waits
