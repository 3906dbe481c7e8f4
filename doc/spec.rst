Kuskokwim-SCP specification
===========================

Kuskokwim-SCP is one slice of the carrier signaling firewall, placed behind a port's
SCTP classifier. It answers every INIT itself with a state cookie signed by
SipHash-2-4, so no association state exists until the client returns a valid
COOKIE-ECHO. It then allocates a record, sends an INIT of its own to the server,
completes the server side, and from there on forwards the association's packets with
the verification tag replaced and the server's TSNs shifted into the client's
numbering. Everything runs at one 256-bit beat per cycle on a 1.0 GHz clock in ASAP7,
which is 256 Gb/s with no gap between packets.

The top module is ``kuskokwim_scp``, implemented flat as one level in two outlines:
revision A (``kuskokwim_scp_a``) and revision B (``kuskokwim_scp_b``), the same
netlist on an outline that gives up a strip along the north edge. The chip hardens
this slice sixteen times, and a partition inside it would cut the two hardest paths
(the beat's fan-out and the record read) for no reuse.

What the ports show, including packet formats, the record layout, registers,
counters, ordering rules and resets, is in the Kuskokwim-SCP interface document. This
document gives the structure behind it and the budgets that it must meet.

Units and pipeline
------------------

The beat flows west to east through one pipeline into the egress buffer. Packets that
the slice builds, and client packets that must wait, go through the hold buffer
instead. The output stage picks between the two stores one packet at a time.

.. list-table::
   :header-rows: 1
   :widths: 16 14 52 18

   * - unit
     - instance
     - function
     - cells (estimate)
   * - ``ingress_stage``
     - ``u_ingress``
     - input registers, tkeep and length checks, CRC32c check tree
     - 6,000
   * - ``chunk_walker``
     - ``u_walker``
     - chunk starts, types and field positions in each beat
     - 6,000
   * - ``param_walker``
     - ``u_params``
     - parameter starts inside server INIT-ACK chunks, to find the State Cookie
     - 3,000
   * - ``assoc_table``
     - ``u_assoc``
     - 6 banks, tag decode, check bits, commit unit with in-flight list, free-record
       map, allocator hint, sweep
     - 7,500
   * - ``rewrite_lanes``
     - ``u_rewrite``
     - 8 lanes of 32 bits (tag replace, TSN shift), beat delay line, cookie realigner
     - 8,000
   * - ``cookie_engine``
     - ``u_cookie``
     - INIT capture, sign queue, verify queue, two SipHash-2-4 cores, builders of
       INIT-ACK, INIT, COOKIE-ACK and SHUTDOWN-COMPLETE
     - 12,000
   * - ``egress_stage``
     - ``u_egress``
     - egress CRC32c tree, write pairing, alternating slots, descriptor ring in two
       128x64 macros with a head queue, CRC insertion, output select and registers
     - 8,000
   * - ``hold_buffer``
     - ``u_hold``
     - held and generated packets, side CRC engine, held-packet chains per record,
       release
     - 4,000
   * - ``reg_port``
     - ``u_regs``
     - register port, keys, configuration snapshot, counters, timestamp, crossings
     - 2,500

The total is about 57,000 cells at synthesis, about 10,000 of them flip-flops. About
2,000 macro inputs each need hold delay at FF, so the placed count is higher. These
are our estimates until the first synthesis replaces them.

The chunk walker is the unit that sets the clock. SCTP chunks are padded to 4 bytes,
so a chunk can start only at one of the eight words of a beat. For each word the
walker computes in parallel where the next chunk would start if one started there,
resolves the chain of starts in the beat by pointer doubling in registered stages,
and precomputes the exit state for each possible entry word (last start in the beat
and the remainder of a chunk that spans beats). The only loop is the beat-to-beat
carry: an 8-way select of the precomputed exits by the entry word, a 14-bit subtract
and a compare. Packets are at most 288 beats, so 14 bits hold any length. The
parameter walker has the same structure and runs inside server INIT-ACK chunks.

A packet's record is read once, on its first beat, with the tag from the common
header. The beats wait in a delay line until the record and the walker's lane
controls meet them in the rewrite lanes. A server INIT-ACK is turned into a
COOKIE-ECHO in the same place, by a realigner that moves the cookie by whole words and
beats. That packet never grows, so the egress buffer's write port carries only
traffic that came in.

Latency budget
~~~~~~~~~~~~~~

For a one-beat packet that passes through, counted in ``clk`` edges from the edge k
that accepts its last beat to the first edge at which ``m_axis_tvalid`` is high with
its first beat:

======= ================================================================
cycle   step
======= ================================================================
k+1     input registers, CRC check stage 1, walker decode, tag to bank and row
k+2     walker stage 2, macro address registered
k+3     macro read data, syndrome
k+4     correction, tag check, in-flight bypass, walker carry, ingress CRC final
k+5     rewrite lanes
k+6     egress CRC stage 1
k+7     egress CRC final, write pairing
k+8     buffer write slot (may wait one cycle), descriptor committed
k+10    read slot
k+11    read data, CRC inserted into word 2 of the first beat
k+12    output register, ``m_axis_tvalid``
======= ================================================================

The buffer writes on even cycles and reads on odd ones. A packet that waits one cycle
for its write slot then finds its read slot without a wait, and the reverse, so only
one of the two waits occurs and the worst case is k+13, one cycle inside the bound of
14. For a longer packet the first beat's lookup is done well before k, and the same
count applies from its last beat.

A server INIT-ACK leaving as a COOKIE-ECHO also needs its echo commit (see Record
pipeline) before its descriptor is committed. The commit is requested at k+5, after
the CRC verdict, reads its bank at k+5 and k+6 and decides at k+7, so without a bank
wait it is ready before k+8 and the bound holds. A packet that fails a check is
discarded by rewinding the buffer's write pointer and is never read.

The testbench's ``latency_cycles`` is the largest, over the sustained run's packets
that pass through, of the same count in ``clk`` edges, started at the later of the
edge that accepts the packet's last beat and the edge after the previous packet's
last beat leaves. It must be at most 14.

Egress bandwidth
~~~~~~~~~~~~~~~~

The egress buffer writes two beats on even cycles and reads two on odd ones, so each
direction carries exactly one beat per cycle, the ingress rate. Generated packets
never use its write port. They are built in the hold buffer with their own CRC, and
the output stage sends them between egress buffer packets, while the egress buffer's
backlog grows by as many beats. Consumed packets (INIT, COOKIE-ECHO) do not reach the
output and drain it again.

A handshake consumes and generates the same number of beats:

* consumed: the client's INIT, 12 + 20 = 32 bytes or more, at least 1 beat, and its
  COOKIE-ECHO, 12 + 4 + 28 = 44 bytes, 2 beats,
* generated: the INIT-ACK, 12 + 20 + 4 + 28 = 64 bytes, 2 beats, and the INIT to the
  server, 32 bytes, 1 beat.

So 3 beats are consumed and 3 generated. The server's INIT-ACK and COOKIE-ACK pass
through and count on both sides. A cookie of 29 bytes or more would make the INIT-ACK
3 beats and a handshake a net producer, which is why the cookie is exactly 28 bytes.
The reference model checks that the sustained workload generates no more beats
than it consumes over its window.

INITs are answered only while the egress backlog is below the threshold in effect,
which is the lower of BACKLOG_THRESHOLD (384 beats after reset) and a bound of 400
beats. Above the threshold, generated packets already accepted can still delay egress
reads by at most the 96 generated words of the hold buffer, so the backlog stays below
the threshold plus 96 beats. Ingress is held back at 496 beats (512 less 16 for the
pipeline), and the backlog stays under that only for a threshold of at most 496 - 96 =
400 beats, which gives the bound. At the reset value the backlog stays below 480
beats.

The bound matters under a steady mix of INITs and forwarded traffic. With forwarded
packets of 11 beats and one INIT in every 12 cycles, each answered INIT adds a
two-beat INIT-ACK, so 13 beats must leave in every 12 cycles and the backlog rises
until INITs are refused. With the threshold in effect at 400 or below it levels off
under 496, and ingress keeps one beat per cycle. The bound is applied at the INIT admission, so
the register and its snapshot keep what software wrote, and a value above 400 acts as
400.

Each packet in the egress buffer also has a descriptor, from the cycle its last beat is
written until its first beat leaves: the beat count, the number of words in the last
beat and the CRC. Store-and-forward makes the number of waiting packets large even when
the beats fit easily. While a long packet leaves, the short packets behind it arrive at
one beat per cycle, so a 288-beat packet can have about 290 one-beat packets waiting
behind it. The descriptors are therefore kept in a ring of 256 in two fakeram7_128x64
macros, not in flip-flops.

* Consecutive descriptors go to alternate macros. The ring is written at most once a
  cycle, when a packet's CRC arrives, and that write takes its macro first, while a
  read in the same cycle uses the other one.
* A head queue of 8 descriptors in flip-flops feeds the read scheduling and the CRC
  insertion. While nothing waits in the ring, a packet's descriptor goes straight into
  the head queue when the packet commits, so the latency budget above is unchanged.
* Otherwise descriptors are read back in order as head entries free up, up to one per
  macro per cycle, which keeps up with one-beat packets at one beat per cycle.
* The echo commit's answer for a COOKIE-ECHO toward the server can arrive after its
  descriptor has gone to the ring, whose macros have no write mask, so the answers
  are kept by slot in 256 flip-flops.

Ingress is held back when fewer than 16 beats or fewer than 8 descriptors are free.
With ``m_axis_tready`` high the descriptors run short only when 248 packets or more
wait, for example behind a packet of about 244 beats or more that is followed by
one-beat packets without a gap.

Association handshake
---------------------

The slice issues the tag T = {2'b00, tag_check, index} and uses the server-side tag
{attempt, T[29:0]} toward the server. Records move between FREE, PENDING, ECHOED and
OPEN only through the commit unit.

1. **INIT from the client** (tag 0). The INIT is accepted if its fields are valid,
   the active key is valid, a place is free in the two-entry sign queue, the egress
   backlog is below the threshold in effect, the allocator offers a free index, and
   the hold buffer has 2 generated words, which are then taken. The index is the
   next free record found by a search that moves forward over the free-record map
   and wraps. A record freed behind the search is found on its next round. The index
   is not reserved. The sign queue keeps the active key as it was checked, and the
   sign core computes the MAC with that key over T, the INIT's fields, the timestamp word and the path handle, and the INIT-ACK is built
   with the cookie, written to the hold buffer and counted in ``initack_sent``.
2. **COOKIE-ECHO from the client** (tag T). The key index and the lifetime are
   checked first, then the packet takes a place in the four-entry verify queue and 1
   generated word. The verify core recomputes the MAC from T, the cookie and the path
   handle. If it matches, an allocate request goes to the commit unit. A FREE record
   becomes PENDING with attempt 0 and an INIT with initiate tag T (attempt 0) is built
   for the server. The COOKIE-ECHO chunk is consumed. Chunks bundled after it are kept
   by holding the packet with the chunk's type changed to PAD.
3. **Retransmitted COOKIE-ECHO.** A valid COOKIE-ECHO whose record is PENDING or
   ECHOED with the same tag_check and client tag advances the record's attempt number
   (modulo 4), returns it to PENDING and sends the INIT again with the new
   server-side tag. Server packets that carry an older attempt in T[31:30] are dropped
   and counted. If the server had already established the association (its
   COOKIE-ACK was lost), it takes the new INIT as a restart, and the association is
   completed by its new INIT-ACK. A record that is OPEN answers the retransmission
   with the slice's own COOKIE-ACK. The replay also recovers a lost COOKIE-ECHO
   toward the server.
4. **INIT-ACK from the server** (tag = server-side tag, current attempt). The echo
   commit makes a PENDING record ECHOED with server_tag S and tsn_offset = server
   initial TSN - T. The packet leaves toward the server as a COOKIE-ECHO carrying the
   server's cookie. Only a PENDING record takes an INIT-ACK, so each attempt takes one.
   A later INIT-ACK of the same attempt finds the record ECHOED or OPEN and is dropped
   and counted as ``unknown_tag``, like a reply of an older attempt. A server that
   received a duplicated INIT answers both copies with different tags and discards
   the second cookie it gets back, so echoing both would leave the record with a tag
   that the server does not know.
5. **COOKIE-ACK from the server.** The record becomes OPEN and the COOKIE-ACK is
   forwarded to the client with tag C.
6. **Held packets.** Client packets for a PENDING record, and later ones for a record
   with packets still held, go to the hold buffer, except SACK and SHUTDOWN (which
   need the offset and are dropped before ECHOED) and ABORT and SHUTDOWN-COMPLETE
   (which free the record). A packet of an ECHOED or OPEN record with packets still
   held is written to both the egress buffer and the hold buffer, because its chunk
   types are known only at its last beat, and only one of them keeps it. The held
   packets of one record form a chain in arrival order, and only the oldest of each
   chain can leave, so records wait apart from each other. A record is ready when the
   COOKIE-ECHO that its server INIT-ACK became has left ``m_axis``. Its packets are
   then released in arrival order, each with S from a fresh release read and a new
   CRC from the side engine, whatever other records do. The oldest packets of records
   that are not ready are polled in turn, one release read every 8 cycles. A release
   read that finds the record PENDING again leaves the packets waiting, and one that
   finds it FREE or with another tag_check discards them. A bundled COOKIE-ECHO's copy
   whose cookie fails belongs to no record and is dropped without a release read.
   Generated packets leave ahead of held ones still waiting.
7. **Teardown.** SHUTDOWN-COMPLETE or ABORT, in either direction, frees the record
   after the packet is forwarded. A server SHUTDOWN-ACK whose tag matches no record is
   answered with a SHUTDOWN-COMPLETE carrying the received tag with the T bit set, at
   most one per 16 cycles. The rest are counted in ``reply_dropped``.
8. **Sweep.** A pending pass starts every PENDING_TIMEOUT ticks and frees PENDING and
   ECHOED records that carry the mark from the previous pass, marking the others. An
   idle pass does the same for OPEN records every IDLE_TIMEOUT ticks. Any other
   record change clears the mark, and a packet that hits an OPEN record with its mark
   set sends a touch request, which clears it. A pass leaves a record unchanged while
   one of its packets is in flight, from the packet's lookup until the commit unit
   has taken the packet's own request, and the next pass visits it again. A packet
   that passed its lookup therefore never finds its record freed by the sweep, and a
   forwarded COOKIE-ACK finds its record ECHOED unless another packet changed it.
9. **Keys.** Each key has a valid bit, cleared by reset and by a write of any of its
   words and set by the write of its last word. Key and bit reach the ``clk`` domain
   in the same snapshot. No INIT is signed and no cookie verified with an invalid
   key, and nothing is signed or verified after ``rst_n`` before the first snapshot.

The tag_check bits come from a 64-bit register G in the cookie engine. An INIT
accepted by the sign core takes tag_check = G[18:0], or 1 if that is zero, and G
rotates left by 19. Each MAC that the sign core finishes XORs into G the word v1 XOR
v3 of its final SipHash state, which the cookie does not reveal (the MAC is v0 XOR v1
XOR v2 XOR v3). In a cycle with both, the INIT takes G before the update. Each
snapshot XORs k0 XOR k1 of the active key into G, and ``rst_n`` clears it. The first
snapshot after ``rst_n`` also XORs in the reset epoch (below). This keeps T
unpredictable to anyone who sees the slice's packets but not the key. We make no
stronger claim for it. The bits depend on cycle timing, so the testbench and the
reference model take T from the INIT-ACK, except where the next section fixes them.

Tags across resets
~~~~~~~~~~~~~~~~~~

``rst_n`` clears G, the allocator's search and every record. If nothing
else changed, the slice would issue after a reset the same tags, in the same order,
as after the reset before it, whenever the key and the traffic were the same. A
server that still holds an association from before the reset would then take the
new association's packets for the old one, and its retransmitted SHUTDOWN-ACK could
reach the new client. The slice therefore counts the resets of the ``clk`` domain in
a 16-bit register EPOCH in the ``cfg_clk`` domain, which ``rst_n`` does not reset,
and feeds it into G.

* ``cfg_rst_n`` sets EPOCH to 0.
* EPOCH advances by one, modulo 2^16, in the ``cfg_clk`` cycle after STATUS bit 0
  rises, so once for every ``rst_n`` of at least the minimum length. It reads the new
  value at most 4 ``cfg_clk`` cycles after ``rst_n`` falls.
* An ``rst_n`` that is low at any time while ``cfg_rst_n`` is low leaves EPOCH at 0
  once both have ended, whichever ends first. An ``rst_n`` that begins 4 or more
  ``cfg_clk`` cycles after ``cfg_rst_n`` has risen advances it.
* EPOCH travels to the ``clk`` domain in the configuration snapshot. The first
  snapshot that arrives after ``rst_n`` XORs the 64-bit word {EPOCH, EPOCH, EPOCH,
  EPOCH} into G, in the same cycle as k0 XOR k1 of the active key. Later snapshots
  XOR only the key, as before. EPOCH is readable at address 0x003.

INITs take G[18:0] and rotate G left by 19. The n-th INIT of an epoch (n = 0, 1, ...)
that is accepted before the epoch's first sign MAC has finished therefore takes bits
18:0 of G rotated left by 19n, G being its value after the first snapshot. Each such
19-bit field holds every bit of EPOCH at least once, and a field that starts at one
bit of EPOCH holds the same bit again 16 places up. For any two different EPOCH
values, each field therefore differs, and never in its bit 0 alone, so the
substitution of 1 for a zero tag_check cannot hide the difference. With the same key,
register writes and traffic, each of these tags differs from the tag at the same
place in the previous epoch. Each sign MAC covers its T, so the MACs that follow make
the two epochs' later tags unrelated, and two of them match only by chance, 1 in
2^19, as any two tags do. The count wraps after 65,536 resets of ``rst_n`` alone.

With a key whose halves are equal (k0 = k1), every snapshot leaves G as it is, and
the first tags of an epoch follow from EPOCH alone. After ``rst_n`` every record is
FREE and the pointer is 0, so the first INIT takes index 0 and T = tag_check x 2^11:

======= ======================== ==========================
EPOCH   tag_check of first INIT  T of first INIT
======= ======================== ==========================
0       0x00001 (G[18:0] is 0)   0x00000800
1       0x10001                  0x08000800
2       0x20002                  0x10001000
3       0x30003                  0x18001800
======= ======================== ==========================

After ``cfg_rst_n`` and ``rst_n`` together, EPOCH and G are 0 as after power-up. Both
keys are cleared and invalid, so no INIT is answered (``init_no_key``) and no
COOKIE-ECHO accepted (``echo_bad_key``) until software writes a key and a snapshot
has brought it to the ``clk`` domain. If software writes again a key that it used
before and the traffic is the same, the tags repeat those issued after the previous
power-up or ``cfg_rst_n``. We accept this. Every register of the slice is reset by
one of the two resets, as the four-state reset check requires, and the slice has no
source of randomness, so nothing that could tell the two runs apart survives both
resets but what software writes. Software must therefore write a key after
``cfg_rst_n`` that it has not used before, which also makes every cookie issued
under the old key invalid. The same applies to ``cfg_rst_n`` alone, because EPOCH
starts again from 0 and a later ``rst_n`` can then repeat an earlier epoch.

Answer times
~~~~~~~~~~~~

Each SipHash core computes half a SipRound per cycle and interleaves two messages, so
a message advances one SipRound every 2 cycles. The 26-byte message is 4 blocks, each
taking 2 SipRounds, followed by 4 finalization rounds, so a MAC takes 12 SipRounds
and 24 cycles, plus one cycle to load the key state. With two messages in flight a
core finishes a MAC every 12 cycles, which meets one INIT-ACK per 16 cycles with 4
cycles to spare, and one verify core keeps up with 83 COOKIE-ECHOs per 1,000 cycles.

The answer time is counted in ``clk`` edges, from the edge that accepts the request's
last beat to the first edge at which ``m_axis_tvalid`` is high with the reply's first
beat, with the core idle, no
bank wait, the hold buffer's port free and the output idle. These bounds are tested.

.. list-table::
   :header-rows: 1
   :widths: 34 28 14 24

   * - request and reply
     - path
     - cycles
     - bound
   * - INIT to INIT-ACK
     - verdict 5, request 1, start 1, MAC 25, build and write 2 beats 2, side CRC 3,
       read job 2, macro read 2, hold output 1, output register 1
     - 43
     - 44
   * - COOKIE-ECHO to INIT or COOKIE-ACK
     - verdict 5, request 1, checks 1, start 1, MAC 25, compare 1, commit 4, build 1,
       write 1, side CRC 3, read job 2, macro read 2, hold output 1, output register 1
     - 49
     - 50
   * - SHUTDOWN-ACK to SHUTDOWN-COMPLETE
     - verdict 5, request and build 1, write 1, side CRC 3, read job 2, macro read 2,
       hold output 1, output register 1
     - 16
     - 17

The cycles are those of the RTL, measured in simulation on an idle slice. The verdict
comes 5 cycles after the last beat, and the request reaches the cookie engine one
cycle later. In the hold buffer the side CRC is ready 3 cycles after the packet's last
beat is written, the read job starts a cycle after that and reads the first beat a
cycle later, the macro returns it 2 cycles after the read, and the hold output queue
shows it one cycle after that. The egress output register adds the last cycle. Each
bound leaves one cycle above the measured path.

Under an INIT flood the sign queue adds up to 12 cycles per INIT ahead, and the
testbench's ``cycles_per_initack`` (cycles per INIT-ACK over at least 64, rounded up)
must be at most 16. The generated answers are outside the 14-cycle bound, which holds
for packets that pass through.

Record pipeline
---------------

Record changes go through one commit unit per table. It takes one request at a
time and, for each, reads the newest copy of the record (the macro, then the in-flight
list, newest entry first), decides, and queues a whole-record write, since the
macros have no write mask. Without a bank wait a request takes 4 cycles: read
address, read data, correction and decision, write queued.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - request
     - from
     - rule
   * - allocate
     - cookie engine
     - FREE: write PENDING, C, tag_check, attempt 0, mark 0 (ALLOCATED). Same
       tag_check and C, PENDING or ECHOED: attempt + 1, PENDING (REPLAY). Same, OPEN:
       no write (ANSWER_ACK). Otherwise BUSY. Returns the server-side tag.
   * - echo
     - server INIT-ACK
     - PENDING, same tag_check and attempt: write ECHOED, S, offset, mark 0.
       Otherwise refused, and the packet is dropped as ``unknown_tag``.
   * - open
     - server COOKIE-ACK
     - ECHOED, same tag_check and attempt: write OPEN, mark 0.
   * - free
     - ABORT, SHUTDOWN-COMPLETE
     - in use, same tag_check: write FREE and clear the map bit.
   * - touch
     - packet on a marked OPEN record
     - OPEN, mark set: clear the mark.
   * - sweep
     - sweep pass
     - pass kind matches the state and no packet of the record is in flight: with the
       mark set, write FREE, and with it clear, set it.
   * - release read
     - hold buffer
     - no write. Returns the state (FREE if tag_check differs) and S.

A record read with two bit errors is treated as FREE, and the next change rewrites it
whole. The free-record map (one flip-flop per record) is cleared by ``rst_n``, so
records need no initialization in the macros.

Each write stays in the in-flight list (4 entries) until it has reached its macro and
two cycles more. A lookup checks the list at k+4 of its first beat, and a matching
entry, newest first, replaces what the macro returned, so a lookup sees every change
that entered the list before its check cycle. The commit unit waits when the list is
full.

A packet lookup owns its bank in its cycle. Other bank accesses (commit reads,
sweep reads, release reads and writes) waits at most 8 cycles. An access that has
waited 8 cycles raises ``lookup_hold`` for one cycle, ingress accepts no beat, the
following cycle carries no lookup, and the access takes that bank slot. Each such
cycle is counted in ``bank_steal``. In the sustained workload, with tags spread over
the banks and packets of mixed length, no access needs to steal a cycle, or the
throughput figure would fall below 1,000.

Requests wait at the commit unit. The allocate and release ports hold one each, the
echo port a queue of 7, and the packet port a queue of 12 entries, each with the
open, free and touch requests of one packet, which are granted one at a time. The
grant goes round robin over the eight sources. It moves on when the granted request
cannot start because its record is still in the pipeline or the in-flight list is
full, so such a request never stops the others. It stays only on a request that
waits for its bank, which the steal bounds.

No request is ever refused, because the queues hold ingress back (``s_axis_tready``
low) before they can fill. A packet whose last beat ingress accepts in cycle k has its
requests in the packet queue at k+7, and the hold is registered from the queue's
count, so the packets accepted from k-7 to k can add entries that the hold has not
seen. With one-beat packets that is 8 entries, and ingress is held while 5 or more
wait, so at most 4 + 8 = 12 are needed. An echo request is queued a cycle earlier,
at k+6, and a server INIT-ACK has at least two beats, so at most 4 echo requests are
unseen. Ingress is held while 4 or more wait, so at most 3 + 4 = 7 are needed. Two
server INIT-ACKs a cycle apart put two requests in the echo queue when the first
waits for its bank behind lookups, so a hold at 2 would stop full-rate traffic
without a steal. With the three pipeline stages, at most 10 echo answers are
outstanding, which the egress stage's match queue of 10 holds. The commit unit and
the egress stage assert in simulation that no request or answer meets a full queue.

The sweep must not change a record between a packet's lookup and the packet's own
change, or a forwarded packet could find its record freed. The table keeps the index
of the packet whose last beat has not yet arrived and of each last beat for the 6
cycles until its requests are queued. In stage 2 of a sweep request the commit unit
compares the record's index with these 7, with every queued packet entry and with
every queued echo request, and a sweep that matches writes nothing. A lookup made up
to 2 cycles before the sweep's decision is among them, and a later one sees the
sweep's write in the in-flight list. The record is visited again by the next pass.

Protocol models
~~~~~~~~~~~~~~~

The handshake and the record pipeline are model-checked in Murphi before their RTL,
run by ``make model`` outside CI. The message model holds a client, the slice, a
server and lossy channels for one record, with the attempt number, and treats any
message that a state does not expect as an error. The pipeline model follows the
lookup and the commit unit cycle by cycle for two records in one bank, with the
in-flight list, the eight-cycle limit and the sweep, and only the stalls and
bypasses given here. Both check one association per record, S and the offset
against the server's current INIT-ACK, order of held and forwarded packets, and
freedom from deadlock. Each design rule is a constant of its model, and switching it
off must bring back its counterexample. The runs, what each model leaves out and the
testbench case made from each counterexample are listed in the models' notes under
model/.

One finding of the message model changed a rule of the handshake. With the INIT
toward the server duplicated, the server answers with two INIT-ACKs carrying S1 and
S2. When an ECHOED record still took a server INIT-ACK, the slice echoed both
cookies, the server kept S1 and discarded the second cookie (RFC 9260, section
5.2.4), and the record ended with S2, so every client packet was discarded. A server
INIT-ACK is now taken only in PENDING (step 4 above, rule
``ECHO_ONCE_PER_ATTEMPT``), and a lost COOKIE-ECHO is recovered by the client's
retransmission (step 3).

Memories
--------

All macros are the kit's fakeram views, characterized at the typical corner only, so
a 10% derate applies to them at sign-off and every figure that rests on them is an
estimate. They have one port, no write mask, 218 ps from clock to output, and 50 ps of
setup and hold. Each sits behind a wrapper (``sram_128x64``, ``sram_256x128``).

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - memory
     - macros
     - organization
   * - association table
     - 12 fakeram7_128x64
     - 6 banks of 128 records, each record across the two macros of its bank
   * - egress buffer
     - 4 fakeram_256x128
     - 256 words of 512 bits, two beats a word, writes on even cycles and reads on
       odd ones, 512 beats, pipeline traffic only
   * - egress descriptors
     - 2 fakeram7_128x64
     - a ring of 256 descriptors of 44 bits (beat count, last-word count, CRC), one
       per packet in the egress buffer, consecutive descriptors in alternate macros,
       with a head queue of 8 in flip-flops
   * - hold buffer
     - 2 fakeram_256x128
     - 256 words of one beat, 96 kept for generated packets, 160 for held ones

The hold buffer's port is shared. Held packets arrive from the pipeline at up to one
beat per cycle and cannot wait, so their writes go first, then generated writes, and
reads for the output take the remaining cycles. A held beat goes to any free word of
the held share. The intake keeps one free word ready, chosen a cycle ahead from a bit
per word, and a table of 160 links in flip-flops gives the next word of each packet,
so a packet's words need not be adjacent and space that records leave behind in any
order is used at once. A packet gives each word back as its send pass reads it, and a
refused packet gives its words back at its last beat. A dropped or discarded packet
gives them back by a walk along its links, one word a cycle, with a pointer and a
count of its own beside the read jobs, so the walk reads nothing and never delays a
read. A held packet is dropped when a beat finds no free word or the packet finds no
free descriptor of the 16, so a read waits at most 160 cycles. A packet read from the
hold buffer can show gaps in ``m_axis_tvalid``.

The generated share is sized for the longest wait a generated packet has at the
output, one egress packet of 288 beats, at the highest rates at which replies can be
accepted: 2 words per 12 cycles for INIT-ACKs, 1 per 12 for INITs and COOKIE-ACKs, and
1 per 16 for SHUTDOWN-COMPLETEs. That is 288 x (2/12 + 1/12 + 1/16) = 90 words, so 96
words are kept. Space is taken when a request is accepted, so a request that finds
the share full is dropped and counted, and an accepted reply is not lost. Generated
packets follow each other in the share, and each word has its own end and last-word
flags in flip-flops, so a share of one-word packets holds 96 of them. The side CRC of
the first 8 waiting packets is kept in a queue. A packet whose CRC found the queue
full is read once more through the side CRC engine before it leaves, which happens
only when more than 8 generated packets wait at the output.

The sizing parameter is ``NUM_BANKS``, 6 to 9 (768 to 1,152 records, 12 to 18 table
macros), and we set it to 6, which gives 768 records in 12 table macros. The rule
takes the count nearest 50,000 cells among those whose macro row fits the outline
that the cell area gives. The first full synthesis gave these counts, cells at the
slow corner with every register kept:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - ``NUM_BANKS``
     - records
     - cells
   * - 6
     - 768
     - 101,518
   * - 7
     - 896
     - 102,749
   * - 8
     - 1,024
     - 104,339
   * - 9
     - 1,152
     - 106,355

Every one of these macro rows fits its outline, so the rule gives 6. A bank moves the
size by only 1.2 to 1.9%, so the slice stays near 100,000 cells whatever the count.
The planned size is therefore about 100,000 cells at six banks, twice the
requirements' estimate of about 50,000. Run 01 gives the causes: the slice holds about 21,400
registers, and each maps to a scan-capable flop with only an inverted output, so most
took an inverter and a hold multiplexer besides. Clock gating (run 08) then took the
hold multiplexers of about 16,300 registers and brought the synthesized slice to about
85,300 cells, still 1.7 times the estimate. The design is neither padded nor cut to reach the estimate.

With the descriptor ring's two macros, six banks give 20 macros in all (12 for the
table, 2 for the descriptors, 4 for the egress buffer and 2 for the hold buffer),
within the 18 to 24 that the requirements accept. That range now holds six to eight
banks.

With six banks the bank (index mod 6) and row (index / 6) are not bit fields of the
index. They are worked out once, where an index enters the table (the lookup decode,
each commit request port or queue head, and the sweep, which counts bank and row directly), and they
travel with the request through the commit pipeline and the in-flight list. The commit
unit also learns whether each waiting request's bank is free before its round-robin
grant settles, so neither a division nor a bank compare follows the grant.

Clocks, resets and crossings
----------------------------

``clk`` (1.0 GHz) is rooted at the centre of the south edge. SRAM clock pins join the
register tree after it is built. ``cfg_clk`` (100 MHz, asynchronous) clocks the register
port only. In scan shift both clocks run at 100 MHz.

Every group of eight or more register bits that loads under one enable sits behind a
clock gate, the kit's ICG, in place of a hold multiplexer. Synthesis adds the gates
for the groups it finds, and the RTL places them through the ``clock_gate`` wrapper
where synthesis finds no enable: the SipHash cores, the hold buffer, the egress write
pairing and the commit unit's port buffers. The layout flow joins the test enable of
every gate to ``scan_en``, so shift mode opens them all. Registers that load every
cycle (pipeline stages, delay lines) and bits with an enable of their own (the free
map, the egress answer flags) stay ungated. The tree is built through the gates and
balanced at the registers behind them, and each gate's enable is timed against the
clock at the gate in both modes.

Each reset pin is synchronized in its own domain by three flip-flops and then acts
synchronously, because the kit's scan flop has no asynchronous reset. Each unit takes
its own registered copy, so that the fan-out closes at 1 GHz. Each reset is also
brought into the other domain by a two-flop synchronizer, whose output resets that
domain's ends of every crossing directly, without a registered copy.

The register port's crossings are four-phase request/acknowledge handshakes, with the
request and the acknowledge each passing a two-flop synchronizer. The receiving
register loads on the second edge of its clock after the first synchronizer stage
takes the request, and the acknowledge rises in the next cycle. The source drops the
request when it sees the acknowledge, and the acknowledge falls once the request has.
A transfer completes only on a rising acknowledge, and a reset at either end clears
that end's request or acknowledge, so a reset at most abandons a transfer and never
shows one twice or invents one. The minimum reset length of 8 ``cfg_clk`` cycles is
derived in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - crossing
     - direction
     - kind
   * - configuration snapshot
     - ``cfg_clk`` to ``clk``
     - handshake whose data are the configuration registers themselves (keys, valid
       bits, control, times, INIT-ACK fields, threshold, EPOCH), sent after each
       change, and after each ``rst_n`` once the ``cfg_clk`` side sees it through its
       reset synchronizer
   * - counter access
     - both ways
     - handshake with a held request (address and write flag) and a held 32-bit
       answer
   * - resets
     - both ways
     - two-flop synchronizers, also giving STATUS bit 0

The configuration registers change only while the snapshot handshake is idle, since a
write to one of them waits for a snapshot in flight, and the counter request and
answer are loaded before their handshake starts. EPOCH changes only while ``rst_n``,
seen in ``cfg_clk``, holds the ``cfg_clk`` end of the crossing in reset, and the
``clk`` end has been in reset since before that. Each crossing path is bounded by a
maximum delay of 1 ns, so the data settles within one ``clk`` period of its launch,
before the receiving register loads. These paths are excluded from the normal
cross-clock timing only with that bound in place.

Timing budget at SS
-------------------

At SS (0.63 V, 100 C) with 5% OCV, a path between two flip-flops must satisfy
1.05 x (t_cq + logic) + t_setup <= 1,000 ps - 30 ps of uncertainty. The kit's SS
scan flop (SDFHx1), at 20 ps slews and about 2 fF, gives t_cq of about 65 ps and
t_setup of about 25 ps in LVT, and about 85 ps and 35 ps in RVT, read from its
Liberty tables. With LVT flops at both ends the logic may take (970 - 25) / 1.05 - 65
= 835 ps, and with RVT flops 805 ps. We plan with about 830 ps and put LVT flops at
the ends of the paths below. Common clock path pessimism removes nearly all OCV on the
clock, and what is left comes out of the rounding.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - path
     - content
     - estimate
   * - walker carry
     - 8-way select, 14-bit subtract, compare
     - 300 ps
   * - record read (k+3)
     - macro clock to output with 10% derate, wire across the table, syndrome XOR
       tree
     - 240 + 150 + 150 ps
   * - CRC stage 1
     - 256 bits folded to 32, about 7 XOR levels after the beat's fan-out
     - 550 ps
   * - SipHash half round
     - one 64-bit add, rotate, XOR
     - 450 ps
   * - ingress
     - 400 ps input delay, pin to input register
     - 600 ps left
   * - egress
     - output register to pin, 500 ps output delay
     - 500 ps left

The record read is an estimate that rests on the fakeram model. Both stream
interfaces are registered at the pins. Each port is driven by a BUFx4 (RVT), with
4 fF of load where the neighbour abuts (ingress, register port, scan, clocks) and
10 fF on egress, about 50 um of wire to the traffic manager. The register port and
the scan ports have 4.5 ns of their 10 ns period outside. Hold is checked at SS and
FF with 8 ps of uncertainty. SLVT cells are limited to 28% of the cells.

Floorplan
---------

Utilization is the standard-cell area (taps included, fill excluded) over the core
area less the macros. The macros are 16 x 16.72 x 21.6 = 5,778 um2 of
fakeram7_128x64 and 6 x 16.72 x 84 = 8,427 um2 of fakeram_256x128, 14,205 um2 in
all. With about 9,400 um2 of cells at 52%, the core is 14,205 + 9,400 / 0.52 = 32,280
um2, and at 1.5:1 that is 220 x 147 um. These are planning figures until the trial
synthesis sets the outline.

The outline as built comes from the clock-gated netlist (run 08). The 20 macros take
13,483 um2. After the scan flops are swapped in, the cells take 15,123 um2 at the
floorplan, and the taps about 0.43% of the core. At 52% revision A's core is
13,483 + (15,123 + 182) / 0.52 = 42,915 um2, which at 1.5:1 is 254.718 x 168.48 um
(4,717 sites wide, and 78 times the 2.16 um step high). The macro row of twelve columns and six channels of
8 um is 248.64 um wide, 6.078 um less than the core; that spare width widens the
association table's second channel to 14.078 um (run 12). Revision B keeps the width and at 56% takes
13,483 + (15,123 + 173) / 0.56 = 40,797 um2, so its core is 159.84 um high (56.2%). The die
adds a 2.16 um margin on each side.

The macros take 44% of the core and have their signal pins on one vertical edge each,
so they stand in one row along the north edge, where no pins are allowed and where
revision B gives up its strip. Four 128x64 macros stacked are 86.4 um high and a
256x128 is 84 um, so the row is about 87 um high. Ten columns of 16.72 um (four table
columns, the hold pair, the egress four) are 167.2 um, and five shared pin channels of
8 um, one per mirrored pair, bring the row to 207 um of the 220. A ninth bank adds a
column and its own channel, 232 um, which does not fit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region (revision A)
     - contents
   * - north row, flush with the top, 87 um
     - from west to east: association table (4 columns of 4 macros, two mirrored
       pairs), hold pair, egress four (two mirrored pairs)
   * - pin channels, 8 um (the table's second 14.078 um)
     - each pair's address and write-data registers with their hold delay cells,
       taps placed by script; global placement keeps the table's two channels at
       most 40% full, so the read multiplexers go below the table
   * - south band, 60 um, full width
     - ingress registers and CRC check at the west end, walker, lookup with the
       table's read-data registers under the table, rewrite lanes, hold control and
       egress CRC under the hold pair, write pairing and output stage under the egress
       macros at the east end
   * - south band, along the south edge
     - register port, crossings, counters, cookie engine between the walker and the
       hold buffer

Ingress pins sit on the west edge and egress pins on the east edge, both within the
band (about 300 pins in 55 um each, on M4 and M6). The register port, scan, clock
and reset pins sit on the south edge with ``clk`` at its centre. All pins lie below
revision B's height, so both revisions share one pin script with absolute
coordinates. Macros keep R0 or MY only, since their pins are on M4 along one vertical
edge, and they are placed by script relative to the core's top edge, so revision B
moves them down with its outline. Rows in channels narrower than 14 um get no taps
from the stock command, so taps are placed there by script within 30 um of every
cell. Global placement also keeps a 10.8 um band under the hold and egress macros at
most 50% full, where wires turn into the pin channels, and in revision B its two
egress pin channels at most 40% full, since the egress logic filled them to 81% beside
the pins of two macros (run 15). The guides lead global placement only and are removed
before detailed placement (``flow/macros.tcl``, runs 12 and 16). Global routing ends
with no gcell edge over capacity on either revision (run 16).

Revision B keeps the width and the west, east and south pins, and gives up a
full-width north strip. At 56% its core is 14,205 + 9,400 / 0.56 = 30,990 um2, so with
the width held at 220 um its height is 140.9 um, about 6 um (4%) lower than A. The
strip comes entirely out of the band, from about 13,000 um2 to 11,900 um2, so B's band
and not the 56% limits closure. Band density is judged in both revisions at the first
placement, and logic off the beat's path (free-record map, sweep, register port, hold
control) moves into the channels. A check in CI
holds the placed design to these figures (utilization, keep-outs, pin sides, macro
orientation, chains, routing layers) and reports band density per revision.

Spare cells
-----------

From release 1.2 on, the outline and pins are fixed for the chip, and a late change
must reach the layout in the metal layers alone. The floorplan therefore holds groups
of spare cells, placed with the macros and taps before any logic, so that a change
can be built from cells that already stand near the logic it joins.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - cell (RVT)
     - per group
     - use
   * - NAND2x1, NOR2x1
     - 1 each
     - any two-input function with the inverters
   * - INVx1, INVx3
     - 1 each
     - inversion, or the select of a 2:1 choice
   * - BUFx2, BUFx4
     - 1 each
     - repeating or isolating a load
   * - XOR2x2, XNOR2x2
     - 1 each
     - compares and parity
   * - AOI22x1, OAI22x1, AO22x1
     - 1 each
     - the kit has no MUX2, so a 2:1 select is an AO22 with an inverter
   * - SDFHx1
     - 2
     - a new register, of the scan flop type of the functional registers
   * - TIELOx1
     - 1
     - holds every spare input low

Groups stand on a 28 um square grid that starts 14 um inside the core's lower left
corner, so that no point of the logic lies more than about 20 um from one. A grid
point that falls on a macro moves sideways to the nearest row piece at its height,
which is a pin channel or the macro row's spare width, and it is dropped if another
group already stands within 14 um. Sites still more than 20 um from every group,
under the edges of the macros and along the east edge, get a group of their own.
Each group's cells go into the free sites nearest its centre, and ``flow/spares.tcl``
places them in the floorplan, after the taps, so the starting utilization counts
them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run 18)
     - revision A
     - revision B
   * - groups on the grid, added, in all
     - 48, 7, 55
     - 47, 7, 54
   * - spare cells
     - 770
     - 756
   * - area
     - 109.1 um2
     - 107.1 um2
   * - share of the core less the macros
     - 0.37 points
     - 0.39 points
   * - farthest sampled site from a group
     - 19.9 um
     - 19.9 um

