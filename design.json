{
  "top": "pimc",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/pimc.sv",
    "rtl/pimc_clkroot.sv",
    "rtl/pimc_icg.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_sram_hist.sv",
    "rtl/pimc_sram_256x64.sv",
    "rtl/pimc_seq.sv",
    "rtl/pimc_datapath.sv",
    "rtl/pimc_kgen.sv",
    "rtl/pimc_coef.sv",
    "rtl/pimc_hist.sv",
    "rtl/pimc_gather.sv",
    "rtl/pimc_mac_lane.sv",
    "rtl/pimc_rx.sv",
    "rtl/pimc_scan_lane.sv",
    "rtl/pimc_select.sv",
    "rtl/pimc_update.sv",
    "rtl/pimc_update_csa.sv",
    "rtl/pimc_update_div.sv",
    "rtl/pimc_update_tap.sv",
    "rtl/pimc_cfg.sv",
    "rtl/pimc_ahb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_model.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+588",
      "+test=mute +seed=1",
      "+test=mute +seed=2",
      "+test=config +seed=1",
      "+test=config +seed=2",
      "+test=swaps",
      "+test=swaps_rescan",
      "+test=flow +seed=1",
      "+test=branches",
      "+test=linerate",
      "+test=hreset_pulse +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pimc_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func/pimc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ksample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
