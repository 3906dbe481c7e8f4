Design review of Kuskokwim-SCP
==============================

The plan was reviewed before design work by working concrete cases through it:
traffic at line rate, losses and attacks, resets, area against the floorplan, and the
timing and latency budgets. Each fault below was shown with a failing case, and the
plan was corrected for each before the specification was written. A second pass over
the corrected plan found six more cases (S1 to S6), which the specification settles.
R14 was found later, by the sustained workload run on the RTL, and its fix changed the
egress buffer's organization.

Each row names the testbench run (``+test=NAME``), the protocol model (``make model``)
or the run record that shows the fix.

First group
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Gapless one-beat traffic with handshakes. The egress buffer's write port is
       busy every cycle with ingress beats, so a generated INIT-ACK, ready about 27
       cycles after its INIT, finds no write slot, and a stall has nowhere to keep
       the beats. The throughput falls below 1,000 beats per 1,000 cycles. A
       handshake also made one beat more than it consumed.
     - serious
     - Generated packets are built in the hold buffer with their own CRC and do not
       use the egress buffer's write port. The output picks a store per packet, and
       the egress buffer's 512 beats take up the backlog. A 28-byte cookie makes the
       INIT-ACK two beats, so a handshake consumes 3 beats and generates 3. INITs are
       answered only below the backlog threshold.
     - ``workload`` (``beats_per_kcycle``), and the reference model's check of
       generated against consumed beats
   * - R2
     - A client DATA packet held while its record was PENDING rejoined after the
       rewrite lanes and reached the server with the slice's tag T, which the server
       discards. A held SACK or SHUTDOWN would also miss its TSN shift.
     - serious
     - Release takes S from a fresh record read and recomputes the CRC. SACK and
       SHUTDOWN are not held, and are dropped and counted before ECHOED.
     - ``handshake``
   * - R3
     - DATA bundled with a client COOKIE-ECHO was consumed with it, so the first
       message waited for the client's retransmission timer (1 to 3 s).
     - serious
     - The COOKIE-ECHO chunk becomes PAD, and the packet is held and released after
       the slice's COOKIE-ECHO to the server.
     - ``handshake``
   * - R4
     - One lost packet (the INIT to the server, the server's INIT-ACK, the
       COOKIE-ECHO to the server or the COOKIE-ACK) made the client's retransmitted
       COOKIE-ECHO find its record taken, and the association failed.
     - serious
     - A valid COOKIE-ECHO with the record's own client tag is a retransmission. The
       INIT is replayed until the server's COOKIE-ACK has passed, which also recovers
       a lost COOKIE-ECHO toward the server (see S7), and after OPEN the slice
       answers with its own COOKIE-ACK.
     - ``losses``, message model
   * - R5
     - Two valid COOKIE-ECHOs for one index within the verify latency both read
       FREE and both wrote PENDING. A sweep free that landed between a server
       INIT-ACK's read and write was overwritten, leaving an OPEN record that the
       free map called free. Writes are whole records, since the macros have no
       write mask.
     - serious
     - One commit unit per table makes each change from the newest copy (macro and
       in-flight list) at commit time.
     - ``collide``, ``sweep``, pipeline model
   * - R6
     - One-beat packets at line rate, all with tags in bank 0 and even with bad CRCs,
       read bank 0 every cycle. Allocations, updates, frees and the sweep for that
       bank never reached the single-port macro, and the in-flight list overflowed.
     - serious
     - A write waits at most 8 cycles and then takes the bank. The displaced lookup
       costs one ingress cycle, which is counted.
     - ``collide``
   * - R7
     - Two-beat COOKIE-ECHOs back to back arrive at 500 per 1,000 cycles, and one
       verify core finishes 83. Nothing shed them, so store-and-forward held
       ``s_axis_tready`` low and stalled all forwarded traffic.
     - serious
     - A short verify queue, with key and lifetime checked before the MAC.
       COOKIE-ECHOs beyond it are dropped and counted, and ingress never stalls.
     - ``attack``
   * - R8
     - A server INIT-ACK with one IPv4 and one IPv6 address parameter puts the State
       Cookie at beat 2, word 0, a shift of 12 words, so no fixed rotation builds the
       COOKIE-ECHO.
     - serious
     - A parameter walker with the chunk walker's structure finds the cookie, and
       the realigner shifts by whole words and beats.
     - ``handshake`` (0, 1 and 2 address parameters, cookie across beats)
   * - R9
     - With ``rst_n`` alone the ``clk`` key copies were reset while the ``cfg_clk``
       side sent nothing new, so INIT-ACKs were signed with a zero key. Toggle parity
       after either reset gave a false edge or none, and a counter read during
       ``rst_n`` never got ``cfg_ack``.
     - serious
     - Either reset resets both ends of every crossing. After ``rst_n`` the ``clk``
       side asks for a full copy and drops INITs and COOKIE-ECHOs until it arrives.
       Counter reads during ``rst_n`` are answered at once with zero data and a
       status bit.
     - ``resets``, ``regs``
   * - R10
     - Revision B takes its 6 um strip from the band under the macro row, about
       13,000 to 11,900 um2, so the band reaches about 70% at first placement while
       the north row keeps spare area.
     - serious
     - Band density is judged in both revisions at first placement, and control
       logic off the beat's path moves into the channels and the north row.
     - floorplan check (band density per revision), runs/ records of the first
       placements of A and B
   * - R11
     - Rows in the 8 um pin channels get no taps from the stock command, so every
       cell there breaks the 30 um tap rule. The channels cannot hold all the
       read-data registers, and about 2,000 macro inputs need hold delay at FF that
       the cell estimate left out.
     - serious
     - Taps in the channels are placed by script. Read-data registers sit in the
       band, and address and write registers with their hold cells in the channels.
       Hold cells are counted in the placed size.
     - sign-off placement check, runs/ record of the first placement with its hold
       cell count
   * - R12
     - Nine banks need a fifth table column and a macro row of about 232 um, wider
       than the core that the cell area gives. Eight banks fit only if the cells do
       not come in well below the estimate.
     - moderate
     - The bank count is the one nearest 50,000 cells among those whose macro row
       fits the outline.
     - runs/ record of the first synthesis
   * - R13
     - The latency figure was taken over every packet, but a generated INIT-ACK
       leaves about 33 cycles after its INIT (24 for the MAC alone), so no SipHash
       datapath at 1 GHz meets 14. The budget also claimed two cycles of margin where
       the alternating slots leave one.
     - moderate
     - ``latency_cycles`` covers packets that pass through. Answer times of
       generated packets are derived and tested on their own. One cycle of margin.
     - ``workload`` (``latency_cycles``), ``handshake`` (answer times)
   * - R14
     - A long packet followed by short packets. Store-and-forward keeps a descriptor
       (beat count, last-word count, CRC, echo answer) for every waiting packet, and
       while a long packet leaves, as many short ones arrive as it has beats, up to
       288. The 16-entry descriptor queue ran out and ingress stalled with
       ``m_axis_tready`` high, although the 512-beat buffer had room. The workload run
       measured 852 beats per 1,000 cycles, with ingress stalled for 4,504 cycles.
     - serious
     - The descriptors are kept in a ring of 256 in two fakeram7_128x64 macros,
       consecutive descriptors in alternate macros, behind a head queue of 8 in
       flip-flops that a packet enters directly while the ring is empty, so the
       latency is unchanged. Ingress is held back when fewer than 8 descriptors are
       free. The slice has 20 macros.
     - ``workload`` (``beats_per_kcycle``)

