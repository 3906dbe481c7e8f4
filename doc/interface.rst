Kuskokwim-SCP interface
=======================

The slice has one 256-bit AXI4-Stream input from the port's SCTP classifier, one
256-bit AXI4-Stream output to the traffic manager, a request/acknowledge register
port on its own 100 MHz clock, and scan. This note gives what is seen at those
ports: signals, packet formats, the association record, registers, counters, the
outcome wherever two requests meet on one resource, and resets. Internal structure
and derivations are in the Kuskokwim-SCP specification.

Ports
-----

Ingress pins are on the west edge and egress pins on the east edge. The register
port, clocks, resets and scan are on the south edge. The north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 9 57

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - ingress beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - ingress beat, byte i in bits 8i+7..8i
   * - ``s_axis_tkeep``
     - in
     - 32
     - ``clk``
     - byte enables, bit i for byte i
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 17
     - ``clk``
     - direction and path handle, see below
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - egress beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - egress beat
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk``
     - byte enables
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a packet
   * - ``m_axis_tuser``
     - out
     - 17
     - ``clk``
     - direction and path handle
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - reset of the ``cfg_clk`` domain, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 10
     - ``cfg_clk``
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access done, high for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid with ``cfg_ack``, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - per chain
     - scan chain inputs, chain 15 on ``cfg_clk``, the others on ``clk``
   * - ``scan_out``
     - out
     - 16
     - per chain
     - scan chain outputs, not observed in functional mode

Both streams
------------

Bit 0 of tuser is the direction, 0 for client to server and 1 for server to client,
with the same meaning on both buses. Bits 16:1 are the classifier's path handle,
which identifies the address pair. A forwarded packet leaves with the tuser it came
in with, except that a server INIT-ACK leaving as a COOKIE-ECHO takes direction 0. A
packet that the slice generates takes the path handle of the packet that caused it
and the direction in which it travels.

Byte i of a beat is ``tdata[8i+7:8i]``. Byte 0 of the first beat is the first byte
of the SCTP common header. There is no IP header on the bus. Word w of a beat (w = 0
to 7) is bytes 4w to 4w+3, and its value is {byte 4w, byte 4w+1, byte 4w+2, byte
4w+3}. Multi-byte fields are in network order, so the byte that comes first on
the wire is the most significant.

A packet is 16 to 9,216 bytes (1 to 288 beats). ``tkeep`` is all ones on all beats
but the last. The last beat holds 4 to 32 bytes in steps of 4, contiguous from byte 0,
so its ``tkeep`` is 2^(4n)-1 for n = 1 to 8. The slice reads tuser on the first beat
of a packet and ignores it on later beats. A packet that breaks any of these rules is
malformed.

Ingress follows AXI4-Stream. ``s_axis_tvalid`` may be low between beats of a packet.
``s_axis_tready`` is high except in these cases:

* ``rst_n`` is low, and for up to 8 ``clk`` cycles after it rises.
* A table access other than a packet lookup has waited 8 cycles for its bank. The
  slice then holds ``s_axis_tready`` low for one cycle and counts it in
  ``bank_steal``.
* Record changes wait in the commit unit, from 5 or more packets (open, free or touch
  requests) or from 4 or more server INIT-ACKs (echo commits). ``s_axis_tready`` rises
  again when fewer wait. This happens only under runs of short packets that change
  records, such as one-beat ABORTs or COOKIE-ACKs without a gap.
* The egress buffer has fewer than 16 free beats or fewer than 8 free packet
  descriptors (it holds 512 beats and 256 packets). This happens while
  ``m_axis_tready`` holds the output back, and with ``m_axis_tready`` high only when
  248 packets or more wait, for example one-beat packets without a gap behind a
  packet of about 244 beats or more. At the ports, ingress is held back no earlier
  than this. Beats already in the pipeline and the output register are taken as
  well, and none is lost.

Egress follows AXI4-Stream. Once ``m_axis_tvalid`` is high it stays high, with stable
data, until the beat is taken, except when ``rst_n`` falls. ``m_axis_tvalid`` may be
low between beats of one packet. Packets leave the slice with a correct CRC32c.

A packet is taken apart by chunks. Chunks start at byte 12, each has type (1 byte),
flags (1), length (2), and the next one starts at the current start plus the length
rounded up to 4. A chunk length below 4, or a chunk that runs past the end of the
packet, makes the packet malformed. The chunk types that the slice acts on are DATA 0,
INIT 1, INIT-ACK 2, SACK 3, ABORT 6, SHUTDOWN 7, SHUTDOWN-ACK 8, COOKIE-ECHO 10,
COOKIE-ACK 11, SHUTDOWN-COMPLETE 14, PAD 132 and FORWARD-TSN 192. Other types pass
unchanged.

Common header and checksum
--------------------------

