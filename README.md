# phmm_engine

`phmm_engine` is the Pair-HMM forward-likelihood engine of a long-read consensus accelerator. It scores one
sequencing read against one candidate haplotype with a linear systolic array of 16 processing elements that
evaluate the match, insert and delete recurrences in a 16-bit logarithmic format, bit-exact against the
reference model in `model/`. Pairs and cost tables arrive on a 128-bit AXI4-Stream input, scores leave on a
32-bit valid/ready output, and an AXI4-Lite register file runs on a 400 MHz clock divided from the 800 MHz
core clock. It is a flat hard macro of 207.36 by 129.6 um in ASAP7 with eight SRAMs, for a chip top that
arrays 32 copies.

![Floorplan of phmm_engine](doc/images/phmm_engine_overview.png)

The SRAMs stand in mirrored pairs along the south edge, and the sixteen PEs are folded in a U above and
beside them, from PE 0 at the northeast corner to PE 15 below it. The clock enters at the northeast
corner, the stream, score and AXI4-Lite pins are on the west edge and the scan pins on the south edge. The
picture is drawn by `make final` from the floorplan of run R4. The routed layout is in
[doc/images/phmm_engine_routed.png](doc/images/phmm_engine_routed.png).

## Release 1.0

Release 1.0 gives the figures of commit d7a32c3. Run R4, `make signoff` in a clean checkout of that commit,
ended with `SIGNOFF PASS phmm_engine: 29 passed`, and every one of the project's own checks passed on the
same layout. The release run RL1, `signoff run signoff/phmm_engine.toml --release` on R4's build, ended with
`SIGNOFF PASS phmm_engine: 30 passed`, with frozen, antenna, rebuilt and levels not applicable and the
record check passing against R4's figures. `signoff/pending` is empty, and nothing is open against a
target. The figures on the SRAMs' timing, power and IR drop rest on the kit's typical-only SRAM views and
are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Outline | 1.6:1 at 54%, fixed at RTL freeze | 207.36 by 129.6 um (1.6000:1) at 53.3%, 26,874 um2 | R4, d7a32c3 |
| Core clock, setup at SS with 5% OCV and 38 ps uncertainty | 1.25 ns | +77.3 ps in sign-off (+84.9 ps on the worst delete loop) | R4, d7a32c3 |
| Hold at SS and FF, 8 ps uncertainty | met | +11.1 ps at SS and +3.0 ps at FF functional, +0.6 ps at FF in scan shift (`rst_n` into its synchronizer) | R4, d7a32c3 |
| Delete loop of every PE, setup and hold at SS and FF | met, no exception | worst setup +84.9 ps at SS (PE 6) and +589.4 ps at FF (PE 11), worst hold +56.5 ps at SS and +19.2 ps at FF (PE 6), no exception on any PE path | R4, d7a32c3 |
| Clock insertion delay | 350 ps (clk), 420 ps (axil_clk) | 276 to 326 ps (clk) and 297 to 299 ps (axil_clk) at SS, 161 to 199 ps and 178 to 180 ps at FF | R4, d7a32c3 |
| Clock skew | 80 ps | 44.6 ps in sign-off, 49.5 ps at SS and 37.9 ps at FF over every sink | R4, d7a32c3 |
| Cycle bound ceil(R/N)(H+3N+8) | at most 100% | 91.4% on the workload run | R4, d7a32c3 |
| Placed cells | about 50,000 (sign-off bar 1.5 times the plan) | 53,266, with 44,657 at synthesis | R4, d7a32c3 |
| SLVT share | at most 28% of cells | 1.50% (797 cells) | R4, d7a32c3 |
| Static IR drop | 3% a rail | 0.97% on VDD, 0.89% on VSS (estimate, SRAM power as specified) | R4, d7a32c3 |
| Scan | 8 chains, shift at 100 MHz | 8 chains of 1,157 or 1,158 flops, each shifts its pattern through | R4, d7a32c3 |
| DRC | no class of error beyond a stock block's | 0 markers beyond a stock block's | R4, d7a32c3 |
| LVS | clean | clean (metal traced to the cells' pins, SRAMs as black boxes) | R4, d7a32c3 |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | R4, d7a32c3 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | R4, d7a32c3 |
| Design faults of the review | each caught | 7 of 7 | R4, d7a32c3 |
| Flow against sign-off | within about 5 ps | within 1.5 ps on the ten worst setup endpoints at SS and ten worst hold endpoints at SS and FF | R4, d7a32c3 |

Run R4 and the runs before it are recorded in `runs/`. The per-PE table is the timing report
`doc/timing_pe.rst`, and chip integration is described in `doc/integration.rst`. The RTL is frozen at
db00764 with 16 PEs, and the outline with it (`doc/specification.rst`, section "RTL freeze").

Known limits of the sign-off, none of which is a missed target:

- The SRAM views are typical only, so every SRAM figure is an estimate, with a 10% derate on their delays
  and check times.
- The sign-off DRC runs the kit's deck on 55 of the die's 273 windows, which it draws, and judges only
  rules that stock blocks keep.
- LVS traces the metal of the GDS to the cells' pins, because ASAP7 has no device-level deck.
- Placed cells are 53,266 against the planned "about 50,000".
- Hold at FF has 0.6 ps beyond the 8 ps uncertainty in scan shift and 3.0 ps in the functional mode.
- The timing models' clock-to-output arcs do not carry the block's 5% derate, so the top must apply it,
  as the integration notes say.

## Building and testing

The test command is `make ci`. It runs the reference model's unit tests, the sign-off command's lock,
design, bench, coverage and mutants checks, synthesis, the layout flow through placement, the early
constraint and tap check on the placed DEF, equivalence of the placed netlist with the RTL, the
floorplan check and the own checks' selftests, and ends with a line that counts the steps. `.ci/run`
calls it. `make signoff` runs outside CI.

| Target | What it does |
| --- | --- |
| `make bench` | all twelve testbench runs in the simulator |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching into `build/layout/` |
| `make eq NETLIST=...` | equivalence of a netlist with the RTL |
| `make checks` | the project's own checks: scan shift, four-state power-up, SLVT share, per-PE timing, clock tree |
| `make checks-selftest` | each own check fed a bad input, which it must reject |
| `make final` | clock tree, routing, extraction, the ECO stage, the GDS and the pictures into `build/layout/` |
| `make views` | hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes) into `build/views/` |
| `make view-check` | the views read back at a top with one instance of the block |
| `make pe-table` | the per-PE delete-loop table, `doc/timing_pe.rst` |
| `make correlation` | the flow's slack against a sign-off run's on the worst endpoints |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the own checks |

`make signoff RUN_NAME=R4 SIGNOFF_FLAGS=--record THREADS=8` is the form that made run R4.

The project needs the machine's `signoff` command (version 1.6 or later), which is its sign-off, and the
synthesis, simulation, layout and equivalence tools named in `tools/README.rst`, together with OpenROAD,
Verilator, KLayout, make and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review table, integration notes, per-PE timing report |
| `model/` | bit-exact reference model, vector generator, unit tests |
| `rtl/` | SystemVerilog, one module per file, and the SRAM models |
| `tb/` | the top-level testbench, the power-up and scan shift benches |
| `tests/cases/` | generated vectors, the design faults, and the inputs of the checks' selftests |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout scripts and their make rules |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `tools/` | tool commands, synthesis script, equivalence job, versions |