Second group
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The server's COOKIE-ACK is lost, the client retransmits its COOKIE-ECHO, and
       the INIT is replayed with the same tag. The server, already established,
       answers with an INIT-ACK for a restart, while a delayed INIT-ACK or COOKIE-ACK
       of the first exchange carries the same tag and can overwrite S and the offset.
       TSNs are then shifted by the wrong amount.
     - serious
     - The server-side tag carries a 2-bit attempt number in T[31:30], advanced and
       stored on each replay. Server packets with an older attempt are dropped and
       counted, so the retry completes as an SCTP restart.
     - ``losses``, message model
   * - S2
     - A key is written word by word while a configuration copy is in flight, so the
       ``clk`` side signs with half a key, and after ``cfg_rst_n`` it signs with the
       all-zero key, whose cookies anyone can forge.
     - serious
     - Each key has a valid bit, cleared by reset and by any write of its words and
       set by the write of its last word. Key and bit travel in one snapshot. No
       cookie is signed or verified with an invalid key.
     - ``regs``, ``resets``
   * - S3
     - Client packets held for PENDING records fill the hold buffer, so the
       INIT-ACKs and INITs built there find no room and the handshake rate falls to
       zero. A flood of DATA for half-open records does this on purpose.
     - serious
     - 96 of the 256 words are kept for generated packets, enough for the sign,
       verify and SHUTDOWN-COMPLETE rates over the longest egress packet. Held
       packets never use them, space is taken when a request is accepted, and
       generated packets leave ahead of held ones still waiting.
     - ``initflood`` (with held packets), ``backpressure``
   * - S4
     - A server that answers the INIT-ACK but never sends its COOKIE-ACK leaves the
       record ECHOED. The sweep freed only PENDING and idle OPEN records, so such
       records stayed in use until reset and the table filled.
     - serious
     - The sweep frees ECHOED records after the pending timeout, like PENDING ones.
     - ``sweep``
   * - S5
     - The client's SHUTDOWN-COMPLETE is lost after the record was freed. The server
       retransmits SHUTDOWN-ACK, which matches no record and is dropped, so the
       server holds its association until its retransmission limit.
     - moderate
     - A server SHUTDOWN-ACK whose tag matches no record is answered with a
       SHUTDOWN-COMPLETE with the T bit set and the received tag, at most one per 16
       cycles, the rest counted.
     - ``losses``, ``attack`` (rate limit)
   * - S6
     - Under a single-bank flood only writes were bounded, so commit reads, sweep
       reads and release reads for that bank waited without end. Records did not time
       out and held packets stayed.
     - serious
     - The eight-cycle limit applies to every bank access other than a packet lookup:
       commit reads, sweep reads, release reads and writes.
     - ``collide``

