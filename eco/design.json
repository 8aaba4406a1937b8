{
  "top": "stsr_top",
  "files": [
    "build/eco/src/rtl/stsr_clock_gate.v",
    "build/eco/src/rtl/stsr_synchronizer.v",
    "build/eco/src/rtl/stsr_reset_sync.v",
    "build/eco/src/rtl/stsr_sram.v",
    "build/eco/src/rtl/stsr_weight_table.v",
    "build/eco/src/rtl/stsr_tap.v",
    "build/eco/src/rtl/stsr_accumulator.v",
    "build/eco/src/rtl/stsr_divider.v",
    "build/eco/src/rtl/stsr_tile.v",
    "build/eco/src/rtl/stsr_sqrt.v",
    "build/eco/src/rtl/stsr_reciprocal.v",
    "build/eco/src/rtl/stsr_gradient.v",
    "build/eco/src/rtl/stsr_steering.v",
    "build/eco/src/rtl/stsr_patch_loader.v",
    "build/eco/src/rtl/stsr_read_sequencer.v",
    "build/eco/src/rtl/stsr_broadcaster.v",
    "build/eco/src/rtl/stsr_merger.v",
    "build/eco/src/rtl/stsr_reg_frontend.v",
    "build/eco/src/rtl/stsr_reg_file.v",
    "build/eco/src/rtl/stsr_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "stsr_tb",
    "files": ["build/eco/src/tb/stsr_tb.sv"],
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
  "model": "build/eco/src/model/stsr_model.py",
  "macros": ["fakeram_256x128", "stsr_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/stsr_top.cfg.tcl",
    "sdc": ["constraints/stsr_top.func.sdc"]
  },
  "goal": {"figure": "bench_tile_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Pipelined RV32IMC Processor with Interrupt Support for Large-Scale Wireless Sensor Networks"]}
}
