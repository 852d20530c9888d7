# phmm_engine

`phmm_engine` is the Pair-HMM forward-likelihood engine of a long-read consensus accelerator. It scores one
sequencing read against one candidate haplotype with a linear systolic array of 16 processing elements that
evaluate the match, insert and delete recurrences in a 16-bit logarithmic format, bit-exact against the
reference model in `model/`. Pairs and cost tables arrive on a 128-bit AXI4-Stream input, and scores leave
on a 32-bit valid/ready output. An AXI4-Lite register file runs on a 400 MHz clock divided from the 800 MHz
core clock. The engine is a flat hard macro in ASAP7 with eight SRAMs (six in release 1.6), for a chip top that arrays 32 copies.

Release 1.0 is the engine on an outline of 207.36 by 129.6 um, and release 1.1 adds one register to it by
a functional ECO. Release 1.2 is a grade of the same block for a 937.5 MHz core clock on the same outline
and pins, and release 1.3 changes that grade's register file in metal alone. Release 1.4 lays the 800 MHz
engine out afresh for the logic's power, as a drop-in for release 1.1, and release 1.5 puts it on a compact
outline of 193.536 by 120.96 um. Release 1.6 is release 1.5 with each boundary bank in one 256x256 SRAM,
six SRAMs instead of eight, on release 1.5's outline and pins. The notes of every release, with all their
figures and caveats, are in [doc/releases.rst](doc/releases.rst).

<img src="doc/images/phmm_engine_sram6_routed.png" alt="Routed layout of release 1.6" width="360">

*Routed layout of release 1.6.*

## Targets and results

The loader repair (a core reset that discards a held table header clears table-valid, and a power-on
at the stated minimum clears the in-packet flag and table-valid) and the shift constraints that leave
`scan_en` free changed every release's RTL or sign-off, so every release was laid out again. Run R15,
`make signoff` in a clean clone of 717176c, signed off releases 1.0, 1.1, 1.2, 1.4, 1.5 and 1.6 with the
repair (`runs/r15_signoff.rst`); the table gives its figures. The layouts before the repair, and their
views, are superseded.

Each column gives the figures of R15 at 717176c. Timing is in sign-off at SS with 5% OCV, 38 ps setup and
8 ps hold uncertainty, and hold is given at FF over both modes, with `scan_en` free in shift. Clock
insertion, the delete loop, the SLVT share, chains, spares and the flow's correlation are the project's
own checks in the same run. A dash marks a figure that does not apply.