The gates have every input on their group's tie cell and their outputs open. They
and the tie cells are dont_touch, and every spare cell is locked in place, so that
repair neither removes, sizes nor moves them. The flow counts the ``spare_*`` cells
after every stage and stops if one is lost or no longer locked.

The spare flops are not dont_touch, since the tree builder refuses a dont_touch
register. Each one's clock pin is on ``clk`` ahead of every clock gate, so the tree
gives it an ungated leaf, SE is on ``scan_en``, D is on the tie, and the stitch puts
it in the chains like any register. The scan flush, the gating report and the
floorplan check therefore take the spares with the functional registers. An ECO that
takes a spare flop moves only its D from the tie to the new logic and adds the new
loads to the net of QN, which stays on the next register's SI, so the flop remains in
its chain and the scan flush still covers it. The flop has QN only, so a true output
takes an inverter from the same group. An ECO that takes a gate moves its inputs from
the tie to the logic and its output to the loads, and every net on which a pin is
connected or disconnected is routed again. The spares and their tie nets are dont_touch,
which the database enforces, so the ECO clears that mark on what it takes first.

Power grid
----------

M1 to M7 carry signals and M8 and M9 carry power. The grid is M1 and M2 followpins,
M5 straps (0.12 um, a pair every 2.7 um) that also cross the macros' M4 supply pins,
M6 straps (0.288 um, every 5.4 um) and M7 straps (0.288 um, every 10.8 um), M8
straps of 1.8 um with a pair every 5.6 um, and M9 straps of 1.8 um with a pair every
8 um. Each pair of adjacent layers has its own via arrays, with no stacked vias
between straps.

