Runs
====

Each row is one run of the flow. WNS and TNS are setup at SS against the func constraints, hold is the
worst hold slack at FF, and area is the standard-cell area without the SRAMs. A dash means that the stage
that gives the figure was not reached.

====  ========  ======================  ==================  ========  =======  =========  ========  =====  =========  ======
Run   Commit    Design                  Stage reached       WNS (ps)  TNS      Hold (ps)  Overflow  DRC    Area um2   Cells
====  ========  ======================  ==================  ========  =======  =========  ========  =====  =========  ======
S1    (tree)    N = 12, 14, 16          synthesis           -64.5     -        -          -         -      6,230      44,657
P1    (tree)    N = 12, first flow      placement           +59.0     0        -          -         -      5,131      38,709
P2    db00764   N = 16                  placement           +71.3     0        +24.3      -         -      6,230      45,796
R1    2d19148   N = 16                  sign-off            +52.9     0        +2.7       0         0      7,779      53,243
R2    e682905   N = 16, clean checkout  sign-off, PASS      +52.9     0        +2.7       0         0      7,779      53,243
D1    e682905   R2, SRAM check derate   timing probe        -         -        -2.3       -         -      -          -
C1    e682905   R2, extraction compare  timing probe        +52.9     0        +2.7       -         -      -          -
F1    a999248   design faults           faults, 7 of 7      -         -        -          -         -      -          -
E1    e682905   R2 routes, ECO stage    ECO                 +52.1     0        +9.1       -         0      -          54,101
P3    e54bc5c   1.6:1 outline           placement           +56.2     0        -          -         -      6,230      49,796
Q1    dba860e   1.6:1, open extractor   sign-off, timing    +76.7     0        +4.5       0         -      -          53,266
R3    6636862   1.6:1, clean checkout   sign-off, FAIL drc  +76.8     0        +10.1      0         1      7,836      54,064
R4    d7a32c3   1.6:1, clean checkout   sign-off, PASS      +77.3     0        +0.6       0         0      7,760      53,266
RL1   d7a32c3   R4's build, --release   release, PASS       +77.3     0        +0.6       0         0      7,760      53,266
B1    (tree)    1.1 copy, bench         bench, coverage     -         -        -          -         -      -          -
E2    (tree)    1.1 ECO, first pass     ECO, whole repair   +76.3     0        -20.0      -         0      -          54,310
E3    (tree)    1.1 ECO                 sign-off, no bench  +77.3     0        +0.4       0         0      7,794      53,546
R5    d11aa56   1.0 and 1.1 ECO, clean  1.1 FAIL gatesim    +77.3     0        +0.4       0         0      7,794      53,546
R6    2677744   1.0 and 1.1 ECO, clean  sign-off, PASS      +77.3     0        +0.4       0         0      7,794      53,546
R6b   ae13291   R6's build, own checks  own checks, pass    +77.3     0        +0.4       0         0      7,794      53,546
RL2   2677744   R6's build, 1.1         release, PASS       +77.3     0        +0.4       0         0      7,794      53,546
R7    0b5cd6d   1.0 and 1.1 ECO, clean  sign-off, PASS      +77.3     0        +0.4       0         0      7,794      53,546
T0    (tree)    grade, 1.1 netlist      placement           +44.2     0        -          -         -      7,912      57,176
T1    (tree)    grade, 1.0's flow       routed, flow        +34.2     0        +6.7       0         -      -          53,947
T1b   (tree)    T1, SLVT in repair      placement           +49.3     0        -          -         -      7,272      50,960
T2    (tree)    grade, hold margin 16   routed, flow        +49.2     0        +1.6       0         -      -          59,097
T3    (tree)    grade, spares, floor    routed, ECO         +37.7     0        +10.1      0         -      -          56,006
T4    (tree)    grade, spares spread    routed, flow        +47.3     0        +7.5       0         -      -          55,319
G4    (tree)    T4's layout             sign-off, FAIL rec  +47.5     0        +7.9       0         0      8,074      56,844
R8    2fb707e   1.0, 1.1 ECO, grade     sign-off, PASS      +47.5     0        +7.9       0         0      8,074      56,844
RL3   c260673   R8's build, grade       release, PASS       +47.5     0        +7.9       0         0      8,074      56,844
K1    (tree)    1.3 ECO on 1.2's DEF    sign-off, no bench  +47.5     0        +7.9       -         0      8,074      56,844
K2    (tree)    K1's layout, bench      function groups     -         -        -          -         -      -          -
R9    704fe38   1.0 to 1.3, clean       1.3 OPEN frozen     +47.5     0        +7.9       0         0      8,074      56,844
R9b   e03c94c   R9's build, own checks  own checks, pass    +47.5     0        +7.9       0         0      8,074      56,844
RL4   e03c94c   R9's build, 1.3         release, FAIL frz   +47.5     0        +7.9       0         0      8,074      56,844
F2    0cd6f63   1.3 faults, f6 added    faults, 6 of 6      -         -        -          -         -      -          -
L0    (tree)    1.4 baseline, lp_base   power run           +51.5     0        +4.7       0         -      7,962      55,444
L1    (tree)    1.4 A1, cluster cells   clock, estimate     +48.1     0        +9.9       -         -      -          52,364
L2    (tree)    1.4 A2, recovery        clock, estimate     +32.3     0        +9.7       -         -      -          49,656
L3    (tree)    1.4 A3, 32 a cluster    power run           +38.0     0        +5.8       0         -      7,510      50,747
L4    1b48784   1.4 A3, working tree    sign-off, FAIL clk  +38.5     0        +6.3       0         0      7,510      50,747
L5    20c7cc5   1.4, A3 edges repaired  sign-off, rec only  +47.2     0        +7.7       0         0      7,498      50,610
F3    4da7b8a   1.3 faults, f7 added    faults, 7 of 7      -         -        -          -         -      -          -
R10   87d3f93   1.0 to 1.4, clean       1.4 PASS, 1.3 OPEN  +48.4     0        +7.9       0         0      7,505      50,627
R10b  15b734d   R10's build, classes    path classes        +45.9     -        +7.9       -         -      -          -
RL5   87d3f93   R10's build, 1.4        release, PASS       +48.4     0        +7.9       0         0      7,505      50,627
X0    633491b   1.5, 1.0's arrangement  routed, flow        +43.0     0        +6.7       0         -      -          50,148
X1    633491b   1.5, banks' channels    routed, flow        +18.9     0        +1.0       0         -      -          52,576
X2    633491b   1.5, accumulator in 15  routed, flow        +32.0     0        +1.4       0         -      -          51,727
X3    633491b   1.5, street for tree    routed, flow        +44.3     0        +5.9       0         -      -          49,970
R11   cb40198   1.0 to 1.5, clean       1.5 PASS, own miss  +45.4     0        +5.4       0         0      7,490      49,970
RL6   cb40198   R11's build, 1.4        release, PASS       +48.4     0        +7.9       0         0      7,505      50,627
RL7   cb40198   R11's build, 1.5        release, PASS       +45.4     0        +5.4       0         0      7,490      49,970
C2    95c4c5b   R11's layout, timer     timing probe        +45.4     0        +5.4       -         -      -          -
X4    d391bdd   1.5, inputs one by one  sign-off slack      +43.0     0        +7.0       0         -      7,444      49,606
R12   bb9e433   1.0 to 1.5, clean       1.5 PASS            +43.0     0        +7.0       0         0      7,444      49,606
RL8   bb9e433   R12's build, 1.4        release, PASS       +48.4     0        +7.9       0         0      7,505      50,627
RL9   bb9e433   R12's build, 1.5        release, PASS       +43.0     0        +7.0       0         0      7,444      49,606
Y1    520ad54   1.6 trial, A, floor 20  final stage         +59.4     0        +3.7       0         -      -          52,956
Y2    520ad54   1.6 trial, A, floor 30  final stage         +40.0     0        +7.7       0         -      -          52,272
Y3    520ad54   1.6 trial, B, floor 30  final stage         +58.9     0        +10.1      0         -      -          51,655
Y4    520ad54   1.6 trial, B, floor 20  final stage         +47.1     0        +4.1       0         -      -          51,252
Y5    520ad54   1.6 trial, C, floor 20  final stage         +31.7     0        +7.8       0         -      -          51,187
Y6    520ad54   1.6 trial, C, fences    final stage         -7.7      -        -5.2       0         -      -          57,032
Y7    520ad54   1.6 trial, C, fence     final stage         +19.0     0        +4.5       0         -      -          51,440
Y8    79342bf   1.6, working tree       sign-off, 29 pass   +43.4     0        +1.9       0         0      7,515      50,277
Y9    (tree)    1.6 trial, D            final stage         +64.6     0        +8.4       0         -      -          51,087
R13   79342bf   1.0 to 1.6, clean       1.6 PASS            +43.4     0        +1.9       0         0      7,515      50,277
RL10  79342bf   R13's build, 1.4        release, PASS       +48.4     0        +7.9       0         0      7,505      50,627
RL11  79342bf   R13's build, 1.5        release, PASS       +43.0     0        +7.0       0         0      7,444      49,606
RL12  79342bf   R13's build, 1.6        release, PASS       +43.4     0        +1.9       0         0      7,515      50,277
T1    f4a806f   1.0, tree, placed pins  timing, own checks  +64.7     0        +0.2       0         -      -          54,108
T2    f4a806f   1.1 to 1.6, tree        timing              +27.8     0        +0.3       0         -      -          -
R14   972e66c   1.0 to 1.6, clean       stopped, step 3     +64.7     0        +0.2       0         0      7,824      54,108
T3    5ddba14   1.0, tree, pin table    timing              +60.3     0        +3.6       0         -      -          -
W1    5ddba14   1.0, tree, pin table    sign-off, 29 pass   +60.3     0        +3.6       0         0      7,787      53,426
W2    ae382ef   1.0, tree, own checks   own checks, view    +60.3     0        +3.6       0         -      -          53,426
V1    0b2bbc3   W2, models one by one   view check, pass    -         -        -          -         -      -          -
W3    0b2bbc3   1.1 to 1.6, trial lay.  own checks          -         -        -          -         -      -          -
T5    0b2bbc3   1.4, inputs one by one  timing, own checks  +50.4     0        +3.5       0         -      7,592      -
T6    0b2bbc3   1.2, inputs one by one  timing, own checks  +51.5     0        +9.6       0         -      -          -
R15   717176c   1.0 to 1.6, clean       6 PASS, 1.3 OPEN    +27.8     0        +0.3       0         0      7,590      50,658
RL13  717176c   R15's build, 1.4        release, PASS       +50.4     0        +3.5       0         0      7,592      51,509
RL14  717176c   R15's build, 1.5        release, PASS       +36.3     0        +0.3       0         0      7,652      52,184
RL15  717176c   R15's build, 1.6        release, PASS       +27.8     0        +8.4       0         0      7,590      50,658
R15b  981186b   R15's build, units      unit tests          -         -        -          -         -      -          -
====  ========  ======================  ==================  ========  =======  =========  ========  =====  =========  ======

