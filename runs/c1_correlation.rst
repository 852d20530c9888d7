C1: correlation of the flow with sign-off
=========================================

On R2's layout the project's per-PE report read PE 7's delete loop at +65.5 ps and sign-off read +52.9 ps
on the same path. C1 compared the two stage by stage on R2's routed design (commit e682905), in timing
sessions at SS and FF with the same libraries, netlist and constraints, changing one input at a time.

Causes
------

Two causes were found, in opposite directions.

- The per-PE report timed the routed design with ideal clocks, because its session set neither the built
  tree nor propagated clocks. PE 7's worst path starts at ``active_tge[0]``, which is clocked through the
  PE's active clock gate and arrives 58 ps after the capturing ``delete_q`` register (31 ps after
  reconvergence credit), so ideal clocks flattered the loop by about 24 ps.
- The router's own extraction reads 5 to 9% more capacitance than the open extractor that sign-off runs,
  with the same rules file and the same routes (on PE 7's path, 4.04 against 3.79 fF on the first net, and
  the same on every stage). Setting the cut resistances made no difference to the router's extraction, and
  the open extractor with sign-off's cut resistances reproduced sign-off's SPEF exactly. The flow's
  parasitics were therefore pessimistic by about 10 ps on the worst setup paths.

========================  =================  ===========
Clocks                    Parasitics         PE 7 at SS
========================  =================  ===========
ideal (the old report)    router's           +65.5 ps
ideal                     sign-off's         +75.2 ps
propagated                router's           +41.9 ps
propagated                sign-off's         +51.9 ps
sign-off                  sign-off's         +52.9 ps
========================  =================  ===========

The clock-gate branch, the SPEF corner and the derates were compared too and agree. One SPEF serves both
corners in the flow and in sign-off, since ASAP7 has one set of extraction rules. Sign-off's copy of the
sequential library drops the ``when`` condition of the clock gates' falling arcs, which changed no slack on
the compared paths.

Fixes
-----

- The per-PE report and the correlation dump propagate the clocks (commit 603a4b6).
- Every routed stage is extracted by the open extractor with sign-off's rules and cut resistances
  (``flow/phmm_engine/extract.tcl``), and the ECO and final stages, the hand-off SPEF and the per-PE report
  read those parasitics (commit dba860e).
- The flow reads extracted parasitics ahead of the constraints, as sign-off does, because each port budget
  counts from a register picked by its clock arrival when the SDC is read (commits a2e1fd6 and 6636862).

Before and after on R2
----------------------

``make correlation`` compares the flow's slack with sign-off's on sign-off's ten worst setup endpoints at
SS and its ten worst hold endpoints at SS and at FF. On R2, before is the router's extraction and after the
open extractor's, both with propagated clocks in the flow's timer. Slack is in ps.

