{
  "top": "spray_pa",
  "files": [
    "rtl/spray_pa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/regfile_64x64.sv",
    "rtl/ref_ingress.sv",
    "rtl/ref_queue.sv",
    "rtl/topo_walker.sv",
    "rtl/pair_prep.sv",
    "rtl/bank_arbiter.sv",
    "rtl/vertex_bank.sv",
    "rtl/read_xbar.sv",
    "rtl/prim_out.sv",
    "rtl/vw_ingress.sv",
    "rtl/written_board.sv",
    "rtl/slot_alloc.sv",
    "rtl/count_unit.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/spray_pa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spray_pa_tb",
    "files": ["tb/models/macro_fault_pkg.sv", "tb/spray_pa_model.sv", "tb/spray_pa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=topologies",
      "+test=latency",
      "+test=stalls",
      "+test=registers",
      "+test=errors",
      "+test=bist",
      "+test=bist_fault",
      "+test=resets",
      "+test=long_fan",
      "+test=random",
      "+test=conflicts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/spray_pa_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_triangles_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
