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
`scan_en` free change every release's RTL or sign-off, so every release is laid out again from commit
96fa85b on. The new layouts are not signed off yet: run R14, the first `make signoff` of them, was
stopped (`runs/r14_signoff.rst`). Until a run signs them off, the table below gives the figures of the
layouts that were last signed off, before the repair, and those layouts and their views do not carry it.

Each column gives the figures of the run and commit named in its first row. Timing is in sign-off at SS
with 5% OCV, 38 ps setup and 8 ps hold uncertainty, and hold is given at FF. A dash marks a figure that the
release's notes do not give.

| Target | Limit | 1.0 | 1.1 | 1.2 (937.5 MHz) | 1.4 | 1.5 (compact) | 1.6 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Run, commit | - | R4, d7a32c3 | R6, 2677744 | R8, 2fb707e | R10, 87d3f93 | R12, bb9e433 | R13, 79342bf |
| Sign-off and release run (checks passed) | SIGNOFF PASS | PASS (29), RL1 PASS (30) | PASS (30), RL2 PASS (31) | PASS (29), RL3 PASS (30) | PASS (29), RL5 PASS (30) | PASS (29), RL9 PASS (30) | PASS (29), RL12 PASS (30) |
| Outline | 1.6:1 (1.5 and 1.6 at most 23,860 um2) | 207.36 by 129.6 um | as 1.0 | as 1.0 | as 1.0 | 193.536 by 120.96 um | as 1.5 |
| Setup | 1.25 ns (1.2 at 1.0666 ns) | +77.3 ps | +77.3 ps | +47.5 ps | +48.4 ps | +43.0 ps | +43.4 ps |
| Hold, functional and scan shift | met | +3.0 and +0.6 ps | +3.8 and +0.4 ps | +7.9 and +8.0 ps | +7.9 and +7.9 ps | +8.0 and +7.0 ps | +1.9 and +1.9 ps |
| Delete loop, worst setup and hold | met, no exception | +84.9 and +19.2 ps | +84.8 and +19.1 ps (R6b) | +47.3 and +33.4 ps | +45.9 and +40.0 ps | +42.9 and +35.3 ps | +43.3 and +34.9 ps |
| Clock insertion at SS (`clk`) | 350 ps | 276 to 326 ps | 276 to 326 ps | 267 to 333 ps | 276.3 to 346.5 ps | 237.6 to 301.2 ps | 266.3 to 316.2 ps |
| Clock skew | 80 ps | 44.6 ps | 44.6 ps | 58.3 ps | 63.1 ps | 58.6 ps | 47.0 ps |
| Clock-pin slew at TT | 60 ps | - | - | - | 53.6 ps | 44.5 ps | 55.5 ps |
| Cycle bound | at most 100% | 91.4% | 91.4% | 91.4% | 91.4% | 91.4% | 91.4% |
| Placed cells | about 50,000 | 53,266 | 53,546 | 56,844 | 50,627 | 49,606 | 50,277 |
| Cell area | at most 7,793.97 um2 (1.4 to 1.6) | 7,760 um2 | 7,794 um2 | 8,074 um2 | 7,504.9 um2 | 7,444.4 um2 | 7,514.8 um2 |
| SLVT share | at most 28% | 1.50% | 1.49% | 2.46% | 4.43% | 4.64% | 4.93% |
| Power on the workload (estimate) | - | 54.9 mW | 55.0 mW | 64.8 mW | 52.927 mW | 52.811 mW | 47.683 mW |
| Logic power on the workload | at most 15.728 mW (1.4 to 1.6) | - | - | - | 15.442 mW | 15.328 mW | 14.774 mW |
| Static IR drop on VDD (estimate) | 3% | 0.97% | 0.97% | 1.14% | 0.91% | 0.88% | 0.86% |
| Scan | 8 chains, shift at 100 MHz | 1,157 or 1,158 flops a chain | 1,162 flops a chain | 1,162 flops a chain | 1,162 flops a chain | 1,162 flops a chain | 1,183 or 1,184 flops a chain |
| Spare gates | - | - | - | 553 in 79 kits | 560 in 80 kits | 455 in 65 kits | 448 in 64 kits |
| DRC, LVS | no error class beyond a stock block's, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean |
| Coverage of lines and branches | 90% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% |
| Mutants killed, control mutants killed | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 100%, 100% | 100%, 100% | 29 of 30, 20 of 20 |
| Flow against sign-off | within about 5 ps | 1.5 ps | - | 3.4 ps | 2.4 ps | 1.1 ps | 0.2 ps |

