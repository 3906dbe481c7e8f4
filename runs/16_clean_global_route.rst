Run 16: port buffers held, and a global route that ends clean
==============================================================

Run 15 showed that guides in revision B's egress pin channels cleared most of its
global-routing overflow, but that its layout lost the buffer of ``m_axis_tready`` to
timing repair, so the guide was taken back. This run first keeps every port buffer
out of repair's reach, then finds why a few gcell edges stay over capacity at the end
of global routing, and ends with a whole sign-off of both revisions from one commit.

Port buffers held against repair
--------------------------------

``flow/port_buffers.tcl`` runs at the end of design repair after placement (commit
8f8b059). For every signal port but ``clk``, ``cfg_clk`` and ``scan_en`` it finds the
one buffer (or inverter, where the timing-driven placer has already split a buffer into
a pair) that the port meets, marks it dont-touch in the database, and stops the flow
on a port that meets anything else. The clocks' first cells are the tree's, and
``scan_en`` is a constant under case analysis in both modes, which port buffering
skips (see the README's known gaps).

- On the new builds it holds 727 buffers on each revision.
- Run on run 15's final database of B (the layout that failed ``port_buffers``), it
  stopped: ``port buffers: 1 signal port(s) without one buffer or inverter of their
  own: m_axis_tready``.
- A first form that took buffers alone stopped A's build on ``cfg_addr[5]`` and
  ``cfg_wdata[2]``, whose buffers the timing-driven placer had already turned into
  inverter pairs; the sign-off command counts an inverter as a port's buffer (run 14's
  A passes with inverters on such ports), so the step does too.

Holding the buffers changed both layouts from the start of timing repair on.

Where the overflow came from
----------------------------

Each revision was rebuilt from its synthesized netlist in a trial build folder, four
threads each, side by side (about 5.5 minutes from the floorplan, 2.5 from routing).
Gcell edges over capacity, from the router's log, in the order of the step: first
route, after design repair, after timing repair, after power recovery, then the
clean-up sessions below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - build
     - A
     - B
   * - run 12 / 14 (``v1.0``)
     - 0, 0, 0, 0
     - 2, 6, 5, 2
   * - port buffers held, and on B its egress guide (commits 8f8b059 and 75acd14
       without the clean-up)
     - 0, 0, 1, 1
     - 0, 0, 5, 3
   * - the same, one whole new global route of the repaired netlist at the end
     - end 0
     - end 3 (M4 1, M6 2)
   * - the same, clean-up sessions (commit 13a9a83)
     - sessions 1, 1, 1, 1, 0
     - sessions 2, 1, 0
   * - port buffers held, clean-up sessions, no egress guide for B
     -
     - 3, 6, 2, 2; ten sessions at 2