.. code-block:: text

   corner check   sign-off   before    diff    after    diff  endpoint
   SS     setup     52.9     42.3   -10.6     51.9    -0.9  u_pe_array.gen_pe[7].u_pe.delete_q[4]$_DFF_P_/D
   SS     setup     53.0     41.9   -11.1     52.6    -0.4  u_pe_array.gen_pe[7].u_pe.delete_q[13]$_DFF_P_/D
   SS     setup     54.1     44.5    -9.6     53.2    -0.9  u_pe_array.gen_pe[7].u_pe.delete_q[12]$_DFF_P_/D
   SS     setup     55.5     44.0   -11.5     54.6    -0.9  u_pe_array.gen_pe[7].u_pe.delete_q[9]$_DFF_P_/D
   SS     setup     55.6     45.4   -10.2     54.7    -0.9  u_pe_array.gen_pe[7].u_pe.delete_q[8]$_DFF_P_/D
   SS     setup     57.8     48.1    -9.7     56.9    -0.9  u_pe_array.gen_pe[7].u_pe.delete_q[11]$_DFF_P_/D
   SS     setup     57.9     46.2   -11.6     57.5    -0.4  u_pe_array.gen_pe[7].u_pe.delete_q[0]$_DFF_P_/D
   SS     setup     60.7     42.3   -18.4     54.7    -6.0  u_pe_array.gen_pe[10].u_pe.match_go_q[2]$_DFF_P_/D
   SS     setup     61.1     50.6   -10.5     60.3    -0.8  u_pe_array.gen_pe[9].u_pe.delete_q[14]$_DFF_P_/D
   SS     setup     64.2     51.6   -12.6     63.0    -1.2  u_pe_array.gen_pe[1].u_pe.transition_q[14]$_DFF_P_/D
   SS     hold      23.2     24.9    +1.7     23.2    -0.0  u_strip_sequencer.hold_entry[14]$_DFFE_PP_/SI
   SS     hold      26.4     28.7    +2.2     26.5    +0.1  u_pe_array.gen_pe[2].u_pe.shadow_tgo[0]$_DFF_P_/SI
   SS     hold      27.1     27.5    +0.4     27.1    +0.0  u_haplotype.read_data[18]$_DFFE_PP_/SI
   SS     hold      27.1     29.6    +2.6     27.2    +0.1  u_pe_array.gen_pe[2].u_pe.shadow_tgo[4]$_DFF_P_/SI
   SS     hold      27.4     29.5    +2.1     27.5    +0.1  u_pe_array.gen_pe[2].u_pe.shadow_tgo[2]$_DFF_P_/SI
   SS     hold      27.4     28.1    +0.7     27.5    +0.0  u_pe_array.gen_pe[12].u_pe.active_tgc[4]$_DFF_P_/SI
   SS     hold      28.0     27.1    -0.9     27.9    -0.1  u_pe_array.gen_pe[1].u_pe.emission_go_q[12]$_DFF_P_/SI
   SS     hold      28.0     29.4    +1.3     28.0    +0.0  u_pe_array.gen_pe[12].u_pe.active_tgc[11]$_DFF_P_/SI
   SS     hold      28.2     29.2    +1.0     28.2    +0.0  u_pe_array.gen_pe[12].u_pe.active_tmm[11]$_DFF_P_/SI
   SS     hold      28.3     29.8    +1.4     28.4    +0.0  u_pe_array.gen_pe[12].u_pe.active_tgc[3]$_DFF_P_/SI
   FF     hold       2.7      5.7    +3.1      2.6    -0.0  u_boundary_0.u_macro/wd_in[7]
   FF     hold       3.3      4.3    +1.0      3.3    +0.0  u_cost_table.u_macro/wd_in[14]
   FF     hold       6.6      9.7    +3.0      6.6    -0.0  u_boundary_1.u_macro/wd_in[7]
   FF     hold       6.8      8.8    +1.9      6.8    -0.0  u_cost_table.u_macro/wd_in[59]
   FF     hold       7.8     10.2    +2.4      7.8    -0.0  u_read_buffer_1.u_macro/wd_in[45]
   FF     hold       8.3      9.9    +1.6      8.2    -0.0  u_boundary_0.u_macro/wd_in[8]
   FF     hold       8.7      9.8    +1.1      8.7    -0.0  u_pe_array.gen_pe[2].u_pe.shadow_tgo[0]$_DFF_P_/SI
   FF     hold       9.1     10.3    +1.2      9.1    -0.0  u_pe_array.gen_pe[2].u_pe.shadow_tgo[4]$_DFF_P_/SI
   FF     hold       9.1     10.1    +1.0      9.0    -0.1  u_strip_sequencer.hold_entry[14]$_DFFE_PP_/SI
   FF     hold       9.4     10.6    +1.3      9.4    -0.0  u_pe_array.gen_pe[0].u_pe.active_match[13]$_DFF_P_/D

After the fix 29 of the 30 endpoints agree within 1.2 ps. The one left, ``gen_pe[10].match_go_q[2]`` at
6.0 ps, is the router's own timer: on the same parasitics it gives one ``OA331x2`` arc 5.6 ps more delay
than the open timer, and its delay calculator setting changes nothing. The flow is pessimistic there. At FF
the router's timer also reads the output ports' setup (``scan_out``, over 400 ps of slack) about 20 ps
below sign-off, which is outside the compared set and far from any limit.

On the signed-off layout
------------------------

``make correlation`` ran inside run R4 (commit d7a32c3), with the flow's final parasitics from the open
extractor and the flow's timer, against the tables of R4's own sign-off run. Every one of the 30 endpoints
agreed within 1.5 ps, and the check passed.

