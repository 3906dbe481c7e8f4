Run 18: the ECO base
====================

Release 1.1 fixed the outline and the pins for the chip, so later changes must reach
the layout in the metal layers. This run builds the base for that: spare cells in the
floorplan, and the fixes that the review of 1.1 asked for (``scan_en``'s port buffer,
a global route that stops on overflow, the cause of B's VSS drop, path excerpts in the
run records). It ends with a whole sign-off of both revisions from one commit with
``--record``.

Spare cells
-----------

``flow/spares.tcl`` runs at the end of the floorplan's tap step (commit 3b58676). It
lays a 28 um grid from 14 um inside the core's corner, moves a grid point that falls
on a macro sideways to the nearest row piece at its height (a pin channel or the
macro row's spare width), drops one that lands within 14 um of a group already made,
and then adds a group at the farthest sampled site until none is more than 20 um from
a group. Each group's 14 cells go into the free sites nearest its centre and are
locked, so the floorplan's utilization counts them.

.. code-block:: text

   A: spares: 55 groups of 14 cells, 48 on a 28.0 um grid and 7 added, 109.1 um2, farthest site 19.9 um from a group
   B: spares: 54 groups of 14 cells, 47 on a 28.0 um grid and 7 added, 107.1 um2, farthest site 19.9 um from a group
   A: spare count: 770 of 770 spare cells in 6_final.odb      B: 756 of 756

The seven added groups stand under the macros' bottom edges and along the east edge,
where the grid alone left sites up to 22.6 um from a group. The stitch put the spare
flops in the chains (the floorplan check counts 21,557 of 21,557 scan flops in A), and
two chains end on a spare flop. The spare count after every stage found all of them,
and seen on a bad input it stopped on the placed database of A with
``spare_g00_nand2`` removed (``spare count: 769 of 770``). Removing that cell first
needed its dont_touch and its tie net's cleared: the database refuses both edits
otherwise (ODB-0362, ODB-0372).

The starting utilization rose from 52.3% to 52.7% (A) and from 56.5% to 56.9% (B),
within 52% and 56% plus or minus one point.

Fixes from the review of 1.1
----------------------------

- ``scan_en`` (commit 87ffe20): one BUFx4 is inserted at the port before design
  repair. The port's net now has that one load on both revisions, and
  ``flow/port_buffers.tcl`` holds 728 buffers (727 before). The scan-enable reports
  read a worst slew of 221.4 ps (A) and 222.5 ps (B) against 320 ps.
- Global routing (commit 68ed949): an edge still over capacity after ten clean-up
  sessions now stops the flow. On B's clock-tree database routed with M2 and M3 at 15%
  of their tracks (``make check-global-route-bad-input``), it stopped with 9,311 edges
  over after ten sessions. In this run the repairs left 0 edges on A and 2 on B, and
  one session took B's to 0, so both revisions end global routing with no overflow on
  any layer.
- ``eco/`` (commit 68f4645): the layout reads nothing there, a file under the old route
  edit's name stops every make (seen on ``tests/cases/eco_route``), and the route
  stage's ECO round takes its slew margin and timing repair on its own command line.

B's VSS drop
------------

Run 16's worst VSS cell on B, ``rebuffer12732`` at (133.38, 139.86) um, sits in the
top row under the descriptor ring's first macro. A map of the drop in 10 um tiles put
B's hot tiles (1.3% to 1.8%) in a strip at y 130 to 140 um, x 130 to 180 um, the whole
width of the ring pair, with A's same strip at 0.6% to 0.9%. The grid's wires there:
the top row's upper rail is VSS (the macro row's bottom lies an even number of rows
above the core's bottom on both revisions), and on M1 and M2 it ran from x 133.1 to
173.4 um with vias up to M5 only at the three straps of the ring's channel (x 151.0,
153.7, 156.4 um). The core's M5 straps stopped at 139.34 um (VSS) and 139.61 um (VDD),
short of the rail at 139.86 um, because the macro grids kept the core's grid 0.5 um
from every side of a macro. Cells up to 18 um from the channel drew their current
along the 18 nm rails. The router had warned of it on both revisions (PDN-0257, "rails
beside macro u_egress.g_ring[0] ... have no via up"). A's rail under the ring is
fed the same way, but there an M8 VSS strap crosses it (y 147.86 to 149.66 um) with a
stack of vias down the channel at x 154.36 um, where the same window on B (y 139.5 to
140.3 um) holds no M8 strap. That is the difference we saw between the revisions; the
drop was not modelled for each path apart.

The 40 VSS vias that the grid left out between M4 and M5 (PDN-0110) are the bottom VSS
pins of the upper table macros in each stack: the two macros' grids overlapped in the
0.48 um between them, and the upper one's M5 straps started 4 nm below the pin's top.

Both have one cause, the halo of 0.5 um at a macro's bottom and top. At 0.2 um (commit
dcd7f58, sides kept at 0.5 um, where the pins are), the core's M5 straps reach the top
row's VSS rail at every strap (every 2.7 um), both warnings are gone on both
revisions, and the stacked grids no longer overlap.

