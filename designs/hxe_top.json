{
  "top": "hxe_top",
  "files": [
    "rtl/hxe_pkg.sv",
    "rtl/hxe_clock_gate.sv",
    "rtl/hxe_sram_256x128.sv",
    "rtl/hxe_face_rx.sv",
    "rtl/hxe_rx_fifo.sv",
    "rtl/hxe_plane_agen.sv",
    "rtl/hxe_slab.sv",
    "rtl/hxe_adder.sv",
    "rtl/hxe_face_tx.sv",
    "rtl/hxe_bist.sv",
    "rtl/hxe_face.sv",
    "rtl/hxe_sync.sv",
    "rtl/hxe_reset_sync.sv",
    "rtl/hxe_cmd_sync.sv",
    "rtl/hxe_apb_regs.sv",
    "rtl/hxe_exchange_ctrl.sv",
    "rtl/hxe_tag_queue.sv",
    "rtl/hxe_stream_agen.sv",
    "rtl/hxe_sequencer.sv",
    "rtl/hxe_grid_port.sv",
    "rtl/hxe_dispatch.sv",
    "rtl/hxe_merge.sv",
    "rtl/hxe_corner_queue.sv",
    "rtl/hxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hxe_top_tb",
    "files": [
      "tb/grid_memory_model.sv",
      "tb/link_model.sv",
      "tb/apb_driver.sv",
      "tb/hxe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=g40 +seed=2",
      "+test=flight +seed=3",
      "+test=loop +seed=1",
      "+test=stalls +seed=2",
      "+test=neighbors +seed=3",
      "+test=reset_core +seed=1",
      "+test=reset_apb,first_access_core_reset,first_access_core_running +seed=2",
      "+test=resets +seed=3",
      "+test=bist +seed=1",
      "+test=registers +seed=1",
      "+test=disabled +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hxe_model.py",
  "macros": [
    "fakeram_256x128",
    "hxe_face"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hxe_top/config.mk",
    "sdc": [
      "flow/hxe_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_exchange_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
