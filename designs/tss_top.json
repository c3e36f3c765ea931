{
  "top": "tss_top",
  "files": [
    "rtl/tss_pkg.sv",
    "rtl/tss_add_in.sv",
    "rtl/tss_admit.sv",
    "rtl/tss_bank.sv",
    "rtl/tss_clock_gate.sv",
    "rtl/tss_core_ctx.sv",
    "rtl/tss_core_fifo.sv",
    "rtl/tss_core_state.sv",
    "rtl/tss_desc.sv",
    "rtl/tss_find_first.sv",
    "rtl/tss_grant.sv",
    "rtl/tss_hash.sv",
    "rtl/tss_promote.sv",
    "rtl/tss_ram_1p_64x28.sv",
    "rtl/tss_ram_2p_128x64.sv",
    "rtl/tss_req_in.sv",
    "rtl/tss_reset.sv",
    "rtl/tss_ring.sv",
    "rtl/tss_ring_node.sv",
    "rtl/tss_ring_target.sv",
    "rtl/tss_round_robin.sv",
    "rtl/tss_scoreboard.sv",
    "rtl/tss_sync.sv",
    "rtl/tss_top.sv",
    "rtl/tss_way_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "active": "low"
    }
  ],
  "spec": "doc/plan.rst",
  "model": "tb/tss_ref_model.sv",
  "platform": "asap7",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "tss_bank"
  ],
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "tss_tb",
    "files": [
      "tb/tss_tb_if.sv",
      "tb/tss_ref_model.sv",
      "tb/tss_bench.sv",
      "tb/tss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=flows",
      "+test=ways",
      "+test=order",
      "+test=work",
      "+test=ring",
      "+test=resets",
      "+test=reset_ports",
      "+test=errors",
      "+test=random +seeds=1,15",
      "+test=random +seeds=2,48"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/tss_top/config.mk",
    "sdc": [
      "constraints/tss_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_switches_per_cycle",
    "claimed": null
  }
}
