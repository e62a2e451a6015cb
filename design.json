{
  "top": "balkhash_fle",
  "files": [
    "rtl/fle_pkg.sv",
    "rtl/fle_sram_shadow.sv",
    "rtl/fle_sram_stamp.sv",
    "rtl/fle_rf_key.sv",
    "rtl/fle_icg.sv",
    "rtl/fle_sync.sv",
    "rtl/fle_reset_sync.sv",
    "rtl/fle_key_store.sv",
    "rtl/fle_miss_in.sv",
    "rtl/fle_coalesce.sv",
    "rtl/fle_inflight.sv",
    "rtl/fle_inserter.sv",
    "rtl/fle_bank.sv",
    "rtl/fle_scanner.sv",
    "rtl/fle_cmd_out.sv",
    "rtl/fle_host_if.sv",
    "rtl/fle_csr.sv",
    "rtl/fle_ref_tick.sv",
    "rtl/fle_epoch.sv",
    "rtl/balkhash_fle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ref_clk",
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
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "balkhash_fle_tb",
    "files": [
      "model/fle_model.sv",
      "tb/balkhash_fle_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_timing",
      "+test=stamps",
      "+test=sweeps",
      "+test=coalesce",
      "+test=sw_merge",
      "+test=linger",
      "+test=mends",
      "+test=kicks",
      "+test=expiry_race",
      "+test=random_ready +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fle_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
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
