Kuskokwim-SCP integration notes
===============================

The slice is delivered as one flat hard block in two outlines built from the same
netlist: revision A, and revision B with a shorter north edge for the larger rule
TCAM. Chip integration places sixteen copies, one behind each port's SCTP
classifier. These notes give what the chip needs to place, connect, time and power
the block. The ports, registers and packet behaviour are in the interface document.

Outline and pins
----------------

=========================  ==================  ==================
item                       revision A          revision B
=========================  ==================  ==================
die, um                    266.922 x 179.280   266.922 x 170.640
core, um                   262.602 x 174.960   262.602 x 166.320
core margin, um            2.16                2.16
macros                     20                  20
=========================  ==================  ==================

Both revisions share the die's origin, width and south edge. Every pin has the same
position, layer and width in both, which the pin comparison in ``make checks``
shows (``scripts/pin_compare.py``).

- Ingress (``s_axis_*``) sits on the west edge and egress (``m_axis_*``) on the east
  edge, alternating M4 and M6, within 52 um above the south edge, so both lie below
  revision B's macro row.
- The register port, ``clk`` (at the centre of the south edge), the resets and the
  scan ports sit on the south edge, on M5 and M7.
- The north edge has no pins. The macro row is flush with the core's top edge, so the
  rule TCAM can abut the north edge.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``cfg_clk`` at 100 MHz, asynchronous to each other.
Both must be driven from the south edge. The block's clock tree starts at the pin;
the latency from the ``clk`` pin to the registers is 288 to 321 ps at SS in
revision A and 300 to 347 ps in revision B (``make check-clocks`` on the layouts of
run 07), and the port budgets are written against the mean clock arrival at the
port registers, so the neighbours' budgets hold when their clocks arrive with the
block's pin. Both resets are asynchronous, active low, and must stay low for at least
8 ``cfg_clk`` cycles (80 ns). ``rst_n`` alone needs no action from software: the
keys stay valid, and the tags issued after it differ from those before it. After
``cfg_rst_n``, alone or with ``rst_n``, both keys are cleared, and software must write
a key that it has not used before. Under an old key the tags after power-up or
``cfg_rst_n`` can repeat those of an earlier run.

Timing views and constraints
----------------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are the block's constraints.
Port delays assume the neighbours' budgets of the specification: 400 ps outside on
ingress, 500 ps on egress and 4.5 ns on the register port and scan. Loads are 4 fF
(10 fF on egress) and every input is driven by a BUFx4 of RVT. The SRAM macros have a
typical view only, so every figure that rests on them is an estimate and carries a
10% derate.

Power
-----

M1 to M7 carry signals and M8 and M9 carry power. The block's supply pins are its M9
straps, 1.8 um wide, one every 8 um on each net (VDD centred at x = 3.46 + 8i um, VSS
at 7.46 + 8i um). The sign-off drop figures assume the chip's bumps on a 40 um grid on
each rail, VDD and VSS 20 um apart in x and placed centrally over the die:

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um), revision A
     - y (um), revision B
   * - VDD
     - 3.46 + 40i, i = 0 to 6
     - 9.64 + 40j, j = 0 to 4
     - 5.32 + 40j, j = 0 to 4
   * - VSS
     - 23.46 + 40i, i = 0 to 6
     - 9.64 + 40j, j = 0 to 4
     - 5.32 + 40j, j = 0 to 4

Each bump's pad must land on the M9 strap of its own net under the bump's centre,
and is taken as three feed points 3 um apart along it. A coarser or shifted bump
array raises the drop: with one feed point per bump in the same places, revision B
read 1.8% on VSS. The static drop limit of 2% of 0.7 V is the block's whole
allowance: a chip grid above the block adds its own drop, so the chip's share must
come out of the same budget.

Hand-off views
--------------

``make final REVISION=a`` (or ``b``) writes the GDS, DEF, netlist and SDC of each
revision into ``build/a`` and ``build/b``, and ``make handoff`` adds the abstract LEF,
a Liberty view and the extracted SPEF for each of SS, TT and FF, each corner written
in a session of its own and from the constraints without their driving cells, in
``build/REVISION/handoff``. ASAP7 has one set of RC rules, so the three SPEF files
differ only in their headers. The macros are the kit's fakeram abstracts, which have
no layout, so the GDS leaves them as empty cells for the chip's merge. The Liberty
views leave out path exceptions with ``-through`` or ``-to``, so they can be tighter
than the block.
