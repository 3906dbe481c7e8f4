Run 15: guides in B's egress pin channels
=========================================

After the release of ``v1.0`` (run 14), revision B's global routing still kept two
gcell edges one track over capacity at the end of its step (run 12's layout). This run
found where B's entries came back, tried one guide against them, kept it for B alone,
and ran the whole sign-off of both revisions of the resulting commit with
``--record``. B's sign-off failed, and the guide was taken back (commit a0b3008), so
the flow on ``main`` is again that of ``v1.0``.

What the layout showed
----------------------

In run 12's layout of B (as rebuilt by run 14), the first pass of global routing left
one track over in the band under the egress macros and one at the north end of the
first egress pin channel; the end of the step left one in the table's second pin
channel and one again in the first egress channel. The egress pin channels are 8 um
wide with the 267 M4 pins of a 256x128 macro on each side, and no guide held cells out
of them. Counting standard-cell area in thirds of each channel's height, from the
final DEF (a throw-away script, not committed):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell area in the channel, south to north
     - lower third
     - middle third
     - upper third
   * - A, first egress channel (run 12)
     - 62%
     - 76%
     - 75%
   * - B, first egress channel (run 12)
     - 63%
     - 81%
     - 73%
   * - B, second egress channel (run 12)
     - 61%
     - 71%
     - 80%
   * - B, first egress channel, trial 7
     - 31%
     - 43%
     - 40%
   * - B, second egress channel, trial 7
     - 23%
     - 55%
     - 52%

The egress logic (write data and read capture beside the macros) filled the channel
that the macros' wires have to share, as the table's read multiplexers had in run 11.

Trial 7
-------

As run 12 (trial 4), and both egress pin channels at most 40% cells in global placement,
the cap of the table's channels; the guides are removed before detailed placement like
the others. Both revisions were rebuilt from run 14's synthesized netlists in a build
folder of its own (four threads each, side by side, about 5.5 minutes each).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - global routing, gcell edges over capacity
     - A
     - B
   * - run 12 / 14: first pass, after repair_design, after repair_timing, end
     - 0, 0, 0, 0
     - 2, 6, 5, 2
   * - trial 7: first pass, after repair_design, after repair_timing, end
     - 0, 1, 2, 3
     - 1, 1, 3, 0

On B the guide emptied the channels (table above) and the step ended with no overflow:
the last incremental route stored no congestion markers (the router's GRT-1279 says
so; the file ``congestion_post_recover_power.rpt`` keeps the three markers of the
route before it). B's first pass keeps one track over, on M2 at (123.7, 55.9) um in
the logic band below the hold pair, which the incremental rounds after repair clear.
On A the same guide made the end of the step worse (3 edges, from none), so commit
dc29508 lays it on B alone (``MACRO_EGRESS_CHANNEL_DENSITY`` in ``flow/config.mk``,
empty for A). A rebuilt from that commit gave run 14's final DEF byte for byte, and B
gave trial 7's.

Sign-off of both revisions
--------------------------

Commit dc29508 was checked out clean into a new folder with an empty build folder, and
``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran from 03:12 to 04:51 UTC.

.. code-block:: text

   SIGNOFF PASS kuskokwim_scp_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   12 of 13 items passed, 423 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
   SIGNOFF FAIL kuskokwim_scp_b (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A's final DEF was run 14's byte for byte, and its figures were run 14's. B's final
DEF was trial 7's; its global routing again ended with no overflow. Its other figures:
setup +52.4 ps, hold +13.8 ps, drop 1.57% / 1.24%, 135.0 mW, 17,304 um2 of cells,
930,937 um of wire, no router or DRC violation. Since make stopped at B's failure,
``make checks`` did not run, and ``runs/signoff.csv`` was not changed in the
repository.

The miss: in B's final netlist the input ``m_axis_tready`` drives a rebuffering BUFx2,
an INVx1 and the A2 pin of a logic gate directly, where run 14's layouts (A and B)
keep one input buffer on it (A: a BUFx3 named ``input2442``). Timing repair rebuilt
the port's net in this placement and left a gate on the port itself. The flow puts a
buffer on every port but does not keep repair from undoing it; no run before this one
showed it, so the layouts of ``v1.0`` pass, but the weakness is the flow's and stands
in the README's known gaps.

Outcome
-------

The guide was taken back (commit a0b3008) rather than mended: holding the port
buffers against repair is a change of the flow for both revisions, and its layouts
would need a new whole sign-off of each (about 95 minutes) that this session had no
room for. B's global routing ends with two gcell edges one track over, as in
``v1.0``, and the pending row ``route_overflow`` stays. What was learnt for a next
attempt: the egress pin channels of B, held to 40% cells, end its global route clean;
the port buffers must first be kept out of repair's reach.