Drop on each rail, from the sign-off command's ``ir`` check (static, at the workload's
power, fed at the bump grid of the integration notes):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - rail
     - run 16 (0.5 um)
     - run 18 (0.2 um)
     - worst point in run 18
   * - A, VDD
     - 1.56%
     - 1.56%
     - table macro u_assoc.g_bank[1].u_bank.u_high (10.52, 137.76)
   * - A, VSS
     - 1.21%
     - 1.19%
     - table macro u_assoc.g_bank[2].u_bank.u_low (35.24, 115.30)
   * - B, VDD
     - 1.57%
     - 1.58%
     - table macro u_assoc.g_bank[1].u_bank.u_high (10.52, 129.12)
   * - B, VSS
     - 1.84%
     - 1.23%
     - table macro u_assoc.g_bank[1].u_bank.u_low (35.24, 128.74)

The layouts also changed between the two runs (spares, ``scan_en``'s buffer), so the
columns do not isolate the grid's change. A trial of the same commit's layout of B
(signed off in part before this run) read the same VSS figure, and the worst point of
every rail is now a table macro's pin, not a cell.

Sign-off of both revisions
--------------------------

Commit 15ba34f was checked out clean into a new folder with an empty build folder, and
``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran from 15:27:25 to 17:33:33 UTC
(126 minutes, synthesis included). CI ran beside A's sign-off for ten of those minutes (``.ci/run`` with an
empty HOME on a clean checkout of 05b8806 passed in 604 s). Both final DEFs were byte
for byte those of the trial builds of the same commit.

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kuskokwim_scp_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared   (each revision)
   A: PASS  drop/VDD 1.5574 % (at most 2)    drop/VSS 1.1921 % (at most 2)
   B: PASS  drop/VDD 1.5781 % (at most 2)    drop/VSS 1.2253 % (at most 2)

Final DEFs (SHA-256), which a late change rebuilds and checks before it reads
anything in ``eco/``:

.. code-block:: text

   A  f5b361121d8ff6bbfdf93c7b0871d6c8f3ff1daa3d1efadf70891da2a455f04c  build/a/final.def
   B  de5fd11ea22ebe2d8ded108a4972e4897a4986966bd4addec3b4138a85bfd8e2  build/b/final.def

From ``build/signoff/NAME/report.json``, against run 16 (the layouts of 1.1):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - revision A, run 18 (run 16)
     - revision B, run 18 (run 16)
   * - setup slack, clk at SS
     - +49.4 ps (+52.9)
     - +62.2 ps (+55.0)
   * - hold slack, worst corner
     - +15.0 ps (+14.9)
     - +15.6 ps (+13.9)
   * - static drop VDD / VSS
     - 1.56% / 1.19% (1.56% / 1.21%)
     - 1.58% / 1.23% (1.57% / 1.84%)
   * - workload power
     - 135.4 mW (135.2)
     - 135.6 mW (135.3)
   * - standard-cell area, placed cells
     - 17,356 um2, 112,600 (17,229, 111,763)
     - 17,399 um2, 113,504 (17,298, 112,212)
   * - wire length
     - 945,811 um (938,182)
     - 932,966 um (932,687)
   * - global routing, edges over capacity at the end
     - 0 (0)
     - 0 (0)
   * - router and DRC violations
     - 0, 0
     - 0, 0

The spares add 109 and 107 um2. On A repair took 18 um2 more than in run 16, and on
B 6 um2 less. A's setup slack fell by 3.5 ps and B's rose by 7.2 ps; both
moved within the record's 2% of the period, and the changes of this run were not
measured apart.

Worst paths
-----------

Written by ``python3 scripts/path_report.py build/signoff kuskokwim_scp_a`` (and
``_b``) from the run's timing reports, and cut here. A's worst setup path is again the
egress CRC, B's the ingress CRC, both 21 logic cells; the worst hold paths are scan
shifts between neighbouring registers in mode func.

