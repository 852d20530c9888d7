K1: the metal-only ECO of release 1.3
=====================================

Release 1.3 makes two register-file changes on the 937.5 MHz grade without touching its base layers: a
write to ID or CONFIG answers SLVERR, and CONFIG[15:8] reads the revision 0x01. Both are logic in front of
existing registers, ``u_axil_regfile.bresp_error_q`` and ``u_axil_regfile.rdata_q[8]`` (the one set bit
of the revision), so two spare gates carry the whole change. K1 ran the plan, its proof, the layout stage
and every sign-off check but the bench's on release 1.2's final database, rebuilt from committed files,
in the working tree on commit 3299017 with 8 layout threads.

Patch plan
----------

Release 1.1's cone finder cannot find these registers (each differs in about one of 16,384 random
patterns) and would carry whole cones in the synthesis's cell types, so the patch is written by function
on named nets of release 1.2's final netlist (``eco/eco2/spare_patch.json``). ``flow/lib/spare_patch.py``
first evaluates the cone of every reused net over all states of its registers and compares it with the
function that the plan claims.

.. code-block:: text

   ok   _049214_ (write address unmapped): equals the plan over 512 states of 9 register bits
   ok   _008855_ (write address bit 4, inverted): equals the plan over 2 states of 1 register bits
   ok   _008854_ (write address bit 3, inverted): equals the plan over 2 states of 1 register bits
   ok   _010981_ (read address is ID): equals the plan over 4096 states of 12 register bits
   ok   _047773_ (read address is CONFIG): equals the plan over 4096 states of 12 register bits
   ok   _010145_ (AXI4-Lite out of reset): equals the plan over 2 states of 1 register bits
   ok   _010982_ (ID selected out of reset, inverted): equals the plan over 8192 states of 13 register bits

The write error term drove pin B1 of the AO32 in front of ``bresp_error_q`` from ``_049214_`` (not
mapped). An unmapped or read-only write is "not mapped, or address bits [4:3] zero", and the write
address registers give bits 3 and 4 inverted on their QN pins, so one AO22 forms it:
B1 = B2 = ``_049214_``, A1 = ``_008855_``, A2 = ``_008854_``.

Read-data bit 8 is loaded from an OA211 whose pin C was ``_010982_``, low when ID is read out of reset
(ID has bit 8 set). Pin C now takes "neither ID nor CONFIG is read, or the register file is in reset",
one OAI21 on the full decodes of 0x000 and 0x004 and a branch of the AXI4-Lite reset tree:
A1 = ``_010981_``, A2 = ``_047773_``, B = ``_010145_``. The reset term keeps the bit at zero during an
AXI4-Lite reset, as the RTL does.

Each gate comes from the nearest free kit to its drivers and loads: ``spare_4_ao22`` (kit 4, 0.6 um from
their centre) and ``spare_75_oai21`` (kit 75, 4.0 um). Each kit keeps its six other gates, and 551 of 553
spare gates are left.

Proof
-----

The plan applied to release 1.2's final netlist was proved equal to the synthesis of the patched RTL,
register by register in functional mode, before any routing:

.. code-block:: text

   compare: build/g7500_eco2/layout/plan/planned.v equals build/g7500_eco2/synth/phmm_engine.v

``make eco2-plan-selftest`` shows both steps failing on bad input. The released netlist against the
patched synthesis fails at ``rdata_q[8]`` (the proof stops at its first difference), and a plan that
claims the CONFIG decode at 0x024 fails the net check (``_047773_ reads 1 where the plan expects 0 at
ra=0x4``).

Routing and masks
-----------------

The patch changes 11 nets, which bound ``nets_rerouted`` in the change's configuration:

============================  =====  ==========================================================
Nets                          Count  Names
============================  =====  ==========================================================
New output nets               2      ``eco2_write_error``, ``eco2_revision_select``
Reused input nets             6      ``_049214_``, ``_008855_``, ``_008854_``, ``_010981_``,
                                     ``_047773_``, ``_010145_``
Nets that only lose a load    1      ``_010982_`` (``_049214_`` also loses its load)
Tie nets of the kits used     2      ``spare_4_low``, ``spare_75_low``
============================  =====  ==========================================================

The router moves neighbours and clock trunks whatever their wire type, so the patch nets were routed in a
scratch session read from the patched DEF, with every other net made special and its shapes held as
special wires, and their wiring was then spliced into the patched DEF (``metal_eco_route.tcl``,
``flow/lib/def_splice.py``). The router reached every pin from M2 and was given M2 to M4. It took 6 s and
left no violation, and the router's own check of the spliced layout found none. The final DEF differs
from release 1.2's in those 11 nets alone, and no cell moved, was added or was removed.

M4 is the highest layer that the patch needs. Every net of the AXI4-Lite reset tree, and
``_010982_``, already had M4 wires, and a reused net is routed whole, so its old M4 segments go. A route
that only adds a branch to a held net would keep them, but the router cannot end a route on a held wire.
The GDS compared mask by mask against release 1.2's (``make eco2-masks``):

.. code-block:: text

   changed masks: M2 V1 V2 M3 V3 M4
   held masks: M1 V0 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 GATE COMP BOUNDARY
   mask compare: pass

Sign-off without the bench
--------------------------

``signoff run ... --only logic,timing,layout,decks`` on K1's layout gave setup +47.5 ps at SS and hold
+7.9 ps at FF, release 1.2's figures, with ``equiv`` and ``rtl`` passing against the patched RTL and LVS
and DRC clean. Three checks failed:

.. code-block:: text

   FAIL  frozen       19 of 20 items passed, 406 s
           fail layer/M1: 10 changes: _008854_ (VIA12 new at 124.011 10.035), ...
   ERROR power        0 of 1 items passed, 677 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL test=workload
           cycle 48: CONFIG reads 00000110, PE count must be even and 12 to 20, ...

Power and IR drop ran the released bench on the final netlist, which now reads the revision in CONFIG,
so they failed as expected until the bench patch landed. The frozen check files each via under its
bottom and top layers, so every new V1 via on a spare's or a load's M1 pin counts as an M1 change,
although the via's M1 enclosure lies on the pin and the merged M1 mask is unchanged. Since a pin on M1 can
only be reached through a V1 via, no metal-only change on these spares can pass that item. It stays open
as a ``tool:`` row of ``signoff/pending``, and the mask comparison stands in for it. Every other frozen
item passed: base layers, ports, pins, pin order, outline, clock tree and the held layers V4 to Pad.

Timing before and after
-----------------------

``make eco2-timing`` times both layouts in both modes at SS and FF with the open extractor's parasitics.
The worst endpoints did not move, and the changed registers and the two scan hops that the reused
address nets drive kept their margins:

===================================  ==========  ======  =====
Endpoint                             Check       Before  After
===================================  ==========  ======  =====
worst endpoint                       setup SS    47.3    47.3
worst endpoint, functional           hold FF     7.6     7.7
worst endpoint, shift                hold FF     8.0     7.9
``bresp_error_q/D``                  hold FF     46.0    39.1
``rdata_q[8]/D``                     hold FF     27.3    27.3
``write_address_q[2]/SI``            hold FF     16.9    19.1
``write_data_q[1]/SI``               hold FF     17.3    19.2
===================================  ==========  ======  =====

The score port's endpoints moved by 5.3 ps in both directions, because the constraints count port budgets
from the register nearest the mean clock arrival, and re-extraction changed which register that is.
