Run 20: the threshold change on release 1.2
===========================================

The first late change makes a BACKLOG_THRESHOLD above 400 act as 400 (specification,
Backlog bound in release 1.3). Release 1.2's RTL and flow stay frozen, so make rebuilds
its layouts. The RTL and bench changes are patches in ``eco/threshold/`` on a copy of
the sources, and the layout change is a script on 1.2's routed database of each
revision. This run made the change on both revisions and signed it off whole with
``--record``.

The change in the netlist
-------------------------

In 1.2's netlist the term backlog < BACKLOG_THRESHOLD of the INIT admission is a single
net (``_082418_``), and so is each bit of the egress backlog, some in both polarities.
``scripts/eco_find_nets.py`` found them by simulating the netlist on 4,096 random
register states and matching every net against the backlog, the term and their
complements. The names are synthesis's own and the same on both revisions.

.. code-block:: text

   backlog[4]       _054791_           backlog[8]       net13751 (A only)
   backlog[5]       _064194_           !backlog[8]      _076515_
   backlog[6]       _064842_           backlog[9]       _080045_
   !backlog[6]      _064841_           lt               _082418_
   !backlog[7]      _070062_

``eco/threshold/layout.tcl`` then builds backlog < 400 as NOT(b9 OR (b8 AND b7 AND (b6
OR b5 OR b4))) and ANDs it into the term, moving the term's three loads (two on B) to
the AND. Every gate is a spare, and every net on which a pin is connected or
disconnected is listed, its wiring destroyed and routed again: 7 of 1.2's nets, the two
groups' tie nets and 8 new ones, 17 in all.

Spares taken
------------

Distances are from each gate to the farthest other cell on its nets.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - gate
     - A
     - B
     - joins
   * - near INVx1, NOR2, AOI22, NAND2, OAI22, BUFx4
     - ``spare_g40``, 8.7 to 10.5 um
     - ``spare_g50``, 9.6 to 10.0 um
     - backlog bits 4 to 9 at the subtractor
   * - far NAND2
     - ``spare_g15``, 82.3 um
     - ``spare_g15``, 70.7 um
     - the term's driver, which drove the same way south before (67 um in A)
   * - far INVx3
     - ``spare_g15``, 17.4 um
     - ``spare_g15``, 2.6 um
     - the term's former loads in the admission logic

No spare flop was taken, so the chains are 1.2's.

Trials
------

Each trial was judged by the router's own timing on the changed database and then by
a partial sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - form
     - setup at SS through the change, A
     - what followed
   * - all five gates in ``spare_g40``, its AO22x1 driving the term south
     - -45.6 ps (sign-off)
     - the AO22x1 took 155 ps on the 80 um wire (289 ps slew), and the full adder
       whose sum output gives !b6 took 98 ps with the new wire on it
   * - AND moved to ``spare_g15`` (AO22x1), the bound driven south by ``spare_g40``'s
       BUFx4, b6 from its inverter
     - +1.4 ps (router's estimate)
     - the AO22x1 took 111 ps in the far group
   * - AND as NAND2 and INVx3 in ``spare_g15``
     - +56.1 ps (sign-off parasitics)
     - kept

The worst path through the change at SS, A, with sign-off's parasitics and
constraints read into OpenROAD:

.. code-block:: text

   u_egress.read_ptr_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)          414.4
   ...
   _144700_/Y (OA21x2_ASAP7_75t_SL)             12.4 fF   74.0   48.2  866.4 ^
   spare_g15_nand2/Y (NAND2x1_ASAP7_75t_R)       1.7 fF   36.6   43.8  910.2 v
   spare_g15_inv3/Y (INVx3_ASAP7_75t_R)          4.7 fF   33.7   26.7  936.9 ^
   remap13416/Y (AND2x2_ASAP7_75t_SL)                                  972.8 ^
   ...
   clockgate$_846/ENA (ICGx1_ASAP7_75t_R)                             1109.7 ^
   data required time                                                 1165.7
   slack (MET)                                                          56.1

.. list-table::
   :header-rows: 1

   * - worst path through the change
     - A
     - B
   * - setup at SS
     - +56.1 ps (to ``clockgate$_846``)
     - +81.3 ps
   * - hold at FF
     - +180.0 ps (to ``u_cookie.credits_q[1]``)
     - +179.2 ps

The worst paths of the whole design stay those of 1.2: +49.4 ps (A) and +62.2 ps (B)
at SS, in the CRC engines.

How the layout round works
--------------------------

``make eco-layout REVISION=a`` first builds 1.2's layout with the frozen flow and
checks its final DEF against ``eco/base.sha256``; only then does a make of its own
read ``eco/``. ``flow/eco_route.tcl`` applies the change to a copy of the final
database and checks that no cell was added, removed, moved or resized. It then turns
every other routed net into special wiring, shape for shape (112,556 nets and 2.3
million shapes in A), because the detailed router moves sound wires of neighbours,
clock trunks included, to make way otherwise. The router then routes the 17 nets
alone, in about 15 s with no violation left. ``scripts/eco_splice.py`` writes the
final DEF as 1.2's, line for line, with the 17 nets' entries from the routed one, and
``flow/eco_finish.tcl`` reads it into the final database, taking over the locked
placement, dont_touch marks and spare count that DEF does not carry. The GDS comes from
the flow's own merge step in ``build/eco/threshold/REVISION/orfs``. The spare count
after the change reads 770 of 770 (A) and 756 of 756 (B).