.. code-block:: text

   A, setup at SS: +49.4 ps, u_egress.u_crc.state_q[14] -> u_egress.u_crc.out_crc[24], 21 logic cells
       0.3981 ^ u_egress.u_crc.state_q[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.4663 v u_egress.u_crc.state_q[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       0.4919 ^ rebuffer11165/Y (INVx2_ASAP7_75t_SL)
                ... 17 stages
       1.2325 v remap14072/Y (XOR2x1_ASAP7_75t_R)
       1.2551 ^ remap14073/Y (AOI22x1_ASAP7_75t_R)
       1.2551   data arrival time     1.3045   data required time     0.0494   slack (MET)
   A, hold at FF: +15.0 ps, u_egress.mem_wdata_q[0][214] -> u_egress.pend_data_q[59]/SI, no logic
   B, setup at SS: +62.2 ps, u_ingress.u_crc.state_q[7] -> u_ingress.u_crc.out_crc[22], 21 logic cells
       0.3765 ^ u_ingress.u_crc.state_q[7]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
       0.4529 v u_ingress.u_crc.state_q[7]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
       0.5037 ^ _099555_/Y (XNOR2x2_ASAP7_75t_SL)
                ... 17 stages
       1.1895 v remap16675/Y (AO22x1_ASAP7_75t_L)
       1.1999 ^ _135332_/Y (INVx1_ASAP7_75t_L)
       1.1999   data arrival time     1.2621   data required time     0.0622   slack (MET)
   B, hold at FF: +15.6 ps, u_hold.hd_tag_q[0][16] -> u_hold.hd_tag_q[6][20]/SI, no logic

Worst slack by unit (ps, setup at SS and hold at FF, mode func):

============  ===============  ===============
unit          A                B
============  ===============  ===============
u_ingress     +53.4 / +16.2    +62.2 / +16.5
u_walker      +57.8 / +16.7    +85.3 / +16.2
u_params      +63.7 / +15.7    +93.3 / +16.1
u_assoc       +51.5 / +16.2    +68.6 / +16.1
u_rewrite     +71.8 / +16.5    +88.9 / +16.5
u_cookie      +59.6 / +16.2    +75.4 / +16.7
u_hold        +55.4 / +16.0    +66.1 / +15.6
u_egress      +49.4 / +15.0    +65.9 / +16.7
u_regs        +149.6 / +16.7   +123.0 / +16.4
top           +70.8 / +18.2    +68.4 / +17.9
ports         +132.3 / +56.0   +132.1 / +50.7
============  ===============  ===============

By path type (setup at SS / hold at FF, clk): register to register +49.4 / +18.1 (A)
and +62.2 / +16.9 (B); input to register +119.6 / +19.4 and +138.2 / +19.0; register
to output +132.3 / +56.0 and +132.1 / +50.7; into a macro +396.4 / +17.3 and +382.0 /
+16.1; out of a macro +65.2 / +170.5 and +72.7 / +176.9; register to clock gate +70.8
/ +67.0 and +73.9 / +66.1; register to scan input +609.1 / +15.0 and +575.3 / +15.6.
The full tables, with ``cfg_clk`` and mode shift, come from the script.

Own checks and hand-off views
-----------------------------

``make checks`` ran inside the same make run after B's verdict and passed: the
four-state reset check, the scan flush of both revisions (16 chains, 21,557 registers
in A and 21,555 in B with the spare flops), SLVT 5.8% (A) and 8.0% (B) of cells,
starting utilization 52.7% and 56.9% (59.6% and 64.5% after routing), the clock
reports, the gated share (75.6% of ``clk`` registers, 76.0% of all, the spare flops
being ungated) and the pin comparison (0 differences, no north pins).

``make handoff REVISION=a`` (during B's sign-off) and ``REVISION=b`` (after it) built
both hand-off views from the run's build, and each read back 23 of 23. ``make
integration-tables LAYOUT_RUN=18`` then wrote the integration notes' tables from that
build, and ``make picture`` the two layout pictures (from the trial builds, whose DEFs
are these byte for byte); the spare groups show there as black dots.

Before the sign-off run, on the trial builds of the same flow: a sign-off of
``placement``, ``structure``, ``grid``, ``electrical``, ``slack``, ``equiv`` and
``ir`` passed on B (its ``routing``, ``drc`` and ``clocks`` were stopped unfinished to
leave memory to this run), ``make equivalence REVISION=a`` proved the placed netlist
with the spares equal to the RTL, the floorplan check passed on both, and the function
checks (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``) passed with the new
testbench.

Outcome
-------

Both revisions are signed off from one commit with the spare cells in, within the
released outlines and with every pin where 1.1 has it (``make check-pins``), and
``runs/signoff.csv`` holds this run's figures for the release run to compare with
(review row E7). The release run of these layouts follows as run 19.

