C2: the router's timer on inputs that carry one signal
=======================================================

Release 1.5's first layout (run R11, commit cb40198) failed the project's correlation of the flow with
sign-off on two of its 30 endpoints: PE 13's ``delete_q[13]`` by 6.6 ps and PE 14's ``insert_q[6]`` by
6.9 ps, the flow reading less slack than sign-off (``r11_signoff.rst``). On PE 14's path every arc agreed
within 0.4 ps but the B1 arc of ``_051179_`` (``AO33x2_ASAP7_75t_L``), whose A1 and B1 pins carry one
net: the router's delay calculation took the sign-off timer's table value (54.25 against 54.21 ps) and
added 7.85 ps for the two inputs switching together. PE 13's path crosses two ``AO32x1`` cells of the same
kind, one with A2 and A3 on one net and one with A1 and B1. The sign-off command's timer times each input
of a gate alone.

The router has a setting of its own that times such inputs one by one (``tools/README.rst``). C2 took
R11's layout and compared the flow's endpoint slack with sign-off's, once with the timer's default and
once with that setting, changing nothing else.

How it ran
----------

In a clean clone of 95c4c5b (the commit after R11's record, whose layout files are R11's) with a copy of
the lock beside it: ``make compact-layout THREADS=8``, whose final DEF and GDS came out byte for byte R11's
(sha256 ae7a5f5b... and 382dc0ce...); ``signoff run signoff/phmm_engine_compact.toml -D variant=compact
-j 8 --only slack`` into a folder of its own (setup +45.4 ps, hold +5.4 ps, as in R11); the endpoint dump
of ``checks/endpoint_slack.tcl`` at SS and FF on the final DEF with the hand-off SPEF, as ``make
correlation`` runs it, and again from a copy of the script with the setting added ahead of the parasitics;
and ``checks/correlate.py`` on each pair against sign-off's tables of the same run. Slack is in ps.

