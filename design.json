{
  "top": "xtc",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc.sv",
    "rtl/xtc_tin.sv",
    "rtl/xtc_sram.sv",
    "rtl/xtc_seq.sv",
    "rtl/xtc_coef.sv",
    "rtl/xtc_lane_array.sv",
    "rtl/xtc_lane.sv",
    "rtl/xtc_xsum.sv",
    "rtl/xtc_adapt.sv",
    "rtl/xtc_divider.sv",
    "rtl/xtc_deconv.sv",
    "rtl/xtc_tout.sv",
    "rtl/xtc_ahb.sv",
    "rtl/xtc_cdc.sv",
    "rtl/xtc_sync.sv",
    "rtl/xtc_rst_sync.sv",
    "rtl/xtc_clk_gate.sv",
    "rtl/xtc_tie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.12,
      "target_ns": 12.12
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=baseline",
      "+test=backpressure",
      "+test=stop",
      "+test=framing +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=core_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=fabric_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=both_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossing +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=host +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/xtc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
