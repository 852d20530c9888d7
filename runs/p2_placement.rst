First placement at 16 PEs
=========================

Run P2 took the 16-PE netlist of commit db00764 through the floorplan, the scan swap, the power grid, global
placement, scan stitching and placement with timing repair::

   make synth place place-picture floorplan-check
   make early EARLY=build/layout/6_place.def
   make eq NETLIST=build/layout/6_place.v EQ_NAME=placed
   make pe-timing CHECK_CORNER=SS
   make pe-timing CHECK_CORNER=FF
   make vt-share

The whole flow took 53 s on eight threads. The outline came to 204.8 by 129.6 um at 53.9% utilization,
and the array's sixteen regions to 44.9% density at the floorplan. Placement reported::

   setup at SS: WNS 71.3 ps, TNS 0.0 ps
   Design area 15263 um^2 58% utilization.
   u_pe_array.gen_pe[1].u_pe.transition_q[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1183.66 1112.34   71.31 (MET)
   u_pe_array.gen_pe[6].u_pe.delete_q[1]$_DFF_P_/D (SDFHx4_ASAP7_75t_L) 1177.69 1103.81   73.87 (MET)

The D loop is within 3 ps of the worst path, which is the first LSE of the match update. The M, I and D
stages of the PE now lie close together, so no single loop sets the clock.

Per-PE timing (parasitics from placement, ideal clock), worst over the sixteen PEs:

============  ===================  ==================  ==================
Corner        Delete loop setup    Delete loop hold    Hop hold
============  ===================  ==================  ==================
SS            +73.7 ps (PE 6)      +97.8 ps (PE 13)    +56.2 ps (PE 5)
FF            +578.2 ps (PE 6)     +45.8 ps (PE 13)    +24.3 ps (PE 5)
============  ===================  ==================  ==================

No timing exception covers any PE path. The only exceptions are the case analysis on ``scan_en`` and the
bound on the two reset inputs.

The early sign-off check (lock, tap rule, sdc, constrained, exceptions) passed on the placed DEF, the placed
netlist was proved equal to the RTL, and the floorplan check passed on all twelve items. SLVT fell from
14.7% of cells at synthesis to 2.7% after placement, because the layout flow resizes in LVT only and keeps SLVT for the delete loop.

Not run: the clock tree, hold repair on the real tree, routing, extraction and every check that needs them.
The hold figures above count no clock skew, and the SRAM inputs have not had their hold buffers yet.
