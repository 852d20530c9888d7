# phmm_engine

`phmm_engine` is the Pair-HMM forward-likelihood engine of a long-read consensus accelerator. It scores one
sequencing read against one candidate haplotype with a linear systolic array of 16 processing elements that
evaluate the match, insert and delete recurrences in a 16-bit logarithmic format, bit-exact against the
reference model in `model/`. Pairs and cost tables arrive on a 128-bit AXI4-Stream input, scores leave on a
32-bit valid/ready output, and an AXI4-Lite register file runs on a 400 MHz clock divided from the 800 MHz
core clock. It is a flat hard macro in ASAP7 with eight SRAMs, for a chip top that arrays 32 copies.

![Routed layout](doc/images/phmm_engine_routed.png)

The picture is the routed design of runs R1 and R2 (the same layout), made by `make final` and reduced
to 640 pixels. The SRAMs stand in mirrored pairs along the south edge, and the PE array is folded in a U
above them.

## Status

The design is **signed off**: run R2, `make signoff` in a clean checkout of commit e682905, ended with
`SIGNOFF PASS phmm_engine: 29 passed` (frozen, antenna, rebuilt, levels and faults not applicable), and
every one of the project's own checks passed on the same layout. `signoff/pending` is empty.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS with 5% OCV and 38 ps uncertainty | 1.25 ns | +52.9 ps, both modes | R2, e682905 |
| Hold at SS and FF | met | +23.2 ps at SS, +2.7 ps at FF | R2, e682905 |
| Delete loop of every PE, setup at SS | met, no exception | worst +52.9 ps (PE 7) in sign-off, +65.5 ps in the own per-PE report, no exception on any PE path | R2, e682905 |
| Delete loop of every PE, hold at FF | met, no exception | worst +43.9 ps (PE 13) | R2, e682905 |
| Clock insertion delay | 350 ps (clk), 420 ps (axil_clk) | 279 to 329 ps (clk), 299 to 300 ps (axil_clk) at SS | R2, e682905 |
| Clock skew | 80 ps | 46.5 ps (sign-off), 49 ps over every sink at SS | R2, e682905 |
| Cycle bound ceil(R/N)(H+3N+8) | at most 100% | 91.4% on the workload run | R2, e682905 |
| Placed cells | about 50,000 (sign-off bar 100,000) | 53,243, with 44,657 at synthesis | R2, e682905 |
| SLVT share | at most 28% of cells | 0.29% | R2, e682905 |
| Outline | 1.6:1 at 54% | 204.768 by 129.6 um (1.58:1) at 53.9% | R2, e682905 |
| Static IR drop | 3% a rail | 0.93% (estimate, SRAM power as specified) | R2, e682905 |
| Scan | 8 chains, shift at 100 MHz | 8 chains of 1,157 or 1,158 flops, each shifts its pattern through | R2, e682905 |
| DRC | no class of error beyond a stock block's | 0 markers beyond a stock block's | R2, e682905 |
| LVS | clean | clean (metal traced to the cells' pins, SRAMs as black boxes) | R2, e682905 |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | R2, e682905 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | R2, e682905 |

R1 and R2 are recorded in `runs/`. R2 is `make signoff` in a clean checkout of e682905. Figures on the
SRAMs' timing, power and IR drop rest on the kit's typical-only SRAM models and are estimates. The RTL is
frozen at db00764 with 16 PEs, and the outline with it (`doc/specification.rst`, section "RTL freeze").
Chip integration is described in `doc/integration.rst`.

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
| `make final` | clock tree, routing, extraction and the GDS into `build/layout/` |
| `make views` | hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) into `build/views/` |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the own checks |

The project needs the machine's `signoff` command (version 1.6 or later), which is its sign-off, and the
synthesis, simulation, layout and equivalence tools named in `tools/README.rst`, together with OpenROAD,
Verilator, KLayout, make and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review table |
| `model/` | bit-exact reference model, vector generator, unit tests |
| `rtl/` | SystemVerilog, one module per file, and the SRAM models |
| `tb/` | the top-level testbench, the power-up and scan shift benches |
| `tests/cases/` | generated vectors and the inputs of the checks' selftests |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout scripts and their make rules |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `tools/` | tool commands, synthesis script, equivalence job, versions |
