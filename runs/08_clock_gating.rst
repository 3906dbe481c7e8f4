Clock gating and the outlines derived from it
=============================================

Before this run four clock gates, all placed by the RTL, held 2,850 of the 21,414
registers (13.3%). Every other register that holds its value took a hold multiplexer,
and its clock pin toggled every cycle. Run 01 had named these multiplexers as a main
cause of the size, and run 07 measured 148.9 mW of workload power on A.

Fix
---

- Synthesis now puts every group of eight or more register bits that loads under one
  enable behind a clock gate (the kit's ICGx1, ``set_clock_gating -min_bits 8`` in
  the synthesis script). Register names and polarity are kept as before, so the
  sign-off netlist check still pairs them.
- Synthesis found no enable in two places, which the RTL now writes so that it is
  gated. The commit unit's six request buffers (250 bits under "port empty") load on
  a clock from the ``clock_gate`` wrapper, and the tag register G is written under an
  explicit enable (64 bits).
- The floorplan joins the test enable of every gate to ``scan_en``, so shift mode
  opens all of them. Repair may size the gates.
- Both outlines are derived again from the gated netlist (doc/spec.rst, Floorplan):
  A 254.718 x 168.48 um core at 52.0%, B 254.718 x 159.84 um at 56.2%. The macro row
  still fits, with 6.08 um to spare, so ``flow/macros.tcl`` is unchanged.
- The bump grid that the drop figures assume is centred on the new cores
  (``scripts/bump_grid.py``): seven VSS and six VDD columns, five rows over A and
  four over B.

``scripts/gating_report.py`` gives the figures below from the synthesized netlist
(``make check-gating`` runs it on the routed one and fails below 70% of the clk
registers). Combinational cells count to the unit of the nearest register, gate or
macro that reads them, since flat synthesis drops their unit names.

======================  ========  ========  =========  =========  ======  ======
unit                    cells     cells     registers  registers  gated   gated
                        before    after     before     after      before  after
======================  ========  ========  =========  =========  ======  ======
ingress stage           4,298     3,879     588        588        0       479
chunk walker            6,602     6,457     1,318      1,318      0       74
parameter walker        4,931     4,888     921        921        0       50
association table       15,677    14,727    3,060      3,060      0       1,268
cookie engine           22,437    15,351    5,010      5,010      2,082   4,872
rewrite lanes           11,792    9,025     2,597      2,597      0       2,544
hold buffer             14,452    10,680    2,971      2,971      0       2,704
egress stage            18,491    15,523    3,353      3,353      768     2,872
register port           6,713     4,872     1,587      1,620      0       1,525
ports, ties, resets     63        383       9          9          0       0
total                   105,456   85,785    21,414     21,447     2,850   16,388
======================  ========  ========  =========  =========  ======  ======

"Before" is run 07's netlist (commit 82a7e5f). "After" is the netlist of commit
d2ead05, which also holds the reset epoch of review row S8 (33 more registers in the
register port). The gated share rose from 13.3% to 76.4% of the registers (76.0% of
the clk registers, 93.8% of the cfg_clk ones), in 2,072 gates. Standard-cell area at
synthesis fell from 14,762 to 13,115 um2, 11%, since the scan flops and the gates
themselves stay.

Ungated groups
--------------

Each ungated group of 32 bits or more, with its reason:

======================================  =====  ==============================================
group                                   bits   reason
======================================  =====  ==============================================
u_assoc.u_map.free_q                    768    one bit written per cycle at a run-time index
u_egress.answer_q                       256    one bit written per cycle at a run-time index
u_walker.d_data                         512    delay line, loads every cycle
u_params.d_length                       256    delay line, loads every cycle
u_assoc.lookup_q                        138    lookup pipeline, loads every cycle
u_assoc.wdata_q                         128    table write data, loads every cycle
u_params.s3_length                      128    pipeline stage, loads every cycle
u_assoc.u_lookup_check.data_q           120    pipeline stage, loads every cycle
u_assoc.u_background_check.data_q       120    pipeline stage, loads every cycle
u_assoc.u_commit.stage1_q to stage3_q   348    commit pipeline, loads every cycle
u_walker.u_chain, u_params.u_chain      816    TLV chain stages, load every cycle
(s1_next_in, s1_next_out, s2_exit_rem,
s2_reach)
u_walker.s3_dup_hi, s3_dup_lo, s3_type  288    pipeline stage, loads every cycle
u_assoc.g_bank.u_bank.row_q             42     six banks of 7 bits, each under its own enable
u_ingress.shape_pipe_bytes_q            42     delay line, loads every cycle
u_ingress/u_hold/u_egress u_crc         96     CRC pipeline stage, loads every cycle
.s1_contribution
======================================  =====  ==============================================

Results
-------

Each revision was rebuilt by ``make final`` on four threads, first with the synthesis
gates alone and run 06's grid, then with the commit unit's gates, the tag register's
enable, the reset epoch, the grid of run 09 and 20 ps of setup margin. Figures from
the flow's own reports of the last builds (commit d2ead05):

==============================  ===============  ===============  ===============
figure                          run 07, A        gated, A         gated, B
==============================  ===============  ===============  ===============
cells after synthesis           105,456          85,785           85,785
starting utilization            52.2%            52.4%            56.6%
setup at route, flow's timer    -                +34.3 ps         +48.8 ps
hold at route, flow's timer     -                +7.9 ps          +11.4 ps
clk skew at registers, SS *    33.5 ps          60.6 ps          -
scan_en tree, worst slew        329 ps (signoff) 221 ps           224 ps
detailed routing violations     0                0                0
==============================  ===============  ===============  ===============

\* from ``make check-clocks`` on the build of commit b0c6587.

Clock gates take the clock about 120 ps after the root at SS, while the registers
behind them see it at 335 to 396 ps, so each gate's enable has about 240 ps less time
than a register path (the clock report's setup skew of 269 ps at a gate). Timing
repair closed these enables with the rest.

Two sign-off runs judged the first gated builds before the last changes:

- The power, IR, slack and electrical groups on the first gated A (synthesis gates
  only, run 06's grid, the new bump grid): all passed, workload power 135.2 mW
  against 148.9 mW in run 07 (9% less; the clock pins of the gated registers stop,
  and the hold multiplexers are gone), and drop 1.93% (VDD) and 1.36% (VSS). The VDD
  figure lies at the west table macros, 17 um from the nearest VDD bump column,
  which led to the grid of run 09.
- A whole run on the first gated B: 26 checks passed, including equivalence, bench,
  crossings, slack (+37.9 ps setup, +3.2 ps hold), power (135.3 mW) and drop (1.99% and
  1.41%). The lock failed (the locked limits had gained a die-area goal, since copied),
  the record failed as expected with new figures, and the RTL comparison failed on
  5,640 registers: the RTL of the reset epoch had been merged into the checkout while
  that run was going, so the layout was older than the RTL it was compared with.
  Run 11 judges a layout built from the same commit as its RTL.

The own checks (``make checks``) passed on the gated A and B of commit b0c6587: scan
flush of 16 chains with the gates open by ``scan_en``, the four-state reset check,
SLVT 5.9% and 6.4%, starting utilization 52.4% and 56.6%, both clocks' reports, the
gated share (76.0% of the clk registers) and the pins of B against A.

Not checked here: the shift-mode power with the gates open, and the gates' effect on
hold at FF beyond what the flow's repair and sign-off's slack check report.
