Release 1.0, first attempt
==========================

Commit 518aa31 was checked out clean into a new folder with an empty build folder,
and one invocation was to rebuild and sign off both revisions under the release bars::

    make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

``make signoff`` built each revision to GDS (about 12 minutes each, side by side, four
threads) and started the whole sign-off of each. Beside them we built the hand-off
views of both revisions (``make handoff``, two threads), to save time at the end.

What happened
-------------

- Revision A ended SIGNOFF PASS under the release bars, 29 checks passed, among them
  ``record``: every main figure equals run 12's in ``runs/signoff.csv``.
- Revision B's sign-off was killed by the machine's memory limit about 11 minutes in,
  while the hand-off build's layout sessions ran beside the two sign-off runs. Its
  early checks had passed (design, size, structure, placement, grid, crossings,
  coverage, equivalence); it gave no verdict. The cause is our scheduling, not the
  design: two sign-off runs and a layout session together passed the 47 GB of the
  machine.
- Since the make run stopped on B's failure, the project's own checks did not run
  inside it; ``make checks`` was run afterwards on the same build (below).
- The hand-off views of both revisions were built from the release build and read
  back: 23 of 23 on each.

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   make: *** [Makefile:97: signoff-b] Killed
   readback kuskokwim_scp_a: 23 passed, 0 failed
   readback kuskokwim_scp_b: 23 passed, 0 failed

Both final DEFs of the release build are byte for byte those of run 12 (SHA-256 of
``build/REVISION/final.def``), and so are both abstract LEFs. Run 12's whole sign-off
of that same B layout (with ``--record``) passed; that is not a release run, and is
not counted as one.

A's release run took 107 minutes after its build (started 21:34, verdict at 23:21
UTC), beside the other work of the machine.

Own checks on the release build
-------------------------------

``make checks`` on the release build passed (682 s): the four-state reset check, the
scan flush of 16 chains on each revision, SLVT 6.5% (A) and 8.5% (B) of cells,
starting utilization 52.3% and 56.5%, the clock reports, the gated share (76.0% of
``clk`` registers) and the pin comparison (no difference, no north pins).

.. code-block:: text

   XPROP PASS: no control output unknown from 80.0 ns to 1080.3 ns
   SCAN FLUSH PASS
   PASS gated share of clk registers 76.0% (at least 70.0%)
   pins: 0 differences or north pins: PASS

Outcome
-------

Release 1.0 is not made: B has no release run, so the commit is not tagged ``v1.0``.
A release run needs two sign-off runs with nothing else beside them (or one at a time,
about 100 minutes each), then the hand-off views. The sign-off command's release bars
did not count the project's own pending row ``route_overflow`` against A.
