P3: the floorplan on the exact 1.6:1 outline
============================================

R2 was laid out on 204.768 by 129.6 um (1.58:1). The floorplan script snapped the height to the row grid and
then took the width from the area, which gave up the aspect ratio to hold the utilization. The outline is
what the chip top tiles, so the script now takes the height on the grid and sets the width to 1.6 times it
(commit 31b2b40). That gives 207.36 by 129.6 um, 480 sites by 60 rows, exactly 1.6:1 and 26,873.9 um2,
within the locked die-area goal of 26,873 to 26,874 um2.

P3 ran the flow through placement on the new outline (commit e54bc5c, eight threads). The netlist is the
same as R2's (6,230.3 um2 of cells). The macro columns, channels, regions and pins all follow from the
outline by the script, and the floorplan report and picture were read before placement.

.. code-block:: text

   die 207.360 x 129.600 um, 1.6000:1
   cell area 6230.3 um2, macro area 8085.8 um2
   utilization 53.3 %
   south band top 87.21 um, turn 10.00 to 36.88 um, rows split at 108.54 um
   processing elements 16, 696 um2 each
   array cells 4931.4 um2 over 11134.2 um2, density 44.3 %, gates fed by several elements 390

==========================================  ===================  ===================
Figure                                      R2 (204.768 um)      P3 (207.36 um)
==========================================  ===================  ===================
Utilization of the floorplan                53.9%                53.3%
Macros                                      at the east edge     2.592 um further east, with the east edge
Turn of the U (west of the macros)          10.00 to 34.29 um    10.00 to 36.88 um
Array region                                10,798 um2           11,134 um2
Share of each PE                            675 um2              696 um2
Density of the array's regions              45.7%                44.3%
Setup at SS after placement (estimate)      +75.4 ps             +56.2 ps
==========================================  ===================  ===================

The macros are placed in pairs from the east edge westward, so all eight moved east by the 2.592 um that
the die gained, and the channels kept their 20 um. The extra width went to the turn of the U west of the
macros, whose two columns (PE 7 to 10) widened from 24.3 to 26.9 um. The rows split at the same height, so
the upper and lower rows of the U (PE 0 to 6 and PE 10 to 15) lengthened by 2.6 um each.

Setup after placement read 19 ps worse than R2's, on estimated parasitics and ideal clocks. The worst path
was again a delete loop (PE 7, ``delete_q[12]``). After the tree and routing the layout read +76.0 ps at SS
with extracted parasitics, better than R2, so the placement figure was not acted on.
