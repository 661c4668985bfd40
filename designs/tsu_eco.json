{
  "top": "tsu",
  "files": [
    "build/eco/src/patched/rtl/tsu_pkg.sv",
    "build/eco/src/patched/rtl/tsu_sync.sv",
    "build/eco/src/patched/rtl/tsu_sync_set.sv",
    "build/eco/src/patched/rtl/tsu_clk_gate.sv",
    "build/eco/src/patched/rtl/tsu_clk_mux.sv",
    "build/eco/src/patched/rtl/tsu_clkctl.sv",
    "build/eco/src/patched/rtl/tsu_ring_ram.sv",
    "build/eco/src/patched/rtl/tsu_hdr_ram.sv",
    "build/eco/src/patched/rtl/tsu_fe.sv",
    "build/eco/src/patched/rtl/tsu_timebase.sv",
    "build/eco/src/patched/rtl/tsu_netcap.sv",
    "build/eco/src/patched/rtl/tsu_merge.sv",
    "build/eco/src/patched/rtl/tsu_coinc.sv",
    "build/eco/src/patched/rtl/tsu_readout.sv",
    "build/eco/src/patched/rtl/tsu_ahb.sv",
    "build/eco/src/patched/rtl/tsu_regs.sv",
    "build/eco/src/patched/rtl/tsu.sv"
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
      "build/eco/src/patched/model/tsu_model.sv",
      "build/eco/src/patched/tb/tsu_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +stepping=2",
      "+test=latency +stepping=2",
      "+test=resets +stepping=2",
      "+test=coinc +stepping=2",
      "+test=timebase +stepping=2",
      "+test=readout +stepping=2",
      "+test=chanen +stepping=2",
      "+test=regs +stepping=2",
      "+test=random +seed=1 +stepping=2",
      "+test=random +seed=2 +stepping=2",
      "+test=random +seed=3 +stepping=2",
      "+test=random +seed=4 +stepping=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/patched/model/tsu_model.sv",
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
