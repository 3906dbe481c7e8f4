Release 1.1
===========

The release run of commit de27a50 (run 16's flow and records), from a clean checkout
with an empty build folder (a link to a new folder under ``/var/cache``) and nothing
else running on the machine (15 cores, 47 GB):

::

    make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

Started 07:34:04 UTC on 2026-12-24, ended 09:06:53 UTC: 93 minutes for both revisions,
one after the other, and the own checks.

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kuskokwim_scp_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s        (each revision)

Both final DEFs were byte for byte those of run 16 (SHA-256 ``7f844d01…`` for A,
``26a32c69…`` for B), and ``record`` found every main figure within 2% of run 16's in
``runs/signoff.csv`` (report.json gives the same values as run 16's, to the figure).
The pending list was empty. Commit de27a50 is tagged ``v1.1``.

Figures of the release run
--------------------------

From ``build/signoff/NAME/report.json``: the same as run 16's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A
     - revision B
   * - setup slack, clk at SS
     - +52.9 ps
     - +55.0 ps
   * - hold slack, worst corner
     - +14.9 ps
     - +13.9 ps
   * - static drop VDD / VSS
     - 1.56% / 1.21%
     - 1.57% / 1.84%
   * - workload power
     - 135.2 mW
     - 135.3 mW
   * - standard-cell area, placed cells
     - 17,229 um2, 111,763
     - 17,298 um2, 112,212
   * - wire length
     - 938,182 um
     - 932,687 um
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - lines, branches, mutants, control mutants
     - 96.9%, 95.4%, 93.3%, 100%
     - 96.9%, 95.4%, 93.3%, 100%

Global routing of both builds ended with no gcell edge over capacity (the flow's
clean-up sessions: A in five, B in three, as in run 16).

Own checks and hand-off views
-----------------------------

``make checks`` ran inside ``make signoff`` after B's verdict and passed: the
four-state reset check, the scan flush on each revision, SLVT 9.1% (A) and 6.0% (B)
of cells, starting utilization 52.3% and 56.5%, the clock reports, the gated share
(76.0% of ``clk`` registers) and the pin comparison.

``make handoff REVISION=a`` and ``REVISION=b`` then ran side by side on the release
build and read back 23 of 23 on each. ``make integration-tables LAYOUT_RUN=16`` on the
release build gave the committed tables byte for byte.
