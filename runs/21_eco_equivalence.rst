Run 21: the threshold change proved by the project's equivalence checker
========================================================================

Run 20 signed off the threshold change on both revisions with SIGNOFF OPEN: the
sign-off command's equivalence check left the 32 registers of
``u_hold.u_crc.s1_contribution`` undecided between the change's reference netlist and
each changed layout, and the item stands in ``signoff/pending`` as a fault of the
command. This run tried the item again and proved what it asks with the project's own
equivalence checker (``tools/README.rst``), from a clean checkout.

What was run
------------

A clean checkout of commit 0a542d3 with an empty build folder, 02:52 to 03:20 UTC:

1. ``make final REVISION=a`` and ``REVISION=b`` side by side (6 minutes). Both final
   DEFs have the SHA-256 of ``eco/base.sha256``, release 1.2's.
2. ``make eco-all``: the patched copy, the reference netlist (the recorded synthesis
   again equal to 1.2's byte for byte, then 187 of 190 operators built like it) and the
   change on both revisions. Both changed DEFs are byte for byte run 20's.
3. ``make eco-checks`` (passed), which now holds the two proofs and their bad inputs.
4. ``signoff run signoff/kuskokwim_scp_a_threshold.toml --only equiv`` and the same for
   B, one after the other.

The whole sign-off was not run again: the layouts, the reference netlist and the
configurations are run 20's, so its other 28 checks stand as run 20 recorded them.

Why the sign-off item stays open
--------------------------------

Probes on run 20's build, outside the flow and not kept, showed why. The fold's XOR
trees are drawn anew by any synthesis of the patched RTL. The record
that 1.2's synthesis leaves covers operators alone; the three that do not follow it are
the compares that the change touches, and the fold is logic drawn after them. Three
spellings of the patch (the bound as a compare, as gates of the backlog's bits, as a
clamp of the threshold) all drew it anew, and so did the patch written at the frozen
RTL's line numbers, while the frozen RTL with its lines moved by comments, or with
functionally equal rewrites, gave 1.2's netlist byte for byte.
Simulated on shared random values, 762 of the 946 nets of one fold register's cone in
the reference have an equal or complementary net in 1.2's; all nets at depths 9 and 10
match, and the differences lie below them and in the XOR trees above. The command's
engine (``&fraig`` and ``&sat`` at 50,000 conflicts) cannot pair XOR trees that are
grouped differently, so no reference built from the patched RTL is likely to pass it.

The proofs
----------

``make eco-equiv-reference`` proves the patched RTL equal to the reference netlist,
guided by the reference synthesis's stages, with the job of the frozen flow's own
synthesis proof (registers free, the golden powering up in whatever state serves, X of
the RTL as don't-care, scan_en at 0). ``make eco-equiv REVISION=a|b`` proves the
reference equal to the changed layout's netlist with every register paired by name and
compared from the first clock, scan_en at 0 and the scan outputs off both; in the
layout's copy every SI pin is tied low, which no flop reads with scan_en at 0, so that
the spare flops, reached only by the chains, are left without a reader. Together the
two prove each changed layout equal to the patched RTL in functional mode. Verdicts in
``tools/logs/run21_equivalence.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 10 38

   * - job
     - verdict
     - seconds
     - what was compared
   * - patched RTL, reference
     - equal (certified)
     - 31.6
     - 2,241 points, 341 outputs, 1,870 macro input pins
   * - reference, changed layout A
     - equal (certified)
     - 11.8
     - 51,321 points, 23,519 registers paired; 110 spare flops unpaired, unread
   * - reference, changed layout B
     - equal (certified)
     - 10.1
     - 51,321 points, 23,519 registers paired; 108 spare flops unpaired, unread
   * - bad: layout A, OAI22 input on bit 8
     - differ (exit 1)
     - 7.0
     - the checker names ``spare_g40_oai22`` and ``spare_g40_buf4``
   * - bad: layout B, OAI22 input on bit 8
     - differ (exit 1)
     - 7.1
     - the checker names ``spare_g50_oai22`` and ``spare_g50_buf4``
   * - bad: reference, m_axis_tdata[0] and [1] swapped
     - undecided (exit 2)
     - 303.5
     - no relation between the registers found; the target counts it as a failure

The RTL step's bad input ends undecided, not as a difference: it shows that the step
does not pass a wrong netlist, but no trace of the difference. Release 1.2's netlist,
which lacks the change, was tried first as that bad input (on run 20's build); its
search had not ended after 14 minutes and was stopped. Swapping two of the fold
registers' D inputs also ended undecided.

Sign-off excerpt
----------------

.. code-block:: text

   signoff 1.6d: kuskokwim_scp_a-threshold (block, asap7)
   OPEN  equiv        5 of 6 items passed, 164 s
           error registers: 32 of 21531 registers' next states are undecided:
           u_hold.u_crc.s1_contribution[0], ... [open: tool: the equivalence check's SAT
           engine ... stand-in: make eco-equiv-reference and make eco-equiv REVISION=a ...]
   SIGNOFF PARTIAL kuskokwim_scp_a-threshold (not signed off): 0 passed; open: equiv

B's run printed the same, with 32 of 21,530 registers. The pictures of the change are
run 20's (``doc/images/eco_threshold_a.png`` and ``_b.png``), whose DEFs this run
rebuilt byte for byte.

Outcome
-------

- The change is proved: each changed layout equals the patched RTL in functional mode,
  by the project's checker in two certified steps, and each netlist step found the
  change miswired.
- The sign-off item stays a 'tool:' row, so both change configurations still end
  SIGNOFF OPEN, and a run with ``--release`` cannot pass. Release 1.3 is not cut.
- ``.ci/run`` with an empty HOME on a clean checkout of 0a542d3, now with the RTL step
  in CI's revision A part, passed in 797 s.