Over a macro M1 to M4 are the macro's own, so M6 is the only horizontal layer left
to signals, and the table's read data crosses the row on it. Each macro master has
its own grid: M6 at the core's pitch, M5 straps of 0.216 um and M7 straps of 0.544 um
every 5.4 um that carry the macro's current up, and no vertical strap within 2.7 um
of either side of the macro, where its pins are. The core's grid keeps 0.5 um from a
macro's sides and 0.2 um from its bottom and top, so that its M5 straps reach the
upper rail (VSS) of the last row under each macro, and so that the grids of stacked
table macros do not overlap in the 0.48 um between them. Global routing keeps 10% of M6 in
reserve instead of the platform's 25% (run 09).

The slice is fed from the chip's bumps through its M9 straps. We take bumps on a
40 um grid on each rail, VSS and VDD 20 um apart in x, centred over the core, as
many columns and rows as fit: seven VSS and six VDD columns, five rows over A and
four over B. A strap of the right net lies under every bump's centre, and each pad
is taken as three feed points 3 um apart along it. ``scripts/bump_grid.py`` writes
them into the sign-off configurations, and the integration notes give the
coordinates.

The static IR drop limit is 2% of 0.7 V, 14 mV on each rail at TT, measured from the
slice's M9 feed points. It is the slice's share only, since the chip's grid above
those points has its own, and the drops add. The macros load the grid with 2 mW per
128x64 and 4 mW per 256x128, 14 x 2 + 6 x 4 = 52 mW in all at six banks, on top of
the power that the fakeram views give at the sustained run's activity (about 2.7 mW
for each table macro). Most of it is drawn under the north row, where a table macro
draws about four times the current of the same area of logic. The logic's share
comes from the activity of the sustained run. The macro figures come from the
requirements and the fakeram views, not from a real memory, and the drop computed
from them is an estimate.

