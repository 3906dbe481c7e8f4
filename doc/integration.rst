Kuskokwim-SCP integration notes
===============================

The slice is delivered as one flat hard block in two outlines built from the same
RTL: revision A, and revision B with a shorter north edge for the larger rule TCAM.
Chip integration places sixteen copies, one behind each port's SCTP classifier, with
the classifier abutting the west edge and the traffic manager to the east. These
notes give what the chip needs to place, connect, time and power either revision.
The ports, registers and packet behaviour are in the interface document.

The outline, pin, clock arrival, scan chain, supply and power tables are written by
``scripts/integration_tables.py`` (``make integration-tables LAYOUT_RUN=NN``) from
each revision's final DEF, its scan chain list, its hand-off views and
``runs/signoff.csv``, and are written again whenever the layouts change. Each names
the run whose layouts it was made from.

The tables below were made from run 25's layouts (``make integration-tables
LAYOUT_RUN=25`` on its build, after ``make handoff`` for each revision, whose views read
back 23 of 23 on each), which no release holds yet. Release 1.2 hands over run 18's
layouts, and releases 1.1 and 1.0 those of runs 16 and 12; their tables are those of
their commits (b9d3132, de27a50 and 8741e88).

Outline
-------

.. include:: generated/outline.inc

Both revisions share the die's origin, width and south edge. The macros stand in one
row flush with the top of the core, so the north edge is free for the rule TCAM to
abut, and the logic lies in the band below them. Revision B takes its strip out of
that band, so its macro row sits lower by the strip's height while every pin stays
where it is.

Pins
----

.. include:: generated/pins.inc

Ingress (``s_axis_*``) lies on the west edge and egress (``m_axis_*``) on the east
edge, alternating M4 and M6, within the band's height in both revisions. The register
port, the clocks, the resets and ``scan_en`` lie on the south edge on M5, around
``clk`` at the middle of the edge, and the scan data pins on M7. The north edge has
no pins. The abstract LEF gives every pin's exact shape, and ``make checks`` compares
B's pins with A's (``scripts/pin_compare.py``).

Each signal pin meets one buffer or inverter of the block's own, which timing repair
may not resize or remove (``flow/port_buffers.tcl``), so the chip's driver sees one
cell input there, ``scan_en`` included from release 1.2 on. ``clk`` and ``cfg_clk``
enter their clock trees at one buffer each.

Clocks and port budgets
-----------------------

``clk`` and ``cfg_clk`` are asynchronous to each other and must be driven to their
south pins. Each enters the block's own clock tree at its pin.

.. list-table:: Clocks by mode (ps)
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - func
     - 1,000
     - 30
     - 8
   * - ``clk``
     - shift
     - 10,000
     - 30
     - 8
   * - ``cfg_clk``
     - func, shift
     - 10,000
     - 300
     - 8

The port budgets are the time that the neighbours take outside the block, the same
in both modes. Inputs are taken as driven by a BUFx4 (RVT) and outputs load 4 fF,
or 10 fF on egress for the wire to the traffic manager.

.. list-table:: Port budgets, both modes (ps outside the block)
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
   * - ingress inputs (``s_axis_tvalid``, ``tdata``, ``tkeep``, ``tlast``, ``tuser``),
       and ``s_axis_tready`` out
     - ``clk``
     - 400
     - 0
   * - egress outputs (``m_axis_tvalid``, ``tdata``, ``tkeep``, ``tlast``, ``tuser``),
       and ``m_axis_tready`` in
     - ``clk``
     - 500
     - 0
   * - register port (``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in,
       ``cfg_ack``, ``cfg_rdata`` out)
     - ``cfg_clk``
     - 4,500
     - 0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 4,500
     - 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 4,500
     - 0

