{
  "top": "sched",
  "files": [
    "rtl/sched_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sched.sv",
    "rtl/sched_banks.sv",
    "rtl/sched_channel.sv",
    "rtl/sched_decode.sv",
    "rtl/sched_fence.sv",
    "rtl/sched_log.sv",
    "rtl/sched_picker.sv",
    "rtl/sched_queue.sv",
    "rtl/sched_tables.sv",
    "rtl/sram_1r1w_32x46.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sched_tb",
    "files": [
      "tb/sched_tb_pkg.sv",
      "tb/sched_dfi_checker.sv",
      "tb/sched_notice_checker.sv",
      "tb/sched_scoreboard.sv",
      "tb/sched_policy_checker.sv",
      "tb/sched_tb.sv",
      "rtl/sim/fakeregfile_32x46.v",
      "rtl/sim/ICGx4_ASAP7_75t_SL.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=hits",
      "+test=same_address",
      "+test=full",
      "+test=config",
      "+test=fence",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=policy"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sched_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sched_func.sdc"
    ]
  },
  "goal": {
    "figure": "column_fill_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
