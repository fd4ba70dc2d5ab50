{
  "top": "sav",
  "files": [
    "rtl/sav_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/key_hash.sv",
    "rtl/sram_flow.sv",
    "rtl/sram_host.sv",
    "rtl/sram_range.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/xbar_bank.sv",
    "rtl/xbar_return.sv",
    "rtl/group_table.sv",
    "rtl/serial_requester.sv",
    "rtl/verdict_queue.sv",
    "rtl/sav_lane.sv",
    "rtl/desc_ingress.sv",
    "rtl/verdict_egress.sv",
    "rtl/learn_unit.sv",
    "rtl/ctl_port.sv",
    "rtl/ctl_regs.sv",
    "rtl/sav.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mgmt_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sav_tb",
    "files": ["tb/sav_tb_pkg.sv", "tb/sav_tb.sv"],
    "inc": [],
    "data": ["tests/cases/vectors.mem"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=commit",
      "+test=ecc",
      "+test=contention",
      "+test=fill",
      "+test=backpressure +seed=2",
      "+test=ctlorder",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both +seed=3",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sav_model.py",
  "macros": ["fakeram7_2048x39", "fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "verdicts_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
