Release 1.0
===========

Two release runs were started on 2026-12-24, each from a clean checkout of a commit on
``main`` with an empty build folder (a link to a new folder under ``/var/cache``) and
nothing else running on the machine (15 cores, 47 GB).

First try: commit 0b9726c, both revisions side by side
------------------------------------------------------

::

    make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

Both revisions were built to GDS in about 8 minutes, side by side. The two sign-off
runs then started together, and a few minutes later (about 00:22 UTC) the machine's
memory limit killed a process of B's run (10.8 GB resident, by the kernel's log), so B
gave no verdict. A's run went on alone and ended SIGNOFF PASS under the release bars
(29 passed, ``record`` 19 of 19). The memory trace, sampled every 30 s from about
00:24 on, read at most 23.6 GB once B had gone; a single whole sign-off of A in the second try
peaked at 24.5 GB in its first minutes (sampled every 10 s), so two at once need about
49 GB. The killed run of B in run 13, blamed there on the hand-off build beside it,
most likely had the same cause, since two sign-off runs alone come near the limit.

``make signoff`` now runs its parts one after another even under ``-j``
(``.NOTPARALLEL``, commit 8741e88), and the README gives the release command without
``-j``.

Second try: commit 8741e88, one revision after the other
--------------------------------------------------------

::

    make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

Started 00:58:43 UTC, ended 02:33:35 UTC: 94 minutes 52 seconds for both revisions
and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - step
     - revision A
     - revision B
   * - synthesis to GDS (four threads)
     - 4 min 45 s
     - 4 min 35 s
   * - whole sign-off, ``--release``, six jobs
     - 41 min 23 s
     - 39 min 22 s
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kuskokwim_scp_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s        (each revision)
   A: record  setup_slack_ns | 0.054815, recorded as 0.054815 (within 0.02)
   A: record  power_mw | 134.86, recorded as 134.87 (within 2.7)
   A: PASS  drop/VDD 1.557 % (at most 2)    drop/VSS 1.2053 % (at most 2)
   B: PASS  drop/VDD 1.5721 % (at most 2)   drop/VSS 1.2389 % (at most 2)

Both final DEFs are byte for byte those of the first try (SHA-256 ``a88f072b…`` for A,
``0ba6a323…`` for B), and ``record`` found every main figure equal to run 12's in
``runs/signoff.csv`` or within its rounding (A's power 134.86 against 134.87 mW), so the
layouts of this machine equal those of run 12's machine to the figure. The sign-off
times are the command's own, from the build's last stage to its report.

Figures of the release run
--------------------------

From ``build/signoff/NAME/report.json`` of the second try.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A
     - revision B
   * - setup slack, clk at SS
     - +54.8 ps
     - +57.6 ps
   * - hold slack, worst corner (FF)
     - +13.8 ps
     - +14.0 ps
   * - static drop VDD / VSS
     - 1.56% / 1.21%
     - 1.57% / 1.24%
   * - workload power
     - 134.9 mW
     - 135.3 mW
   * - standard-cell area, placed cells
     - 17,113 um2, 109,772
     - 17,203 um2, 111,125
   * - wire length
     - 931,353 um
     - 934,366 um
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - lines, branches, mutants, control mutants
     - 96.9%, 95.4%, 93.3%, 100%
     - 96.9%, 95.4%, 93.3%, 100%

The two surviving mutants are those of run 07 (an extra macro read on an idle bank,
``rtl/assoc_table.sv`` line 229, and a jump condition of ``rtl/tlv_chain.sv`` line 63).

Own checks
----------

``make checks`` ran inside ``make signoff`` after B's verdict (02:28:48 to 02:33:35,
about 5 minutes) and passed: the four-state reset check, the scan flush on each
revision, SLVT 6.5% (A) and 8.5% (B) of cells, starting utilization 52.3% and 56.5%,
the clock reports, the gated share (76.0% of ``clk`` registers, 76.4% of all) and the
pin comparison.

.. code-block:: text

   XPROP PASS: no control output unknown from 80.0 ns to 1080.3 ns
   SCAN FLUSH PASS
   utilization 56.5% against 56% +/- 1: PASS
   PASS gated share of clk registers 76.0% (at least 70.0%)
   pins: 0 differences or north pins: PASS

Hand-off views
--------------

After the make run, ``make handoff REVISION=a`` and ``REVISION=b`` ran side by side on
the release build (107 s and 105 s) and read back 23 of 23 on each.

.. code-block:: text

   readback kuskokwim_scp_a: 23 passed, 0 failed
   readback kuskokwim_scp_b: 23 passed, 0 failed

The integration notes' tables, made again from this build with ``make
integration-tables LAYOUT_RUN=12``, came out byte for byte those committed from run
12's build (no change in ``git status``).

Outcome
-------

Commit 8741e88 is tagged ``v1.0``. Both revisions end SIGNOFF PASS under the release
bars from its clean checkout, the own checks pass, and both hand-off views build and
read back. The project's own pending row ``route_overflow`` stays open (revision B's
global routing ends with two gcell edges one track over capacity, run 12), which the
release bars of the sign-off command do not judge; the README lists it.
