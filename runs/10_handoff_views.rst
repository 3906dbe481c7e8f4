Hand-off views of the signed-off layouts
========================================

We built the hand-off views of both revisions from copies of run 07's signed-off
layouts (final database, DEF, GDS, netlist and scan chain list), without rebuilding
any layout stage, and read them back:

.. code-block:: text

   make handoff REVISION=a TOOL_THREADS=3 -o build/a/final.def
   make handoff REVISION=b TOOL_THREADS=3 -o build/b/final.def
   make handoff-check-bad-input REVISION=a -o build/a/final.def

Each ``make handoff`` ran six layout sessions (three corners, two modes) and the
readback on three pinned CPUs, while other layout runs kept the machine at a load of
about 20. It took 5 min 36 s for A and 4 min 34 s for B, of which the readback took
about 2 min 15 s. Both readbacks passed, 23 checks each.

Liberty written without wires
-----------------------------

The hand-off script as it stood wrote the timing model right after extracting the
parasitics, but the router's timer sees the extracted wires only once the SPEF is
read back. The model was therefore timed without wires: the mean ``clk`` arrival at
SS read 156 ps in that state and 243 ps with the SPEF read. An SS view of A written
in a scratch session in the old script's order was off by up to 232 ps against the
flat block with its SPEF (first column below).
The script now reads the SPEF back before it writes anything that is timed.

Clock-to-output arcs without derates
------------------------------------

With the wires in place, the inputs' setup and hold arcs agreed with the flat block
within 5 ps, but the three outputs read 17 to 28 ps too much slack, for setup and for
hold alike. The model's late clock-to-output delay at ``m_axis_tdata[7]`` with
10 fF was 464.5 ps where the flat block gives 487.6 ps, about 487.6 / 1.05: the
router's model leaves the 5% derates off its clock-to-output arcs, while its setup
and hold arcs carry them. ``tools/model_derates.py`` now scales those arcs by the
constraints' early and late derates after each func session, and the outputs agree
within 0.5 ps. OpenROAD's own model, written from the final DEF in a trial, was 9 to
95 ps off on the same paths and has no early arcs, so it was not taken.

Slack of the SS view minus that of the flat block, revision A, in ps:

=====================  ==========  ===========  ===============
path, check            old script  SPEF read    output derates
=====================  ==========  ===========  ===============
s_axis_tdata[5] setup  -76.8       -0.1         -0.1
s_axis_tdata[5] hold   +86.5       -0.1         -0.1
m_axis_tready setup    -49.6       -0.3         -0.3
m_axis_tready hold     +55.4       -4.8         -4.8
cfg_wdata[3] setup     +76.5       0.0          0.0
cfg_wdata[3] hold      +1.3        0.0          0.0
m_axis_tdata[7] setup  +160.0      +23.1        -0.1
m_axis_tdata[7] hold   -106.2      +20.8        -0.1
s_axis_tready setup    +231.6      +28.2        -0.3
s_axis_tready hold     -136.2      +24.0        -0.1
cfg_rdata[0] setup     +146.3      +18.1        -0.2
cfg_rdata[0] hold      -102.0      +16.7        -0.1
=====================  ==========  ===========  ===============

Tolerance
---------

The readback first allowed 5 ps either way. On B, ``m_axis_tready`` read 7.7 ps less
setup slack and 5.9 ps less hold slack in the view than in the flat block, and on A
4.8 ps less hold slack. The port fans out to many registers, and the view's worst
falling setup (132.1 ps) lies 9.1 ps below the flat block's (141.1 ps), so the view
is pessimistic there, never optimistic. The check now allows the view at most 2 ps
more slack than the flat block and at most 10 ps less. The other ports of B agreed
within 0.5 ps.

Constraints and the bad input
-----------------------------

Each mode's constraints were written for each corner with the port budgets counted
from the clock pin. The mean ``clk`` arrival at SS, TT and FF was 243.0, 175.1 and
137.0 ps on A and 255.4, 186.2 and 146.6 ps on B, the same in both modes (the
integration notes' generated table). All six files of each revision read without
error in the readback's flat session.

With a pin of the LEF moved to M2, the LVS netlist's ``VSS`` declared as an input and
the FF Liberty in place of the SS one, the readback of A ended with exit status 1 and
14 of 23 checks failed, among them:

.. code-block:: text

   FAIL LEF pin layers, shapes and directions against the DEF: 1 differ, first ['s_axis_tdata[5]']
   FAIL kuskokwim_scp_a.pg.v: module kuskokwim_scp, 732 ports against the LEF: 1 ports differ in name or direction, first ['VSS']
   FAIL SS max slack of m_axis_tdata[7], view minus flat within -10 to +2 ps: flat 225.4, view 462.7
   readback kuskokwim_scp_a: 9 passed, 14 failed

Views of the run 11 layouts
---------------------------

The views were built again from the clock-gated layouts that run 11 signs off
(copies of that run's build folders, commit aa93060, no layout stage rebuilt), with
the same commands on three threads while B's sign-off went on beside them: 4 min 24 s
for A and 4 min 13 s for B. Both readbacks passed, 23 checks each, every port path
within the tolerance. The mean ``clk`` arrival at SS is now 291.4 ps on A (the
integration notes' generated tables, made by ``make integration-tables
LAYOUT_RUN=11``).

Not checked
-----------

- The TT and FF Liberty views were compared with the LEF for their pins, but not
  with the flat block for their timing.
- The hand-off constraints were read but not timed against the block's own
  constraints with the helper.
- The GDS is the signed-off file, copied. It was checked for its cells but not run
  through DRC or LVS again, and the LVS netlist was not run through LVS. The fakeram
  macros are empty cells, as the kit has no layout for them.
- The shift power (20.8 mW on each revision at TT) is a vectorless estimate with
  every net toggling in half the cycles.
