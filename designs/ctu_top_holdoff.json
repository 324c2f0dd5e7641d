{
  "top": "ctu_top",
  "files": [
    "build/ctu_top_holdoff/src/rtl/ctu_clock_gate.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_clock_mux.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_sync.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_reset_sync.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_merge_node.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_link_fifo.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_delay_add.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_sector_merge.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_tag_fanout.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_ring_node.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_sector.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_sram_512x32.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_sram_256x32.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_top_merge.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_window.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_subarray.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_event_builder.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_event_store.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_tag_queue.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_apb_bridge.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_ring_master.sv",
    "build/ctu_top_holdoff/src/rtl/ctu_top.sv"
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
      "build/ctu_top_holdoff/src/tb/ctu_model_pkg.sv",
      "build/ctu_top_holdoff/src/tb/ctu_tb.sv"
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
      "+test=registers +then=holdoff",
      "+test=resets +and=reset_response +start_cycles=20 +verilator+rand+reset+2",
      "+test=stress",
      "+test=merge +and=dead_camera"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/ctu_top_holdoff/src/tb/ctu_model_pkg.sv",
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
