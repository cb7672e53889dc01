Runs
====

Each row is one run of the flow or the bench that decided something. Slacks are at SS with the
project's SDC (5% derates, 3% setup uncertainty); hold before the clock tree is with ideal clocks and
is not a sign-off figure. Figures that rest on the abstract SRAM models are estimates.

====  ============================  =====================  ============  =========  ========  =========  ========  =====  ===========  ======
Run   Tree                          Level                  Stage         WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Record
====  ============================  =====================  ============  =========  ========  =========  ========  =====  ===========  ======
01    before ada9a7d                canrx_group            placement     +106.4     0         -39.7      n/a       n/a    3,928        01
02    173683a                       canrx_group, 4 depths  synthesis     n/a        n/a       n/a        n/a       n/a    3,514-4,051  02
03    ada9a7d                       canrx (bench)          bench         n/a        n/a       n/a        n/a       n/a    n/a          03
04    before 75a4655                canrx                  placement     +28.1      0         +24.1      n/a       n/a    51,870       04
05    0368c2c, working tree         canrx_group            routed        +44.4      0         +6.8 (FF)  0         0      4,379        05
06    0368c2c                       canrx                  placement     +14.2      0         +22.9      n/a       n/a    51,853       06
07    584eeb7, clean clone          canrx_group            placement     +32.6      0         -38.6      n/a       n/a    4,150        07
07    584eeb7, clean clone          canrx                  placement     +27.1      0         +24.1      n/a       n/a    51,862       07
08    143433d                       canrx_group            sign-off      +9.4       0         +12.0 (FF) 0         0      4,437        08
09    feba60b, working tree         canrx                  clock trees   -1.8       -1.8      +4.2 (FF)  see 09    n/a    n/a          09
10    318f918                       canrx                  sign-off      n/a        n/a       n/a        n/a       n/a    n/a          10
11    8600338                       canrx                  global route  -4.5       -4.5      +3.7 (FF)  0         n/a    n/a          11
11    8600338                       canrx                  detailed      n/a        n/a       n/a        0         3,091  n/a          11
11    8600338, clean clone          canrx_group            sign-off      +9.4       0         +12.0 (FF) 0         0      4,437        11
12    e15fbd7                       canrx                  detailed      n/a        n/a       n/a        0         1,479  n/a          12
12    e26341d                       canrx                  global route  +9.0       0         -1.2 (FF)  0         n/a    n/a          12
12    e26341d                       canrx                  routed        -92.7      -9,698    -34.4 (FF) 0         8      n/a          12
12    e26341d                       canrx                  final         -38.3      -161.9    +6.2 (FF)  0         327    n/a          12
13    7d24141                       canrx                  global route  +11.3      0         +8.1 (FF)  0         n/a    n/a          13
13    7d24141                       canrx                  routed        -45.0      -2,098    -13.4 (FF) 0         0      n/a          13
13    620e87f                       canrx                  sign-off      -53.2      -372.7    +12.0 (FF) 0         23     n/a          13
13    38db918                       canrx                  sign-off      -81.6      -415.5    +12.0 (FF) 0         0      n/a          13
14    9ca7087, clean clone          canrx_group            sign-off      +9.4       0         +12.0 (FF) 0         0      4,437        14
14    9ca7087, clean clone          canrx                  global route  +11.3      0         +8.1 (FF)  0         n/a    n/a          14
14    9ca7087, clean clone          canrx                  routed        -46.4      -3,070    -13.4 (FF) 0         0      n/a          14
14    9ca7087, clean clone          canrx                  sign-off      -102.9     -182.4    +12.0 (FF) 0         0      n/a          14
15    9ca7087, trial tree           canrx                  global route  +10.0      0         +6.6 (FF)  0         n/a    n/a          15
16    c93f805, trial 1 (band line)  canrx                  global route  +0.2       0         -1.7 (FF)  0         n/a    n/a          16
16    2a09a3b, trial 4              canrx                  global route  +10.3      0         -5.7 (FF)  0         n/a    n/a          16
17    e182e55, fresh clone          canrx_group            sign-off      +9.4       0         +12.0 (FF) 0         0      4,437        17
17    e182e55, fresh clone          canrx                  global route  +5.6       0         +3.1 (FF)  0         n/a    n/a          17
17    e182e55, fresh clone          canrx                  routed        -66.8      -14,865   -9.1 (FF)  0         20     n/a          17
18    4c8256f, clean clone          canrx_group            sign-off      +12.8      0         +11.4 (FF) 0         0      4,476        18
18    53e41b3, clean clone          canrx_group            sign-off      +35.2      0         +11.4 (FF) 0         0      4,440        18
18    53e41b3, clean clone          canrx                  global route  +11.2      0         -51.7 (FF) 0         n/a    n/a          18
19    f359d73                       canrx                  global route  +10.6      0         +8.1 (FF)  0         n/a    n/a          19
19    f359d73                       canrx                  routed        -32.5      -1,383    -6.8 (FF)  0         1      n/a          19
19    f359d73, f466f37              canrx                  sign-off      -27.6      -388.3    +3.4 (FF)  0         15     n/a          19
20    5317982, trial A              canrx                  sign-off      -28.4      -132.1    +3.4 (FF)  0         1      n/a          20
20    8aa20d0, trial B              canrx                  sign-off      +18.7      0         +3.4 (FF)  0         1      n/a          20
20    8aa20d0, trial C              canrx                  finish        +21.2      0         +11.9 (FF) 0         1      n/a          20
21    5317982, clean clone          canrx_group            sign-off      +35.2      0         +11.4 (FF) 0         0      4,440        21
21    8aa20d0, restart              canrx                  sign-off      -3.2       -3.2      +3.4 (FF)  0         0      n/a          21
22    7a046d2, trial D              canrx                  sign-off      +24.6      0         +3.4 (FF)  0         0      n/a          22
22    7a046d2, make signoff         canrx_group            sign-off      +35.2      0         +11.4 (FF) 0         0      4,440        22
22    7a046d2, make signoff         canrx                  routed        -39.4      -2,187    -7.1 (FF)  0         0      n/a          22
22    7a046d2, make signoff         canrx                  sign-off      +16.1      0         +3.4 (FF)  0         2      n/a          22
23    11cbeda, make signoff         canrx_group            sign-off      +4.1       0         +10.9 (FF) 0         0      4,477        23
23    c9e9995, make signoff         canrx_group            sign-off      +4.1       0         +10.9 (FF) 0         0      4,477        23
23    c9e9995, make signoff         canrx                  routed        -53.8      -5,219    -6.9 (FF)  0         11     n/a          23
23    c7f2399, trial G              canrx                  routing       n/a        n/a       n/a        n/a       7      n/a          23
24    c7f2399 pass, trial H         canrx                  strips        n/a        n/a       n/a        n/a       88     n/a          24
24    c7f2399 pass, trial I         canrx                  strips        n/a        n/a       n/a        n/a       300    n/a          24
24    c7f2399 pass, trial O         canrx                  routing       n/a        n/a       n/a        n/a       0      n/a          24
24    6a98462, make signoff         canrx_group            sign-off      +4.1       0         +10.9 (FF) 0         0      4,477        24
24    6a98462, make signoff         canrx                  global route  +9.0       0         +0.8 (FF)  0         n/a    n/a          24
24    0b84269, make signoff         canrx                  last pass     +2.2       0         +4.6 (FF)  n/a       407    n/a          24
24    runs/24 pass, trial P         canrx                  strips        n/a        n/a       n/a        n/a       9      n/a          24
24    runs/24 pass, trial P         canrx                  sign-off      -967.5     -6,013    -16.4 (FF) n/a       4      n/a          24
25    runs/24 pass, trials Q to V   canrx                  strips        n/a        n/a       n/a        n/a       3-353  n/a          25
25    844ff4b, make signoff         canrx_group            sign-off      +4.1       0         +10.9 (FF) 0         0      4,477        25
25    844ff4b, make signoff         canrx                  global route  +10.1      0         +11.4 (FF) 0         n/a    n/a          25
25    844ff4b, make signoff         canrx                  routed        -56.5      -943.5    +1.9 (FF)  n/a       16     n/a          25
25    844ff4b, make signoff         canrx                  last pass     +26.1      0         +7.0 (FF)  n/a       0      n/a          25
25    844ff4b, make signoff         canrx                  sign-off      +18.8      0         +5.5       n/a       0      5,382        25
26    e747d34, group case           canrx_group            cleanup       n/a        n/a       n/a        n/a       7-0    n/a          26
26    332e157, make signoff         canrx_group            sign-off      +4.1       0         +10.9 (FF) 0         0      4,477        26
26    332e157, make signoff         canrx                  routed        -60.1      -1,427.3  +1.0 (FF)  n/a       24     n/a          26
27    7f3ba7e, make (from run 26)   canrx                  last pass     +27.6      0         +9.2 (FF)  n/a       70     n/a          27
28    5a3683d, make signoff         canrx_group            sign-off      +4.1       0         +10.9 (FF) 0         0      4,477        28
28    5a3683d, make signoff         canrx                  global route  +10.1      0         +11.4 (FF) 0         1,123  n/a          28
====  ============================  =====================  ============  =========  ========  =========  ========  =====  ===========  ======