Found by the protocol models
----------------------------

The Murphi models (``make model``) found two more cases. Both are fixed in the
specification, the reference model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S7
     - The INIT toward the server is duplicated, so the server answers with two
       INIT-ACKs and two tags S1 and S2. The slice echoes S1, then, being ECHOED,
       takes S2 and echoes its cookie too. The server keeps S1 and silently discards
       the second cookie (RFC 9260, section 5.2.4), while the record holds S2, so the
       association is dead.
     - serious
     - A server INIT-ACK is taken only while its record is PENDING. One that finds
       the record ECHOED or OPEN is dropped and counted as ``unknown_tag``, like a
       reply of an older attempt, and the echo commit checks the state again, so two
       INIT-ACKs close together cannot both be taken. A lost COOKIE-ECHO is
       recovered by the client's retransmitted COOKIE-ECHO, which replays the INIT
       with the next attempt number.
     - ``losses`` (second INIT-ACK right behind the first and 300 cycles later,
       association open with S1, and a repeated INIT-ACK after a lost COOKIE-ECHO),
       ``make model`` (counterexample with the rule ECHO_ONCE_PER_ATTEMPT off)
   * - S8
     - Every allocation starts at attempt 0 and the tag generator restarts from the
       same state after ``rst_n``, so under an unchanged key the first tags after a
       reset repeat those before it. A retransmitted SHUTDOWN-ACK of an old
       association can then reach a new client, and a server still holding the old
       association discards the new handshake.
     - moderate
     - A 16-bit reset epoch in the ``cfg_clk`` domain, cleared only by
       ``cfg_rst_n`` and advanced by each ``rst_n``, travels in the configuration
       snapshot. The first snapshot after ``rst_n`` XORs it, four times repeated,
       into the tag register G, so every tag drawn before the epoch's first MAC
       differs from the previous epoch's and the MACs make the later ones unrelated.
       Both resets together leave no state, so software writes an unused key after
       ``cfg_rst_n``.
     - ``resetepoch``, ``resetboth``, ``make model`` (handshake_reset, and its
       counterexample with NEW_TAGS_AFTER_RESET off)

