{
  "top": "ctu_top",
  "files": [
    "rtl/ctu_clock_gate.sv",
    "rtl/ctu_clock_mux.sv",
    "rtl/ctu_sync.sv",
    "rtl/ctu_reset_sync.sv",
    "rtl/ctu_merge_node.sv",
    "rtl/ctu_link_fifo.sv",
    "rtl/ctu_delay_add.sv",
    "rtl/ctu_sector_merge.sv",
    "rtl/ctu_tag_fanout.sv",
    "rtl/ctu_ring_node.sv",
    "rtl/ctu_sector.sv",
    "rtl/ctu_sram_512x32.sv",
    "rtl/ctu_sram_256x32.sv",
    "rtl/ctu_top_merge.sv",
    "rtl/ctu_window.sv",
    "rtl/ctu_subarray.sv",
    "rtl/ctu_event_builder.sv",
    "rtl/ctu_event_store.sv",
    "rtl/ctu_tag_queue.sv",
    "rtl/ctu_apb_bridge.sv",
    "rtl/ctu_ring_master.sv",
    "rtl/ctu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trig_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "trig_rst_n",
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
    "top": "ctu_tb",
    "files": [
      "tb/ctu_model_pkg.sv",
      "tb/ctu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=window",
      "+test=wrap",
      "+test=late",
      "+test=tags",
      "+test=veto",
      "+test=pause",
      "+test=registers",
      "+test=resets +and=reset_response +start_cycles=20 +verilator+rand+reset+2",
      "+test=stress",
      "+test=merge +and=dead_camera"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctu_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "ctu_sector"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/ctu_top/setup.tcl",
    "sdc": [
      "constraints/ctu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}