{
  "top": "phmm_engine",
  "files": [
    "build/eco1/src/rtl/phmm_pkg.sv",
    "build/eco1/src/rtl/log_sum.sv",
    "build/eco1/src/rtl/pe.sv",
    "build/eco1/src/rtl/pe_array.sv",
    "build/eco1/src/rtl/param_unit.sv",
    "build/eco1/src/rtl/strip_sequencer.sv",
    "build/eco1/src/rtl/score_accumulator.sv",
    "build/eco1/src/rtl/stream_loader.sv",
    "build/eco1/src/rtl/axil_regfile.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/clock_divider.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/sram_128x64.sv",
    "build/eco1/src/rtl/phmm_engine.sv"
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
      "build/eco1/src/tb/phmm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/phmm_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "build/eco1/src/rtl/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "build/eco1/src/rtl/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "build/eco1/src/rtl/models/fakeram7_128x64.sv"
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
