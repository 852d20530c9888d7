{
  "top": "phmm_engine",
  "files": [
    "build/sram6/src/rtl/phmm_pkg.sv",
    "build/sram6/src/rtl/log_sum.sv",
    "build/sram6/src/rtl/pe.sv",
    "build/sram6/src/rtl/pe_array.sv",
    "build/sram6/src/rtl/param_unit.sv",
    "build/sram6/src/rtl/strip_sequencer.sv",
    "build/sram6/src/rtl/score_accumulator.sv",
    "build/sram6/src/rtl/stream_loader.sv",
    "build/sram6/src/rtl/axil_regfile.sv",
    "build/sram6/src/rtl/clock_gate.sv",
    "build/sram6/src/rtl/clock_divider.sv",
    "build/sram6/src/rtl/reset_sync.sv",
    "build/sram6/src/rtl/sram_256x64.sv",
    "build/sram6/src/rtl/sram_256x256.sv",
    "build/sram6/src/rtl/sram_128x64.sv",
    "build/sram6/src/rtl/phmm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "phmm_engine_tb",
    "files": [
      "build/sram6/src/tb/phmm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/sram6/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +then=output_block",
      "+test=random",
      "+test=long",
      "+test=backpressure",
      "+test=table_reload",
      "+test=malformed",
      "+test=core_reset +then=core_reset_table",
      "+test=axil_reset +then=power_on_minimum",
      "+test=registers",
      "+test=edges",
      "+test=workload",
      "+test=underflow"
    ]
  },
  "spec": "build/sram6/src/doc/specification.rst",
  "model": "build/sram6/src/model/phmm_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "build/sram6/src/rtl/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram7_256x256",
      "model": [
        "build/sram6/src/rtl/models/fakeram7_256x256.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "build/sram6/src/rtl/models/fakeram7_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
