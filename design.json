{
  "top": "fetch_predictor",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/table_ram.sv",
    "rtl/counter_ram.sv",
    "rtl/index_hash.sv",
    "rtl/block_table.sv",
    "rtl/counter_banks.sv",
    "rtl/lookup_stage.sv",
    "rtl/return_stack.sv",
    "rtl/checkpoint_store.sv",
    "rtl/thread_state.sv",
    "rtl/thread_select.sv",
    "rtl/train_pipeline.sv",
    "rtl/predict_output.sv",
    "rtl/fetch_predictor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fetch_predictor_tb",
    "files": [
      "model/fetch_predictor_model.sv",
      "tb/fetch_predictor_env.sv",
      "tb/fetch_predictor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=redirects",
      "+test=reset",
      "+test=training",
      "+test=sweep",
      "+test=credits",
      "+test=hazards",
      "+test=forbidden_inputs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fetch_predictor_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
