Run 25: the discard walk beside the read jobs, laid out on both revisions
=========================================================================

Simulation of the RTL of run 24 showed that a discarded held packet delays every
generated reply past its answer time. The hold buffer gave a dropped or discarded
packet's words back as a job of its read sequencer, one word a cycle, and a generated
packet's read job started only once that job had ended, so a SHUTDOWN-COMPLETE or an
INIT-ACK asked for while a long packet was walked waited for up to as many cycles as
the packet had words. This run moves the walk beside the read jobs, tests it, and lays
both revisions out anew from one commit. The first layout of the repaired RTL left
global routing over capacity on both revisions, and two changes to the flow's global
routing followed.

Repair and its test
-------------------

The walk has a word pointer, a beat count and a busy flag of its own (commit c5b945a).
It reads only the link table and the word map, so the read sequencer no longer has a
drop job, and generated and held reads start as if the port were idle. A new drop can
start in the cycle in which the previous walk gives back its last word. Words still go
back through the same map, so a word walked in one cycle can take a held beat from the
second cycle after, as the interface (Hold buffer shares) states.

The test ``discard_reply_time`` (records group, commit c3ebb87) sends a 120-beat
client COOKIE-ECHO with one MAC bit flipped and 3,776 bytes of DATA bundled, which is
held and then discarded, and g idle cycles after it a one-beat server SHUTDOWN-ACK
whose tag misses (g = 10 to 180 in steps of 5) or a client INIT (g = 0 to 150 in steps
of 10), each case from a drained slice.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - series
     - RTL of 8df3978 (before)
     - RTL of c5b945a (after)
   * - SHUTDOWN-ACK to SHUTDOWN-COMPLETE (bound 17)
     - FAIL: 132 cycles at g = 30, down to 22 at g = 140; 16 at g = 10 to 25 and
       from 150, 17 at 145
     - PASS: 16 cycles at every g
   * - INIT to INIT-ACK (bound 44)
     - FAIL: 162 cycles at g = 0, down to 52 at g = 110; 43 from 120
     - PASS: 43 cycles at every g

On the RTL of c5b945a the ``records`` and ``ports`` groups and every other bench case
passed, and the sign-off command's function checks (``make ci-function``, commit
c3ebb87) passed with the mutants of run 24: 26 of 30 and, of the control mutants,
18 of 20, the same six survivors.

First layout: global routing over capacity
------------------------------------------

A clean checkout of c5b945a was built with ``make final REVISION=a`` and ``b`` side by
side on four threads each (02:11 to 02:20 UTC). Synthesis gave 96,843 cells and 25,381
registers against run 24's 98,352 and 25,363: the walk adds 18 registers, and the
synthesis tool put 617 more register bits behind clock gates (19,277 against 18,660),
with no enable left late where it had 600 bits. The placement changed throughout, and
both revisions stopped in global routing, whose clean-up sessions left edges over
capacity after ten sessions:

.. code-block:: text

   A: global route clean-up: 1 gcell edge(s) still over capacity after ten sessions
      Horizontal congestion, capacity:14 usage:15, (150.48, 61.56) - (151.05, 62.13)
   B: first route: Total 4851847 1689688 34.83%  1 / 3 / 17
      global route clean-up: 12 gcell edge(s) still over capacity after ten sessions
      Vertical congestion, capacity:27 usage:29, (60.99, 127.11) - (61.56, 127.68)
      Vertical congestion, capacity:16 usage:18, (67.26, 127.11) - (67.83, 127.68)
      Horizontal congestion, capacity:11 usage:11, (99.18, 51.30) - (99.75, 51.87)

On B, ten of the twelve edges are vertical and stand in the table's second pin
channel (x 60.3 to 74.4 um) beside the stacked macros of its middle row, where only
the channel's own vertical tracks are free below M5. Their nets are the lookup check's
read data registers and the hold buffers that repair put on the macros' inputs. The
cells fill the channel to 32 to 37% of its area, under the 40% guide, so the channel's
wires and not its cells are what is short. The other two, and A's one, are horizontal
edges in the logic below the macro row. The one at x 99.2 um, which the trials below
kept, stands in rows packed full with the rewrite lanes' AO32, AO332 and FAx1 cells,
whose pins leave no track free in the gcell; every incremental session kept it.