| Target | Limit | 1.0 | 1.1 | 1.2 (937.5 MHz) | 1.4 | 1.5 (compact) | 1.6 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off and release run (checks passed) | SIGNOFF PASS | PASS (29) | PASS (30) | PASS (29) | PASS (29), RL13 PASS (30) | PASS (29), RL14 PASS (30) | PASS (29), RL15 PASS (30) |
| Outline | 1.6:1 (1.5 and 1.6 at most 23,860 um2) | 207.36 by 129.6 um | as 1.0 | as 1.0 | as 1.0 | 193.536 by 120.96 um | as 1.5 |
| Setup | 1.25 ns (1.2 at 1.0666 ns) | +60.3 ps | +60.1 ps | +46.1 ps | +50.4 ps | +36.3 ps | +27.8 ps |
| Hold, functional and scan shift | met | +3.6 and +3.6 ps | +3.7 and +3.7 ps | +8.9 and +8.9 ps | +3.5 and +3.5 ps | +0.3 and +0.3 ps | +8.4 and +8.4 ps |
| Registers behind clock gates timed in shift | all | 3,370 of 3,370 | 3,405 of 3,405 | 3,405 of 3,405 | 3,405 of 3,405 | 3,405 of 3,405 | 4,125 of 4,125 |
| Delete loop, worst setup at SS and hold at FF | met, no exception | +59.8 and +29.0 ps | +59.7 and +28.9 ps | +45.5 and +39.2 ps | +50.3 and +35.5 ps | +55.0 and +27.5 ps | +48.6 and +39.4 ps |
| Clock insertion at SS (`clk`) | 350 ps | 273.4 to 337.3 ps | 273.5 to 337.4 ps | 263.4 to 327.0 ps | 251.7 to 323.4 ps | 236.6 to 302.1 ps | 267.9 to 335.2 ps |
| Clock skew | 80 ps | 58.8 ps | 58.9 ps | 57.2 ps | 63.7 ps | 61.2 ps | 62.2 ps |
| Clock-pin slew at TT | 60 ps | 41.1 ps | 41.1 ps | 43.8 ps | 57.1 ps | 60.0 ps | 53.4 ps |
| Cycle bound | at most 100% | 91.4% | 91.4% | 91.4% | 91.4% | 91.4% | 91.4% |
| Placed cells | about 50,000 | 53,426 | 53,671 | 56,113 | 51,509 | 52,184 | 50,658 |
| Cell area | at most 7,793.97 um2 (1.4 to 1.6) | 7,786.7 um2 | 7,819.4 um2 | 8,006.0 um2 | 7,592.3 um2 | 7,651.5 um2 | 7,589.8 um2 |
| SLVT share | at most 28% | 0.91% | 0.90% | 3.45% | 3.54% | 2.86% | 4.04% |
| Power on the workload (estimate) | - | 54.977 mW | 55.003 mW | 64.690 mW | 52.978 mW | 52.984 mW | 47.636 mW |
| Logic power on the workload | at most 15.728 mW (1.4 to 1.6) | - | - | - | 15.491 mW | 15.498 mW | 14.727 mW |
| Static IR drop on VDD (estimate) | 3% | 0.92% | 0.92% | 1.23% | 1.19% | 0.96% | 0.86% |
| Scan | 8 chains, shift at 100 MHz | 1,157 or 1,158 flops a chain | 1,162 or 1,163 | 1,162 or 1,163 | 1,162 or 1,163 | 1,162 or 1,163 | 1,183 or 1,184 |
| Spare gates | - | - | - | 553 in 79 kits | 560 in 80 kits | 455 in 65 kits | 455 in 65 kits |
| DRC, LVS | no error class beyond a stock block's, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean |
| Coverage of lines and branches | 90% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% |
| Mutants killed, control mutants killed | 26 of 30, 14 of 20 | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 96.7% (29 of 30), 100% |
| Flow against sign-off | within about 5 ps | 1.2 ps | 1.2 ps | 5.4 ps (missed) | 0.3 ps | 0.2 ps | 0.1 ps |