In functional mode the scan ports keep only their hold check. The block's constraints
hold ``scan_en`` by case analysis in both modes, so they do not time it. Its figure is
given under Scan. The resets are
asynchronous inputs, and every path between the two clocks is a handshake crossing
bounded to 1 ns inside the block, so the chip needs no timing between ``clk`` and
``cfg_clk``.

How the hand-off constraints count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``)
count each budget from the mean arrival of its clock at the block's registers. They
find that arrival in the layout with the sign-off installation's helper and refer
each port delay to a register clock pin near the mean (``-reference_pin``). A
neighbour meets its budget when its own registers are clocked at that mean arrival.

The hand-off constraints (``kuskokwim_scp_REVISION.MODE.CORNER.sdc``) carry the same
budgets as plain numbers that count from the clock's edge at the block's pin, with
an ideal edge there. The mean arrival is added to every input delay and taken off
every output delay. On revision A of run 25 at SS, for example, the mean arrival of
``clk`` is 329.1 ps, so ingress reads ``set_input_delay -clock clk -max 729.1`` for its
budget of 400 ps, and egress ``set_output_delay -clock clk -max 170.9`` for 500 ps.
The arrival differs by corner, so there is one file for each mode and corner, and
each states its arrivals in its first lines:

.. include:: generated/arrivals.inc

The hand-off files leave out the driving cells, like the Liberty views written from
them, and keep the loads, uncertainties, derates, the case analysis of ``scan_en``
and every exception.

Resets
------

Both resets are asynchronous inputs, active low, synchronized inside the block into
their own domain and then applied synchronously, so both clocks must run while either
reset is low. Each must be low for at least 8 ``cfg_clk`` cycles (80 ns) in either
mode, alone or together. The interface document (Resets) derives the length and
gives the full behaviour.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - what it does alone
   * - ``rst_n``
     - Clears the ``clk`` domain: every record becomes FREE, the buffers and queues
       empty, counters and timestamp go to zero. ``s_axis_tready`` is low and
       ``m_axis_tvalid`` falls, so a packet leaving is cut short without ``tlast``,
       and the classifier must resume at a packet boundary. ``s_axis_tready`` rises
       within 8 ``clk`` cycles after the reset ends. Register settings and keys are
       kept, and INITs and COOKIE-ECHOs are dropped until their snapshot has crossed.
       A counter access meanwhile reads zero with STATUS bit 4 set. EPOCH advances by
       one, so the tags issued after the reset differ from those before it.
   * - ``cfg_rst_n``
     - Sets the registers to their reset values and clears both keys' valid bits.
       ``cfg_ack`` stays low during the reset and up to 4 ``cfg_clk`` cycles after.
       EPOCH goes to 0. Traffic goes on, and existing associations keep working, but
       new handshakes stop until software writes a key.

Both together leave the slice as after power-up.

Scan
----

Full scan with 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds
the ``cfg_clk`` domain alone, so no chain crosses between clocks and none has a lockup
latch. ``scan_en`` high selects shift, with both clocks at 100 MHz, and the clock
gates' test enable keeps the gated clocks running. In functional mode ``scan_en``
must be held low and the scan outputs are not observed. The chains are stitched by
location, so their order differs between the revisions while their lengths do not.
No chain ends on a synchronizer stage.

.. include:: generated/chains.inc

``scan_en`` drives the SE pin of every scan flop and the test enable of every clock
gate through its port buffer and a buffer tree that the flow builds. The chip must
drive it with the scan ports' budget, from the mean clock arrival at the block's
registers (min 0) up to 4.5 ns after it (max), against ``clk`` for the ``clk`` domain
and against ``cfg_clk`` for the ``cfg_clk`` domain, so that the turn from shift to
capture meets the shift clocks at 100 MHz. The block's constraints hold ``scan_en`` by
case analysis, so sign-off does not time it. The flow gives it that budget after clock
tree synthesis, repairs its hold there, and checks it again on the routed layout with
its extracted wires, stopping on a missed setup or hold check with the shift mode's
clocks. The tree's insertion delay from the pin and the slack below are those of the
routed layouts of run 25 (the earliest arrival at FF, the latest at SS, and the worst
slack over both clocks and corners).

