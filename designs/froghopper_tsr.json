{
  "top": "froghopper_tsr",
  "files": [
    "rtl/tsr_pkg.sv",
    "rtl/service_group.sv",
    "rtl/bus_capture.sv",
    "rtl/table_lookup.sv",
    "rtl/buffer_manager.sv",
    "rtl/buffer_banks.sv",
    "rtl/pacer.sv",
    "rtl/egress.sv",
    "rtl/pcr_correct.sv",
    "rtl/ring_stop.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/froghopper_tsr.sv",
    "rtl/ingress_port.sv",
    "rtl/ingress_merge.sv",
    "rtl/master_time.sv",
    "rtl/event_counter.sv",
    "rtl/bus_spine.sv",
    "rtl/bus_tap.sv",
    "rtl/ring_register.sv",
    "rtl/ring_master.sv",
    "rtl/axi_bridge.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "aclk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "froghopper_tsr_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "model/tsr_model_pkg.sv",
      "tb/tsr_ingress_driver.sv",
      "tb/tsr_egress_monitor.sv",
      "tb/froghopper_tsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=malformed,single_link",
      "+test=buffer",
      "+test=table,null_packets",
      "+test=pcr",
      "+test=pacer",
      "+test=backpressure,reset_bypass",
      "+test=core_reset,master_time_reset",
      "+test=axi_reset",
      "+test=latency,counter_carry",
      "+test=registers,enqueue_count"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsr_model_pkg.sv",
  "macros": [
    "service_group",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/froghopper_tsr/config.tcl",
    "sdc": [
      "constraints/froghopper_tsr.func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