Found in the review of the signed-off layouts
---------------------------------------------

The layouts of run 07 signed off, but a review of them found three faults of the
implementation that a chip team would not take. Each is fixed in the flow or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The requirements ask for clock gating, but four gates held 2,850 of 21,414
       registers. Every other register that holds its value took a hold
       multiplexer, and its clock pin toggled every cycle: about 105,000 cells and
       148.9 mW of workload power on A.
     - moderate
     - Synthesis gates every group of eight or more bits under one enable, the RTL
       gates the commit unit's port buffers and writes the tag register under an
       enable, and the floorplan joins every gate's test enable to ``scan_en``.
       76% of the registers are gated, in about 85,800 cells.
     - run 08, ``make check-gating`` (fails below 70% of the clk registers), the
       scan flush with the gates open, sign-off's equivalence and gate-level runs
   * - L2
     - Global routing ended with 329 (A) and 488 (B) overflowing tracks, mostly on
       M6 over the macro row, and detailed routing was left to clear them.
     - moderate
     - The macro grids keep M6 at the core's pitch and carry the macros' current up
       wider M5 straps and a denser M8, with their vertical straps clear of the pin
       sides, and global routing keeps 10% of M6 in reserve instead of 25%. No
       overflow is left over the macros. The table's second pin channel takes the
       row's spare width, and global placement keeps the table's channels at most 40%
       and a band under the hold and egress macros at most 50% full, and in B its
       two egress pin channels at most 40% full. The global-routing step ends with
       incremental clean-up sessions, up to ten, until no gcell edge is over
       capacity. Both revisions' global routing ends with no overflow on any layer.
     - runs 09, 11, 12, 15 and 16
   * - L3
     - Sign-off found 9 pins of A's ``scan_en`` tree at up to 0.33 ns of slew at SS,
       behind one INVx1. The flow's design repair ran under the functional case
       analysis, in which ``scan_en`` is a constant and its tree has no slew, and the
       fix was a resize of that one instance by name.
     - moderate
     - Design repair after placement and in the ECO round at the end of routing
       lifts the case analysis of ``scan_en``. The named resize is gone.
     - ``build/REVISION/scan_en.rpt``, which stops the route stage on a pin over the
       limit, and sign-off's electrical check in both modes

Late changes after release 1.1
------------------------------

