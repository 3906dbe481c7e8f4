Global routing overflow over the macro row
==========================================

Run 07's global routing ended its first pass with 329 (A) and 488 (B) overflowing
tracks, and 315 and 604 at the end of the global route step, after the repairs.
Detailed routing cleared them, but the flow should not hand an overfull route to it.
We found the cause on run 07's own databases, changed the grid over the macro row and
the router's M6 reserve, and rebuilt both revisions from the floorplan with
``make final`` (commits d9a2aad and 86986e3, four threads in all, two per revision).

Cause
-----

Most of the overflow is horizontal and lies over the macros, within 3 um of their pin
sides: the west macro of the table's second pair of columns (banks 3 to 5, pins on the
east side) and the hold pair. The first pass of run 07 reported:

.. code-block:: text

   M6              717127        337331           47.04%             2 /  0 / 264
   Total          5299772       1774779           33.49%             4 /  3 / 329
   [INFO GRT-9011] Tightest area (57.0, 137.9) (59.3, 140.2) um: 111% of what
                   detailed routing can fill; 0.4% of the die is above 100%.

- Over a macro M1 to M4 are the macro's own, so M6 is the only horizontal layer open to
  signals there.
- The read data of the first pair of columns (banks 0 to 2) crosses the second pair's
  west macro to the read multiplexers in the second pin channel, and that macro's own
  read data leaves westward to cells below the row. Run 07's route guides count about
  500 M6 wires across the table's 66 um high column in the middle of that macro and
  740 at 1 um from its pins, where the column holds about 1,030 M6 tracks.
- Run 06's macro grid put a pair of 0.288 um M6 straps every 2.7 um over every macro,
  which takes about 30% of those tracks. The platform's 25% reserve then leaves 6 of
  the 8.9 tracks of a 0.57 um gcell, where the crossing needs 7 to 8.

We rebuilt the grid on run 07's clock tree database (special wires removed, grid
script run again) and repeated the flow's first global routing pass. These trials
show that neither the grid nor the reserve alone ends without overflow:

==================================================  ===========  ===========
trial on run 07's A, first pass                     M6           all layers
==================================================  ===========  ===========
run 06's grid                                       264          329
M6 over the macros every 5.4 um                     191          227
no M6 strap over the macros                         154          196
no M6 strap anywhere                                114          129
run 06's grid, M6 reserve 10%                       9            18
grid of d9a2aad                                     132          183
grid of d9a2aad, M6 reserve 10%                     0            12
==================================================  ===========  ===========

Fix
---

- ``flow/pdn.tcl`` makes one macro grid for each macro master that the placement holds.
  M6 is at the core's pitch (5.4 um), and the macros' current goes up M5 straps of
  0.216 um instead of 0.12 um. Every vertical strap is centred on the macro and kept
  2.7 um clear of both sides, so the grid trims M6 back from the pins as well. The
  straps follow each master's width, so a new outline or macro order needs no change.