======= ===== ===================================================
bytes   word  field
======= ===== ===================================================
0-1     0     source port
2-3     0     destination port
4-7     1     verification tag
8-11    2     checksum
======= ===== ===================================================

The checksum is CRC32c (Castagnoli, reflected polynomial 0x82F63B78, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) over the whole packet with the checksum field taken
as zero. It is stored least significant byte first: byte 8 holds crc[7:0], byte 9
crc[15:8], byte 10 crc[23:16] and byte 11 crc[31:24]. The check value is
CRC32c("123456789") = 0xE3069283. The slice checks it on packets that come in
and writes it into packets that go out.

Tags and records
----------------

The slice issues a tag T to each client that it answers. T is
{2'b00, tag_check[18:0], index[10:0]}. The index names the association record, and
tag_check is 19 bits that cannot be predicted without the signing key (how they are
drawn is given in the specification, under the association handshake). tag_check is
not zero, so T is not zero either. Under one key, the tags issued after ``rst_n``
differ from those issued before it. The slice's INIT-ACK offers the client T as its
initiate tag and also as its initial TSN.

Toward the server the slice uses the server-side tag {attempt[1:0], T[29:0]} as the
initiate tag of the INIT that it sends. The attempt number is 0 for the first INIT of
a record and is advanced by one, modulo 4, each time the INIT is replayed.

A record has four states: FREE, PENDING (INIT sent to the server), ECHOED (server
INIT-ACK seen, COOKIE-ECHO sent) and OPEN (server COOKIE-ACK seen). With ``NUM_BANKS``
banks there are ``NUM_BANKS`` x 128 records. The record's bank is index mod
``NUM_BANKS`` and its row is index / ``NUM_BANKS`` (bank = index[2:0] and row =
index[9:3] at eight banks).

A packet's tag hits a record when all of these hold:

* the index field T[10:0] is below the number of records,
* the record is in use (its bit in the free-record map is set, and its state is not
  FREE),
* the record's tag_check equals T[29:11],
* the record's check bits show no uncorrectable error,
* T[31:30] is 0 on a client to server packet, and equals the record's attempt
  number on a server to client packet.

A tag that fails the last rule belongs to an older attempt. Its packet is dropped and
counted as ``unknown_tag``, like any other miss.

Record layout
~~~~~~~~~~~~~

Each record is 128 bits, 120 data bits and 8 check bits, stored across the two
128x64 macros of its bank (bits 63:0 in the first, bits 127:64 in the second).

========= ============= ======================================================
bits      field         meaning
========= ============= ======================================================
31:0      client_tag    the client's own tag C, written into server to client headers
63:32     server_tag    the server's tag S, written into client to server headers
95:64     tsn_offset    server initial TSN minus T, modulo 2^32
114:96    tag_check     T[29:11]
116:115   attempt       attempt number of the last INIT sent to the server
118:117   state         0 FREE, 1 PENDING, 2 ECHOED, 3 OPEN
119       mark          sweep mark
127:120   ecc           check bits
========= ============= ======================================================

The check bits form an extended Hamming code (SECDED). Code positions 1 to 127 hold
the 120 data bits and 7 Hamming bits. Hamming bit j (j = 0 to 6) sits at position
2^j. Data bit i (i = 0 to 119) sits at the i-th position, counting up from position 3,
that is not a power of two, so data bit 0 is at position 3, bit 1 at 5, bit 2 at 6,
bit 3 at 7, bit 4 at 9 and bit 119 at 127. Hamming bit j is the XOR of the data bits
whose position has bit j set. ecc[6:0] holds Hamming bits 6 to 0, and ecc[7] is the
XOR of all 120 data bits and ecc[6:0], so the whole record has even parity.

On a read, the syndrome s[6:0] is the stored ecc[6:0] XOR the Hamming bits
recomputed from the data read, and q is the XOR of all 128 bits read.

* q = 0 and s = 0: no error.
* q = 1: one error. If s names a data position, that data bit is inverted. If s is
  zero or a power of two, the error is in a check bit and the data is used as read.
* q = 0 and s not zero: two errors. The record is treated as FREE and is freed by
  the next change the slice makes to it.

Examples: data 0 gives ecc 0x00, data 1 gives 0x83, all 120 data bits set give 0xFF,
and the OPEN record with client_tag 0x11223344, server_tag 0x99AABBCC, tsn_offset
0x00001000, tag_check 0x01578, attempt 1 and mark 0 is
0x83681578_00001000_99AABBCC_11223344.

The free-record map decides which records are in use. After ``rst_n`` all records are
FREE whatever its macros hold, and the macros need not be cleared.

Packets the slice handles
-------------------------

A packet that is malformed or fails its CRC is dropped and counted before any other
rule applies. For the rest, the table below gives what happens by direction, tag and
record state, and the first row that matches applies. "Forward" means the packet
leaves with the rewrites of the next section. "First chunk" is the chunk at byte 12. A
packet "holds" a type when any of its chunks has that type.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - packet
     - outcome
   * - client, tag 0, first chunk INIT
     - answered with an INIT-ACK built by the slice, or dropped (``init_no_key``,
       ``init_busy``). The INIT is consumed.
   * - client, tag 0, anything else
     - dropped, ``unknown_tag``
   * - client, first chunk INIT, tag not 0
     - dropped, ``malformed``
   * - client, first chunk COOKIE-ECHO
     - verified and consumed, see below. No lookup decides it.
   * - client, tag misses
     - dropped, ``unknown_tag``
   * - client, PENDING, holds SACK or SHUTDOWN
     - dropped, ``early_sack_shutdown``
   * - client, PENDING, holds ABORT or SHUTDOWN-COMPLETE
     - consumed, record freed, its held packets discarded
   * - client, PENDING, other
     - held
   * - client, ECHOED or OPEN, record has held packets, holds no SACK, SHUTDOWN,
       ABORT or SHUTDOWN-COMPLETE
     - held
   * - client, ECHOED or OPEN, other
     - forward. ABORT or SHUTDOWN-COMPLETE frees the record, and its held packets
       are discarded.
   * - server, tag 0
     - dropped, ``unknown_tag``
   * - server, first chunk SHUTDOWN-ACK, tag misses
     - consumed, answered with a SHUTDOWN-COMPLETE (T bit set), or ``reply_dropped``
   * - server, tag misses
     - dropped, ``unknown_tag``
   * - server, PENDING, first chunk INIT-ACK
     - record becomes ECHOED with S and the offset, packet leaves toward the server
       as a COOKIE-ECHO. If the record changed before the commit (freed, replayed,
       or made ECHOED by another INIT-ACK), the packet is dropped as ``unknown_tag``.
   * - server, ECHOED, first chunk COOKIE-ACK
     - record becomes OPEN, forward
   * - server, PENDING, holds ABORT
     - forward, record freed
   * - server, PENDING, other
     - dropped, ``unknown_tag``
   * - server, ECHOED or OPEN, first chunk INIT-ACK
     - dropped, ``unknown_tag``
   * - server, ECHOED or OPEN, other
     - forward. ABORT or SHUTDOWN-COMPLETE frees the record.

A record takes one server INIT-ACK per attempt. A server that receives the INIT twice
(duplicated in the network) answers each copy with its own tag, and it keeps only
the association whose cookie comes back first, discarding a second cookie (RFC 9260,
section 5.2.4). The slice therefore echoes the first INIT-ACK only and drops the
others. A COOKIE-ECHO toward the server that is lost is recovered by the client's
retransmitted COOKIE-ECHO, which sends the INIT again with the next attempt number.

An ABORT or SHUTDOWN-COMPLETE with its T flag set carries the sender's own tag. It is
looked up like any other packet, normally misses, and is dropped as ``unknown_tag``.
Its record is then freed by the sweep.

A record change that a packet causes is made only after the packet has passed
its CRC and format checks.

The client COOKIE-ECHO
~~~~~~~~~~~~~~~~~~~~~~

A COOKIE-ECHO chunk must have length 32, or the packet is malformed. It is checked in
this order, and the first failure drops it: the cookie's key index names a valid key
(``echo_bad_key``), its age in ticks, (now - timestamp) mod 2^31, is at most LIFETIME
(``echo_expired``), a place is free in the verify queue and in the generated share of
the hold buffer (``echo_queue_full``), the MAC matches (``echo_bad_mac``), and the
record at T's index accepts it (``echo_record_busy``). The record step has four
outcomes:

* FREE: the record becomes PENDING with the client tag C from the cookie, attempt 0
  and mark 0, and the slice sends an INIT to the server.
* PENDING or ECHOED with the same tag_check and C: a retransmission. The attempt
  number advances, the record returns to PENDING, and the INIT is sent again with the
  new server-side tag. Server packets carrying the older attempt are then dropped, so
  a server that had already answered recovers through an SCTP restart. This also
  recovers a lost INIT, INIT-ACK or COOKIE-ECHO between the slice and the server.
* OPEN with the same tag_check and C: the slice answers the client with its own
  COOKIE-ACK.
* anything else: ``echo_record_busy``.

Chunks bundled after the COOKIE-ECHO chunk (a packet longer than 44 bytes) are kept.
The packet is written to the hold buffer with the COOKIE-ECHO chunk's type changed to
PAD (132), its flags and length unchanged. It is released like any held packet. If
the cookie fails, the held copy is discarded and only the cookie's cause is counted.
If the copy finds no room, the cookie is still processed and only the bundled chunks
are lost, counted as ``hold_full``, or under the cookie's cause alone if the cookie
fails.

Packet formats
--------------

Offsets are bytes from the start of the packet.

INIT from the client
~~~~~~~~~~~~~~~~~~~~

==== ====== ======================================================
at   size   field
==== ====== ======================================================
4    4      verification tag, 0
12   1      chunk type 1
13   1      flags, ignored
14   2      chunk length, at least 20
16   4      initiate tag (peer tag), not 0
20   4      a_rwnd (window)
24   2      outbound streams (OS), not 0
26   2      inbound streams (MIS), not 0
28   4      initial TSN
==== ====== ======================================================

An INIT that breaks a rule of the table is malformed. Parameters after byte 32 and
chunks after the INIT are ignored.

INIT-ACK built by the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Direction 1, the INIT's path handle, 64 bytes in two full beats.

==== ====== ======================================================
at   size   field
==== ====== ======================================================
0    2      source port = the INIT's destination port
2    2      destination port = the INIT's source port
4    4      verification tag = the INIT's initiate tag
8    4      checksum
12   1      chunk type 2
13   1      flags 0
14   2      chunk length 52
16   4      initiate tag T
20   4      a_rwnd from INITACK_ARWND
24   2      OS from INITACK_STREAMS[31:16]
26   2      MIS from INITACK_STREAMS[15:0]
28   4      initial TSN = T
32   2      parameter type 7 (State Cookie)
34   2      parameter length 32
36   28     cookie
==== ====== ======================================================

The INIT-ACK carries no other parameter, so no protocol extension is negotiated with
the client. INITACK_STREAMS must not offer more streams than the server accepts.

Cookie
~~~~~~

==== ====== ======================================================
at   size   field
==== ====== ======================================================
0    4      peer tag (the INIT's initiate tag, C)
4    4      window (the INIT's a_rwnd)
8    2      OS of the INIT
10   2      MIS of the INIT
12   4      initial TSN of the INIT
16   4      ts_word = {key index, timestamp[30:0]}
20   8      MAC, least significant byte first
==== ====== ======================================================

The timestamp counts ticks of 2^TICK_SHIFT ``clk`` cycles from the end of ``rst_n``,
modulo 2^31. The key index is CONTROL bit 0 when the MAC starts.

The MAC is SipHash-2-4 with the selected 128-bit key, k0 = key[63:0] and k1 =
key[127:64] (so the key's byte string, as the SipHash paper reads it, is key[7:0]
first). The message is 26 bytes, each field in network order:

==== ====== ======================================================
at   size   field
==== ====== ======================================================
0    4      T
4    4      peer tag
8    2      OS
10   2      MIS
12   4      initial TSN
16   4      window
20   4      ts_word
24   2      path handle (tuser[16:1])
==== ====== ======================================================

The message makes 4 SipHash blocks, so a MAC takes 12 SipRounds. Neither T nor the
path handle is in the cookie. The COOKIE-ECHO's header brings T back and its tuser
brings the handle back, so a cookie is valid only on the address pair it was issued
for.

Example: key words KEY_0 to KEY_3 = 0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C,
T = 0x00ABC123, peer tag 0x11223344, OS 10, MIS 5, initial TSN 0x55667788, window
0x00010000, ts_word 0x80012345 and handle 0xBEEF give the message
``00abc12311223344000a0005556677880001000080012345beef`` and the MAC
0xB49A12AB3309C81F, stored as the bytes ``1f c8 09 33 ab 12 9a b4``.

COOKIE-ECHO from the client
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header's tag is T. The chunk at byte 12 has type 10 and length 32, and the
cookie sits at bytes 16 to 43. Alone, the packet is 44 bytes in two beats. Chunks
from byte 44 on are bundled.

INIT sent to the server
~~~~~~~~~~~~~~~~~~~~~~~

Direction 0, the COOKIE-ECHO's path handle, 32 bytes in one beat. The ports are the
COOKIE-ECHO's, the verification tag is 0, and the INIT chunk (type 1, flags 0, length
20) carries the server-side tag as initiate tag, the cookie's window as a_rwnd, the
cookie's OS and MIS, and the cookie's initial TSN. The client's own INIT parameters
are not carried.

COOKIE-ACK built by the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Direction 1, the COOKIE-ECHO's path handle, 16 bytes. The ports are the
COOKIE-ECHO's swapped, the verification tag is the record's C, and the chunk has type
11, flags 0 and length 4.

SHUTDOWN-COMPLETE built by the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sent for a server SHUTDOWN-ACK whose tag misses. Direction 0, the SHUTDOWN-ACK's path
handle, 16 bytes. The ports are the SHUTDOWN-ACK's swapped, the verification tag is
the tag received, and the chunk has type 14, flags 0x01 (T set) and length 4. At most
one is sent in any 16 ``clk`` cycles, and a SHUTDOWN-ACK that finds the limit reached
or no generated space is counted as ``reply_dropped``.

Server INIT-ACK leaving as a COOKIE-ECHO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The server's INIT-ACK for a PENDING record (tag = its server-side tag) gives S at
bytes 16 to 19 and its initial TSN at bytes 28 to 31. The record takes server_tag =
S and tsn_offset = initial TSN - T. The State Cookie parameter (type 7) is the first
parameter of that type after byte 32, found past any address or other parameters.
Its value, of length L = parameter length - 4, is the server's cookie. A chunk
without it, or with L = 0, or with a parameter length below 4 or a parameter running
past the chunk, makes the packet malformed.

The packet leaves in direction 0 with the same path handle, 16 + L bytes rounded up
to 4:

==== ======= ======================================================
at   size    field
==== ======= ======================================================
0    4       ports of the INIT-ACK swapped
4    4       verification tag S
8    4       checksum
12   1       chunk type 10
13   1       flags 0
14   2       chunk length 4 + L
16   L       the server's cookie, unchanged, then zero padding to 4
==== ======= ======================================================

Nothing else of the INIT-ACK is kept. The packet is not longer than the INIT-ACK it
came from.

Field rewrites
--------------

Forwarded packets of a record in ECHOED or OPEN (and server ABORTs of a PENDING
record) are rewritten as follows. Offsets are from the chunk's start, additions are
modulo 2^32, and other bytes pass unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - direction
     - field
     - rewrite
   * - client to server
     - header verification tag
     - T replaced by S
   * - client to server
     - SACK cumulative TSN ack (4-7)
     - plus tsn_offset
   * - client to server
     - SACK duplicate TSNs (after the gap blocks)
     - each plus tsn_offset
   * - client to server
     - SHUTDOWN cumulative TSN ack (4-7)
     - plus tsn_offset
   * - server to client
     - header verification tag
     - server-side tag replaced by C
   * - server to client
     - DATA TSN (4-7)
     - minus tsn_offset
   * - server to client
     - FORWARD-TSN new cumulative TSN (4-7)
     - minus tsn_offset

SACK gap blocks are offsets and do not change. The client's own TSNs (client DATA,
client FORWARD-TSN, server SACK and SHUTDOWN) are not shifted. A held packet, when it
is released, gets S from a fresh record read and a new checksum. It holds no SACK or
SHUTDOWN, so nothing else changes.

Order and timing at egress
--------------------------

* Forwarded packets, including server INIT-ACKs leaving as COOKIE-ECHOs, leave in the
  order they came in.
* Generated packets may leave in any order among themselves. At each packet boundary
  a generated packet goes ahead of held packets still waiting.
* Held packets of one record leave in the order they came in, after the COOKIE-ECHO
  that the record's server INIT-ACK became, and before any later forwarded packet of
  that record, except a client SACK, SHUTDOWN, ABORT or SHUTDOWN-COMPLETE, which is
  forwarded at once and may pass them.
* Any other two packets, including a generated and a forwarded packet with the same
  tuser, may leave in either order. A testbench compares forwarded and held packets
  in order within each pair of tuser and verification tag.

A forwarded packet leaves within 14 cycles of its last beat in, when the table banks
and the output are free (measured as the specification's latency figure). Answer times
of generated packets are given in the specification (Association handshake).

Register port
-------------

The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable and holds them until ``cfg_ack``. ``cfg_ack`` is high for exactly one
``cfg_clk`` cycle, with ``cfg_rdata`` on a read, and ``cfg_req`` must be low in the
cycle after ``cfg_ack``. The port answers a register of its own (all addresses but
the counters) 1 to 3 cycles after it first sees ``cfg_req``, and a counter within 10
cycles. A write to a configuration register while a snapshot is in flight waits until
that snapshot is acknowledged, and is answered within 10 cycles. The snapshot crossing
takes the registers themselves as its stable data, so no second copy of the 447
configuration bits is kept. A write to a register of its own is acknowledged once the ``cfg_clk`` copy is
written, before it reaches the ``clk`` domain. A counter write is acknowledged
after the counter has been cleared. An unmapped address reads 0, and writes to it are
acknowledged and ignored. Reserved bits read 0.

Registers
~~~~~~~~~

Word addresses. All registers are in the ``cfg_clk`` domain except the counters.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 14 42

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - RO
     - 0x4B534350
     - "KSCP"
   * - 0x001
     - CONTROL
     - RW
     - 0
     - bit 0, index of the key that signs new cookies
   * - 0x002
     - STATUS
     - RO
     -
     - see below
   * - 0x003
     - EPOCH
     - RO
     - 0
     - [15:0] resets of the ``clk`` domain since ``cfg_rst_n``, modulo 2^16
   * - 0x004-0x007
     - KEY0_0..3
     - WO, reads 0
     - 0
     - key 0 bits 31:0 to 127:96
   * - 0x008-0x00B
     - KEY1_0..3
     - WO, reads 0
     - 0
     - key 1, likewise
   * - 0x010
     - LIFETIME
     - RW
     - 1000
     - [30:0] cookie lifetime in ticks
   * - 0x011
     - PENDING_TIMEOUT
     - RW
     - 100
     - [30:0] ticks after which the sweep frees PENDING and ECHOED records, 0 stops it
   * - 0x012
     - IDLE_TIMEOUT
     - RW
     - 100000
     - [30:0] ticks after which the sweep frees idle OPEN records, 0 stops it
   * - 0x013
     - TICK_SHIFT
     - RW
     - 16
     - [4:0] n, a tick is 2^n ``clk`` cycles. Values below 4 act as 4, above 24 as 24.
   * - 0x014
     - INITACK_ARWND
     - RW
     - 65536
     - a_rwnd of built INIT-ACKs
   * - 0x015
     - INITACK_STREAMS
     - RW
     - 0x000A000A
     - [31:16] OS, [15:0] MIS of built INIT-ACKs
   * - 0x016
     - BACKLOG_THRESHOLD
     - RW
     - 384
     - [9:0] egress backlog in beats at or above which INITs are dropped. Values
       above 400 act as 400. The backlog counts beats written into the egress buffer
       and not yet read from it.
   * - 0x020-0x02F
     - COUNT_0..15
     - RO, write clears
     - 0
     - event counters, ``clk`` domain, 32 bits, saturating

STATUS bits:

======= ===============================================================
bit     meaning
======= ===============================================================
0       the ``clk`` domain is in reset (``rst_n`` as seen in ``cfg_clk``)
1       a configuration copy has reached ``clk`` since the later reset
2       key 0 valid
3       key 1 valid
4       the last counter access was answered without the ``clk`` domain
5       a configuration copy is waiting or in flight
======= ===============================================================

Bit 4 is set when a counter access is answered without the ``clk`` domain, and
cleared by the next counter access that the ``clk`` domain answers. Reading STATUS
leaves it alone.

Each key has a valid bit. A write to any word of a key clears its bit, and a write to
its word 3 sets it, so keys are written words 0, 1, 2, 3. ``cfg_rst_n`` clears both
keys and both bits. The slice does not sign or verify with an invalid key. INITs that
find the CONTROL key invalid are dropped as ``init_no_key``, and COOKIE-ECHOs whose
key index names an invalid key as ``echo_bad_key``. To rotate keys, software writes
the key that is not active and then flips CONTROL bit 0. Cookies signed under the old
key stay valid while that key is.

The configuration (both keys with their valid bits, CONTROL, LIFETIME, both timeouts,
TICK_SHIFT, the INIT-ACK fields, BACKLOG_THRESHOLD and EPOCH) reaches the ``clk``
domain as one snapshot, after every write to it and after each reset. A snapshot is
not applied in part. Until the first snapshot after ``rst_n`` has arrived, the slice
answers no INIT (``init_no_key``) and accepts no COOKIE-ECHO (``echo_bad_key``).

A sweep pass over all records starts every PENDING_TIMEOUT ticks and every
IDLE_TIMEOUT ticks. A pending pass marks each PENDING or ECHOED record that has no
mark and frees each that has one. An idle pass does the same for OPEN records. Any
record change except the sweep's own clears the mark, and so does a packet that
passes its checks and hits an OPEN record whose mark is set. A pass leaves a record
unchanged while one of its packets is between its lookup and the commit of its own
record change, and the next pass visits it again. A PENDING or ECHOED record is
therefore freed between PENDING_TIMEOUT and 2 x PENDING_TIMEOUT ticks after its last
change, or later if its packets meet the passes, and an OPEN record between
IDLE_TIMEOUT and 2 x IDLE_TIMEOUT ticks after its last packet, plus the time a pass
takes. A pass visits one record at a time and, without other record changes in its
way, takes at most 24 ``clk`` cycles per record, so with TICK_SHIFT at 15 or more it
ends within one tick.

Backlog threshold
~~~~~~~~~~~~~~~~~

An INIT is answered only while the egress backlog is below the threshold in effect,
which is BACKLOG_THRESHOLD bounded at 400 beats. A higher threshold would let INITs
that were already admitted fill the egress buffer to the 496 beats at which ingress is
held back, for example under forwarded traffic of 11 beats in every 12 cycles with an
INIT in each 12.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - BACKLOG_THRESHOLD written
     - reads back
     - threshold in effect
   * - 0 to 400
     - the value written
     - the value written
   * - 401 to 1023
     - the value written
     - 400

With a threshold of 0 every INIT is dropped as ``init_busy``.

Counters
~~~~~~~~

Each dropped packet is counted once, under the first cause that applies in this
order: framing (``tkeep``, length), CRC, chunk format, then the causes of its type.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - index
     - name
     - counts
   * - 0
     - ``crc_bad``
     - packets with a wrong CRC32c
   * - 1
     - ``malformed``
     - packets that break the framing, chunk or INIT and COOKIE-ECHO field rules
   * - 2
     - ``unknown_tag``
     - packets whose tag misses, including older attempts, or whose record state
       gives them no place
   * - 3
     - ``init_no_key``
     - INITs dropped because the active key is invalid or no snapshot has arrived
   * - 4
     - ``init_busy``
     - INITs dropped because the sign core is full, the egress backlog is at or above
       the threshold in effect, no record is free, or the generated share of the
       hold buffer has no room
   * - 5
     - ``echo_queue_full``
     - COOKIE-ECHOs dropped for lack of a verify queue place or generated space
   * - 6
     - ``echo_expired``
     - COOKIE-ECHOs older than LIFETIME
   * - 7
     - ``echo_bad_key``
     - COOKIE-ECHOs whose key is invalid or arrive before the first snapshot
   * - 8
     - ``echo_bad_mac``
     - COOKIE-ECHOs whose MAC does not match
   * - 9
     - ``echo_record_busy``
     - valid COOKIE-ECHOs whose record belongs to another association
   * - 10
     - ``hold_full``
     - packets to be held that find no room in the held share or no free held-packet
       descriptor (a bundled COOKIE-ECHO's copy only if its cookie passes)
   * - 11
     - ``early_sack_shutdown``
     - client packets with a SACK or SHUTDOWN for a PENDING record
   * - 12
     - ``held_discarded``
     - held packets discarded because their record was freed or reused
   * - 13
     - ``bank_steal``
     - cycles in which ``s_axis_tready`` was low to give a bank to another access
   * - 14
     - ``reply_dropped``
     - SHUTDOWN-ACKs left unanswered by the rate limit or for lack of space
   * - 15
     - ``initack_sent``
     - INIT-ACKs built (an event, not a drop)

Hold buffer shares
------------------

The hold buffer has 256 words of one beat. 96 words are kept for generated packets
and held packets do not occupy them. Generated packets may use any free word. The
cookie engine takes the generated space a reply needs (2 words for an INIT-ACK, 1 for
an INIT, COOKIE-ACK or SHUTDOWN-COMPLETE) when it accepts the request that will cause
it, so a generated packet is not dropped once its request is accepted, and up to 96
one-word replies can wait. The held share has 160 words. A packet to be held must fit
in the held share's free words and find a free entry among the 16 held-packet
descriptors, or it is dropped as ``hold_full``. Its words need not be adjacent, so
the words of packets released in any order can be used at once. A word is given back
as the packet that held it is read out or discarded, and can take a held beat from
the second cycle after. The descriptors of one record are chained in arrival order, so up to 16
records can hold packets, and each record's packets are released once its
COOKIE-ECHO has left ``m_axis``, whatever other records do. Sixteen held packets
cover the normal case, since a client in the COOKIE-ECHOED state sends nothing beyond
the chunks bundled with its COOKIE-ECHO until the COOKIE-ACK arrives (RFC 9260,
section 5.1), so a record holds one packet unless the client retransmits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a record read in the cycle it is written
     - A lookup sees every record change that entered the commit unit's in-flight
       list before its check cycle (k+4 of the packet's first beat) and none after.
       The in-flight list keeps each write until the macro holds it, so the cycle in
       which the macro is written does not matter.
   * - two record changes for one index
     - The commit unit makes them one at a time, in the order their requests reach
       it, each from the newest copy. No change rests on a lookup made earlier.
   * - a table access other than a lookup and a lookup on one bank
     - The lookup goes first. An access that has waited 8 cycles takes the bank, and
       ingress loses one cycle, counted in ``bank_steal``. This covers commit reads,
       sweep reads, release reads and writes.
   * - two COOKIE-ECHOs for one record
     - They reach the commit unit in arrival order. The first allocates. The second
       is a retransmission if it carries the same C (the INIT is sent again with the
       next attempt) and ``echo_record_busy`` otherwise. This holds for any spacing,
       1 cycle or more.
   * - a sweep visit while a packet of the record is in flight
     - From the packet's lookup until the commit unit has taken the packet's own
       change (open, free, touch or echo), the sweep neither marks nor frees the
       record, and the next pass visits it. A forwarded packet therefore never finds
       its record freed by the sweep, and a server COOKIE-ACK or INIT-ACK makes its
       change. A record in use is not left free in the map.
   * - two server INIT-ACKs of one attempt
     - The first to reach the commit unit while the record is PENDING makes it
       ECHOED. The echo commit checks the state again, so every later one is dropped
       as ``unknown_tag``, however close behind it arrives (1 cycle or more).
   * - a held packet whose record is freed
     - It is discarded when its turn comes, and counted in ``held_discarded``. A
       record freed and reused by a new association is detected by its tag_check,
       and the old packets are discarded. A record that went back to
       PENDING (a retransmitted COOKIE-ECHO) keeps its packets waiting.
   * - a packet looked up while its record's last held packet leaves
     - A record keeps its held-packet chain until its last held packet has left
       ``m_axis``. A lookup that still finds the entry holds its packet, and one that
       does not forwards it, so the order within the record is kept either way.
   * - generated and forwarded packets with one tuser value
     - The order is free, as given under Order and timing at egress.
   * - INIT-ACK and hold space
     - Generated space is taken when the INIT is accepted, and held packets do not use
       the 96 generated words. An INIT that finds no generated space is
       ``init_busy``.
   * - a counter read while it counts
     - The counter is sampled whole in one ``clk`` cycle between the request's arrival
       in the ``clk`` domain and the answer, so any value it held in that time is
       correct. An event in the cycle of a clearing write is counted after the clear.
   * - a configuration register write while a snapshot is in flight
     - The write waits until the snapshot in flight is acknowledged, so that
       snapshot completes with the values it was launched with. A second snapshot
       with the new values follows once the write is done. The ``clk`` domain sees the old configuration, then the new, and
       not a mix. A key written in the middle of a copy travels with its valid bit
       cleared until its word 3 is written.
   * - a snapshot arriving while a MAC runs
     - A MAC uses the key it started with. An INIT or a COOKIE-ECHO already past its
       key check is signed or verified with the key that passed the check.
   * - an INIT for an index that is allocated before its COOKIE-ECHO returns
     - The index is chosen without reserving it. The COOKIE-ECHO then finds another
       association and is counted as ``echo_record_busy``.

Resets
------

Both resets are asynchronous inputs that the slice synchronizes into their own clock
domain (three flip-flops) and then applies synchronously, so both clocks must run
while either reset is low. Each reset is also synchronized into the other domain, and
both ends of every crossing are reset by either reset. A reset acts through its
synchronizer and registered copies: ``s_axis_tready`` is low from the 4th ``clk``
cycle after ``rst_n`` falls and ``m_axis_tvalid`` from the 6th, and ``cfg_ack`` from
the 5th ``cfg_clk`` cycle after ``cfg_rst_n`` falls. A beat or register access
completed before then is undone by the reset.

``rst_n`` alone clears the ``clk`` domain: every record becomes FREE, the egress and
hold buffers and all queues empty, the counters and the timestamp go to zero, and the
``clk`` copy of the configuration is marked absent. ``s_axis_tready`` is low while it
lasts and ``m_axis_tvalid`` falls, so a packet leaving at that moment is cut short
without ``tlast``. The classifier should resume at a packet boundary, since a beat
that continues a cut packet is taken as a new packet and fails its checks. The
``cfg_clk`` registers keep their values, except that EPOCH advances by one. The
first snapshot after the reset mixes EPOCH into the tag generator, so the tags issued
after ``rst_n`` differ from those issued before it under the same key (the rule is
in the specification, under Tags across resets). While the ``clk`` domain is in
reset the register port answers a counter access at once, as fast as a ``cfg_clk``
register, with zero data and STATUS bit 4 set, and a counter access already waiting
for the ``clk`` domain is answered the same way. Once ``rst_n`` has ended, the
``cfg_clk`` side, which sees it through its reset synchronizer, sends a snapshot,
and INITs and COOKIE-ECHOs are dropped until it arrives.

``cfg_rst_n`` alone sets the ``cfg_clk`` registers to their reset values, clears both
key valid bits, EPOCH and STATUS bits 1 and 4, and abandons a snapshot or counter
access in flight. ``cfg_ack`` stays low while it lasts and for up to 4 ``cfg_clk``
cycles after. A request held on ``cfg_req`` through the reset is served after it as a
new request. The ``clk`` domain keeps forwarding traffic and keeps its configuration
copy until the snapshot that follows the reset arrives. That snapshot has no valid
key, so new handshakes stop until software writes a key, while existing associations
go on.

Both resets together leave the slice as after power-up, with EPOCH at 0. Under a key
used before them the tags can repeat those issued after the previous power-up, so
software writes a new key after ``cfg_rst_n``.

Each reset must be low for at least 8 ``cfg_clk`` cycles (80 ns), in both modes.
The figure covers these needs:

* A synchronizer catches a low level that lasts more than one period of its clock
  plus the flip-flop's setup and hold. Two periods make the catch certain and leave
  its output low for at least one edge, which clears the registers behind it.
  The slowest clock that must see each reset is ``cfg_clk`` (``rst_n`` reaches the
  register port's end of every crossing, and ``cfg_rst_n`` its own domain), so this
  needs 20 ns.
* One more ``cfg_clk`` period covers a first sample that resolves late from
  metastability, giving 30 ns.
* Registered reset copies, pipelines and queues need no length beyond that, since
  control registers clear in one edge and crossings in flight are abandoned,
  not drained.

We keep 8 cycles, more than twice the 3 needed, as the one figure for both resets.
``s_axis_tready`` rises within 8 ``clk`` cycles after ``rst_n`` rises, and a beat
offered in the first cycle it is high is taken normally. A register access in the
first cycle after ``cfg_rst_n`` rises is served within 4 cycles plus its normal time.
