{
  "top": "greip_top",
  "files": [
    "rtl/common/greip_pkg.sv",
    "rtl/common/greip_clock_gate.sv",
    "rtl/common/greip_mem_feat.sv",
    "rtl/common/greip_mem_hold.sv",
    "rtl/common/greip_mem_psum.sv",
    "rtl/common/greip_mem_wgt.sv",
    "rtl/common/greip_reset_sync.sv",
    "rtl/slice/greip_compand.sv",
    "rtl/slice/greip_feature.sv",
    "rtl/slice/greip_halo_queue.sv",
    "rtl/slice/greip_ingest.sv",
    "rtl/slice/greip_lane.sv",
    "rtl/slice/greip_lanes.sv",
    "rtl/slice/greip_psum.sv",
    "rtl/slice/greip_requant.sv",
    "rtl/slice/greip_slice.sv",
    "rtl/slice/greip_slice_ctrl.sv",
    "rtl/slice/greip_slice_regs.sv",
    "rtl/slice/greip_window.sv",
    "rtl/top/greip_border_source.sv",
    "rtl/top/greip_broadcast.sv",
    "rtl/top/greip_center.sv",
    "rtl/top/greip_channel.sv",
    "rtl/top/greip_collector.sv",
    "rtl/top/greip_config.sv",
    "rtl/top/greip_edge.sv",
    "rtl/top/greip_halo_stage.sv",
    "rtl/top/greip_parser.sv",
    "rtl/top/greip_pixel_register.sv",
    "rtl/top/greip_reset.sv",
    "rtl/top/greip_slice_stage.sv",
    "rtl/top/greip_top.sv",
    "rtl/top/greip_weight_store.sv"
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
    "sync": false
  },
  "bench": {
    "top": "greip_tb",
    "files": [
      "tb/greip_model.sv",
      "tb/greip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=frame_edges",
      "+test=packet_order",
      "+test=realign",
      "+test=backpressure",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=port_waits",
      "+test=carry_and_scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/greip_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "greip_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/greip_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel Image Processing Architecture for 3D Integrated Circuits",
      "An Asynchronous 16*16 Pixel Array-Processor for Morphological Filtering of Greyscale Images"
    ]
  }
}
