Runs
====

One row for each run that decided something. Slack in ps at the slow corner (setup)
and the worst corner (hold); overflow from global routing; DRC from the sign-off
deck outside the classes that stock blocks show; area is standard-cell area in um2
(macros 13,483 um2 at 20 macros).

====  ==========================  ===========  ======  =====  =====  ========  =====  ======
run   what                        reached      WNS     TNS    hold   overflow  DRC    area
====  ==========================  ===========  ======  =====  =====  ========  =====  ======
01    first synthesis, 8 banks    synthesis    -72*    -92.8  -      -         -      14,812
01    bank trial, 6 to 9 banks    synthesis    -207*   -      -      -         -      -
02    first layout of A, 8 banks  GDS          +36.1   0      +6.9   0         277    18,253
03    descriptor ring (RTL)       testbench    -       -      -      -         -      -
04    testbench closure (RTL)     testbench    -       -      -      -         -      -
05    sign-off of A               GDS          +31     0      +10.6  0         open   18,237
05    sign-off of B               GDS          +25     0      +13.0  0         open   18,403
06    grid trials on run 05       grid         -       -      -      -         -      -
07    sign-off of A               GDS          +31.2   0      +11.4  329       0      18,074
07    sign-off of B               GDS          +35.5   0      +8.5   488       0      18,196
08    clock gating, first builds  GDS          +37.9*  0      +3.2*  347, 353  0      16,966*
09    grid over the macro row     GDS          -       -      -      15, 9     0      -
10    hand-off views              views        -       -      -      -         -      -
11    sign-off of A               GDS          +57.8   0      +15.1  7         0      17,202
11    sign-off of B               GDS          +44.0   0      +13.9  15        0      17,241
12    guide trials on run 11      routing      -       -      -      0, 2      -      -
12    sign-off of A               GDS          +54.8   0      +13.8  0         0      17,113
12    sign-off of B               GDS          +57.6   0      +14.0  2         0      17,203
13    release of A (518aa31)      GDS          +54.8   0      +13.8  0         0      17,113
13    release of B (518aa31)      killed       -       -      -      2         -      -
14    release of A (0b9726c)      GDS          +54.8   0      +13.8  0         0      17,113
14    release of B (0b9726c)      killed       -       -      -      2         -      -
14    release of A (v1.0)         GDS          +54.8   0      +13.8  0         0      17,113
14    release of B (v1.0)         GDS          +57.6   0      +14.0  2         0      17,203
15    egress guide trials on 14   routing      -       -      -      0, 1      -      -
15    sign-off of A (dc29508)     GDS          +54.8   0      +13.8  0         0      17,113
15    sign-off of B (dc29508)     failed       +52.4   0      +13.8  1         0      17,304
16    clean-up trials on 15       routing      -       -      -      0, 0      -      -
16    sign-off of A (75acd14)     GDS          +52.9   0      +14.9  0         0      17,229
16    sign-off of B (75acd14)     GDS          +55.0   0      +13.9  0         0      17,298
17    release of A (v1.1)         GDS          +52.9   0      +14.9  0         0      17,229
17    release of B (v1.1)         GDS          +55.0   0      +13.9  0         0      17,298
18    sign-off of A (15ba34f)     GDS          +49.4   0      +15.0  0         0      17,356
18    sign-off of B (15ba34f)     GDS          +62.2   0      +15.6  0         0      17,399
19    release of A (1.2)          GDS          +49.4   0      +15.0  0         0      17,356
19    release of B (1.2)          GDS          +62.2   0      +15.6  0         0      17,399
20    threshold change on A       GDS, OPEN    +49.4   0      +15.1  -         0      17,356
20    threshold change on B       GDS, OPEN    +62.2   0      +15.6  -         0      17,399
21    threshold change proved     equivalence  -       -      -      -         -      -
22    threshold change on A       GDS, OPEN    +49.4   0      +15.1  -         0      17,356
22    threshold change on B       GDS, OPEN    +62.2   0      +15.6  -         0      17,399
23    repairs, sign-off of A      GDS          +44.1   0      +15.6  0         0      18,681
23    repairs, sign-off of B      GDS          +34.3   0      +14.6  0         0      18,853
24    held share, sign-off of A   GDS          +46.1   0      +13.5  0         0      20,044
24    held share, sign-off of B   GDS          +42.3   0      +13.9  0         0      20,023
25    drop walk, first layout     routing      -       -      -      1, 17     -      -
25    global route trials on 25   routing      -       -      -      0, 1      -      -
25    drop walk, sign-off of A    GDS          +44.9   0      +13.3  0         0      20,035
25    drop walk, sign-off of B    GDS          +40.6   0      +14.1  4         0      20,062
====  ==========================  ===========  ======  =====  =====  ========  =====  ======

Run 14's rows marked v1.0 are commit 8741e88, tagged ``v1.0``; run 17's rows are commit
de27a50, tagged ``v1.1``; run 19's rows are commit b9d3132, release 1.2. Run 20's rows
are the late change on 1.2's layouts (commit 900cafb), metal-only, with no global route
of its own; OPEN is the verdict with one 'tool:' row pending. Run 21 (commit 0a542d3)
rebuilt those layouts byte for byte and proved them equal to the patched RTL with the
project's equivalence checker; the sign-off item stays open. Run 22 (commit b20317a)
ran ``make signoff`` whole again with those proofs among the own checks. Run 23's rows
(commit 592d717) are the new layouts of the repaired RTL, which carries the threshold
bound, signed off with ``--record``. Run 24's rows (commit e013208) add the held share
by words, the echo queue's hold at 4 and the checked sign key, SIGNOFF PASS with
``--record`` on both, but not signed off: the starting utilization of both stands in
``signoff/pending``. Run 25's first layout (commit c5b945a) stopped in global routing
on both revisions; its sign-off rows are commit 5b8bdaa's layouts, whose global
routing reserves 20% of M3 and M5 and pads the cells at edges left over capacity,
with the sign-off command run from commit a783d81 (its bench shares the directed
tests over its runs). Run 25's trial row gives B's first route with those two
changes and A's after the reserve alone.

\* estimates of the synthesis tool before layout, ideal clocks; in run 08, the whole
sign-off of the first gated B (before the reset epoch, its RTL check failed on a layout
older than the RTL). Overflow is that of global routing's first pass, A and B; in run
16 the end of the step is 0 on both as well (run 12: 0 and 2).