Equivalence of the CRC fold
---------------------------

The reference netlist is the patched RTL through the frozen synthesis script. Built
freely, synthesis drew cells across the design anew (85,417 cells against 1.2's
85,765), and the equivalence check left the 32 registers of
``u_hold.u_crc.s1_contribution`` undecided:

.. code-block:: text

   ERROR equiv   5 of 6 items passed
     error registers: 32 of 21531 registers' next states are undecided:
     u_hold.u_crc.s1_contribution[0], u_hold.u_crc.s1_contribution[10], ...

The check's SAT engine stops at 50,000 conflicts a point, and ``patience = 4`` gave the
same result. The reference is now built like 1.2's synthesis (``synthesize -like`` on a
record of choices made from the frozen RTL, which must give 1.2's netlist byte for
byte; ``tools/synth_reference.tcl``). 187 of 190 operators follow the record and the
netlist has 85,244 cells, but the cells of the fold are still drawn differently and
the same 32 registers stay undecided. A global BDD of the 32 cones' miter did not
finish in 10 minutes, nor that of the first register's alone in 5. The item stands in ``signoff/pending`` as a
fault of the command. ``make eco-cones`` stands in: it compares the 32 cones of the
layout and the reference on 1,048,576 random patterns, which found no difference on
either revision and finds one on a reference with two of the registers' D inputs
swapped. That is evidence, not a proof. Every other register is proved, and the RTL
check passes, with these 32 among the points that rest on random runs.

Run 20
------

A clean checkout of commit 900cafb built both bases side by side (``make final
REVISION=a`` and ``b``, 5 minutes) and then ran ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``, from 23:27 UTC. Both bases matched release 1.2's SHA-256
before the change started (``build/a/final.def: OK``, ``build/b/final.def: OK``), and
the changed DEF of A was byte for byte the one of the trials.

.. code-block:: text

   SIGNOFF OPEN kuskokwim_scp_a-threshold (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kuskokwim_scp_b-threshold (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed
   OPEN  equiv        5 of 6 items passed
           error registers: 32 of 21531 registers' next states are undecided: u_hold.u_crc.s1_contribution[0], ...

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal: at most 17)
     - 17
     - 17
   * - frozen base layers, clock tree, pins, outline
     - 0 changes each
     - 0 changes each
   * - setup at SS, worst path (1.2: run 18)
     - +49.4 ps (+49.4), egress CRC
     - +62.2 ps (+62.2), ingress CRC
   * - hold, worst corner
     - +15.1 ps (+15.0)
     - +15.6 ps (+15.6)
   * - static drop VDD, VSS
     - 1.56%, 1.19%
     - 1.58%, 1.23%
   * - workload power (estimate)
     - 135.4 mW
     - 135.6 mW
   * - wire length
     - 945,977 um (+166)
     - 933,108 um (+142)
   * - DRC outside stock classes, LVS
     - 0, pass
     - 0, pass
   * - bench, coverage, mutants (patched copy)
     - 1000 beats per kcycle, 96.9% / 95.4%, 28 of 30 and 20 of 20
     - same RTL

The bench on the patched copy includes the mixed flood at thresholds 1023, 401, 400
and 384 in its INIT flood run, each at line rate. ``make checks`` on the bases and
``make eco-checks`` on the changes passed: new nets' function (``eco-nets``) and the
CRC fold's cones (``eco-cones``) on both revisions, each with its bad input failing as
it must, scan flush, starting utilization 52.7% and 56.9%, SLVT share 5.8% and 8.0%,
clock gating 75.6% of clk registers, and the pins of the two changed layouts with no
difference and no north pin.

.. image:: ../doc/images/eco_threshold_a.png
   :width: 450

``make eco-picture REVISION=a``: the near group in the pin channel beside the
subtractor, the far group in the admission logic, and the 17 nets between them.

Hand-off views
--------------

The hand-off views of both changed layouts read back 23 of 23, as the bases' did. In
the run itself ``make eco-views`` compared them with 1.2's line for line and reported
A's LEF and Liberty as different, but the failure was lost in a pipe into ``tee`` and
the make went on (fixed in f0f3ef0). The comparison now goes group by group in any
order and allows 0.5 ps or fF, or 1%, since two extractions differ a little even on
wires that did not move. Run again on this run's build at commit f0f3ef0:

.. code-block:: text

   A: PASS LEF: 1 groups differ: OBS
      PASS Liberty SS: 0 groups differ
           649 groups differ within the tolerance: clk header m_axis_tdata[0] ...
   B: PASS LEF: 1 groups differ: OBS
      PASS Liberty SS: 0 groups differ
           54 groups differ within the tolerance: clk header m_axis_tdata[254] ...

No pin, arc or timing sense differs. The numbers that move do so by at most 0.71 ps
(A, SS) and 1.12 ps (B, SS), each under 1% of its value, and the same holds at TT and
FF. The LEF's pins are 1.2's, and its obstructions change only around the new wires,
since the abstract's obstructions follow the wiring. So no arc differs beyond
extraction noise, as expected for a change that touches no path from or to a port.

Not done
--------

- The equivalence of the 32 CRC fold registers is not proved (above); the
  configurations end OPEN, so 1.3 cannot be released with ``--release`` until the row
  is closed.
- The release run itself (``--release`` on a clean checkout of a release commit).
- The hold paths through the change were read at FF with sign-off's parasitics in
  OpenROAD on the trial layouts (the same DEF as this run's for A); sign-off's own
  reports hold only the worst paths of the design.