.. code-block:: text

   corner check  sign-off      flow    diff  endpoint
   SS     setup      77.3      76.3    -1.0  u_pe_array.gen_pe[4].u_pe.transition_q[8]$_DFF_P_/D
   SS     setup      78.2      77.1    -1.1  u_pe_array.gen_pe[11].u_pe.transition_q[11]$_DFF_P_/D
   SS     setup      78.2      76.7    -1.5  u_pe_array.gen_pe[11].u_pe.insert_q[10]$_DFF_P_/D
   SS     setup      79.3      78.4    -1.0  u_pe_array.gen_pe[2].u_pe.transition_q[10]$_DFF_P_/D
   SS     setup      79.8      79.6    -0.2  u_pe_array.gen_pe[8].u_pe.insert_q[15]$_DFF_P_/D
   SS     setup      80.1      79.7    -0.4  u_pe_array.gen_pe[14].u_pe.transition_q[11]$_DFF_P_/D
   SS     setup      81.1      80.2    -0.9  u_pe_array.gen_pe[11].u_pe.insert_q[13]$_DFF_P_/D
   SS     setup      81.2      80.4    -0.7  u_pe_array.gen_pe[6].u_pe.match_q[2]$_DFF_P_/D
   SS     setup      81.7      80.9    -0.8  u_pe_array.gen_pe[6].u_pe.match_q[12]$_DFF_P_/D
   SS     setup      83.0      82.3    -0.8  u_pe_array.gen_pe[6].u_pe.match_q[5]$_DFF_P_/D
   SS     hold       11.1      10.2    -0.9  u_pe_array.bus_mismatch[1][6]$_DFF_P_/SI
   SS     hold       15.6      14.7    -0.9  u_pe_array.gen_pe[7].u_pe.emission_go_q[4]$_DFF_P_/SI
   SS     hold       26.7      26.8    +0.1  u_pe_array.gen_pe[12].u_pe.active_tgc[2]$_DFF_P_/SI
   SS     hold       27.1      27.2    +0.1  u_pe_array.gen_pe[12].u_pe.active_tgc[14]$_DFF_P_/SI
   SS     hold       27.9      27.8    -0.0  u_pe_array.gen_pe[14].u_pe.active_tgo[15]$_DFF_P_/SI
   SS     hold       28.2      28.2    -0.0  u_pe_array.gen_pe[14].u_pe.active_tgo[13]$_DFF_P_/SI
   SS     hold       28.3      28.4    +0.1  u_pe_array.gen_pe[12].u_pe.active_tgc[4]$_DFF_P_/SI
   SS     hold       28.5      28.5    -0.0  u_pe_array.gen_pe[14].u_pe.active_tmm[14]$_DFF_P_/SI
   SS     hold       28.6      28.7    +0.1  u_pe_array.gen_pe[12].u_pe.active_tgc[9]$_DFF_P_/SI
   SS     hold       29.1      29.0    -0.0  u_pe_array.gen_pe[14].u_pe.active_tgo[14]$_DFF_P_/SI
   FF     hold        3.0       3.2    +0.2  u_pe_array.bus_mismatch[1][6]$_DFF_P_/SI
   FF     hold        3.8       3.9    +0.0  u_pe_array.gen_pe[7].u_pe.emission_go_q[4]$_DFF_P_/SI
   FF     hold        3.8       3.8    -0.0  u_boundary_1.u_macro/wd_in[1]
   FF     hold        6.7       6.5    -0.2  u_stream_loader.beat_data_q[27]$_DFFE_PP_/D
   FF     hold        6.9       6.9    +0.0  u_pe_array.gen_pe[10].u_pe.hop_insert_gc[2]$_DFF_P_/SI
   FF     hold        6.9       7.0    +0.1  u_read_buffer_1.u_macro/wd_in[26]
   FF     hold        7.8       7.8    +0.0  u_pe_array.gen_pe[10].u_pe.hop_match_mm[0]$_DFF_P_/SI
   FF     hold        8.0       7.7    -0.2  u_stream_loader.skid_data_q[27]$_DFFE_PP_/D
   FF     hold        8.2       8.3    +0.0  u_pe_array.gen_pe[10].u_pe.transition_q[1]$_DFF_P_/SI
   FF     hold        8.6       8.6    -0.0  u_stream_loader.skid_data_q[20]$_DFFE_PP_/D
   largest difference 1.5 ps over 30 paths, tolerance 5.0 ps
   correlation: pass

The two scan-input endpoints at the head of the hold lists count from an input port (``scan_in[5]``).
Before the flow read its parasitics ahead of the constraints, they read 8 ps apart at SS on the layout of
run Q1, because the flow's port budgets then counted from another reference register. Not compared by the
check: setup at FF and the shift mode, whose worst paths lie hundreds of ps from any limit, except the
shift-mode hold of ``rst_n`` at FF, which the flow's final stage read at +0.8 ps against sign-off's +0.6 ps
in R4.
