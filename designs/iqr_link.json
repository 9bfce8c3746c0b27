{
  "top": "iqr_link",
  "files": [
    "rtl/iqr_reset_sync.sv",
    "rtl/iqr_sync.sv",
    "rtl/iqr_clock_gate.sv",
    "rtl/iqr_sram_256x64.sv",
    "rtl/iqr_sram_128x64.sv",
    "rtl/iqr_ring_crossing.sv",
    "rtl/iqr_ring_node.sv",
    "rtl/iqr_deskew_fifo.sv",
    "rtl/iqr_descrambler.sv",
    "rtl/iqr_crc16.sv",
    "rtl/iqr_link_rx.sv",
    "rtl/iqr_slot_map.sv",
    "rtl/iqr_unpack.sv",
    "rtl/iqr_gather.sv",
    "rtl/iqr_slot_path.sv",
    "rtl/iqr_write_queue.sv",
    "rtl/iqr_commit.sv",
    "rtl/iqr_staging.sv",
    "rtl/iqr_link_regs.sv",
    "rtl/iqr_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqr_tb",
    "files": [
      "rtl/iqr_sched_arbiter.sv",
      "rtl/iqr_sched_order.sv",
      "rtl/iqr_sched_pick.sv",
      "rtl/iqr_sched.sv",
      "rtl/iqr_xbar.sv",
      "rtl/iqr_carbuf.sv",
      "rtl/iqr_top_regs.sv",
      "rtl/iqr_top.sv",
      "tb/iqr_tb_pkg.sv",
      "tb/iqr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ref_mixed"
    ],
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=ring",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring,ring_reset_page",
      "+test=reset_both",
      "+test=staging",
      "+test=move,move_half_word,move_backpressure,move_back,move_purge,purge_full_link,purge_lower_link,purge_turn,purge_turn_middle",
      "+test=vectors",
      "+test=drops"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iqr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iqr_link/config.mk",
    "sdc": [
      "constraints/iqr_link.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