Release 1.3 is not signed off. In R15 it ended SIGNOFF OPEN with 29 checks passed, on its one `tool:` row
of `signoff/pending` (the frozen check's M1 item, 8 new V1 vias), as in runs R9 to R13; its other figures
are release 1.2's, and its patch moved no worst endpoint and the changed registers' slack by at most
0.4 ps. Release 1.0 has no release run in `make signoff`; its release run RL1 was of the layout before
the repair.

## Open items

- Release 1.2's flow reads its worst setup endpoint (`match_q[11]` of PE 13) 5.4 ps below sign-off, over
  the correlation check's 5 ps tolerance, so that own check fails on releases 1.2 and 1.3 in R15. The
  flow is pessimistic there: releases 1.0 to 1.3 keep the router's timing of inputs that carry one
  signal. Laid out with those inputs timed one by one (trial T6), release 1.2 correlated within 0.1 ps but
  its clock tree grew to 80.3 ps of skew in the own clock check, over the 80 ps limit, and its layout
  would have needed release 1.3's patch plan proved again on it; it was not released.
- Release 1.3 is OPEN on its one `tool:` row. The sign-off command's frozen check fails its M1 item on
  every new V1 via, and `make eco2-masks` stands in for it. Its release run cannot pass while the row is
  open. Its patch plan names numbered nets of this synthesis, so any change to its inputs needs a new
  plan; the plan of the earlier layout is kept as `eco/eco2/spare_patch_r8.json`, outside the build and
  CI, and runs at commit e37c6d9.
- Hold at FF is +0.3 ps in release 1.5 and +3.5 to +3.7 ps in releases 1.0, 1.1 and 1.4, in both modes;
  the thinnest margins of any release so far. Release 1.5's clock-pin slew at TT is 60.0 ps, at its
  limit.
- R15's unit-test step failed on the mutant campaign of release 1.6's new code: its patch no longer
  matched the repaired base line for line (`rtl/phmm_engine.sv:134`). The patch was refreshed without a
  change to the patched source, and run R15b ran the unit tests again (`runs/r15_signoff.rst`).
- No release run was made of releases 1.0 to 1.2 on the repaired layouts; `make signoff` makes those of
  releases 1.4 to 1.6.
- Release 1.6 tried one wider channel between its banks (28 um). Its trial Y9 had larger timing margins
  but routed the rows above the cost table at 65.5%, over the 65% bar, and is not released.
- Release 1.5's 55-step outline (63.4%) was not tried, and it carries 65 spare kits against release
  1.4's 80.
- Release 1.0's open items hold for every release. The SRAM figures are estimates from typical-only views,
  the sign-off DRC judges 55 of the die's 273 windows, LVS traces metal only, and the timing models'
  clock-to-output arcs lack the block's 5% derate, which the top must apply.
- The spare kits hold no flop. The SRAMs draw 71% of the engine's power, and the ideas that would cut it
  need RTL changes.
- The saturation of UNDERFLOW_COUNT is checked only by the register-file unit test.

[doc/releases.rst](doc/releases.rst) gives each release's full list of open and thin items.

## Building and testing

The test command is `.ci/run`, which calls `make ci`. It took 12.1 minutes on an idle machine at 42c0343,
and 10.5 minutes on an idle machine at 707b75a, with release 1.6's level added.
[doc/ci.rst](doc/ci.rst) lists its steps and what it leaves to sign-off.

`make signoff` builds every configuration from a clean checkout to GDS and runs the sign-off command and
the project's own checks on each layout, then the unit tests and the release runs of releases 1.4, 1.5 and
1.6.
Every step runs, and the last line counts those that failed. Run R15 was made by
`make signoff RUN_NAME=R15 SIGNOFF_FLAGS=--record THREADS=8`.

| Target | What it does |
| --- | --- |
| `make bench` | all twelve testbench runs in the simulator |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, power grid, placement and scan stitching into `build/layout/` |
| `make final` | clock tree, routing, extraction, the GDS and the pictures into `build/layout/` |
| `make views` | hand-off views into `build/views/` |
| `make checks` | the project's own checks |
| `make ci` | the continuous-integration steps |
| `make signoff` | every configuration built, signed off and checked |

[doc/make_targets.rst](doc/make_targets.rst) lists every target, including those of each release.

The project needs the machine's `signoff` command (version 1.6 or later), which is its sign-off, and the
synthesis, simulation, layout and equivalence tools named in [tools/README.rst](tools/README.rst), together
with OpenROAD, Verilator, KLayout, make and Python 3. Only a run that ends SIGNOFF PASS signs a release
off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `tools/README.rst` gives each tool's
version and the steps it runs.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review table, integration notes, release notes, CI and make targets, the 937.5 MHz grade, the compact derivative, per-PE timing reports of 1.0, 1.1, the grade, 1.3, 1.4 and 1.5 |
| `model/` | bit-exact reference model, vector generator, unit tests |
| `rtl/` | SystemVerilog, one module per file, and the SRAM models |
| `tb/` | the top-level testbench, the power-up and scan shift benches |
| `tests/cases/` | generated vectors, the design faults, and the inputs of the checks' selftests |
| `constraints/` | SDC of the modes `func` and `shift`, and the grade's `func` SDC |
| `flow/` | layout scripts and their make rules |
| `checks/` | the project's own checks |
| `designs/` | design descriptions of release 1.0, the 1.1 copy, the 937.5 MHz grade, its 1.3 copy and releases 1.4 and 1.5 |
| `signoff/` | sign-off configurations of release 1.0, the 1.1 ECO, the 937.5 MHz grade, its 1.3 ECO and releases 1.4 and 1.5, locked limits, open items |
| `eco/` | releases 1.1 and 1.3 as patches on the released sources, the faults of each change, and the 1.3 patch plan |
| `runs/` | run table, run records, the power record of release 1.4 and the trial floorplans of release 1.5 |
| `tools/` | tool commands, synthesis script, equivalence job, versions |
