{
  "top": "pcdm_top",
  "files": [
    "build/eco_1_2/src/rtl/pcdm_sync.sv",
    "build/eco_1_2/src/rtl/pcdm_reset_sync.sv",
    "build/eco_1_2/src/rtl/pcdm_clock_gate.sv",
    "build/eco_1_2/src/rtl/pcdm_sram_128x64.sv",
    "build/eco_1_2/src/rtl/pcdm_codebook_regs.sv",
    "build/eco_1_2/src/rtl/pcdm_engine_window.sv",
    "build/eco_1_2/src/rtl/pcdm_engine_detect.sv",
    "build/eco_1_2/src/rtl/pcdm_engine_split.sv",
    "build/eco_1_2/src/rtl/pcdm_engine_chain.sv",
    "build/eco_1_2/src/rtl/pcdm_engine_loop.sv",
    "build/eco_1_2/src/rtl/pcdm_engine_resolve.sv",
    "build/eco_1_2/src/rtl/pcdm_engine_place.sv",
    "build/eco_1_2/src/rtl/pcdm_engine_merge.sv",
    "build/eco_1_2/src/rtl/pcdm_engine_pack.sv",
    "build/eco_1_2/src/rtl/pcdm_engine.sv",
    "build/eco_1_2/src/rtl/pcdm_input_queue.sv",
    "build/eco_1_2/src/rtl/pcdm_output_buffer.sv",
    "build/eco_1_2/src/rtl/pcdm_matcher.sv",
    "build/eco_1_2/src/rtl/pcdm_apb_regs.sv",
    "build/eco_1_2/src/rtl/pcdm_core_regs.sv",
    "build/eco_1_2/src/rtl/pcdm_codebook_store.sv",
    "build/eco_1_2/src/rtl/pcdm_distributor_lane.sv",
    "build/eco_1_2/src/rtl/pcdm_distributor.sv",
    "build/eco_1_2/src/rtl/pcdm_interleaver.sv",
    "build/eco_1_2/src/rtl/pcdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcdm_top_tb",
    "files": [
      "build/eco_1_2/src/tb/pcdm_reference_pkg.sv",
      "build/eco_1_2/src/tb/pcdm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=codebooks",
      "+test=rates",
      "+test=stalls +seed=1",
      "+test=core_reset +then=reset_in_access",
      "+test=apb_reset",
      "+test=apb_errors",
      "+test=limits +then=negative",
      "+test=short_blocks",
      "+test=offsets",
      "+test=single_block"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcdm_model.py",
  "macros": [
    "fakeram7_128x64",
    "pcdm_matcher"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcdm_top.mk",
    "sdc": [
      "flow/constraints/pcdm_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