W2 to R15b are the loader repair's sign-off (``r15_signoff.rst``): R15's WNS and hold are the worst over
its six signed-off releases (release 1.6's setup, release 1.5's hold), and its area and cells release
1.6's; W3, V1 and T6 give no area or cells. T1 to T3 and R14 are the loader repair's (``r14_signoff.rst``). T2's WNS and hold are the worst over
releases 1.1, 1.2, 1.4, 1.5 and 1.6, and R14's row gives release 1.0's sign-off before the run was stopped.
S1 and P1 ran on RTL that had not landed yet, so they name no commit; S1's row gives its N = 16 figures.
From R1 on, WNS, TNS and hold are the sign-off command's, with extracted parasitics and the built clock
tree, and DRC counts markers beyond a stock block's. Hold in P2 is the worst neighbour hop at FF with parasitics estimated from placement and an ideal clock.
D1, C1 and E1 ran on R2's layout: D1's hold is the worst SRAM hold at FF with the check derate, C1's row
gives sign-off's figures that the flow was compared against, and E1's figures are the open extractor's
reading after the ECO. F1 ran only the faults check, and Q1 only the timing and goals checks of sign-off
on the layout of the working tree at dba860e. Q1's hold is the functional one at FF. R3's hold is the
worst over both modes.
From B1 on, the rows are those of release 1.1. B1 ran the sign-off command's design, bench, coverage and
mutants checks on the patched copy before it landed in 8a3f24a. E2 and E3 ran the ECO stages on the
rebuilt release 1.0 layout in the working tree: E2's hold is the worst before its post-route repair and
its cells are those after it, and E3 ran every sign-off check but those of the bench. The figures of R5,
R6, R6b and RL2 are the ECO configuration's; release 1.0's in R5 and R6 equal R4's. R6's own checks on
the ECO's layout stopped at the per-PE table, and R6b ran them again after the fix.
From T0 on, the rows are those of the 937.5 MHz grade of release 1.2, at 1.0666 ns. The trials ran in the
working tree on commit 976f055 with the grade's files. T0 to T4 give the flow's figures (routed rows from
the open extractor's parasitics of the routed stage, hold the worst at FF over both modes, and T3's after
its ECO by the router's own extraction) and their cells at the clock tree stage; T0 and T1b stopped at
placement. G4 was sign-off on T4's layout. R8's
figures in this row are the grade's; those of releases 1.0 and 1.1 equal R4's and R6's.
From K1 on, the rows are those of release 1.3, the metal-only ECO of the grade. K1 ran the ECO and the
sign-off command's logic, timing, layout and deck checks in the working tree on commit 3299017 with the
change's files; K2 ran its function groups (lock, design, bench, coverage, mutants, gate simulation,
power, IR drop and faults) on K1's layout. R9's figures in this row are release 1.3's; those of releases
1.0, 1.1 and 1.2 came out equal to R8's. R9b ran only the own checks of the grade and of 1.3 on R9's build
after the fix of the per-PE tables' commit, and F2 only the faults check of 1.3 on R9's build.
From L0 on, the rows are those of release 1.4, the 800 MHz engine laid out afresh for power. L0 to L3 ran
in the working tree on top of aa1951f with the settings that 1b48784 commits: L0 to L3 give the flow's
WNS and hold (the worst at FF over both modes) of their last stage, L1 and L2 at the clock stage, where
their power was judged by the flow's estimate, and L0 and L3 after routing, with a power run of the
sign-off command. L4 and L5 are whole sign-off runs in the working tree; L4 failed on the clock-pin
slew, and L5 failed only on the record, which it was not asked to write. F3 ran only the faults check of
release 1.3, on R9's build, with f7 added. R10's figures in this row are release 1.4's; those of releases
1.0 to 1.3 came out equal to R8's and R9's. R10b ran only the path classes of release 1.4 on R10's build,
with the flow's extracted parasitics, and RL5 was R10's last step.
From X0 on, the rows are those of release 1.5, the 800 MHz engine on the compact outline. X0 to X3 are the
trial floorplans, built in the working tree from the settings files that 633491b commits and taken to the
final stage; they give the flow's WNS and hold (the worst at FF over both modes) after routing and their
placed cells. R11's figures in this row are release 1.5's, whose own checks failed on the correlation
alone; those of releases 1.0 to 1.4 came out equal to R10's. RL6 and RL7 were R11's last steps. C2 timed
R11's layout, rebuilt byte for byte at 95c4c5b, with the router's default and with the inputs of a gate
that carry one signal timed one by one; its row gives sign-off's figures that the flow was compared
against. X4 is release 1.5 laid out again with that setting in the working tree at d391bdd, judged by the
sign-off command's slack and electrical steps and the correlation; its cell area is R12's, whose final DEF
is byte for byte X4's. R12's figures in this row are release 1.5's; those of releases 1.0 to 1.4 came out
equal to R11's. RL8 and RL9 were R12's last steps.
From Y1 on, the rows are those of release 1.6, six SRAMs on release 1.5's outline. Y1 to Y7 are the trial
floorplans, built in the working tree from the settings files that 520ad54 commits (under their former
names) and taken to the final stage; they give the flow's WNS and hold (the worst at FF over both modes)
at the final stage and their placed cells. Y8 is the released settings in the working tree, judged by a
whole sign-off run without ``--record``, whose record check alone failed, and by every own check. Y9 is
design review B4's arrangement, laid out while run R13 ran, from the settings file that its record's
commit holds. R13 began on a clean clone of 79342bf and was fast-forwarded during its first step to
3347234, which changes only release 1.6's own checks; its figures in this row are release 1.6's, and those
of releases 1.0 to 1.5 came out equal to their records. RL10 to RL12 were R13's last steps.

