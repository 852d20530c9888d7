{
  "top": "phmm_engine",
  "files": [
    "rtl/phmm_pkg.sv",
    "rtl/log_sum.sv",
    "rtl/pe.sv",
    "rtl/pe_array.sv",
    "rtl/param_unit.sv",
    "rtl/strip_sequencer.sv",
    "rtl/score_accumulator.sv",
    "rtl/stream_loader.sv",
    "rtl/axil_regfile.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/phmm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axil_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "phmm_engine_tb",
    "files": ["tb/phmm_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=long",
      "+test=backpressure",
      "+test=table_reload",
      "+test=malformed",
      "+test=core_reset +then=core_reset_table",
      "+test=axil_reset +then=power_on_minimum",
      "+test=registers",
      "+test=edges",
      "+test=output_block",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/phmm_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": ["rtl/models/fakeram_256x64.sv"]},
    {"name": "fakeram_256x128", "model": ["rtl/models/fakeram_256x128.sv"]},
    {"name": "fakeram7_128x64", "model": ["rtl/models/fakeram7_128x64.sv"]}
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