The top's area counts its macros and the four groups; its standard cells took 4,194 um2 in run 06 and take
5,449.52 um2 in run 19 and 5,452.07 um2 in run 22 (sign-off's cell_area_um2, runs/signoff.csv).
Run 08 was the group's first signed-off layout; the layout built from c9e9995 in run 23 is the one signed off
now (SIGNOFF PASS 28). Run 10 is the top's first full sign-off run, made before the top was routed.
Run 11's detailed route was stopped after 12 passes, with the router's violation count at that point. Run 12's first row is the route of e15fbd7, stopped in its fourteenth pass; its
routed row is the extracted route of e26341d before the ECO passes, with the router's 8 violations left in it,
and its final row the finish stage's figures after the ECO passes, with 327. Run 13's rows are the build with the clock
nets above the leaves on M6 and M7: its route stage (the routed row is the extraction before the ECO passes)
the sign-off run of its final layout after the ECO passes of 620e87f, with the 23 router violations they
left, and that of the same route after the ECO passes of 38db918, which left none.
Run 14 is ``make signoff`` in a clean clone of 9ca7087: both levels from an empty build folder, the group
signed off again with the same figures, the top's route (the routed row is the extraction before the ECO
passes) and the top's sign-off run. Run 15 is a trial of the top's clock tree from the same placement,
stopped after global routing; its changes are not in the flow.
Run 16 holds trials of the top's tree stage for the third clock plan from the placement of 9ca7087, with the
group views of 9ca7087: trial 1 with the trunk through the SRAM band, stopped after global routing, and
trial 4, the flow's tree of 2a09a3b, taken through global routing.
Run 17 is ``make signoff`` in a fresh clone of e182e55 with the group's layout stages of 9ca7087, whose inputs
are the same byte for byte: the group's sign-off again, and the top from synthesis on, whose first ECO pass
stopped (EST-0104); its routed row is the extraction of the route stage before the ECO passes.
Run 18 is two clean ``make signoff`` runs side by side, of 4c8256f and of 53e41b3 (the group's two-root clock
tree); the first was stopped after its group had signed off. The group of 53e41b3 failed only sign-off's
record check until its figures were recorded at 8487986, and then signed off; its row gives that run's
figures. The top of 53e41b3 stopped at the gate ahead of detailed routing.
Run 19 is the route stage of f359d73 and the stages after it, on the placement and tree of run 18's top,
which the clone took from that build with the same inputs. Its shift-mode ECO pass and the stages after it
were run by hand at f466f37 (runs/19). The sign-off row's hold is shift mode's at FF, and its DRC column the
router violations that the layout keeps.
Run 20 holds three trials of the top's last ECO pass on run 19's layout after the shift pass of e45763a, in a
scratch folder without the synthesis netlist, so sign-off's size, equivalence and gate-level checks could not
run there. Trial A is the pass of 5317982, trial B (six threads) adds the sizing rounds, and trial C (four
threads) the repeaters and the rerouting; trial C's sign-off run was stopped unfinished, so its row gives the
finish stage's figures. Hold in the sign-off rows is shift mode's at FF. Run 21 is ``make signoff`` in a clean clone of 5317982: the group signed off with run 18's figures, and
the top's detailed route was stopped by the kernel for want of memory; the top's row is the same clone's
``make signoff`` started again at 8aa20d0, which kept every stage before the top's route stage (runs/21).
Run 22's trial D is the last ECO pass of 7a046d2 (a 10 um repeater reach) on runs/21's layout after its shift
pass, and the finish stage; its sign-off row is its run with ``--record``. Run 22's other rows are ``make signoff``
begun in a clean clone of 1d6d34e and started again at 7a046d2 with the group's and the top's first stages kept
(runs/22); the routed row is the route stage's extraction before the ECO passes, and the sign-off row's DRC
column the router's markers that the layout keeps, whose figures runs/signoff.csv now holds.
Run 23's rows are ``make signoff`` begun in a clean clone of 11cbeda with an empty build folder, where the
group failed sign-off's record check alone (setup 4.1 ps against the recorded 35.2 ps), and the same clone
started again at c9e9995 after the group's ``--record`` run, with the group's stages and the top's stages up to
the shift-mode stage kept. The top's last ECO pass stopped on ODB-0373 and the top was not built; its routed
row is the route stage's extraction, with the route stage's 11 violations in the DRC column (runs/23). The top was
not built at c7f2399 either, whose last pass stopped in its strips stage; trial G ran 0292c31's strips stage by
hand on that pass's database and left 7 markers at sign-off's routing check (runs/23). Trial G's DRC column is that check's
markers, and the DRC column of run 24's trials H and I the router's own count after their last pass (I was
stopped after its eighth), on the same database (runs/24). Run 24's trial O row is sign-off's routing check on the
same database; the make signoff rows are the group's sign-off (the same layout as run 23's) and the top's
route stage and last ECO pass, whose DRC column is the router's count; trial P's is the router's count after
the mended strips stage on that pass's database (runs/24). Run 25's strips row spans trials Q to V on runs/24's last-pass database,
the router's count after each (3 to 353). Its make signoff rows are one clean clone begun at 60665cd and started
again at 844ff4b in the top's tree stage: the group's sign-off (the same layout as run 23's), the top's route
stage (its own estimate with the fitted wire figures), the first ECO pass's reading of the extraction (the DRC
column the route stage's router count), the last pass after sizing, and the top's sign-off, SIGNOFF FAIL on
crossings and electrical with 28 checks passed, whose hold is sign-off's worst (runs/25). Run 26's cleanup row is
flow/eco_clean.tcl on a case made from the group's routed database, the router's count before and after. Its
make signoff rows are one clean clone begun at e747d34 and brought to 332e157 before the top's make began: the
group's sign-off and the first ECO pass's reading of the routed top's extraction, whose DRC column is the
route stage's router count (runs/26). Run 27's row is a make of 7f3ba7e that kept run 26's group and top route: the last ECO
pass after sizing, read on the shift pass's extraction, with the strips stage's router count in the DRC column;
its cleanup round had not ended when the record was written (runs/27). Run 28's rows are ``make signoff`` of 5a3683d in
a clean clone with an empty build folder: the group's sign-off, and the top's route stage after its repairs on
its own estimate, with the router's count after pass 6 of 21 in the DRC column, where the stage stood when the
record was written (runs/28).