.. code-block:: text

   corner check   sign-off  default    diff  one by one   diff  endpoint
   SS     setup      45.4     44.3    -1.1       45.5    +0.0  u_pe_array.gen_pe[14].u_pe.delete_q[11]$_DFF_P_/D
   SS     setup      48.4     47.8    -0.6       48.4    +0.0  u_pe_array.gen_pe[14].u_pe.delete_q[4]$_DFF_P_/D
   SS     setup      48.9     48.4    -0.6       49.0    +0.0  u_pe_array.gen_pe[14].u_pe.delete_q[13]$_DFF_P_/D
   SS     setup      51.5     50.6    -0.9       51.4    -0.1  u_pe_array.gen_pe[13].u_pe.delete_q[14]$_DFF_P_/D
   SS     setup      51.5     51.1    -0.4       51.5    -0.0  u_pe_array.gen_pe[14].u_pe.delete_q[14]$_DFF_P_/D
   SS     setup      52.3     45.7    -6.6       52.1    -0.2  u_pe_array.gen_pe[13].u_pe.delete_q[13]$_DFF_P_/D
   SS     setup      52.5     51.9    -0.6       52.4    -0.1  u_pe_array.gen_pe[13].u_pe.delete_q[7]$_DFF_P_/D
   SS     setup      53.6     52.3    -1.3       53.5    -0.2  u_pe_array.gen_pe[13].u_pe.delete_q[6]$_DFF_P_/D
   SS     setup      54.3     53.2    -1.0       54.3    +0.0  u_pe_array.gen_pe[3].u_pe.match_go_q[10]$_DFF_P_/D
   SS     setup      54.7     47.8    -6.9       54.6    -0.1  u_pe_array.gen_pe[14].u_pe.insert_q[6]$_DFF_P_/D
   SS     hold       21.0     20.8    -0.1       20.8    -0.1  u_pe_array.gen_pe[11].u_pe.active_match[4]$_DFF_P_/SI
   SS     hold       27.4     27.4    -0.0       27.4    -0.0  u_pe_array.gen_pe[4].u_pe.shadow_base[1]$_DFF_P_/SI
   SS     hold       27.6     27.6    +0.0       27.6    +0.0  u_pe_array.gen_pe[5].u_pe.active_tge[11]$_DFF_P_/SI
   SS     hold       27.7     27.7    -0.1       27.7    -0.1  u_pe_array.gen_pe[12].u_pe.active_tgc[0]$_DFF_P_/SI
   SS     hold       28.9     28.9    +0.0       28.9    +0.0  u_pe_array.gen_pe[6].u_pe.delete_q[4]$_DFF_P_/SI
   SS     hold       29.0     28.9    -0.1       28.9    -0.1  u_pe_array.gen_pe[8].u_pe.transition_q[15]$_DFF_P_/SI
   SS     hold       29.1     29.2    +0.1       29.2    +0.1  u_pe_array.gen_pe[4].u_pe.active_tgo[0]$_DFF_P_/SI
   SS     hold       29.1     29.1    -0.0       29.1    -0.0  u_pe_array.gen_pe[5].u_pe.transition_q[11]$_DFF_P_/SI
   SS     hold       29.4     29.4    +0.0       29.4    +0.0  u_pe_array.gen_pe[2].u_pe.emission_q[3]$_DFF_P_/SI
   SS     hold       29.5     29.5    +0.0       29.5    +0.0  u_pe_array.gen_pe[13].u_pe.hop_delete_gc[6]$_DFF_P_/SI
   FF     hold        5.4      5.2    -0.2        5.6    +0.2  u_stream_loader.skid_data_q[34]$_DFFE_PP_/D
   FF     hold        5.5      5.7    +0.2        5.7    +0.2  u_stream_loader.skid_last_q$_DFFE_PP_/D
   FF     hold        7.0      6.5    -0.5        7.2    +0.2  u_stream_loader.skid_data_q[18]$_DFFE_PP_/D
   FF     hold        7.0      7.0    -0.0        7.2    +0.2  u_stream_loader.in_packet_q$_DFFE_PP_/D
   FF     hold        7.2      7.0    -0.2        7.3    +0.2  u_stream_loader.skid_data_q[32]$_DFFE_PP_/D
   FF     hold        7.4      7.3    -0.1        7.6    +0.2  u_stream_loader.skid_data_q[54]$_DFFE_PP_/D
   FF     hold        8.3      8.3    -0.0        8.3    -0.0  u_pe_array.gen_pe[8].u_pe.shadow_tmm[0]$_DFF_P_/SI
   FF     hold        8.5      8.3    -0.2        8.7    +0.2  u_stream_loader.skid_data_q[33]$_DFFE_PP_/D
   FF     hold        8.6      8.4    -0.2        8.7    +0.2  u_stream_loader.skid_data_q[51]$_DFFE_PP_/D
   FF     hold        8.6      8.6    -0.0        8.6    -0.0  u_pe_array.gen_pe[8].u_pe.shadow_tmm[3]$_DFF_P_/SI

With the default the check failed as in R11 (largest difference 6.9 ps); with the inputs timed one by one
it passed, the largest difference 0.2 ps over the 30 paths. The setting raised the flow's setup slack by
6.4 and 6.8 ps on the two failing paths and by 0.4 to 1.2 ps on the other eight, and its hold slack by at
most 0.7 ps.

What followed
-------------

Commit d391bdd gave the layout flow the setting ``inputs_one_by_one`` (off by default, so releases 1.0 to
1.4 rebuild byte for byte) and set it for release 1.5, so that every stage of its layout, its hand-off
views and its own checks' timing sessions time such inputs as sign-off does; the layout was closed against
the timing that signs it off, not only checked against it. Release 1.5 was therefore laid out again. In
the working tree at d391bdd (run X4 in ``index.rst``) the layout took 192 s to the hand-off views; the
sign-off command's slack and electrical steps passed (setup +43.0 ps, hold +7.0 ps at FF), and ``make
correlation`` against them passed with a largest difference of 1.1 ps over 30 endpoints. Run R12
(``r12_signoff.rst``) built and signed off that layout from a clean checkout.

The check itself, its 30 endpoints and its 5 ps tolerance are unchanged, and its self-test still sees a
20 ps difference. The guards of the setting were seen to stop a session: a hook path that can't be read,
and a value other than 0 or 1, each ended a timing session of the checks with an error, and a missing hook
stopped the floorplan stage.