.. list-table:: ``scan_en`` on the routed layouts of run 25 (ps)
   :header-rows: 1

   * - revision
     - scan-enable pins
     - insertion delay
     - setup slack
     - hold slack
   * - A
     - 27,982
     - 65 to 1,268
     - 3,953
     - 27
   * - B
     - 27,980
     - 69 to 1,312
     - 3,998
     - 30

These are not the figures of a released layout.

Spare cells
-----------

From release 1.2 on, both layouts hold spare cells for late changes in the metal
layers: groups on a 28 um grid over the core, the pin channels and the macro row's
spare width included, with every site within 20 um of a group. Each group holds
NAND2, NOR2, two inverters, two buffers, XOR2, XNOR2, AOI22, OAI22 and AO22 with their
inputs on a tie cell and their outputs open, and two SDFHx1 scan flops on ``clk``,
in the scan chains like every register. Revision A holds 55 groups (770 cells,
109.1 um2) and B 54 (756 cells, 107.1 um2). The cells are named ``spare_*`` and stay
in the hand-off netlists, with the spare flops in the chain tables above, so the
chip's netlist and test patterns must keep them. The specification's Spare cells
section gives the grid and how a change takes a spare.

Layouts after release 1.2
-------------------------

The sources after release 1.2 carry the BACKLOG_THRESHOLD bound and the repairs of
faults found in simulation (the interface document describes the behaviour), and
run 25 laid both revisions out anew from them. No release holds these layouts yet.
For the chip they differ from 1.2 as follows:

- The outline and every pin's shape and place are 1.2's on both revisions.
- The netlist, the placement, the clock tree and the scan chains are new, so the
  hand-off views, the chain tables and any test patterns must be taken again.
- A BACKLOG_THRESHOLD above 400 acts as 400 and still reads back as written.
- Ingress is also held back while the commit unit's request queues fill, which a
  burst of one-beat packets that change records can cause (interface, Both streams).
- Held packets take any free word of the held share, so a packet is dropped as
  ``hold_full`` only when its words or a descriptor are not free.

Power
-----

M1 to M7 carry signals and M8 and M9 carry power. The supply pins are the block's M9
straps, which the chip's bumps feed from above. The static drop figures of the
sign-off (at most 2% of 0.7 V per rail) assume bumps on a 40 um grid on each rail,
VDD and VSS 20 um apart in x and placed centrally over the die, each pad landing on
the M9 strap of its own net under the bump's centre and taken as three feed points
3 um apart along it. The generated table gives the straps and the feed points that
the sign-off configuration holds.

.. include:: generated/supplies.inc

A coarser or shifted bump array raises the drop: with one feed point per bump in the
same places, revision B read 1.8% on VSS (run 06). The 2% limit is the block's whole
allowance, so the drop of the chip's grid above the feed points must come out of the
chip's own share.

.. include:: generated/power.inc

Both figures are estimates, since the SRAM macros' share rests on the kit's
typical-only fakeram views. The functional figure is the sign-off's, at the sustained
workload's activity. The shift figure is the timer's with every net toggling in half
the cycles at 100 MHz, since no shift pattern has been simulated for power. The drop
figures add the requirements' macro power (2 mW for each 128x64 and 4 mW for each
256x128 macro) to the workload's.

Hand-off views
--------------

