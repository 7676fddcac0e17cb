{
  "top": "ccp",
  "files": [
    "build/ccp_eco1/src/rtl/ccp_pkg.sv",
    "build/ccp_eco1/src/rtl/ccp_sync.sv",
    "build/ccp_eco1/src/rtl/ccp_clock_gate.sv",
    "build/ccp_eco1/src/rtl/ccp_sram_bank.sv",
    "build/ccp_eco1/src/rtl/ccp_regs.sv",
    "build/ccp_eco1/src/rtl/ccp_seq.sv",
    "build/ccp_eco1/src/rtl/ccp_writeback.sv",
    "build/ccp_eco1/src/rtl/ccp_neighbor.sv",
    "build/ccp_eco1/src/rtl/ccp_param.sv",
    "build/ccp_eco1/src/rtl/ccp_lane.sv",
    "build/ccp_eco1/src/rtl/ccp_lane_array.sv",
    "build/ccp_eco1/src/rtl/ccp_downsample.sv",
    "build/ccp_eco1/src/rtl/ccp_fusion.sv",
    "build/ccp_eco1/src/rtl/ccp_ipf.sv",
    "build/ccp_eco1/src/rtl/ccp_output.sv",
    "build/ccp_eco1/src/rtl/ccp_channel_mux.sv",
    "build/ccp_eco1/src/rtl/ccp_channel_pick.sv",
    "build/ccp_eco1/src/rtl/ccp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccp_tb",
    "files": [
      "build/ccp_eco1/src/model/ccp_model.sv",
      "build/ccp_eco1/src/tb/ccp_tb_pkg.sv",
      "build/ccp_eco1/src/tb/ccp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=small +seed=2",
      "+test=backpressure +seed=3",
      "+test=ctu_edges",
      "+test=writeback",
      "+test=early",
      "+test=ctu_end",
      "+test=registers,reserved",
      "+test=reset_core",
      "+test=reset_reg"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ccp_eco1/src/model/ccp_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ccp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair32_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
