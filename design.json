{
  "top": "jota_erb",
  "files": [
    "rtl/erb_sync2.sv",
    "rtl/erb_rst_sync.sv",
    "rtl/erb_clkgate.sv",
    "rtl/erb_axis_skid.sv",
    "rtl/erb_axis_out.sv",
    "rtl/erb_afifo.sv",
    "rtl/erb_sram_2p.sv",
    "rtl/erb_sram_1p.sv",
    "rtl/erb_ringram.sv",
    "rtl/erb_flowtab.sv",
    "rtl/erb_regs.sv",
    "rtl/erb_encap.sv",
    "rtl/erb_retx.sv",
    "rtl/erb_txsend.sv",
    "rtl/erb_rxparse.sv",
    "rtl/erb_ackq.sv",
    "rtl/erb_reorder.sv",
    "rtl/jota_erb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fab_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "eth_rx_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "eth_tx_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "rio_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jota_erb_tb",
    "files": [
      "model/erb_ref_pkg.sv",
      "tb/jota_erb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=frames",
      "+test=registers",
      "+test=reorder",
      "+test=reorder +seed=6",
      "+test=outage",
      "+test=flowwrites",
      "+test=peer",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=stress +seed=2",
      "+test=slots"
    ]
  },
  "spec": "spec/jota_erb.rst",
  "model": "model/erb_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jota_erb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eth_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}