Test
----

The slice has full scan with 16 chains. Chain 15 holds the ``cfg_clk`` domain alone
and chains 0 to 14 the ``clk`` domain, about 10,000 flip-flops, so about 630 each. No
chain crosses a clock domain, so no lockup latches are needed, and shift paths inside
a domain are closed by hold repair like any other. Scan ports are declared in the RTL
with the outputs tied low, and the chains are stitched by location after the first
global placement. In functional mode ``scan_en`` is 0 and the scan outputs are not
observed. In shift mode it is 1 and both clocks run at 10 ns. The clock gates' test
enable keeps the gated clocks running in shift.

Verification plan
-----------------

A packet-level Python reference model gives the expected output of each case, and
the self-checking testbench is written from this document and the interface document
by someone other than the RTL's author. Cases written by the model live in
tests/cases/. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and the figures
are printed as ``FIGURE name value``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it covers
   * - ``+test=workload``
     - back-to-back packets of mixed sizes with handshakes at one beat per cycle and
       ``m_axis_tready`` high. Figures ``beats_per_kcycle`` (at least 1,000) and
       ``latency_cycles`` (at most 14), the activity for power, and generated against
       consumed beats.
   * - ``+test=initflood``
     - INITs at line rate, with and without held packets filling their share.
       ``cycles_per_initack`` at most 16 over at least 64 INIT-ACKs, the excess
       counted in ``init_busy``.
   * - ``+test=handshake``
     - full associations with rewrites in both directions, DATA held during the
       handshake and DATA bundled with the COOKIE-ECHO, server INIT-ACKs with 0, 1 and
       2 address parameters and a cookie across beats, server INIT-ACKs without a
       State Cookie, early SACK and SHUTDOWN, the answer times of the table above.
   * - ``+test=losses``
     - each lost packet of the handshake (INIT to the server, server INIT-ACK,
       COOKIE-ECHO to the server, COOKIE-ACK, also with the server's DATA passing),
       recovery by attempt and restart, older
       attempts dropped, a duplicated INIT to the server answered twice (the second
       INIT-ACK dropped right behind the first and later), the lost
       SHUTDOWN-COMPLETE answered with the T bit.
   * - ``+test=collide``
     - two COOKIE-ECHOs for one index 1 to 30 cycles apart, COOKIE-ECHOs for records
       j and j + 512 while j's write waits in a flooded bank, a single-bank flood with
       handshakes, sweeps and releases in that bank, ``bank_steal`` as specified, and
       the counterexamples of the protocol models.
   * - ``+test=attack``
     - COOKIE-ECHO flood at line rate with forwarded traffic (ingress never stalls),
       forged, expired and wrong-key cookies, SHUTDOWN-ACK flood against the rate
       limit.
   * - ``+test=backpressure``
     - ``m_axis_tready`` low for long stretches: no beat lost or duplicated, ingress
       held back only as specified, generated space and held share limits.
   * - ``+test=regs``
     - every register, key valid bits, key writes during a snapshot, counter reads
       while counting, clear against an event, unmapped addresses.
   * - ``+test=resets``
     - each reset alone in mid-traffic and both together, at the minimum length, from
       a random start state, in each cycle of a snapshot and a counter access, and an
       access on each port in the first cycle after each reset.
   * - ``+test=sweep``
     - PENDING, ECHOED and idle OPEN records freed inside their windows, touches, a
       sweep inside a server INIT-ACK's window.
   * - ``+test=resetepoch``
     - ``rst_n`` alone, twice, under one key that is not written again. EPOCH reads
       0, 1 and 2. With a key whose halves are equal, the first INIT after both
       resets and after each ``rst_n`` gets T = 0x00000800, 0x08000800 and
       0x10001000. With a key whose halves differ, written once, the first T after
       each ``rst_n`` differs from the first before it. An association opened first after both
       resets (index 0) and again from the same client after ``rst_n`` (index 0
       again) gets a different T and server-side tag, and the server's SHUTDOWN-ACK
       with the old server-side tag is answered with a SHUTDOWN-COMPLETE (T bit) and
       does not reach the client.
   * - ``+test=resetboth``
     - both resets together in mid-traffic at the minimum length. EPOCH reads 0 and
       STATUS bits 2 and 3 read 0, INITs are dropped as ``init_no_key`` and
       COOKIE-ECHOs as ``echo_bad_key`` until a key is written, and with the same
       equal-halves key written again the first INIT gets T = 0x00000800, as after
       power-up. ``cfg_rst_n`` alone sets EPOCH to 0 and the next ``rst_n`` makes
       it 1 (first T 0x08000800 with an equal-halves key). An ``rst_n`` that begins
       inside ``cfg_rst_n`` and ends after it leaves EPOCH at 0.

The mixed flood of the Egress bandwidth section runs with BACKLOG_THRESHOLD at 1023,
401, 400 and the reset value of 384, and ingress must take one beat per cycle in each.

Beyond the testbench, ``make model`` runs the two Murphi models, and the project's
own scripts run a scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset, and the floorplan
check. The sign-off command covers the testbench on RTL and netlists, coverage and
mutants, equivalence, crossings, timing, electrical rules, the power grid, DRC and
LVS, against the limits in signoff/.
