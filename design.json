{
  "top": "stsr_top",
  "files": [
    "rtl/stsr_clock_gate.v",
    "rtl/stsr_synchronizer.v",
    "rtl/stsr_reset_sync.v",
    "rtl/stsr_sram.v",
    "rtl/stsr_weight_table.v",
    "rtl/stsr_tap.v",
    "rtl/stsr_accumulator.v",
    "rtl/stsr_divider.v",
    "rtl/stsr_tile.v",
    "rtl/stsr_sqrt.v",
    "rtl/stsr_reciprocal.v",
    "rtl/stsr_gradient.v",
    "rtl/stsr_steering.v",
    "rtl/stsr_patch_loader.v",
    "rtl/stsr_read_sequencer.v",
    "rtl/stsr_broadcaster.v",
    "rtl/stsr_merger.v",
    "rtl/stsr_reg_frontend.v",
    "rtl/stsr_reg_file.v",
    "rtl/stsr_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.841, "target_ns": 0.841},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "stsr_tb",
    "files": ["tb/stsr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=handover",
      "+test=registers",
      "+test=registers +core_period_ns=7.3",
      "+test=frame_size",
      "+test=reset_core",
      "+test=reset_core +core_period_ns=7.3",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=edges",
      "+test=frame_done"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stsr_model.py",
  "macros": ["fakeram_256x128", "stsr_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/stsr_top.cfg.tcl",
    "sdc": ["constraints/stsr_top.func.sdc"]
  },
  "goal": {"figure": "bench_tile_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Pipelined RV32IMC Processor with Interrupt Support for Large-Scale Wireless Sensor Networks"]}
}
