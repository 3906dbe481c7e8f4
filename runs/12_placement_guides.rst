Placement guides at the macro row, and sign-off of both revisions
=================================================================

Run 11 signed both revisions off, but global routing still ended its first pass with
7 (A) and 15 (B) overflowing tracks, and the whole global route step, after its
repairs, with 21 (A) and 12 (B) gcell edges one track over capacity in its last
congestion report. We read where they lay on run 11's own databases, tried six
changes from the floorplan to the end of global routing, kept the one that removed
most, and signed both revisions off again from a clean checkout (commit 1006fbb).

Where the overflow lay
----------------------

Run 11's congestion reports (``congestion.rpt`` after the first pass and
``congestion_post_recover_power.rpt`` at the end of the step) place nearly every
entry in three kinds of place:

- The association table's second pin channel (x 59 to 68 um), vertical, after the
  repairs. The placer had put the read multiplexers of all six banks there: 2,539
  cells against 1,320 in the first channel, with 370 hold buffers on the macros'
  write-data pins. The first pair's read data therefore crossed the second pair's
  west macro, over which only M6 is free for horizontal wires, and the entries over
  that macro (x 48 to 50 um) lie in the gaps between stacked macros, where M2 and M4
  are free too.
- Just below the hold and egress macros, horizontal on M2 and M4: a column at
  x = 201.8 um (A, y 79 to 86 um; B, y 69 to 77 um), 3 um east of the first egress
  channel, where 73 egress output multiplexers and 33 registers stood in a 3 x 14 um
  box, and the corner below the hold pair's east macro (x 129 to 132 um), round which
  the wires of the cells under the descriptor ring run west.
- Single entries elsewhere.

Trials
------

Each trial ran ``make cts`` and the flow's global route step on run 11's synthesized
netlists (four threads, one revision beside the other) in a build folder of its own.
Entries are gcell edges over capacity in the first pass and at the end of the step.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - trial
     - A
     - B
   * - run 11 (clean builds of aa93060)
     - 7 / 21
     - 12 / 12
   * - 1. the row's spare width to the table's second channel (8 to 14.078 um), and a band of 10.8 um under the hold and egress macros at most 50% cells in global placement
     - 5 / 3
     - 0 / 3
   * - 2. as 1, stacked macros 0.96 um apart instead of 0.48
     - 4 / 4
     - 3 / 5
   * - 3. as 1, hold repair free to use the kit's HB delay cells
     - - / 1
     - 1 / 27
   * - 4. as 1, both table channels at most 40% cells
     - 0 / 0
     - 2 / 2
   * - 5. as 4, table channels 30%, the other four channels 40%, band 40%
     - 2 / 2
     - 2 / 2
   * - 6. as 5, global placement aiming routes at 90% of capacity
     - 2 / 1
     - 3 / 2

- Trial 1 removed the overflow under the tall macros; what was left lay in the table's
  second channel and over the macro west of it.
- Trial 2 moved the same entries to the wider gaps.
- Trial 3 cut hold buffers by 22% after the clock tree (8,811 to 6,869 on A) but left
  the channel as full; its first-pass figure for A was not read, since the trial left
  the report of the one before it in place.
- Trial 4 moved the read multiplexers below the table (cells in the second channel
  31% of its area on B, against 58% on A in trial 1), and its worst setup slack at
  global routing was +44.4 ps (A) and +46.7 ps (B), against +39.9 and +24.9 in run 11.
- Trials 5 and 6 only moved the last one or two entries.
- Five more incremental rounds of the router after the step (on trials 1 and 5) left
  the count as it was, or cut B's from 3 to 1. Raising the router's rounds in the
  first pass from 30 to 100 gave the same result.
- A region adjustment of M6 over the macros, meant to lift the reserve there, cut the
  capacity instead (1,647 entries on A) and was dropped at once.

Trial 4 is commit 1006fbb: ``flow/macros.tcl`` lays the guides and
``flow/detail_place_pre.tcl`` removes them before detailed placement, since the
detailed placer reads any blockage as hard and refused the taps under the band.
Trials 3, 5 and 6 were not kept, since none removed more than trial 4 and each changed
more of the layout.

What is left
------------

The last entries move with every change of the placement, one track over capacity on
one or two gcell edges, in the table's channel, over the macro west of it, or at the
south edge's pins. They stay in the pending row ``route_overflow`` with the figures of
the sign-off builds below.

Sign-off of both revisions
--------------------------

Commit 1006fbb was checked out clean into a new folder with an empty build folder.
``make final`` built each revision (12 minutes each, side by side), and the sign-off
command ran whole on each with ``--record`` at five jobs. A's first start was killed
by the machine's memory limit while an earlier sign-off run was still finishing beside
the two, and was started again on the same build; its figures are those of the second
start. ``make checks`` then passed on both layouts.

The layouts equal those of trial 4 to the figure (global routing's resources and
demand in its final report are the same), so the flow gave the same result from a
clean folder as from the trial's.

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kuskokwim_scp_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   A: PASS  drop/VDD 1.557 % (at most 2)    drop/VSS 1.2053 % (at most 2)
   B: PASS  drop/VDD 1.5721 % (at most 2)   drop/VSS 1.2389 % (at most 2)

.. list-table:: Run 12 against run 11
   :header-rows: 1

   * - figure
     - A, 11
     - A, 12
     - B, 11
     - B, 12
   * - global routing, first pass (tracks)
     - 7
     - 0
     - 15
     - 2
   * - global routing, end of the step (gcell edges)
     - 21
     - 0
     - 12
     - 2
   * - detailed routing violations
     - 0
     - 0
     - 0
     - 0
   * - setup slack at SS (ps)
     - +57.8
     - +54.8
     - +44.0
     - +57.6
   * - hold slack, worst corner (ps)
     - +15.1
     - +13.8
     - +13.9
     - +14.0
   * - static drop, VDD / VSS
     - 1.56% / 1.24%
     - 1.56% / 1.21%
     - 1.58% / 1.27%
     - 1.57% / 1.24%
   * - workload power (mW)
     - 135.4
     - 134.9
     - 135.4
     - 135.3
   * - standard-cell area (um2)
     - 17,202
     - 17,113
     - 17,241
     - 17,203
   * - wire length (um)
     - 940,184
     - 931,353
     - 961,617
     - 934,366
   * - utilization after routing (own check)
     - 58.5%
     - 58.7%
     - 63.3%
     - 63.8%

Mutants (28 of 30 and 20 of 20), coverage (96.9% of lines, 95.4% of branches), the
bench figures and the SLVT shares (6.5% A, 8.5% B of cells) come from the same runs.
The hand-off views of both layouts were built and read back (23 of 23 on each), and
the integration notes' tables and the README's pictures were made from these layouts.

B's global routing keeps two gcell edges one track over, so the pending row
``route_overflow`` stays, now for B alone.
