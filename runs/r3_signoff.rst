R3: first sign-off on the 1.6:1 outline
=======================================

R3 was ``make signoff RUN_NAME=R3 SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout of commit 6636862,
the first whole run on the 207.36 by 129.6 um outline, with the SRAM check derate, the open extractor and
the ECO stage. It ended in ``SIGNOFF FAIL phmm_engine (not signed off): 28 passed; failed: drc``, with
frozen, antenna, rebuilt, levels and record not applicable. Because the sign-off command failed, the own
checks of ``make signoff`` did not run.

Every other check passed, the locked die-area goal and the seven design faults included:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 210 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 158 s
   FAIL  drc          3 of 4 items passed, 1101 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (28.27, 19.04) in phmm_engine; stock blocks have none
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
   figures: ... die_area_um2=26874 ... setup_slack_ns=0.076849 hold_slack_ns=0.010125 ...

Cause
-----

The marker lies on the pin of ``remap2270`` (MAJx2_ASAP7_75t_L). The detailed router had drawn an M1
segment of net ``_026154_`` from y = 19.017 to 19.053 um along the pin, with a V1 at each end, so the M1
over the cell's V0 was no longer exactly the V0's width. The route stage let the router use M1 for pin
access (bottom layer M1), and its 13,304 M1 segments were each a chance of this. The router's own DRC has
no such rule and read 0 violations, and the stock flow, whose blocks show none, routes from M2.

Fix
---

The detailed router's bottom layer is M2 (commit d7a32c3), so every M1 pin is reached by a V1 alone. The
rerouted layout has no M1 segment and no router violation, and reads the same timing as before.

==================================  ==================  ==================
Figure (flow, open extractor)       R3 (router on M1)   after (M2 and up)
==================================  ==================  ==================
M1 route segments                   13,304              0
Router violations                   0                   0
Setup at SS after routing           +76.0 ps            +76.3 ps
Hold at FF after routing            +4.6 ps             +3.3 ps
Hold misses for the ECO stage       1 (shift, rst_n)    0
Cells after the ECO stage           54,064              53,266
==================================  ==================  ==================

In R3 the ECO stage repaired the one hold miss that the routed layout had at sign-off's reading, a
shift-mode hold of ``rst_n`` into its synchronizer at FF (-0.5 ps), and the hold repair then brought every
end under the flow's 10 ps margin up to it, adding 798 cells. Sign-off read hold at +10.1 ps. The rerouted
layout has no miss, so its ECO stage passes the routes through unchanged and hold is thinner (run R4).
