Design review
=============

The architecture was reviewed against the requirements by working concrete cases through it. Findings R1
to R11 come from the review of the first architecture and S1 to S4 from the review of the revised one. T1 to
T3 come from reading the layout and records of run R2 against the specification. U1 to U8 come from the
review of release 1.1's change (UNDERFLOW_COUNT), given the requirements, the 1.1 specification and the
change, before its RTL was written. G1 to G5 come from the review of the plan of release 1.2 (the 937.5 MHz
grade) and its locked limits, against the requirements and the landed design, before the grade was laid out. C1 to C6 come from the review of release 1.3's change (SLVERR on a write to ID or CONFIG, and
the revision in CONFIG[15:8]), given the requirements, the specification and the change, before its RTL
was written, and M1 to M5 from the review of the plan of its metal-only ECO. P1 to P5 come from the review
of the plan of release 1.4 (the 800 MHz engine laid out afresh for the logic's power) against the
requirements, the landed records and the sign-off command's notes. W1 to W4 come from the review of the plan
of release 1.5 (release 1.4's engine on a compact 1.6:1 outline at a starting utilization of at least 60%)
against the requirements, the landed floorplan scripts and records, and the SRAM views. B1 to B4 come from
the review of the plan of release 1.6 (release 1.5 with each boundary bank in one 256x256 SRAM) against the
requirements, the landed RTL, floorplan scripts and trial records, the locked files and the kit's SRAM
views. The specification carries every fix, the 1.1 ones in the ECO's patch and the 1.3 ones in ``eco/eco2``. Bench runs are named by their plusarg, and faults by their name in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pair A (R = H = 1,024), pair B, table T2, pair C. T2 was written during A's first strip, so A's
       later strips and B used T2, and its writes met lookups on the table's one port
     - high
     - A table packet is held at its header until every earlier pair has finished its lookups, and a pair's
       lookups wait for every earlier table packet
     - ``+test=table_reload``, fault ``r1_table_reload``
   * - R2
     - The platform's SRAM models merge writes and drive unknown data. R = 64 read row 16 merged with row
       48, and a first pair with R = 35 looked up records 40 to 47, never written, which made the whole
       table unknown
     - high
     - Own overwriting model of each macro. No lookup for rows past R
     - ``+test=edges`` (R = 64, three pairs reusing both buffers, first pair R = 35 in a four-state run
       from power-up), fault ``r2_sram_merge``
   * - R3
     - The strip-start flag travelled with column 1, so M(1,1) of pair B used pair A's last-row tGC (40
       against 24) and came out 16 too high
     - medium
     - A column-0 flag travels with column 0, and each PE switches costs and takes column 0 as it arrives
     - ``+test=edges`` (back-to-back pairs whose first and last rows differ in cost), ``+test=random``
   * - R4
     - Boundary banks held columns 0 to 1,023. With H = 1,024 and R = 17, column 1,024 fell outside the
       bank
     - medium
     - Column j is stored in slot j-1, and the sequencer supplies column 0
     - ``+test=edges`` (H = 1,024 with R = 17 and R = 40), ``+test=long``
   * - R5
     - ``rst_n`` pulsed at beat 50 of a 161-beat pair, and beat 51 was read as a header, writing the cost
       table or giving a garbage tag
     - high
     - An in-packet flag kept through a core reset drops beats through the next TLAST. Unknown types are
       malformed, and a malformed table clears table-valid
     - ``+test=core_reset``, ``+test=malformed``, fault ``r5_in_packet_reset``
   * - R6
     - With the divider in the core domain, ``axil_clk`` stayed stopped through power-on, so the AXI4-Lite
       synchronizer never saw its reset and the registers came up unknown
     - high
     - The divider's registers take no reset and lock to the phase input within four cycles, so
       ``axil_clk`` runs through every reset
     - ``+test=registers`` (four-state, from power-up with both resets), ``+test=core_reset`` (register
       access during the core reset), fault ``r6_divider_reset``
   * - R7
     - ``rvalid`` stayed high for about 5 ns after ``s_axil_aresetn`` fell, and ``s_axis_tready`` for two
       edges after ``rst_n`` fell
     - medium
     - Superseded by S3. The outputs are registers cleared by the synchronized reset, and the interface
       specifies that they fall on the second or third edge after the pin falls, with no handshake after
       that until the reset ends. A transaction cut by the reset gets no response
     - ``+test=core_reset``, ``+test=axil_reset`` (no valid or ready high from that edge until the reset
       ends)
   * - R8
     - The I update and both M stages also held an add and an LSE across a neighbour hop, about 65 ps more
       than the D loop, which alone read 1,150 ps against 1,130 ps
     - high
     - PE k handles column j in cycle j + 2k, every hop is register to register, and only the D loop holds
       an add and an LSE. The RTL shortens the D loop
     - ``runs/`` records (per-PE delete loop and hop slack at both corners, SLVT share)
   * - R9
     - The array's band held 5,300 um2 of PE cells at 62% density after synthesis and up to 80% after
       repair. Stacked read buffers with halos needed 88 um against 86
     - medium
     - The turn of the U drops into the west end of the south band, and the read buffers abut, so the
       array's region starts near 54%
     - CI floorplan check (array region density), ``runs/`` records
   * - R10
     - Channels of 14 um with 2 um halos left 10 um rows without taps, so their registers and hold buffers
       failed the tap rule
     - medium
     - Channels are at least 20 um between macro faces
     - ``signoff --early`` (tap rule), CI floorplan check
   * - R11
     - At N = 16 the placed count came to 59,000 to 62,000 cells, 18 to 24% over 50,000
     - medium
     - N is set even from the first synthesis to come nearest 50,000 placed cells, and the floorplan is
       drawn for that N. A PE came to about 2,200 cells, not 3,300, so N = 16 was kept and placed at
       53,243 cells
     - ``runs/`` records (sizing S1, sign-off R2)
   * - S1
     - A core reset inside a table packet left a table of old and new entries marked valid
     - high
     - Table-valid is cleared before the first entry write and set only after a whole correct packet, and
       a core reset keeps it
     - ``+test=core_reset``, fault ``s1_table_valid_kept``
   * - S2
     - With the score port blocked, the array kept finishing pairs and a score could be overwritten
     - high
     - A pair starts only with a score entry reserved for it
     - ``+test=output_block``, fault ``s2_unreserved_score``
   * - S3
     - The raw-pin gate on valid and ready outputs let the loader count a beat that the fabric never
       transferred, and changed outputs asynchronously
     - high
     - The gate is removed. Outputs are registers cleared by the synchronized reset, and the in-packet flag
       counts every transferred beat
     - ``+test=core_reset``, ``+test=axil_reset``, fault ``s3_raw_pin_gate``
   * - S4
     - Loading the first strip's costs before its start broke the cycle bound for short reads
     - medium
     - Addressed cost bus, with column 0 a fixed delay after row 0's costs
     - ``+test=smoke``, ``+test=edges`` (bound checked on every pair, single-strip pairs from idle
       included), ``+test=workload``
   * - T1
     - The outline of R2 was 204.768 by 129.6 um, 1.58:1. The floorplan script took the width from the area
       after snapping the height, which gave up the aspect ratio that the chip top tiles
     - high
     - The height is taken on the row grid and the width is 1.6 times it, always a whole number of sites.
       The frozen outline is 207.36 by 129.6 um at 53.3%
     - floorplan check (aspect ratio within 0.1%, frozen outline, rejects a 1.58:1 DEF), sign-off goal
       ``die_area_um2``, runs P3 and R4
   * - T2
     - The SRAMs' delays carried a 10% derate for their typical-only views but their setup and hold check
       times did not, so R2's hold of +2.7 ps at FF at a boundary bank's write data had none of that margin
     - medium
     - A 10% check derate on the SRAMs in both modes, early for hold and late for setup
     - run D1 (direction of the derate), runs E1, R3 and R4 (repaired and closed at SS and FF)
   * - T3
     - The own per-PE report read PE 7's delete loop at +65.5 ps where sign-off read +52.9 ps. The report
       timed ideal clocks, and the flow's extraction read 5 to 9% more capacitance than sign-off's
     - medium
     - The report propagates the clocks, routed stages are extracted by the open extractor with sign-off's
       rules and cut resistances, and the flow reads parasitics ahead of the constraints
     - run C1 (before and after on R2), ``make correlation`` in run R4 (ten worst setup and hold
       endpoints within 5 ps)
   * - U1
     - Two underflow words at ``clk`` edges H and H + 1 with a clear whose later handshake is at
       ``axil_clk`` edge H leave the counter at 2, where the interface's row said every counter reads 1
       after a clear in the cycle of an increment
     - medium
     - The interface states once which events a counter read returns and which a clear removes, by
       ``clk`` edge against the handshake, and the row follows that rule
     - ``+test=underflow`` (words at H - 1 and H, and at H and H + 1)
   * - U2
     - The 1.0 testbench checks 0x01C as unmapped, so it fails on the 1.1 RTL
     - medium
     - The ECO's testbench patch checks 0x01C as a counter and 0x020 as the first unmapped address
     - ``+test=registers`` on the 1.1 copy
   * - U3
     - A malformed pair and an underflow pair leave back to back on a blocked port, and the counters
       cannot say which of the two 0xFFFF words was the underflow
     - medium
     - The interface says that the counter gives totals and that a word is attributed only by a read
       before the next 0xFFFF word. Marking each word would change the port, which the ECO must not
     - interface text only
   * - U4
     - ERROR_COUNT counts an error when it is found, so a malformed pair whose word a core reset drops
       still counts, where the change said ERROR_COUNT counts the word
     - low
     - The interface says when ERROR_COUNT counts and that UNDERFLOW_COUNT never counts such a word
     - ``+test=underflow``, fault ``u1_error_underflow``
   * - U5
     - A pair with D0 or a cost of all ones scores 0xFFFF without any loss of range, so the stated cause of
       an underflow word was not its condition
     - low
     - The interface defines an underflow word by its score and the validity of its pair, and names the
       causes
     - ``+test=underflow`` (both kinds of pair)
   * - U6
     - The 1.0 vectors hold one underflow word, so no new row of the interface was exercised
     - medium
     - A generated case of true underflows (R = H = 1,024), short all-ones pairs, malformed pairs and
       pairs without a valid table, with the clear race, back-to-back words and a blocked port
     - ``+test=underflow``, faults ``u1_error_underflow`` and ``u2_spare_mark``
   * - U7
     - 39 new flops would leave the integration notes' chain lengths wrong, and the change said nothing
       of their scan
     - medium
     - The ECO stitches every new flop into the eight chains, which then hold 1,162 flops each, and the
       1.1 integration notes say so
     - scan shift simulation on the ECO netlist
   * - U8
     - The interface's list of counted core events left out the underflow word, and two new rows repeated
       rules given for every counter
     - low
     - The list names it and the repeated rows are folded into the general ones
     - interface text only
   * - G1
     - The plan kept open items in ``signoff/pending`` but named ``tb/pending`` for a missed grade. With both
       lists present the sign-off command stops every run
     - high
     - One list, ``signoff/pending``. The locked ``tb/pending`` holds the single row ``*`` and is not copied
       into the project, so any row may stand in the project's list
     - ``signoff lock`` on every configuration, and every sign-off run of release 1.2
   * - G2
     - The AXI4-Lite budgets stay 1,250 ps while ``axil_clk`` shrinks from 2.5 to 2.1332 ns, so those paths
       lose 367 ps. The released constraints set those delays to the core period, which would give 1,066.6 ps
     - high
     - The grade's constraints give the AXI4-Lite budgets their own 1,250 ps, and the trial's path classes
       include the register file and the AXI4-Lite ports
     - path classes of trial T1 (``runs/g1_grade_trial.rst``), the slack and sdc checks of the grade
   * - G3
     - About 1% spare cells serve no function and spare flops would sit outside the scan chains, while the
       requirements ask that every cell serve the function and for full scan
     - medium
     - Kept. The grade's specification names the spares as the only cells outside the function, and its
       scan figures count the functional flops, every one of which stays in the eight chains. The kit has no
       flop, because a tied clock pin leaves an unclocked register
     - the spare-cell check and the scan shift simulation on the grade's layout
   * - G4
     - The ``cells`` setting is read by the command as a planned size with synthesis allowed 1.5 times it, so
       100,000 lets 150,000 synthesized cells pass
     - medium
     - Not changed. The setting is twice the planned size, as for the 800 MHz grade, and the release notes
       compare placed cells with about 50,000
     - the grade's targets table in ``doc/releases.rst``, section "Release 1.2"
   * - G5
     - CI would check only the grade's bench, so a broken floorplan or constraint of the new layout would
       first show in the long ``make signoff``
     - medium
     - CI takes the grade as a level: its flow through placement, ``signoff run --early``, the equivalence
       proof of the placed netlist and the floorplan and scan-target check
     - ``make ci`` on a clean clone
   * - C1
     - The register table marks STATUS and the counters read-only too, so "a write to a read-only
       register answers SLVERR" reads as covering a W1C write or a counter clear. The outcome of a write
       to ID or CONFIG with no strobes, or with only the revision's lane, is not stated
     - medium
     - The 1.3 interface names ID and CONFIG ("RO, a write answers SLVERR") and answers SLVERR whatever
       the strobes, none set included. The write error term ignores the strobes, as the RTL does
     - ``+test=registers`` of the 1.3 bench (writes to ID and CONFIG with strobes 0x0, 0x2 and 0xF, and
       writes with no strobe to STATUS and a counter answering OKAY)
   * - C2
     - Releases 1.0 to 1.2 of both grades read CONFIG as 0x0000_0010 although 1.0 has no UNDERFLOW_COUNT,
       so a revision of "0x01 in this release" tells a driver little, and the grade is no longer a drop-in
       in its register file
     - medium
     - The revision numbers the register file's behaviour, shared by both grades, in a table of the 1.3
       interface, and a driver finds UNDERFLOW_COUNT by reading 0x01C. The integration notes state that
       the 937.5 MHz grade now differs from the 800 MHz grade in its register file
     - the 1.3 bench reading CONFIG as exactly 0x0000_0110, and releases 1.0 to 1.2 passing their own
       benches in ``make signoff``
   * - C3
     - The released task for a write and a read in one cycle fails on any write response but OKAY, and
       two CONFIG checks assume [31:8] zero, so the same-cycle case cannot be tested. No test writes ID
       first after the AXI4-Lite reset or across one
     - medium
     - The bench patch gives that task an expected response, patches the CONFIG checks where they are
       made, and adds a write to ID as the first access after the reset and across a reset. The 1.3
       interface states the outcome of a write and a read of ID or CONFIG in one cycle
     - ``+test=registers`` and ``+test=axil_reset`` of the 1.3 bench, on the RTL and on the final netlist;
       fault ``f6_read_only_after_first_write`` (run F2) fails the first-write check of ``axil_reset``,
       and fault ``f7_response_kept_over_reset`` (run F3) fails its checks of a write cut by a reset
   * - C4
     - The new alias checks set address bits 0, 5, 8 and 11 only, so a revision decode that leaves out
       bits [7:6] or bit 1 passes the bench, and the plan is proved equal to that faulty RTL
     - low
     - The bench reads and writes every single-bit alias of ID and CONFIG (bits 0, 1 and 5 to 11)
     - faults ``f4_revision_bits_7_6`` and ``f5_revision_bit_1`` of the change's configuration
   * - C5
     - The reused address nets drive two scan inputs directly and are routed again, shift hold at FF was
       +8.0 ps, and a metal-only change can add no hold buffer
     - low
     - Every load of the rerouted nets is timed before and after in both modes at SS and FF
     - ``make eco2-timing`` (``runs/k1_metal_eco.rst``) and the slack check of the change's sign-off
   * - C6
     - The 1.3 views keep release 1.2's file names and LEF, so a chip top could pair the 1.2 GDS with the
       1.3 netlist unnoticed
     - low
     - The change's views carry a manifest with the release and a checksum of each file, marked equal to
       release 1.2's or changed, and the view check compares the LEF with release 1.2's
     - ``make eco2-manifest`` and the view check of the change's layout
   * - M1
     - The power-up bench reads CONFIG under the mask 0xFFFF_FF01 and expects zero, which the revision
       turns into 0x100, so the 1.3 power-up checks would fail while only the top-level bench was to
       change
     - high
     - The bench patch covers the power-up bench (0x0000_0100 under the same mask), and the 1.3 power-up
       checks run the patched copy. Releases 1.0 to 1.2 keep the released one
     - power-up on the 1.3 RTL and final netlist, and the same checks of releases 1.0 to 1.2
   * - M2
     - Release 1.1's cone finder misses a register whose next state differs in one of 16,384 random
       patterns, and would carry whole cones in the synthesis's cell types, which the spares do not have
     - high
     - The patch is written by function on named nets of the final netlist, from the spare types alone,
       each reused net checked over every state of its registers, and proved equal to the patched
       synthesis before routing. The plan records the spares used per kit
     - ``make eco2-plan`` and ``make eco2-plan-selftest`` (``runs/k1_metal_eco.rst``)
   * - M3
     - A revision term that decodes address bits [4:2] alone returns it at 0x005, 0x024, 0x104 or 0x804,
       which the released bench never reads, so the ECO would be proved equal to a faulty RTL
     - medium
     - The bench patch reads and writes unmapped aliases of ID and CONFIG, and a fault of the change
       decodes bits [4:2] alone
     - fault ``f3_revision_alias`` failing ``+test=registers``
   * - M4
     - The router moves neighbours and clock trunks whatever their wire type, and lowering the top layer
       on a routed database stops at old guides, so upper masks cannot be held by router settings. The
       spares' pins are on M1 and the router starts at M2, so V1 and M2 always change
     - high
     - The patch nets are routed in a scratch session with every other net held as special wiring and
       spliced into the patched DEF. V1 to M4 change and M1 and the masks from V4 up are held, and
       ``nets_rerouted`` is bounded by the patch's own count of 11
     - the frozen check with its layers list, the goals of the change, the GDS mask comparison and the
       clock-tree check at SS and FF
   * - M5
     - The plan's proof needs release 1.2's routed netlist, which CI does not build
     - medium
     - The proof runs in the ECO stage under ``make signoff``. CI adds the change's lock, design and bench
       checks with coverage, and ``doc/ci.rst`` (section "What CI leaves to sign-off") says what CI leaves
       out
     - a timed ``make ci`` on a clean clone
   * - P1
     - The goal took 19.2 mW of the 55.0 mW as the SRAMs and 35.8 mW as the logic, while the command adds
       the specification's SRAM allowance on top of each SRAM's own Liberty power and the SRAMs' clock pins
       cost energy on every edge, so the SRAMs are about 37.5 mW and the logic about 17.5 mW; a bound of
       51.4 mW asked for about 20% of what can move
     - high
     - The goal is a formula, ``logic_power_mw = power_mw - macro_power_mw``, at most 90% of release 1.1's
       figure from the same command: 17.476 mW in run R9, so at most 15.728 mW
     - release 1.1's power check in run R9 and the power record (``runs/l1_power_record.rst``); the goal in
       release 1.4's sign-off
   * - P2
     - At the typical corner the logic leaks about 0.07 mW, so moving every cell to a higher threshold
       saves under 3% of the cut, yet such an attempt would count as one of three
     - medium
     - Attempts are ranked and counted by dynamic power at the typical corner. Leakage at SS is reported
       as its own figure, where threshold recovery counts
     - the power record's table of each attempt by power group, and its SS leakage figures
   * - P3
     - The hold repair stops 10 ps beyond the constraints and routing spends nearly all of it; a lower
       margin leaves shift hold negative or moves repair to the routed stage
     - medium
     - The margin stays as released (10 ps) and routed hold at FF stays met in both modes. No attempt
       trades hold for power
     - hold at FF in both modes in the sign-off runs of release 1.4, and the hold buffers by mode in the
       power record
   * - P4
     - Release 1.1 is an ECO on release 1.0's database, so a correlation on it calibrates only a final-stage
       estimate, and a new synthesis's gates would be left without activity
     - medium
     - A baseline relayout of release 1.1's RTL with the released settings (``lp_base``), taken through a
       power run of the sign-off command. The flow's estimate simulates the workload on the netlist of each
       judged stage, and clock and hold ideas are judged only from the clock stage on
     - the baseline's record in the power record, with the flow's estimate beside the sign-off figure at
       the clock and final stages
   * - P5
     - The plan said ``make signoff`` signs off releases 1.0 to 1.4 and that 1.0 to 1.3 stay as released,
       while release 1.3 ends OPEN on its 'tool:' row and the plan adds a fault to its configuration
     - medium
     - Release 1.3 gains one fault with no change to its design or bench, and its faults check runs alone.
       The README, the release notes (``doc/releases.rst``) and the records give each release's own
       verdict, 1.3 OPEN
     - run F3 (the faults check of release 1.3 alone) and the verdicts of the clean-checkout run of
       ``make signoff``
   * - W1
     - On the compact outline the released arrangement leaves the array region about 7,670 um2: the PEs'
       cells take 64% of it at the floorplan and about 73% routed, before the array's share of tree, hold
       buffers and spares, while the three channels carry about 450 um2 of their 4,173 um2 of rows;
       narrower channels give 71% at 16 um and 14 um failed the tap rule
     - high
     - The array shares the boundary banks' channels above 20 um (PE N-1 at the end of the chain beside
       the banks' pins), with a density budget per region from release 1.4's routed areas; the score
       accumulator joins PE N-1's group, and a street of four rows between the array's rows is left
       outside the fences for the clock tree's buffers. A miss after three arrangements would stand in
       ``signoff/pending``
     - trials X0 to X3 in ``runs/x1_compact_trials.rst`` (density by region on each placed DEF,
       global-route overflow and congestion, worst paths, delete-loop and hop slacks, clock insertion);
       the routed layout's DRC and timing in the clean-checkout runs R11 and R12 (R12 after the layout was
       done again with its timing setting)
   * - W2
     - The floorplan check limits the array to the target utilization plus its margin, 66% at 60%, so the
       unchanged arrangement (64% at the floorplan, 73% routed) would pass it
     - medium
     - For release 1.5 the check holds the array's synthesized cells times release 1.4's growth to routing
       (1.135) to 62%, every region of the rows on the placed DEF (the array times 1.03) and on the routed
       DEF to 65%, and the utilization to at least 60%
     - ``make compact-floorplan-check-test``: the check rejects release 1.0's arrangement on the compact
       outline (trial X0) for both densities, and a placed DEF with two scan pins exchanged for its pin
       order; in CI and in R11 and R12
   * - W3
     - The released pin table holds absolute coordinates: ``clk``, ``rst_n`` and ``axil_clk_phase`` would
       lie outside the compact die and ``scan_in[5..7]`` and ``scan_en`` under the read-buffer column
     - medium
     - ``flow/lib/pin_refit.py`` writes ``flow/phmm_engine/pins_compact.tcl`` from release 1.0's table:
       the west pins keep their heights, the northeast pins keep their distance from the east edge, and
       the south pins keep their order within 0.78 to 22.0 um, west of the read-buffer column's halo
     - the frozen check with ``ports`` and ``pin_order`` in R11 and R12, the floorplan check's pin sides and pin
       order, and the view check of release 1.5's LEF against release 1.1's by name, edge and order
   * - W4
     - The specification's "480 sites by 60 rows" counts 0.432 and 2.16 um grid steps; release 1.0 has
       3,840 sites of 0.054 um and 478 rows of 0.27 um, and "480 rows" would be wrong as well
     - low
     - The specification and the setup script give release 1.0's outline as 3,840 sites by 480 row
       pitches, 478 of them rows, and release 1.5's as 3,584 sites by 448 row pitches, 446 of them rows
     - the specification's outline sections against the rows of the placed DEFs (478 in release 1.0's,
       446 in release 1.5's), counted in ``runs/x1_compact_trials.rst``
   * - B1
     - With the banks as a mirrored pair on one 20 um channel, the channel's rows below 20 um (322 um2)
       must take both banks' read registers (140 um2, 43.5%) and the rest of both feet's load, 69 to 104%
       against the 65% bar, with twice the read pins where release 1.5's only global-route hot spots were
     - high
     - The wrapper region is sized for both banks at 65% or less: a 28 um channel with its floor at 30 um
       (734 um2), the array sharing the channel above the floor, and the sequencer's held entries and
       write register left free (fenced with the wrappers, their gated trees reached 514 ps). The
       floorplan check holds the wrapper region as a region of its own with its measured growth of 1.21
       from placement to routing
     - trials Y1 to Y8 in ``runs/y1_sram6_trials.rst`` (density by region on each placed and final DEF,
       global-route overflow, insertion and skew); ``make sram6-floorplan-check-test``, in CI, rejects
       trial Y4 (both wrappers in a 20 um channel below 20 um) for its wrapper region; the floorplan
       check on the final DEF in the sign-off run
   * - B2
     - The plan counted about 2,100 um2 of rows returned to the logic, but the new bank 0 covers release
       1.5's bank 0 channel, so the net gain is about 700 um2
     - medium
     - The gain is stated as two fewer SRAM instances and halos an engine and about 770 um2 of rows, with
       the rows restated by region before the arrangement was chosen
     - the region table of ``doc/sram6.rst`` (section "Density budget") from the floorplan check's region
       areas, beside release 1.5's
   * - B3
     - The plan said the chip top changes only its memory list and the engine's LEF, but a relayout brings
       a new clock tree and chain order, so a top that kept release 1.5's Liberty would time every port
       against clock arcs that moved
     - medium
     - The integration notes say that every view is new (GDS, LEF, Liberty at SS and FF, netlist, SPEF,
       chain order; the SDC is unchanged) and that the top runs its timing and test patterns again
     - the view check, which compares the LEF's pins with release 1.5's by name, layer and place and
       reports the new Liberty's clock arcs against release 1.5's; the chain order written by the scan
       shift check; section "Release 1.6" of ``doc/integration.rst``
   * - B4
     - The plan's other arrangement, each macro facing its own region, either leaves 10 um of rows at a
       14 um region, which failed the tap rule, or spans 2 x 33.25 + 2 x 20 um and gains about 380 um2
     - medium
     - Each macro's region is at least 20 um wide, and the arrangement was weighed against the shared
       channel: the shared channel was released (trial Y8), and this one laid out as trial Y9 after the
       choice. Y9 passed the tap rule and had larger timing margins, but the rows above the cost table
       routed at 65.5%, over the 65% bar, so it is not released
     - trial Y9 in ``runs/y1_sram6_trials.rst``: ``signoff run --early`` on its placed DEF (the tap rule
       passed) and the floorplan check's channel widths and densities on its placed and final DEFs
