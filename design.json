{
  "top": "gorgonea_sgl",
  "files": [
    "rtl/sgl_sync.sv",
    "rtl/sgl_reset_sync.sv",
    "rtl/sgl_icg.sv",
    "rtl/sgl_mem_gate.sv",
    "rtl/sgl_mem_elem.sv",
    "rtl/sgl_mem_ctx.sv",
    "rtl/sgl_mem_region.sv",
    "rtl/sgl_mem_page.sv",
    "rtl/sgl_lane_out_fifo.sv",
    "rtl/sgl_lane_elem_queue.sv",
    "rtl/sgl_landing_fifo.sv",
    "rtl/sgl_req_info.sv",
    "rtl/sgl_key_check.sv",
    "rtl/sgl_xlate.sv",
    "rtl/sgl_segmenter.sv",
    "rtl/sgl_align.sv",
    "rtl/sgl_lane.sv",
    "rtl/sgl_wqe_intake.sv",
    "rtl/sgl_prefetch.sv",
    "rtl/sgl_req_arb.sv",
    "rtl/sgl_cpl_route.sv",
    "rtl/sgl_pl_arb.sv",
    "rtl/sgl_miss_port.sv",
    "rtl/sgl_regs.sv",
    "rtl/sgl_status.sv",
    "rtl/gorgonea_sgl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gorgonea_sgl_tb",
    "files": [
      "tb/sgl_tb_pkg.sv",
      "tb/sgl_model_pkg.sv",
      "tb/sgl_wqe_driver.sv",
      "tb/sgl_host_dma.sv",
      "tb/sgl_packet_builder.sv",
      "tb/sgl_xlt_agent.sv",
      "tb/sgl_status_checker.sv",
      "tb/sgl_apb_master.sv",
      "tb/gorgonea_sgl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=short",
      "+test=faults",
      "+test=credits",
      "+test=latency",
      "+test=grant_latency",
      "+test=allowance",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=apb_reset +verilator+rand+reset+2",
      "+test=resets +verilator+rand+reset+2",
      "+test=order_invalidate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sgl_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "SGL_NUM_LANES=2"
  ]
}