Release 1.3 is not signed off. Run R9 (704fe38) ended SIGNOFF OPEN with 29 checks passed, on its one
`tool:` row of `signoff/pending`, and its release run RL4 (e03c94c) ended SIGNOFF FAIL on the frozen check.
Runs R10 and R12 gave it the same verdict. The cell areas of releases 1.0 to 1.2 are those of
`runs/index.rst`.

## Open items

- No release is signed off with the loader repair. R14 was stopped after three faults of the
  project's own files showed up (the bench's divided-edge count at power-on, release 1.1's frozen list
  and release 1.0's pins), each mended since, and no whole run of `make signoff` has been made at
  96fa85b or later. The working tree's layouts of 5ddba14 give setup +60.3 ps and hold +3.6 ps for
  release 1.0 in sign-off's timing (both modes at FF), and releases 1.2, 1.4, 1.5 and 1.6 pass sign-off's timing
  with scan_en free (`runs/r14_signoff.rst`). Release 1.0's whole sign-off in the working tree at 5ddba14
  (W1) passed every check but the record check, whose records are R4's. No other release had a whole run.
- On the first trial layout of release 1.0 (pins from the pin placer, since replaced), two own checks
  missed: the correlation of the flow with sign-off by 8.3 and 9.9 ps on two setup endpoints (the flow
  pessimistic, from the router's timing of inputs that carry one signal, which releases 1.0 to 1.4 keep)
  and the view check's path through `s_axis_tdata[0]`, 9.35 ps apart at SS (the timing model
  pessimistic). Neither was run again on the current layouts.
- Release 1.3's patch plan on the new release 1.2 layout re-drives a different pin on the write side (an
  AOI21 one gate before the response register) and uses both spares of kit 4, 10 nets rerouted. The plan
  names numbered nets of that synthesis, so any change to its inputs needs a new plan. The plan of the
  earlier layout is kept as `eco/eco2/spare_patch_r8.json`, outside the build and CI, and runs at
  commit e37c6d9.
- Release 1.3 is OPEN on its one `tool:` row. The sign-off command's frozen check fails its M1 item on
  every new V1 via, and `make eco2-masks` stands in for it. Its release run cannot pass while the row is
  open.
- Hold at FF in release 1.5's scan shift is +7.0 ps, on a stream input port's path into the loader's skid
  buffer.
- Hold at FF in release 1.6 is +1.9 ps in both modes, at an input of a read buffer's SRAM.
- Release 1.6 tried one wider channel between its banks (28 um). Its trial Y9, each bank facing its own
  region, had larger timing margins but routed the rows above the cost table at 65.5%, over the 65% bar,
  and is not released.
- Release 1.5's 55-step outline (63.4%) was not tried.
- Release 1.5 carries 65 spare kits against release 1.4's 80.
- The trials X0 to X3 of release 1.5 were built with the router's default timing of inputs that carry one
  signal. Only the released arrangement was laid out again with the new setting.
- Release 1.0's open items hold for every release. The SRAM figures are estimates from typical-only views,
  the sign-off DRC judges 55 of the die's 273 windows, LVS traces metal only, and the timing models'
  clock-to-output arcs lack the block's 5% derate, which the top must apply.
- The clock trees of releases 1.2 and 1.4 have thin margins, and the spare kits hold no flop.
- The SRAMs draw 71% of the engine's power, and the ideas that would cut it need RTL changes.
- The saturation of UNDERFLOW_COUNT is checked only by the register-file unit test, and release 1.0's
  bench counts the divided clock's edges from power-on.

[doc/releases.rst](doc/releases.rst) gives each release's full list of open and thin items.

## Building and testing

The test command is `.ci/run`, which calls `make ci`. It took 12.1 minutes on an idle machine at 42c0343,
and 10.5 minutes on an idle machine at 707b75a, with release 1.6's level added.
[doc/ci.rst](doc/ci.rst) lists its steps and what it leaves to sign-off.

`make signoff` builds every configuration from a clean checkout to GDS and runs the sign-off command and
the project's own checks on each layout, then the unit tests and the release runs of releases 1.4, 1.5 and
1.6.
Every step runs, and the last line counts those that failed. Run R13 was made by
`make signoff RUN_NAME=R13 SIGNOFF_FLAGS=--record THREADS=8`.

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