Trials of global routing alone on the clock-tree databases (same adjustments as the
flow, 30 congestion iterations):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - trial
     - A, first route
     - B, first route
   * - flow's settings
     - 0 edges
     - 6 edges
   * - 20% reserve on M3 and M5
     - 0
     - 1 (horizontal)
   * - 20% reserve on M3, M5 and M7
     - 0
     - 3
   * - table channel guide at 30% instead of 40% (new placement)
     - 0
     - 1
   * - 20% on M3 and M5, then cells near the edges left padded by 2 sites and legalized
       (three rounds)
     - not run
     - 1, then 1, then 0

The trial script routes the clock-tree database without the flow's other settings
of that step, so its first route differs from the flow's (A 0 and B 6 edges against 1
and 17), and the trials were judged against each other. The whole route stage with
the M3 and M5 reserve (on copies of the clean build) ended
A clean after one session and left B with two horizontal edges at x 99.2 um in the
rewrite lanes. The flow's clean-up now pads the cells within two gcells of each edge
that a session leaves by two sites on each side and legalizes them inside the next
incremental session, and reserves 20% of M3 and M5 (commit 5b8bdaa). The flow's own
bad input (most of M2 and M3 held back) still stops after ten sessions, with 15,436
edges left, in 3 minutes.

Layout
------

A clean checkout of 5b8bdaa was built with an empty build folder, ``make final
REVISION=a`` (02:45 to 02:57 UTC) and ``b`` (02:50 to 03:02), four threads each. Both
final DEFs are byte for byte those of the trial builds.

