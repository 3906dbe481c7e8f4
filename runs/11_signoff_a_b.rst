Sign-off of the clock-gated revisions
=====================================

Both revisions were built by ``make signoff`` from a clean checkout with an empty
build folder, on four threads, and the sign-off command ran on each with
``--record``. The layouts carry the clock gates, the outlines and grid of runs 08
and 09, the scan-enable repair and report, and the reset epoch of review row S8.

First attempt (commit 4673f44)
------------------------------

A failed one item of the slack check, hold at FF into a table macro's write data:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.005427 ns (at least 0), u_assoc.wdata_q[11]$_DFF_P_/QN
              to u_assoc.g_bank[0].u_bank.u_low.u_macro/wd_in[11]; 1 of 46206 endpoints miss

The flow's own timer had shown the miss too (-2.2 ps after the ECO round of the
route stage), but that round repaired only slew and load. It now repairs setup and
hold with the margins of the earlier stages as well (commit aa93060), which took A's
hold at the end of routing from -2.7 to +15.3 ps and B's from +12.0 to +15.8 ps. The
rest of A's first run passed up to that point, and B's slack check passed. Both runs
were stopped for the second attempt.

Second attempt (commit aa93060)
-------------------------------

``make -j2 signoff-a signoff-b SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` rebuilt both
revisions (about 8 minutes each) and ran both sign-offs. B's run was stopped by a
mistake of ours 3 minutes in (a process kill that matched it), and was started again
on the same build at six jobs; the recorded figures are those of that run. A's run took 106 minutes.

Revision A signs off:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS kuskokwim_scp_a: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

=====================  ========================================================
item, revision A       figure
=====================  ========================================================
setup, func, SS        +57.8 ps, u_egress.u_crc.state_q[19] to out_crc[24]
hold, worst corner     +15.1 ps
static drop            1.56% VDD, 1.24% VSS, both at table macros of bank 1
workload power         135.4 mW (148.9 in run 07)
cells, synthesized     85,765
cell area, routed      17,202 um2 (18,074 in run 07)
die                    44,762 um2, 259.038 x 172.800 um
mutants                28 of 30 and 20 of 20 caught
coverage               96.9% of lines, 95.4% of branches
=====================  ========================================================

Revision B, run again on the same build at six jobs (93 minutes), signs off too:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS kuskokwim_scp_b: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

=====================  ========================================================
item, revision B       figure
=====================  ========================================================
setup, func, SS        +44.0 ps, u_rewrite.u_classifier.open_tag[10] to a bank's row_q[1]
hold, worst corner     +13.9 ps (FF)
static drop            1.58% VDD, 1.27% VSS, at table macros of bank 1
workload power         135.4 mW (149.0 in run 07)
cell area, routed      17,241 um2
die                    42,524 um2, 259.038 x 164.160 um
clk skew, port skew    56 ps, 17 ps
mutants                28 of 30 and 20 of 20 caught
=====================  ========================================================

The project's own checks (``make checks``) passed on both layouts of commit aa93060:
the four-state reset check, the scan flush of 16 chains with the clock gates open,
SLVT 8.7% (A) and 6.2% (B), starting utilization 52.4% and 56.6%, both clocks'
reports at SS and FF, the gated share (76.0% of the clk registers) and B's pins
against A's.

The hand-off views of these layouts were built and read back (run 10). Not checked
here: CI in its new form as a whole.