Records
-------

- Sizing of the PE array (``sizing.rst``): S1, which set N = 16.
- First placement at 16 PEs (``p2_placement.rst``): P2.
- First whole sign-off run (``r1_signoff.rst``): R1, and the configuration and testbench fixes that
  followed it.
- Sign-off from a clean checkout (``r2_signoff.rst``): R2, which gave SIGNOFF PASS.
- Direction of the SRAM check derate (``d1_check_derate.rst``): D1.
- Correlation of the flow with sign-off (``c1_correlation.rst``): C1, and the comparison on R4.
- Design faults of the review (``f1_faults.rst``): F1.
- The post-route ECO stage (``e1_eco.rst``): E1.
- The floorplan on the exact 1.6:1 outline (``p3_outline.rst``): P3.
- First sign-off on the 1.6:1 outline (``r3_signoff.rst``): R3, which failed on one DRC marker.
- Sign-off of release 1.0 (``r4_signoff.rst``): R4, which gave SIGNOFF PASS, and the release run RL1.
- The functional ECO of release 1.1 (``e3_functional_eco.rst``): its plan, E2 and E3, and the bounds of
  its sign-off goals.
- Sign-off of release 1.1 (``r6_signoff.rst``): R5, which failed on gate simulation, R6, which gave
  SIGNOFF PASS for both configurations, R6b, the ECO's own checks after the per-PE table's fix, and the
  release run RL2.