``make handoff REVISION=a`` (or ``b``) writes the views into ``build/REVISION/handoff``
from the signed-off final database, one session for each corner and mode, and then
reads them back (``make handoff-check``).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - contents
   * - ``kuskokwim_scp_REVISION.gds``
     - the block merged with the standard cells' layout. The kit has no layout for
       the fakeram macros, whose views are LEF abstracts only, so
       ``fakeram7_128x64`` and ``fakeram_256x128`` are empty cells that the chip's
       merge must fill with the real memories.
   * - ``kuskokwim_scp_REVISION.lef``
     - abstract: outline, pins and obstructions
   * - ``kuskokwim_scp_REVISION.{SS,TT,FF}.lib``
     - timing views, each written in a session of its own corner
   * - ``kuskokwim_scp_REVISION.{SS,TT,FF}.spef``
     - parasitics. ASAP7 has one set of extraction rules, so the three hold the same
       values.
   * - ``kuskokwim_scp_REVISION.v``
     - netlist for integration, without supply pins and without fill, tap and decap
       cells
   * - ``kuskokwim_scp_REVISION.pg.v``
     - netlist for LVS, with ``VDD`` and ``VSS`` and every cell
   * - ``kuskokwim_scp_REVISION.{func,shift}.{SS,TT,FF}.sdc``
     - constraints of each mode and corner, as described above

Every view names the block ``kuskokwim_scp``, so the two revisions cannot stand in
one chip.

The timing views hold the block's own derates (5%, and 10% on the macros), so the
chip must not derate the block's arcs again. The router's timing model leaves those
derates off its clock-to-output arcs, and the hand-off adds them (``tools/``). The
views leave out exceptions given with ``-through`` or ``-to`` (the crossings' bounds
and the scan outputs' functional setup exception), so they can be tighter than the
block's constraints.

The readback check reads the views in fresh sessions and fails on any mismatch: the
LEF's size and every pin's name, direction, layer and shape against the final DEF,
both netlists' ports against the LEF, the GDS's top cell and cells against the
masters that the DEF places, the Liberty pins against the LEF, and the SS Liberty's
setup and hold slack against the flat block with its SPEF on six named port paths.
The view may read at most 2 ps more slack than the flat block and at most 10 ps less.
``make handoff-check-bad-input`` plants a fault in each part and sees the check fail.

Software rules
--------------

- Write each key's words 0, 1, 2 and 3 in that order, since word 3 sets its valid
  bit. To rotate keys, write the key that is not active, then flip CONTROL bit 0.
- After ``cfg_rst_n``, alone or with ``rst_n``, both keys are invalid, and new
  handshakes stop until a key is written again. Write a key that has not been used
  before: under an old key the tags after power-up or ``cfg_rst_n`` can repeat those
  of an earlier run. ``rst_n`` alone needs no action, since the reset epoch keeps
  its tags apart.
- INITACK_STREAMS must not offer more streams than the server accepts.
- Keep TICK_SHIFT at 15 or more (16 after reset), so that a sweep pass ends within
  one tick and records are freed within the windows that the interface document
  gives.
- On releases up to 1.2, keep BACKLOG_THRESHOLD at 400 or below (384 after reset).
  Above 400 a flood of INITs mixed with forwarded traffic can fill the egress buffer to
  the point where ingress is held back, below one beat per cycle. In the layouts of
  runs 23 to 25 a higher value acts as 400.

Differences between A and B
---------------------------

- Outline: B's die is lower by a strip taken from the logic band (8.64 um since run 11),
  and its macro row sits that much lower. Width, origin, the south edge and every
  pin are the same.
- Utilization: 60.6% at the start and 68.7% after routing in A, 65.5% and 74.3% in
  B (run 25), spare cells included.
- Bumps: the grid is centred on each core, with five rows over A and four over B (see
  the generated supply table).
- Timing: the netlists differ in their buffers and clock trees, so the Liberty views,
  the clock arrivals and the hand-off constraints differ. Both met every corner in
  the sign-off of run 25, A with 44.9 ps of setup slack at SS and B with 40.6 ps.
- Spare cells: 55 groups in A and 54 in B, on the same grid but for the groups that
  the macro row's lower edge moves.
- The scan chains have the same lengths but a different order of registers.
- RTL, registers, constraints and software rules are the same.
