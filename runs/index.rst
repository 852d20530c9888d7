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
====  ========  ======================  ==================  ========  =======  =========  ========  =====  =========  ======

S1 and P1 ran on RTL that had not landed yet, so they name no commit; S1's row gives its N = 16 figures.
From R1 on, WNS, TNS and hold are the sign-off command's, with extracted parasitics and the built clock
tree, and DRC counts markers beyond a stock block's. Hold in P2 is the worst neighbour hop at FF with parasitics estimated from placement and an ideal clock.

Records
-------

- Sizing of the PE array (``sizing.rst``): S1, which set N = 16.
- First placement at 16 PEs (``p2_placement.rst``): P2.
- First whole sign-off run (``r1_signoff.rst``): R1, and the configuration and testbench fixes that
  followed it.
- Sign-off from a clean checkout (``r2_signoff.rst``): R2, which gave SIGNOFF PASS.

``signoff.csv`` holds the main figures of R1, written by the sign-off command's ``--record``. Later
runs are held to them within 2%.
