Release 1.2
===========

The release run of commit b9d3132 (run 18's flow and records), from a clean checkout
with an empty build folder (a link to a new folder under ``/var/cache``):

::

    make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

Started 17:36:12 UTC on 2026-12-24, ended 19:43:53 UTC: 127 minutes for both revisions,
one after the other, and the own checks. For its first 21 minutes CI ran beside it
(``.ci/run`` on a clean checkout of 307fd50, passed in 962 s).

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kuskokwim_scp_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s        (each revision)

Both final DEFs were byte for byte those of run 18 (SHA-256 ``f5b36112…`` for A,
``de5fd11e…`` for B), so ``record`` compared the same figures with run 18's rows of
``runs/signoff.csv``. The pending list was empty.

Figures of the release run
--------------------------

From ``build/signoff/NAME/report.json``: the same as run 18's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A
     - revision B
   * - setup slack, clk at SS
     - +49.4 ps
     - +62.2 ps
   * - hold slack, worst corner
     - +15.0 ps
     - +15.6 ps
   * - static drop VDD / VSS
     - 1.56% / 1.19%
     - 1.58% / 1.23%
   * - workload power
     - 135.4 mW
     - 135.6 mW
   * - standard-cell area, placed cells
     - 17,356 um2, 112,600
     - 17,399 um2, 113,504
   * - spare cells
     - 770 in 55 groups
     - 756 in 54 groups
   * - starting utilization
     - 52.7%
     - 56.9%

Own checks and hand-off views
-----------------------------

``make checks`` ran inside the same make run and passed: the four-state reset check,
the scan flush of both revisions (16 chains, 21,557 and 21,555 registers with the spare
flops), SLVT 5.8% (A) and 8.0% (B), starting utilization 52.7% and 56.9%, the clock
reports, the gated share (75.6% of ``clk`` registers on each) and the pin comparison
(0 differences, no north pins).

The hand-off views of both revisions were built from run 18's build (``make handoff
REVISION=a`` and ``b``), whose final DEFs this run rebuilt byte for byte, and read back
23 of 23 on each; the integration notes' tables come from that build.

Outcome
-------

Release 1.2 is commit b9d3132: the ECO base, with spare cells in both revisions, the
released outlines and pins, and SIGNOFF PASS under the release bars. A late change
starts from these layouts, and checks its rebuilt base against the SHA-256 above
(``make eco-base``).
