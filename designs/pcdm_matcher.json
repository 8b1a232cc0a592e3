{
  "top": "pcdm_matcher",
  "files": [
    "rtl/pcdm_clock_gate.sv",
    "rtl/pcdm_sram_128x64.sv",
    "rtl/pcdm_codebook_regs.sv",
    "rtl/pcdm_engine_window.sv",
    "rtl/pcdm_engine_detect.sv",
    "rtl/pcdm_engine_split.sv",
    "rtl/pcdm_engine_chain.sv",
    "rtl/pcdm_engine_loop.sv",
    "rtl/pcdm_engine_resolve.sv",
    "rtl/pcdm_engine_place.sv",
    "rtl/pcdm_engine_merge.sv",
    "rtl/pcdm_engine_pack.sv",
    "rtl/pcdm_engine.sv",
    "rtl/pcdm_input_queue.sv",
    "rtl/pcdm_output_buffer.sv",
    "rtl/pcdm_matcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcdm_top_tb",
    "instance": "dut.u_matcher0",
    "files": [
      "rtl/pcdm_sync.sv",
      "rtl/pcdm_reset_sync.sv",
      "rtl/pcdm_apb_regs.sv",
      "rtl/pcdm_core_regs.sv",
      "rtl/pcdm_codebook_store.sv",
      "rtl/pcdm_distributor_lane.sv",
      "rtl/pcdm_distributor.sv",
      "rtl/pcdm_interleaver.sv",
      "rtl/pcdm_top.sv",
      "tb/pcdm_reference_pkg.sv",
      "tb/pcdm_top_tb.sv"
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
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_errors",
      "+test=limits",
      "+test=short_blocks",
      "+test=negative",
      "+test=offsets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcdm_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcdm_matcher.mk",
    "sdc": [
      "flow/constraints/pcdm_matcher.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
