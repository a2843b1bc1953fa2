{
  "top": "vaf",
  "files": [
    "rtl/vaf_sync.sv",
    "rtl/vaf_clock_gate.sv",
    "rtl/vaf_sram_128x64.sv",
    "rtl/vaf_sram_64x64.sv",
    "rtl/vaf_reset_ctrl.sv",
    "rtl/vaf_ahb_slave.sv",
    "rtl/vaf_regfile.sv",
    "rtl/vaf_mbist.sv",
    "rtl/vaf_index_queue.sv",
    "rtl/vaf_sequencer.sv",
    "rtl/vaf_addr_gen.sv",
    "rtl/vaf_attr_size.sv",
    "rtl/vaf_coalescer.sv",
    "rtl/vaf_slot_tracker.sv",
    "rtl/vaf_request_queue.sv",
    "rtl/vaf_fill_stage.sv",
    "rtl/vaf_pending_queue.sv",
    "rtl/vaf_release.sv",
    "rtl/vaf_line_buffer.sv",
    "rtl/vaf_rotator.sv",
    "rtl/vaf_format_convert.sv",
    "rtl/vaf_output_stage.sv",
    "rtl/vaf_tag_fifo.sv",
    "rtl/vaf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vaf_tb",
    "files": ["tb/vaf_tb_pkg.sv", "tb/vaf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=coalesce",
      "+test=backpressure",
      "+test=descriptors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=mbist",
      "+test=mbist_fault +mbist_stuck",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vaf_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_attributes_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
