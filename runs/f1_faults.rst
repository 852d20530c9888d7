F1: design faults of the review
===============================

Each of the findings R1, R2, R5, R6, S1, S2 and S3 of the design review has a patch under
``tests/cases/faults/`` that puts the fault back into the RTL or its SRAM model, and a ``[[fault]]`` entry in
``signoff/phmm_engine.toml`` that names the bench run that must fail. F1 was
``signoff run signoff/phmm_engine.toml --only faults`` on four threads, on the working tree of the faults
commit (a999248), and took 401 s.

=====  =======================  ==================================================================  =====================  ======
ID     Fault                    Planted                                                             Must fail              Caught
=====  =======================  ==================================================================  =====================  ======
R1     ``r1_table_reload``      a table packet is no longer held at its header                      ``test=table_reload``  yes
R2     ``r2_sram_merge``        the boundary SRAM model merges a write into the old word            ``test=edges``         yes
R5     ``r5_in_packet_reset``   a core reset clears the in-packet flag                              ``test=core_reset``    yes
R6     ``r6_divider_reset``     the divider's registers take the core reset, so axil_clk stops      ``test=registers``     yes
S1     ``s1_table_valid_kept``  table-valid is not cleared at a table header                        ``test=core_reset``    yes
S2     ``s2_unreserved_score``  a pair starts without a reserved score entry                        ``test=output_block``  yes
S3     ``s3_raw_pin_gate``      tready and score valid are gated by the raw ``rst_n`` pin           ``test=axil_reset``    yes
=====  =======================  ==================================================================  =====================  ======

S3 was not caught at first. The bench now fails when ``s_axis_tready``, ``m_score_valid`` or an AXI4-Lite
valid or ready changes between rising edges of ``clk``, which catches it in the ``axil_reset`` and
``registers`` runs. After that change the lock, design, bench, coverage and mutants checks passed again
(coverage 100% of lines and 99.8% of branches, mutants 30 of 30 and 20 of 20).

Limits of these faults:

- ``core_reset``, which the review table also names for S3, does not catch it, because ``s_axis_tready`` is
  already low at each of its reset points.
- The variant of S3 in which the in-packet flag misses the beat at the edge where the reset takes effect is
  not planted. No vector puts a TLAST or header beat at that edge.
- R2 plants only the merged write. Unknown data for unwritten rows and a lookup past R would show only in a
  four-state or gate-level run, and are not planted.
- R6 is caught in the two-state bench by late AXI4-Lite responses during the core reset. The symptom in the
  finding, registers that come up unknown, shows only in a four-state run.
