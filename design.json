{
  "top": "ccp",
  "files": ["rtl/ccp_pkg.sv", "rtl/ccp_sync.sv", "rtl/ccp_clock_gate.sv", "rtl/ccp_sram_bank.sv",
            "rtl/ccp_regs.sv", "rtl/ccp_seq.sv", "rtl/ccp_writeback.sv", "rtl/ccp_neighbor.sv",
            "rtl/ccp_param.sv", "rtl/ccp_lane.sv", "rtl/ccp_lane_array.sv", "rtl/ccp_downsample.sv",
            "rtl/ccp_fusion.sv", "rtl/ccp_ipf.sv", "rtl/ccp_output.sv", "rtl/ccp_channel_mux.sv",
            "rtl/ccp_channel_pick.sv", "rtl/ccp.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.6896, "target_ns": 0.6896},
             {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "ccp_tb",
            "files": ["model/ccp_model.sv", "tb/ccp_tb_pkg.sv", "tb/ccp_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=small +seed=2",
                         "+test=backpressure +seed=3", "+test=ctu_edges", "+test=writeback", "+test=early",
                         "+test=ctu_end,bottom_rows", "+test=registers,reserved", "+test=reset_core", "+test=reset_reg"]},
  "spec": "doc/specification.rst",
  "model": "model/ccp_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ccp_func.sdc"]},
  "goal": {"figure": "bench_pair32_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