- M8 straps are 1.0 um apart instead of 2.2 um (the kit's spacing for wide straps).
  M8 carries no signal, and without it the drop on A's VSS reads 2.23% in the trial
  with the new macro grids.
- ``flow/global_route_pre.tcl`` runs before global routing and keeps 10% of M6 in
  reserve instead of 25%. Run 07's detailed routing finished clean where global routing
  had filled 8 of the 9 M6 tracks of a gcell. The other layers keep 25%, since cells and
  the macros' pins are reached on them.

Results
-------

First pass of global routing, overflowing tracks by layer. Run 09 is the rebuild of
run 07's netlist and outlines with both commits.

=====  ======  ======  ======  ======
layer  A, 07   A, 09   B, 07   B, 09
=====  ======  ======  ======  ======
M2     9       4       6       5
M3     17      2       20      0
M4     14      8       17      4
M5     12      0       13      0
M6     264     0       423     0
M7     13      1       9       0
total  329     15      488     9
=====  ======  ======  ======  ======

=========================================  ===============  ===============  ===============  ===============
figure                                     A, 07            A, 09            B, 07            B, 09
=========================================  ===============  ===============  ===============  ===============
overflow at the end of the global route    315              29               604              11
detailed routing violations                0                0                0                0
static drop, VDD / VSS, estimate           -                1.21% / 1.51%    -                1.17% / 1.60%
static drop, VDD / VSS, sign-off           1.17% / 1.71%    1.21% / 1.51%    1.36% / 1.47%    1.15% / 1.60%
=========================================  ===============  ===============  ===============  ===============

The estimate (``make grid-drop``, ``scripts/grid_drop.py``) is the new grid on run 07's
placement, loaded with run 07's instance power and the specification's macro power,
fed at the bumps of the sign-off configurations and solved by OpenROAD with the kit's
resistances, as sign-off does. It gives exactly run 07's sign-off figures on run 07's
final A (1.17% and 1.71%). The router's own solver read 1.13% and 1.40% there, so it
is not used. The sign-off figures of run 09 come from ``signoff run ... --only ir`` on
the rebuilt layouts (build/so_ir_a and build/so_ir_b, which also ran power on the
workload: 148 mW on A and 149 mW on B).

.. code-block:: text

   A: PASS  ir           2 of 2 items passed, 1609 s
   B: PASS  ir           2 of 2 items passed, 1699 s

Overflow that remains
---------------------

No overflow is left over the macros, but the target of none at all is not met.

- A's and B's first pass leave 15 and 9 tracks on M2 to M4, nearly all in one gcell
  column at x = 134.5 um, in the band under the hold pair, where the hold buffer's read
  data runs east to the output stage. Run 07 had overflow in the same column (9 edges
  in A's first pass and 2 in B's, 6 in each revision at the end).
- At the end of the step A has 29: the same column, one M6 track at the pins of the
  table's second pair, and vertical overflow of one track on M3 to M7 in the second pin
  channel after the hold repair has added its buffers there.
- The router's estimate of its tightest area rose from 111% to 116% of what detailed
  routing can fill, over the west macro of the second pair just below the gap between
  stacked macros, and the share of the die above 100% from 0.4% to 0.7% (A) and from
  0.7% to 1.0% (B). Detailed routing still ended without a violation.

The band column is placement, not grid, and a change there was out of this run's
scope.

Not checked
-----------

- Of the sign-off only the drop (with its power) was run on the rebuilt layouts, so
  timing, DRC (the M8 spacing equals the kit's rule for wide straps) and LVS are open.
  The flow's own timer gives A a hold slack of -0.15 ps after the ECO round of the
  route stage (run 07: +12.8 ps), and B +13.3 ps. A's ECO round also repaired slew on
  30 pins (worst hold20830/Y, 392 ps).
- The estimate rests on run 07's power and placement, not on the rebuilt netlists.
- ``doc/spec.rst`` still describes run 06's grid under Power grid.

- ``doc/spec.rst`` still describes run 06's grid under Power grid.

On the clock-gated outlines
---------------------------

The same grid and reserve were then used on the clock-gated netlist and its smaller
outlines (run 08), with 20 ps of setup margin in repair. The first pass of global
routing ended with 2 tracks on A and 3 on B in the builds of commit d2ead05, and with 7
and 15 in the clean builds of run 11 (commit aa93060), nearly all on M2 and M4 in the
band:

.. code-block:: text

   run 11, A   M2 1   M4 4   M5 2                Total  2 / 1 / 7
   run 11, B   M2 6   M3 1   M4 7   M6 1         Total  3 / 1 / 15

After the repairs of the global route step, 6 gcell edges of A stay one track over the
adjusted capacity, each with free tracks below the raw capacity, and detailed routing
ends without a violation on both revisions. The drop on the gated layouts, estimated
with ``make grid-drop`` from the instance power of run 08's sign-off runs, is 1.57%
(VDD) and 1.24% (VSS) on A, and 1.59% and 1.28% on B. Run 11 gives the sign-off's.

The target of no overflow at all is not met. The tracks left lie in the band, where
placement decides them, and they stand as the pending row ``route_overflow``.