.. code-block:: text

   A: first route: Total 5217263 1697438 32.54%  0 / 0 / 0
      global route clean-up: session 1 leaves 0 gcell edge(s) over capacity
      [INFO DRT-0199]   Number of violations = 0.
      scan_en tree: 30218 pins, worst slew 219.3 ps at u_egress.skid_echo_q$_DFFE_PP_/SE, limit 320.0 ps, 0 over the limit
      insertion delay 64.9 to 1267.5 ps over 27982 scan-enable pins
   B: first route: Total 4885689 1692151 34.63%  2 / 0 / 4
      global route clean-up: session 1 leaves 2 gcell edge(s) over capacity
      global route clean-up: session 2 pads 97 cells near 2 edge(s)
      global route clean-up: session 2 leaves 0 gcell edge(s) over capacity
      [INFO DRT-0199]   Number of violations = 0.
      scan_en tree: 30120 pins, worst slew 220.9 ps at u_assoc.u_commit.packet_q[4][16]$_DFFE_PP_/SE, limit 320.0 ps, 0 over the limit
      insertion delay 68.9 to 1311.5 ps over 27980 scan-enable pins

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (flow's own, after the route ECO round)
     - A (run 24)
     - B (run 24)
   * - worst setup / hold slack
     - +37.9 / +15.6 ps (+40.1 / +15.2)
     - +31.8 / +15.1 ps (+35.3 / +15.1)
   * - ``scan_en`` in shift, extracted wires: setup at SS / hold at FF
     - +3,953 / +26.9 ps (+3,701 / +26.4)
     - +3,998 / +29.9 ps (+3,915 / +21.8)
   * - utilization at the start / final
     - 60.6% / 68.7% (60.8% / 68.7%)
     - 65.5% / 74.3% (65.7% / 74.2%)
   * - final DEF, SHA-256
     - 656c081325f03c86...
     - 03b6fec05c06cf95...

Sign-off
--------

The first sign-off of A, from the same checkout (02:57 to 04:07 UTC, ``--record``),
failed one check:

.. code-block:: text

   FAIL  gatesim      21 of 24 items passed, 4151 s
         fail final/test=regs,repairs: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   SIGNOFF FAIL kuskokwim_scp_a (not signed off): 27 passed; failed: gatesim

The run ``+test=regs +repairs`` runs every directed test after the register test:
609,000 cycles with ``discard_reply_time``, where run 24's took 580,000 cycles and
1,052 to 1,066 s on the final netlist, close to the command's 20 minutes. The same
run passed on the synthesized netlist. B's sign-off, which had started behind it, was
stopped. The bench now shares the groups over four of its twelve runs with
``+more=NAME`` (commit efcddf2), so that its longest run is ``+test=attack
+more=sweep_race`` at 295,000 cycles, and each directed test is called from one place,
which took the bench's build from 580 to 730 s down to 236 s. All twelve runs passed
on the RTL.

From a checkout moved to commit a783d81 on the same build (the layout's inputs
unchanged, so ``make final`` redid nothing), ``make signoff-a SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` (04:34 to 05:44 UTC) and then ``make signoff-b`` the same way
(05:44 to 06:53 UTC). ``make handoff`` for each revision and ``make checks`` ran on the
build of 5b8bdaa beside the first sign-off of A.

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kuskokwim_scp_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   A: setup/func/SS : 0.044858 ns (at least 0), u_hold.sel_q[2]$_DFFE_PP_/QN to u_assoc.u_commit.echo_q[1][70]$_DFFE_PP_/D
      hold/func/FF : 0.013289 ns (at least 0), u_egress.ring_wdata_q[20]$_DFFE_PP_/QN to u_egress.g_ring[1].u_sram.u_macro/wd_in[20]
      drop/VDD : 1.5659 % (at most 2), drop/VSS : 1.2021 % (at most 2)
      all : 86.667 % (at least 85), 26 of 30 caught; control : 90 % (at least 70), 18 of 20 caught
      lines : 97.668 % (at least 90); branches : 96.599 % (at least 90)
      gatesim 24 of 24 items passed, 3988 s; longest run test=attack,more=sweep_race, 634 to 669 s
   B: setup/func/SS : 0.040558 ns (at least 0), u_assoc.u_commit.packet_head_q[0]$_DFFE_PP_/QN to u_assoc.u_commit.echo_q[3][27]$_DFFE_PP_/D
      hold/func/FF : 0.014055 ns (at least 0), u_egress.mem_wdata_q[1][55]$_DFFE_PP_/QN to u_egress.mem_wdata_q[1][182]$_DFFE_PP_/SI
      drop/VDD : 1.5879 % (at most 2), drop/VSS : 1.2306 % (at most 2)
      all : 86.667 % (at least 85), 26 of 30 caught; control : 90 % (at least 70), 18 of 20 caught
      lines : 97.668 % (at least 90); branches : 96.599 % (at least 90)
      gatesim 24 of 24 items passed, 3924 s; longest run test=attack,more=sweep_race, 660 to 671 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A (run 24)
     - B (run 24)
   * - setup slack at SS
     - +44.9 ps (+46.1)
     - +40.6 ps (+42.3)
   * - hold slack at FF
     - +13.3 ps (+13.5)
     - +14.1 ps (+13.9)
   * - static drop VDD / VSS
     - 1.57% / 1.20% (1.57% / 1.20%)
     - 1.59% / 1.23% (1.59% / 1.23%)
   * - workload power
     - 137.8 mW (138.7)
     - 137.8 mW (138.9)
   * - synthesized cells / registers
     - 96,823 / 25,381 (98,332 / 25,363)
     - same netlist
   * - standard-cell area, final
     - 20,035 um2 (20,044)
     - 20,062 um2 (20,023)
   * - wire length
     - 984,773 um (993,544)
     - 981,382 um (982,773)

The worst setup path of A now starts at the hold buffer's selected descriptor and ends
in the commit unit's echo queue, with 44.9 ps to spare; run 24's started at the
packet queue's head.

``make checks`` (commit 5b8bdaa, on this build) ended CHECKS OPEN: the four-state
reset check, scan flush of 16 chains on both revisions (25,491 and 25,489 registers),
no chain ending on a synchronizer stage (16 stages in the chains), SLVT 9.8% and
9.2%, clock reports, 75.9% of the clk registers behind clock gates on both and the
pins (no difference between the revisions, no north pin) passed, and the starting
utilization failed on both (60.6% and 65.5%), as listed in ``signoff/pending``. The
hand-off views read back 23 of 23 on each revision, and the integration notes'
tables were written again from this run's layouts (``make integration-tables
LAYOUT_RUN=25``).

``.ci/run`` with an empty HOME on a clean checkout of commit 346adf4 passed in 554 s
(07:08 to 07:17 UTC). A first try at 06:54 stopped when the machine's disk filled
with earlier builds, which were then removed.

Not done or open
----------------

- The design is not signed off: the starting utilization misses the requirements' 52%
  and 56% (rows ``check-util-a`` and ``check-util-b`` in ``signoff/pending``).
- No release run: the layouts of this run are in no release.
- The padding step of global routing moves cells after the last timing repair before
  routing (up to about 1 um on B's 97 cells). The route ECO round and the sign-off
  command time the result; no timing was compared with and without it.
- ``scan_en`` is timed by the flow only, not by the sign-off command (README, Known
  gaps).
- Mutants 6, 13, 19, 20, 96 and 103 survive as in run 24.
- The table's unit bench (``make units``) stops on the commit unit's echo queue
  assertion, as in run 24. The Murphi pipeline model was not brought up to date, and
  ``make model`` was not run.
