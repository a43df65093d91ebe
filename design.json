{
  "top": "viewport_splitter",
  "files": [
    "rtl/vps_pkg.sv",
    "rtl/vps_reset_stage.sv",
    "rtl/vps_clock_gate.sv",
    "rtl/vps_store_ram.sv",
    "rtl/vps_list_ram.sv",
    "rtl/vps_input_stage.sv",
    "rtl/vps_binner.sv",
    "rtl/vps_list_manager.sv",
    "rtl/vps_drain_scheduler.sv",
    "rtl/vps_store_arbiter.sv",
    "rtl/vps_prefix_adder.sv",
    "rtl/vps_lane.sv",
    "rtl/vps_seam_unit.sv",
    "rtl/vps_output_stage.sv",
    "rtl/vps_axi_slave.sv",
    "rtl/vps_config.sv",
    "rtl/vps_commit_control.sv",
    "rtl/viewport_splitter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vps_tb",
    "files": [
      "tb/vps_model.sv",
      "tb/vps_stimulus.sv",
      "tb/vps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=credits +seed=3",
      "+test=boxes +seed=4",
      "+test=resets +seed=5",
      "+test=axi +seed=6",
      "+test=commit +seed=7",
      "+test=ownership +seed=8",
      "+test=busy_region +seed=9",
      "+test=back_to_back +seed=10",
      "+test=records +seed=11",
      "+test=commit_resets +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vps_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vps_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