With the port buffers held (and B's egress guide), the first route of both revisions
ends with no overflow.
What is left comes from the repairs at global routing (on B: 183 buffers, 22,978
resized cells and 3,354 hold buffers), whose incremental updates reroute only the nets
they touched, the last of them in up to three rounds, and leave single tracks over the
adjusted capacity. Each incremental session without edits reroutes the nets around
what is left; a whole new route of the repaired netlist did worse on B. Without the
egress guide the sessions did not move B: one of its two edges stayed at (197.8,
153.9) um, in the first egress pin channel, where run 15 had found the cells at 73 to
81%. So both fixes are kept: B's egress guide (the cause in that channel) and the
clean-up sessions (the few edges that the repairs leave elsewhere).

The sessions stop once the router stores no congestion marker for a session, ten at
most. A last session prints the router's table by layer, and on both revisions it
reads no congestion on any layer. B's tables by layer, against run 14's:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - layer, gcell edges over (H / total)
     - B, run 14, first route
     - B, run 16, first route
     - B, run 16, end of step
   * - M2
     - 1 / 2
     - 0 / 0
     - 0 / 0
   * - M3 to M7
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - total
     - 1 / 2
     - 0 / 0
     - 0 / 0

A's tables read 0 on every layer at its first route and at the end of the step, as in
run 14.

Sign-off of both revisions
--------------------------

Commit 75acd14 was checked out clean into a new folder with an empty build folder, and
``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran from 05:45:27 to 07:30:42 UTC (105 minutes; the CI parts of A and B ran beside A's
sign-off for about 40 minutes of it). Both final DEFs were byte for byte those of the
trial builds (SHA-256 ``7f844d01…`` for A, ``26a32c69…`` for B).

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kuskokwim_scp_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared   (each revision)
   A: PASS  electrical   13 of 13 items passed      B: the same
   A: PASS  drop/VDD 1.5569 % (at most 2)    drop/VSS 1.2051 % (at most 2)
   B: PASS  drop/VDD 1.5727 % (at most 2)    drop/VSS 1.8387 % (at most 2), 12.9 mV at rebuffer12732 (133.38, 139.86)

From ``build/signoff/NAME/report.json``, against run 12 (the layouts of ``v1.0``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - revision A, run 16 (run 12)
     - revision B, run 16 (run 12)
   * - setup slack, clk at SS
     - +52.9 ps (+54.8)
     - +55.0 ps (+57.6)
   * - hold slack, worst corner
     - +14.9 ps (+13.8)
     - +13.9 ps (+14.0)
   * - static drop VDD / VSS
     - 1.56% / 1.21% (1.56% / 1.21%)
     - 1.57% / 1.84% (1.57% / 1.24%)
   * - workload power
     - 135.2 mW (134.9)
     - 135.3 mW (135.3)
   * - standard-cell area, placed cells
     - 17,229 um2, 111,763 (17,113, 109,772)
     - 17,298 um2, 112,212 (17,203, 111,125)
   * - wire length
     - 938,182 um (931,353)
     - 932,687 um (934,366)
   * - global routing, edges over capacity at the end
     - 0 (0)
     - 0 (2)
   * - router and DRC violations
     - 0, 0
     - 0, 0

Against run 12, cell area rose by 0.7% (A) and 0.6% (B) and setup slack fell by 1.9
and 2.6 ps; the three changes of this run were not measured apart. B's VSS drop rose
from 1.24% to 1.84%, at a cell just under the descriptor ring's first macro (133.4,
139.9 um). It stays within the 2% limit, but with the least margin of any rail; why
that cell draws so much more drop than run 12's worst was not looked into.

Own checks and hand-off views
-----------------------------

``make checks`` ran inside the same make run after B's verdict and passed: the
four-state reset check, the scan flush of both revisions (16 chains, 21,447
registers), SLVT 9.1% (A) and 6.0% (B) of cells, starting utilization 52.3% and 56.5%
(59.1% and 64.1% after routing), the clock reports, the gated share (76.0% of ``clk``
registers, 76.4% of all) and the pin comparison (0 differences, no north pins). The
flow's scan-enable reports read a worst slew of 222.4 ps (A) and 221.6 ps (B) against
320 ps.

``make handoff REVISION=a`` (during B's sign-off, 139 s) and ``REVISION=b`` (after it,
107 s) built both hand-off views from the run's build, and each read back 23 of 23.
``make integration-tables LAYOUT_RUN=16`` then wrote the integration notes' tables
from that build (run twice, the second time after B's readback had ended; the same
output), and ``make picture`` the two layout pictures.

Before the sign-off run, on the trial builds of the same commit: ``make ci-a`` and
``make ci-b`` passed (placement, equivalence, the early sign-off of each placed DEF and
the floorplan checks with their bad inputs), and a sign-off of ``slack``,
``electrical`` and ``routing`` alone passed on both revisions (its ``clocks`` check
was stopped unfinished, to leave memory to the whole run).

Outcome
-------

Both revisions are signed off from one commit with no global-routing overflow left,
and the pending row ``route_overflow`` is removed; the pending list is now empty.
The release run of these layouts followed as run 17 (``v1.1``). The
clean-up sessions are a bounded loop: a future layout change that leaves more than
ten sessions' worth of overflow logs what is left and does not stop the flow, so the
run record of each layout change reads that line of the global-routing log.
