{
  "top": "gerenuk_pps",
  "files": [
    "rtl/pps_pkg.sv",
    "rtl/pps_clock_gate.sv",
    "rtl/pps_reset_sync.sv",
    "rtl/pps_sram_lookahead.sv",
    "rtl/pps_sram_store.sv",
    "rtl/pps_lookahead.sv",
    "rtl/pps_scanner.sv",
    "rtl/pps_axi_master.sv",
    "rtl/pps_victim.sv",
    "rtl/pps_directory.sv",
    "rtl/pps_release.sv",
    "rtl/pps_fetch.sv",
    "rtl/pps_line_map.sv",
    "rtl/pps_port_queue.sv",
    "rtl/pps_store_bank.sv",
    "rtl/pps_xbar.sv",
    "rtl/pps_store.sv",
    "rtl/pps_frame.sv",
    "rtl/pps_regs.sv",
    "rtl/gerenuk_pps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gerenuk_pps_tb",
    "files": ["tb/pps_bench_pkg.sv", "tb/pps_victim_check.sv", "tb/pps_wait_check.sv", "model/pps_model.sv",
              "tb/pps_l2_model.sv", "tb/pps_renderer_model.sv", "tb/pps_cluster_model.sv", "tb/gerenuk_pps_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=directory", "+test=refs", "+test=fetch", "+test=reset_core",
                 "+test=reset_cfg", "+test=reset_both", "+test=errors", "+test=regs", "+test=random +seed=1",
                 "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pps_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gerenuk_pps.func.sdc"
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