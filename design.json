{
  "top": "l3_lco",
  "files": [
    "rtl/l3_lco_pkg.sv",
    "rtl/beat_queue.sv",
    "rtl/castout_tracker.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_return.sv",
    "rtl/dir_arbiter.sv",
    "rtl/dir_pipeline.sv",
    "rtl/dir_way.sv",
    "rtl/gated_register.sv",
    "rtl/install_tracker.sv",
    "rtl/l3_lco.sv",
    "rtl/line_stage.sv",
    "rtl/offer_register.sv",
    "rtl/peer_select.sv",
    "rtl/plru_tree.sv",
    "rtl/reset_sync.sv",
    "rtl/response_queue.sv",
    "rtl/ring_node.sv",
    "rtl/small_fifo.sv",
    "rtl/sram_line.sv",
    "rtl/sram_lru.sv",
    "rtl/sram_tag.sv",
    "rtl/sync_cell.sv",
    "rtl/tag_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "l3_lco_tb",
    "files": [
      "tb/lco_tb_pkg.sv",
      "tb/lco_pins_if.sv",
      "tb/lco_ref_model.sv",
      "tb/lco_core_agent.sv",
      "tb/lco_snoop_agent.sv",
      "tb/lco_array_model.sv",
      "tb/lco_fabric_model.sv",
      "tb/lco_ring_agent.sv",
      "tb/lco_env.sv",
      "tb/lco_run_random.sv",
      "tb/lco_run_workload.sv",
      "tb/lco_run_resets.sv",
      "tb/lco_run_ecc.sv",
      "tb/lco_run_tracker.sv",
      "tb/lco_run_pairs.sv",
      "tb/lco_run_peers.sv",
      "tb/lco_run_races.sv",
      "tb/lco_run_drain.sv",
      "tb/l3_lco_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_reordered",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=ring_reset",
      "+test=ecc",
      "+test=tracker",
      "+test=pairs",
      "+test=peers",
      "+test=races",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lco_ref_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/l3_lco.sdc"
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
