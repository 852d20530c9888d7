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
====  ========  ======================  ==================  ========  =======  =========  ========  =====  =========  ======

S1 and P1 ran on RTL that had not landed yet, so they name no commit; S1's row gives its N = 16 figures.
Hold in P2 is the worst neighbour hop at FF with parasitics estimated from placement and an ideal clock.

Records
-------

- Sizing of the PE array (``sizing.rst``): S1, which set N = 16.
- First placement at 16 PEs (``p2_placement.rst``): P2.
