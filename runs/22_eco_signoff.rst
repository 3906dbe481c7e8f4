Run 22: make signoff whole with the change's proofs
===================================================

A clean checkout of commit b20317a with an empty build folder, to see ``make signoff``
through with the own checks that run 21 added (``make eco-equiv-reference``, ``make
eco-equiv`` and their bad inputs in ``make eco-checks``). Not run with ``--record`` or
``--release``: the record rows are run 20's, and nothing open may stand in a release.

What was run
------------

``make final REVISION=a`` and ``REVISION=b`` side by side (03:37 to 03:43 UTC), then
``make signoff SIGNOFF_JOBS=8`` (03:43 to 05:30): both change configurations signed
off whole, ``make checks``, ``make eco-checks`` and ``make eco-views``. It exited 0.

Results
-------

.. code-block:: text

   SIGNOFF OPEN kuskokwim_scp_a-threshold (not signed off): 29 passed; open: equiv;
     not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN kuskokwim_scp_b-threshold (not signed off): 29 passed; open: equiv;
     not applicable: antenna, rebuilt, levels, faults

- One check more passed than in run 20: ``record``, which compares the figures with run
  20's rows of ``runs/signoff.csv``; in run 20, which wrote those rows with ``--record``,
  it was not applicable.
- The bases' final DEFs have release 1.2's SHA-256, and both changed DEFs are byte for
  byte run 20's, so the pictures ``doc/images/eco_threshold_a.png`` and ``_b.png``
  stand.
- Every figure equals run 20's: setup at SS A +49.4 ps, B +62.2 ps; hold at FF A +15.1
  ps, B +15.6 ps; drop A 1.56%, B 1.58%; power A 135.4 mW, B 135.6 mW; ``frozen``
  cells added, removed, moved and resized 0, ``nets_rerouted`` 17 on both; bench 1,000
  beats per 1,000 cycles.
- ``make eco-checks`` passed: the patched RTL proved equal to the reference (24.2 s),
  the reference proved equal to A's (9.2 s) and B's (9.6 s) changed netlists, the
  miswired change found on both (exit 1), the swapped reference left undecided (exit
  2, counted as a failure), the new nets' function, the fold cones on random patterns,
  scan flush, utilization, SLVT 5.8% and 8.0%, gating 75.6%, pins.
- ``make eco-views``: the bases' and changes' views read back 23 of 23 each, and the
  changes' Liberty and LEF match 1.2's but for the obstructions and extraction noise
  within the tolerance.
