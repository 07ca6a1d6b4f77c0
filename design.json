{
  "top": "moonstone_tl",
  "files": [
    "rtl/mtl_pkg.sv",
    "rtl/moonstone_tl.sv",
    "rtl/mtl_axil_slave.sv",
    "rtl/mtl_bufmgr_rx.sv",
    "rtl/mtl_bufmgr_rx_freelist.sv",
    "rtl/mtl_bufmgr_tx.sv",
    "rtl/mtl_bufmgr_tx_credit.sv",
    "rtl/mtl_bufmgr_tx_lists.sv",
    "rtl/mtl_bufmgr_tx_pool.sv",
    "rtl/mtl_bufmgr_tx_write_queue.sv",
    "rtl/mtl_clkgen.sv",
    "rtl/mtl_clock_gate.sv",
    "rtl/mtl_clock_mux.sv",
    "rtl/mtl_divider_flop.sv",
    "rtl/mtl_gearbox_rx.sv",
    "rtl/mtl_gearbox_tx.sv",
    "rtl/mtl_packer.sv",
    "rtl/mtl_packer_desc.sv",
    "rtl/mtl_packer_hold.sv",
    "rtl/mtl_scheduler.sv",
    "rtl/mtl_scheduler_arbiter.sv",
    "rtl/mtl_scheduler_grants.sv",
    "rtl/mtl_sram_2p128x64.sv",
    "rtl/mtl_sram_sp256x128.sv",
    "rtl/mtl_unpacker.sv",
    "rtl/mtl_unpacker_bankq.sv",
    "rtl/mtl_unpacker_front.sv",
    "rtl/mtl_unpacker_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_div_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "moonstone_tl_tb",
    "files": [
      "tb/mtl_tb_pkg.sv",
      "tb/moonstone_tl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hec_vectors.hex",
      "tests/cases/grant_vectors.hex",
      "tests/cases/pack_single.hex",
      "tests/cases/pack_dense.hex",
      "tests/cases/hec_stream.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=short",
      "+test=stalls",
      "+test=resets",
      "+test=fab_reset",
      "+test=hec",
      "+test=axil",
      "+test=grants",
      "+test=realloc",
      "+test=banks",
      "+test=paths"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mtl_model.py",
  "macros": [
    "macros/fakeram_256x128.v",
    "macros/fakeregfile_128x64.v"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