- The trial of the 937.5 MHz grade and its path classes (``g1_grade_trial.rst``): T0, T1 and T1b.
- Closure of the grade (``g2_grade_closure.rst``): T2 to T4, for the pins, the spare cells and hold.
- Sign-off of release 1.2 (``r8_signoff.rst``): G4, which failed only on the missing record, R8, which gave
  SIGNOFF PASS for all three configurations, and the release run RL3.

- The metal-only ECO of release 1.3 (``k1_metal_eco.rst``): its patch plan, proof, routing, masks and K1.
- Sign-off of release 1.3 (``r9_signoff.rst``): K2, R9, which gave SIGNOFF PASS for releases 1.0 to 1.2
  and SIGNOFF OPEN for 1.3 on the frozen check's tool row, R9b, the release run RL4 and F2.

- The power record of release 1.4 (``l1_power_record.rst``): the measurement of release 1.1 in R9, the
  baseline L0 and the flow's correlation, the attempts L1 to L3, L4 and the repair of A3's clock edges,
  L5; the tables by cell purpose in ``l1_power/``.
- Sign-off of release 1.4 (``r10_signoff.rst``): F3, R10, R10b and the release run RL5.

- The trial floorplans of release 1.5 (``x1_compact_trials.rst``): X0 to X3, with release 1.4's densities
  by region.
- Sign-off of release 1.5 (``r11_signoff.rst``): R11, the release runs RL6 and RL7, and CI.
- The router's timer on inputs that carry one signal (``c2_joint_inputs.rst``): C2, and X4.
- Sign-off of release 1.5 with that setting (``r12_signoff.rst``): R12, the release runs RL8 and RL9, and
  CI.
- The trial floorplans of release 1.6 (``y1_sram6_trials.rst``): Y1 to Y9, with the densities of the
  wrapper region.
- Sign-off of release 1.6 (``r13_signoff.rst``): R13 and the release runs RL10 to RL12.
- The loader repair's trials and stopped run (``r14_signoff.rst``): T1 to T3, R14 and W1.
- Sign-off of every release with the loader repair (``r15_signoff.rst``): W2, V1, W3, T5, T6, R15, the
  release runs RL13 to RL15 and R15b.

``signoff.csv`` holds the main figures of every configuration from R15, the layouts with the loader
repair, written by the sign-off command's ``--record``. Later runs are held to them within 2%.
