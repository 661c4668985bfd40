{
  "top": "tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_sync_set.sv",
    "rtl/tsu_clk_gate.sv",
    "rtl/tsu_clk_mux.sv",
    "rtl/tsu_clkctl.sv",
    "rtl/tsu_ring_ram.sv",
    "rtl/tsu_hdr_ram.sv",
    "rtl/tsu_fe.sv",
    "rtl/tsu_timebase.sv",
    "rtl/tsu_netcap.sv",
    "rtl/tsu_merge.sv",
    "rtl/tsu_coinc.sv",
    "rtl/tsu_readout.sv",
    "rtl/tsu_ahb.sv",
    "rtl/tsu_regs.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "net_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "net_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "model/tsu_model.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=coinc",
      "+test=timebase",
      "+test=readout",
      "+test=chanen",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsu_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Timing System Application using White Rabbit, sections 3.4.3, 3.4.7 and 5.2.4",
      "Clock management of a mixed signal multi-clock gigabit PHY, section 2.2"
    ]
  }
}
