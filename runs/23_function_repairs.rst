Run 23: the function repairs laid out on both revisions
=======================================================

Simulation of the frozen RTL with the threshold change applied showed faults against
the interface document and the specification: record changes and mark clears lost
under back-to-back one-beat packets, an INIT-ACK dropped uncounted, the sweep freeing
a record whose packet was in flight, packets of live associations held, dropped or
consumed, held packets released in one order across all records, rows taken in the
wrong order, double counts, a generated share of 8 packets, and faults of the register
port. This run repairs them in the RTL that already carries the threshold bound,
gives each a directed test, times ``scan_en`` in the flow, guards the scan chains'
ends, and lays both revisions out anew from one commit.

Repairs and their tests
-----------------------

The RTL changes are in commits 5caa7bb to b9109df (the commit messages give each
fault's cause). The tests are in ``tb/tests_records.svh`` and ``tb/tests_ports.svh``,
one name a fault, run as the groups ``records`` and ``ports`` (and by the sign-off
command's bench under ``+test=regs +repairs``). Each was run on the RTL of commit
9d93401 (the frozen RTL with the threshold change) with the bench of this run, and on
the repaired RTL with the bench of commit 69d72ee (the RTL of 592d717). The sign-off
command's bench ran them all again on 592d717, on both revisions, and passed. The first nine
take the faults of record changes and held packets in turn (lost changes, lost mark
clears, the uncounted INIT-ACK, the sweep race, a packet behind a COOKIE-ECHO, the
held-record query, a SACK of a record with held packets, the order of held packets,
the early verdict), and the rest the wrong rows, replies, keys and register port:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - test
     - before
     - after
     - first error before
   * - ``commit_burst``
     - FAIL (3 errors)
     - PASS
     - cycle 2638: Record pipeline, COOKIE-ACK on ECHOED makes the record OPEN. Input: twelve ECHOED records, ...
   * - ``touch_burst``
     - FAIL (1 errors)
     - PASS
     - cycle 68947: Registers (sweep), a packet that hits a marked OPEN record clears the mark. Input: TICK_SHIFT ...
   * - ``initack_burst``
     - FAIL (10 errors)
     - PASS
     - cycle 39777: record 36: 1 packets after its server INIT-ACK, expected its COOKIE-ECHO and its held packet
   * - ``sweep_race``
     - FAIL (5 errors)
     - PASS
     - cycle 82290: server DATA half a tick later: expected packets missing
   * - ``echo_shadow``
     - FAIL (7 errors)
     - PASS
     - cycle 761: Order and timing at egress, forwarded packets leave in arrival order. Input: client COOKIE-ECHO ...
   * - ``held_query``
     - FAIL (5 errors)
     - PASS
     - cycle 844: client, tag misses: dropped, unknown_tag. Input: PENDING record 0 holding a packet, a client ...
   * - ``held_sack``
     - FAIL (4 errors)
     - PASS
     - cycle 1344: client, ECHOED, SACK of a record with held packets: forward with the cumulative TSN shifted. ...
   * - ``held_order``
     - FAIL (3 errors)
     - PASS
     - cycle 1680: held packet of the second record: expected packets missing
   * - ``early_verdict``
     - FAIL (3 errors)
     - PASS
     - cycle 2991: bundled copy after the hold id came round: expected packets missing
   * - ``zero_tag_cookie_echo``
     - FAIL (4 errors)
     - PASS
     - cycle 2854: rule: client tag 0 is dropped as unknown_tag ahead of the COOKIE-ECHO row; input tag 0, ...
   * - ``zero_tag_shutdown_ack``
     - FAIL (2 errors)
     - PASS
     - cycle 1417: rule: server tag 0 is dropped as unknown_tag ahead of the SHUTDOWN-ACK row; input server ...
   * - ``server_abort_after_chunk``
     - FAIL (4 errors)
     - PASS
     - cycle 2196: rule: server, PENDING, holds ABORT forwards and frees the record; input ERROR then ABORT ...
   * - ``init_zero_fields``
     - FAIL (6 errors)
     - PASS
     - cycle 1717: rule: an INIT with initiate tag 0 is malformed; input client INIT with initiate tag 0; got ...
   * - ``failed_echo_counted_once``
     - FAIL (6 errors)
     - PASS
     - cycle 3084: rule: a failed cookie's held copy is discarded and only the cookie's cause counts; input ...
   * - ``generated_share``
     - FAIL (4 errors)
     - PASS
     - cycle 2316: rule: generated space is taken per request, 96 words; input m_axis_tready low, 20 server ...
   * - ``shutdown_against_cookie_ack``
     - FAIL (2 errors)
     - PASS
     - cycle 3781: rule: a SHUTDOWN-ACK is refused only for the rate limit or no space; input retransmitted ...
   * - ``key_past_check``
     - FAIL (2 errors)
     - PASS
     - cycle 12454: rule: a COOKIE-ECHO past its key check is verified with that key; input valid COOKIE-ECHO ...
   * - ``read_data_zero``
     - FAIL (4 errors)
     - PASS
     - cycle 133: rule: cfg_rdata is zero without cfg_ack; input read of ID, then the port idle; got 4b534350 1 ...
   * - ``writes_without_change``
     - FAIL (5 errors)
     - PASS
     - cycle 573: register 00d answered after 5 cycles
   * - ``status_bit4``
     - FAIL (2 errors)
     - PASS
     - cycle 304: rule: STATUS bit 4 is set by a counter access answered without clk, and reading STATUS leaves ...
   * - ``status_bit5``
     - FAIL (3 errors)
     - PASS
     - cycle 454: rule: STATUS bit 5 shows a configuration copy waiting or in flight; input LIFETIME written, ...

Two tests were added for mutants that survived the first sign-off function run of the
repaired RTL (``echo_behind_lookups`` for an echo change against its bank's lookups,
``taken_hint`` for the allocator past a taken hint); both pass, and each was seen to
fail on a copy of the RTL with its mutation made by hand.

The bench's build took over 20 minutes with all directed tests inlined into its main
process, so each include file runs in a process of its own (about 6 minutes on the
busy machine). The sign-off command takes at most 12 bench runs, so the two groups run
after the register test (``+test=regs +repairs``).

Layout
------

The repairs add about 8% cells (synthesis: 85,437 before, 91,953 after). Global
routing then ended with gcell edges a track over capacity, which stops the flow:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - trial (A and B built side by side, stopped at the end of global routing)
     - edges A
     - edges B
   * - flow of release 1.2
     - 3
     - 5
   * - placement density 0.60
     - 5
     - 5
   * - guide over the pocket under the descriptor ring at 50%
     - 5
     - 1
   * - pocket guide and the band under the hold and egress macros at 21.6 um
     - 1
     - 1
   * - as above, band at 40%
     - 2
     - 4
   * - as above, pocket at 60%
     - 5
     - 2
   * - pocket guide, 21.6 um band, M2 and M4 reserve 20%
     - 0
     - 0
   * - the same on the final RTL (query by full tag added)
     - 2
     - 0
   * - and A's egress pin channels held to 40% like B's
     - 0
     - 0

The crowded edges lay along the corridor in which the hold macros' 256 read-data nets
run east to the hold unit's output registers under the egress macros, and in the pocket
under the descriptor ring, which macros close on three sides; cells there reached 70%
to 90% of the area. Every edge was one track over the adjusted capacity with free
tracks left. The guides took the excess off the pocket, and the last track came from
the reserve: 20% on M2 and M4 in place of the platform's 25%, after which detailed
routing finished without a violation on both revisions in every trial that reached
it. On the final RTL A's overflow moved to the top of its first egress pin channel,
where B has held its channels to 40% since run 12, and the same guide cleared it.

The layouts were then built from a clean checkout of commit 592d717 with an empty build
folder, ``make final REVISION=a`` and ``b`` side by side on four threads each (18:51
to 18:58 UTC). A first build from commit 93f5b68 (18:40) had ended as the table's
second last row.

.. code-block:: text

   A: global route clean-up: session 1 leaves 0 gcell edge(s) over capacity
      [INFO DRT-0199]   Number of violations = 0.
      scan_en tree: 27696 pins, worst slew 222.4 ps at rebuffer3394/A, limit 320.0 ps, 0 over the limit
   B: global route clean-up: session 1 leaves 0 gcell edge(s) over capacity
      [INFO DRT-0199]   Number of violations = 0.
      scan_en tree: 27658 pins, worst slew 223.5 ps at rebuffer4123/A, limit 320.0 ps, 0 over the limit

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (flow's own, after the route ECO round)
     - A
     - B
   * - worst setup / hold slack
     - +35.9 / +15.9 ps
     - +26.3 / +15.0 ps
   * - ``scan_en`` in shift, extracted wires: setup at SS / hold at FF
     - +3,862 / +24.6 ps
     - +3,894 / +24.0 ps
   * - ``scan_en`` insertion delay
     - 63 to 1,415 ps
     - 60 to 1,376 ps
   * - chains ending on a synchronizer stage (16 stages in the chains)
     - 0
     - 0
   * - standard-cell area, final (run 18)
     - 18,681 um2 (17,356)
     - 18,853 um2 (17,399)
   * - utilization at the start / final (run 18)
     - 56.7% / 64.1% (52.7% / 59.6%)
     - 61.3% / 69.9% (56.9% / 64.5%)
   * - final DEF, SHA-256
     - e18d6160ea47920c...
     - 831d18d68636d844...

The starting utilization misses the requirements' 52% and 56%: the outline is fixed
since release 1.2 and the repairs added 8% cells (85,437 to 91,953 synthesized,
27,655 um2 of area against 26,562). ``make checks`` lists both as misses
(``UTIL_MISSES``, commit 6df6158), and with the list empty the target fails on A as it
must. The clock tree's hold repair inserted 8,815 buffers on A and its ``scan_en``
pass 46 more. Placement's equivalence with the RTL (``make equivalence REVISION=a`` on
the build of 93f5b68) ended EQUIVALENT.


Sign-off
--------

From the same checkout, ``make signoff-a SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` (18:59
to 19:58 UTC) and then ``make signoff-b`` the same way (19:58 to 20:55 UTC). ``make checks`` ran
beside A's sign-off (19:05 to 19:08, with the listed misses of commit 6df6158), and
``make handoff`` for each revision after it (19:10 to 19:15).

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kuskokwim_scp_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   A: slack setup/func/SS  0.044141 ns, u_assoc.u_commit.packet_head_q[0]$_DFFE_PP_/QN to u_assoc.u_commit.echo_q[3][67]$_DFFE_PP_/D
      slack hold/func/FF   0.015619 ns, u_egress.pend_data_q[122]$_DFFE_PP_/QN to u_egress.mem_wdata_q[1][118]$_DFFE_PP_/SI
      drop/VDD 1.5644 %, drop/VSS 1.1994 % (at most 2)
      electrical slew/func/SS 0 pins over; worst hold33399/Y 0.314 ns (at most 0.32)
      coverage lines 97.63 %, branches 96.458 % (at least 90)
      mutants all 26 of 30 (at least 85 %), control 19 of 20 (at least 70 %)
      gatesim 24 of 24 items passed, 3507 s
   B: slack setup/func/SS  0.034258 ns, u_hold.u_crc.state_q[19]$_DFFE_PP_/QN to u_hold.u_crc.out_crc[6]$_DFFE_PP_/D
      slack hold/func/FF   0.014638 ns, u_egress.mem_wdata_q[0][171]$_DFFE_PP_/QN to u_egress.mem_wdata_q[0][104]$_DFFE_PP_/SI
      drop/VDD 1.584 %, drop/VSS 1.229 % (at most 2)
      mutants all 26 of 30, control 19 of 20; gatesim 24 of 24 items passed, 3387 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A (run 18)
     - B (run 18)
   * - setup slack at SS
     - +44.1 ps (+49.4)
     - +34.3 ps (+62.2)
   * - hold slack at FF
     - +15.6 ps (+15.0)
     - +14.6 ps (+15.6)
   * - static drop VDD / VSS
     - 1.56% / 1.20% (1.56% / 1.19%)
     - 1.58% / 1.23% (1.58% / 1.23%)
   * - workload power
     - 137.3 mW (135.4)
     - 137.6 mW (135.6)
   * - synthesized cells / registers
     - 91,933 / 23,268 (85,765 / 21,557)
     - same netlist
   * - wire length
     - 979,755 um
     - 966,775 um

The sign-off command's gate-level simulation took 3,507 s on A: the bench's twelve runs
on the synthesized and the final netlist, from three random starts and all ones, and
the run with the directed tests alone took 874 s on the final netlist.

``make checks`` passed: four-state reset check, scan flush of 16 chains on both
revisions, no chain ending on a synchronizer stage (16 stages in the chains), SLVT
9.9% and 9.5%, utilization as listed misses (56.7% and 61.3%), clock reports, 72.0%
and 72.1% of the clk registers behind clock gates, pins (no difference between the
revisions, no north pin). The hand-off views read back 23 of 23 on each revision, and
the integration notes' tables were written again from this run's layouts
(``make integration-tables LAYOUT_RUN=23``).


Not done or open
----------------

- No release run: release 1.3 needs ``make signoff SIGNOFF_FLAGS=--release`` from a
  clean checkout, which was not made.
- The starting utilization misses the requirements' 52% and 56% (listed misses).
- ``scan_en`` is timed by the flow only, not by the sign-off command (README, Known
  gaps).
- Five mutants survived the sign-off command's draw on each revision: 6 (a clock gate's clock
  inverted in the commit unit's port buffers), 13 (an extra macro read on a free bank,
  a kind seen since run 07), 19 (the walker's jump condition, seen since run 07), 20
  (the reply builder's order between a COOKIE-ACK and a SHUTDOWN-COMPLETE, which the
  interface leaves free among generated packets) and 95 (the commit unit's bank
  compare stuck at 1). For 95 the test ``echo_behind_lookups`` failed on a copy of the
  RTL with the mutation made by hand, but the command's mutant survived it; the
  difference was not found. Mutant 109 (the allocator's lost hint), which survived the
  first function run, is caught by ``taken_hint``.
- Not covered by a directed test: the one-beat variant of 1d's idle pass, 2a's
  SHUTDOWN and SHUTDOWN-COMPLETE and its retransmitted and expired triggers, 2b with
  the held share full, 2c's SHUTDOWN and DATA+SACK. The sweep tests rest on the pass
  starting 4 cycles after a tick, measured once; ``held_sack`` holds
  ``m_axis_tready`` low by force.
- The Murphi pipeline model was not brought up to the new commit unit and sweep, and
  ``make model`` was not run.
- CI (``.ci/run``) was not run on this commit before the record.

