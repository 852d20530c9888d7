# phmm_engine

`phmm_engine` is the Pair-HMM forward-likelihood engine of a long-read consensus accelerator. It scores one
sequencing read against one candidate haplotype with a linear systolic array of 16 processing elements that
evaluate the match, insert and delete recurrences in a 16-bit logarithmic format, bit-exact against the
reference model in `model/`. Pairs and cost tables arrive on a 128-bit AXI4-Stream input, scores leave on a
32-bit valid/ready output, and an AXI4-Lite register file runs on a 400 MHz clock divided from the 800 MHz
core clock. It is a flat hard macro in ASAP7 with eight SRAMs, for a chip top that arrays 32 copies.

![Placed layout](doc/images/phmm_engine_placed.png)

The picture is the placed design (run P2), made by `make place-picture` and reduced to 640 pixels. The
SRAMs stand in mirrored pairs along the south edge, and the PE array is folded in a U above them.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the layout flow through placement are
in place, and CI checks them on every landing. The clock tree, routing, GDS and a whole sign-off run are
still to come, and the RTL is not frozen yet.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 1.25 ns at SS with 5% OCV, 38 ps uncertainty | +71.3 ps worst setup slack after placement (ideal clock, placement parasitics) | P2, db00764 |
| Delete loop of every PE, setup at SS | no exception | worst +73.7 ps (PE 6), no exception on any PE path | P2, db00764 |
| Delete loop of every PE, hold at FF | no exception | worst +45.8 ps (PE 13) | P2, db00764 |
| Cycle bound ceil(R/N)(H+3N+8) | at most 100% | 91.4% on the workload run | bench, eb7ae74 |
| Cells | about 50,000 placed (sign-off bar 100,000) | 44,657 synthesized, 45,796 placed before the clock tree | P2, db00764 |
| SLVT share | at most 28% of cells | 2.7% placed (14.7% at synthesis) | P2, db00764 |
| Outline | 1.6:1 at 54% | 204.8 by 129.6 um (1.58:1) at 53.9% | P2, db00764 |
| Scan | 8 chains | 8 chains of 1,157 to 1,158 flops, shift simulation passes | P2, db00764 |
| Clock insertion and skew | 350 ps (420 ps divided), 80 ps | not built yet | |
| Static IR drop | 3% a rail | not run yet | |
| Setup and hold in both modes, SS and FF, extracted | met | not run yet | |
| DRC, LVS | no class of error beyond a stock block's | not run yet | |

Run P2 is recorded in `runs/` with the commands that made it. What stays open is listed in
`signoff/pending`.

## Building and testing

The test command is `make ci`. It runs the reference model's unit tests, the sign-off command's lock,
design, bench and mutants checks, synthesis, the layout flow through placement, the early constraint and
tap check on the placed DEF, equivalence of the placed netlist with the RTL and the floorplan check, and
ends with a line that counts the steps. `.ci/run` calls it.

| Target | What it does |
| --- | --- |
| `make bench` | all twelve testbench runs in the simulator |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, scan swap, power grid, placement and scan stitching into `build/layout/` |
| `make eq NETLIST=...` | equivalence of a netlist with the RTL |
| `make checks` | the project's own checks: scan shift, four-state power-up, SLVT share, per-PE timing, clock tree |
| `make checks-selftest` | each own check fed a bad input, which it must reject |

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