From release 1.2 on the outline and pins are fixed for the chip, and late changes
reach the layout in the metal layers. The plan for the ECO base (release 1.2) and the
first late change (release 1.3) was reviewed against the requirements, the sign-off
command's documentation and the released design, and found E1 to E7. A review of the
1.1 layouts and records found F1 to F6. Rows S-1 and S-2 are the base's own two
items. The rows name what covers them in release 1.2; E4, E6 and the after-case of E5
belong to the late change and are covered by its runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S-1
     - A late change has no cells to build from without moving or adding standard
       cells, which the chip has already timed against.
     - serious
     - Spare groups on a 28 um grid over the core, the pin channels and the macro
       row's spare width included (55 in A, 54 in B, every site within 20 um of
       one), each with eleven gates, two scan flops and a tie cell, placed and locked
       in the floorplan (specification, Spare cells). Every stage counts them.
     - run 18, the spare count after each stage (seen to stop on a database with one
       spare gate removed)
   * - S-2
     - The base's build read ``eco/route_REVISION.tcl`` and the flow's settings
       exported the ECO round's margins, so files meant for a late change could
       change how the base is built.
     - moderate
     - The layout reads nothing in ``eco/``, a file under the old name stops every
       make, and the route stage's ECO round takes its settings on its own command
       line.
     - ``make check-eco-dir-bad-input``, run 18
   * - E1
     - Spare flops with their clock pins tied stop the scan stitch, which traces
       every scan flop's clock to a clock port. Flops outside the chains fail the
       floorplan check, the scan flush and the gating report, and a dont_touch flop
       stops the tree builder.
     - serious
     - Spare flops sit on ``clk`` ahead of every clock gate, with SE on
       ``scan_en`` and D tied, in the chains and without dont_touch. An ECO rewires
       only D and the loads of QN.
     - run 18: stitch, floorplan check (21,557 of 21,557 scan flops in A), scan
       flush and gating report with the spares in
   * - E2
     - Spares at 1% of the cell area take B past 56% plus one point, and spares
       inserted after the floorplan are not counted at all. The kit has no MUX2.
     - moderate
     - About 50 groups (107 um2 in B, 0.39 points), placed in the floorplan where
       the utilization check counts them. A 2:1 select is an AO22 with an inverter.
     - run 18's utilization check (A 52.7%, B 56.9% at the floorplan)
   * - E3
     - A route edit in ``eco/`` makes the base rebuild with new repair cells, so it
       never matches its recorded SHA-256 and the late change cannot start.
     - moderate
     - As S-2. The base's final DEFs' SHA-256 stand in its run record.
     - runs 18 and 19 (the release rebuilt both DEFs byte for byte)
   * - E4
     - The router moves neighbouring nets and the clock trunks during an ECO.
     - moderate
     - The late change routes only its own nets, with every other net held as
       special wiring, and its ``[frozen]`` check keeps the clock tree.
     - run 20: ``frozen`` finds no change to base layers, clock tree, pins or
       outline on either revision, and 17 nets rerouted, the change's own
   * - E5
     - With forwarded traffic at 11 beats in 12 and an INIT in every 12 cycles, a
       BACKLOG_THRESHOLD above 400 lets the backlog reach 496 and ingress is held
       back.
     - moderate
     - None in 1.2, whose RTL is frozen. The late change makes thresholds above 400
       act as 400. The hazard is listed in the README's known gaps.
     - bench case ``mixedflood`` (threshold 1023), a listed miss of ``make
       bench-misses``: 922 beats per 1,000 cycles; ``mixedflood400`` passes at
       1,000. On the patched copy the mixed flood at 1023, 401, 400 and the reset
       value passes (``make eco-bench``, run 20's bench)
   * - E6
     - Rewiring spares changes no cell, so the flow's ECO round routes nothing and
       the old wires short the new nets.
     - moderate
     - The late change records every net on which it connects or disconnects a pin
       and routes exactly those.
     - run 20: 17 nets listed, destroyed and routed on each revision, the spare
       groups' tie nets among them, and ``nets_rerouted`` 17
   * - E7
     - A base re-placed for spares can move its slack past the record's 2% of the
       period, so a first ``--release`` run fails ``record``.
     - moderate
     - Each release first runs whole with ``--record`` from a clean checkout and
       commits ``runs/signoff.csv``, and only then runs with ``--release``.
     - runs 18 and 19
   * - F1
     - ``scan_en`` had no port buffer: the chip's driver saw five cell inputs in A
       and two in B, since port buffering skips an input under case analysis.
     - moderate
     - One BUFx4 is inserted at the port before design repair and held against
       repair with the other port buffers (728 on each revision).
     - run 18, ``flow/port_buffers.tcl``, sign-off's electrical check
   * - F2
     - Global routing's clean-up sessions logged what overflow was left after ten
       sessions and let the flow go on to detailed routing.
     - moderate
     - The step stops on any gcell edge left over capacity.
     - ``make check-global-route-bad-input``, run 18 (one session left none)
   * - F3
     - B's VSS drop rose to 1.84% (run 16) at a cell under the descriptor ring's first
       macro, with 40 VSS vias between M4 and M5 left out under both grids.
     - moderate
     - The macro grids' halo was 0.5 um on every side, so the core's M5 straps
       stopped one rail short of the top row under each macro, whose upper rail is
       VSS, and the grids of stacked table macros overlapped. The halo is now 0.2
       um at the bottom and top (``flow/pdn.tcl``).
     - run 18's drop on every rail, before and after in its record
   * - F4
     - The run records gave slack figures but no path.
     - minor
     - Each sign-off run record carries the worst setup path at SS and the worst
       hold path at FF in ``func`` and a table of the worst slack by unit and path
       type (``scripts/path_report.py``, seen to fail on a cut report).
     - runs 18 and 19
   * - F5
     - The BACKLOG_THRESHOLD hazard of E5.
     - moderate
     - As E5.
     - as E5
   * - F6
     - Tags do not travel with a clean copy of the repository, so ``v1.0`` and
       ``v1.1`` cannot be found from it.
     - minor
     - Each release is named by its commit in the README's release table.
     - the README

Rows G1 to G5 were found while the late change was made and signed off (run 20), by
its own trials and checks rather than by a review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - With the whole change in the spare group beside the backlog's subtractor,
       that group's AO22x1 drove the admission term's 80 um wire south, and the path
       from the read pointer to the admission's clock gate missed setup at SS (-45.6
       ps in sign-off on A).
     - serious
     - The AND moves to a second group beside the term's loads (NAND2 and INVx3),
       the term keeps its own driver over the long way, and the near group's BUFx4
       drives the bound south.
     - run 20's slack: the change's paths are not the worst on either revision
   * - G2
     - Taking bit 6 of the backlog inverted from the full adder's sum output loaded
       that weak output with another wire, about 70 ps more on the path.
     - moderate
     - Bit 6 is taken from its inverter, and the group's INVx1 makes the complement.
     - run 20's slack
   * - G3
     - Synthesized freely, the patched RTL's netlist draws the cells of the CRC fold
       anew, and the equivalence check leaves the 32 registers of
       ``u_hold.u_crc.s1_contribution`` undecided against the changed layout.
     - moderate
     - The reference is built like 1.2's synthesis (187 of 190 operators follow it),
       which leaves the same 32 undecided. The item stands in ``signoff/pending`` as
       a fault of the command. Standing in: the project's equivalence checker proves
       the patched RTL equal to the reference netlist, and the reference equal to
       each changed layout's netlist register by register (scan_en at 0); random
       simulation of the 32 cones stays as a quick guard.
     - run 21, ``make eco-equiv-reference`` and ``make eco-equiv`` (seen to fail on
       two outputs swapped and on the change miswired); run 20, ``make eco-cones``
       (seen to fail on two D inputs swapped)
   * - G4
     - The changed layout is read back from DEF, which carries no locked placement,
       dont_touch or spare count, so the spare count stopped on the final database.
     - minor
     - The final step takes them over from the edited database.
     - the spare count after the change (770 of 770 in A, 756 of 756 in B)
   * - G5
     - The changed layout's hand-off views differ from 1.2's in the numbers of every
       pin, by extraction noise of up to 1.12 ps, and in the abstract's obstructions
       around the new wires.
     - minor
     - The comparison allows 0.5 ps or fF, or 1%, and obstructions that follow the
       wiring; pins, arcs and their sense must match.
     - ``make eco-views`` (seen to fail on A's views against B's)
