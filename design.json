{
  "top": "cae",
  "files": [
    "rtl/cae.v",
    "rtl/cae_clocks.v",
    "rtl/cae_clock_gate.v",
    "rtl/cae_clock_mux.v",
    "rtl/cae_sync.v",
    "rtl/cae_registers.v",
    "rtl/cae_status.v",
    "rtl/cae_status_bank.v",
    "rtl/cae_phy.v",
    "rtl/cae_event_fifo.v",
    "rtl/cae_link.v",
    "rtl/cae_sweep.v",
    "rtl/cae_lane.v",
    "rtl/cae_context_bank.v",
    "rtl/cae_edca.v",
    "rtl/cae_common.v",
    "rtl/cae_sorter.v",
    "rtl/cae_ledger.v",
    "rtl/cae_builder.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_phy0",
      "period_ns": 2.08334,
      "target_ns": 2.08334
    },
    {
      "port": "clk_phy1",
      "period_ns": 2.08334,
      "target_ns": 2.08334
    },
    {
      "port": "clk_phy2",
      "period_ns": 2.08334,
      "target_ns": 2.08334
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_phy0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_phy1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_phy2_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cae_tb",
    "files": [
      "model/cae_model.sv",
      "tb/cae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=powersave,ps_assoc,ps_assoc_update,ps_seed,ps_refill_slot,ps_phy_reset,ps_event_edge",
      "+test=collisions,unaligned,round_robin",
      "+test=ledger,ledger_race,ledger_ignored",
      "+test=arm_race",
      "+test=backpressure",
      "+test=queues,ps_refill_sweeps",
      "+test=assoc_mu,mutimer,mutimer_stop",
      "+test=reloads",
      "+test=reload_wait",
      "+test=reload_sets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cae_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cae_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
