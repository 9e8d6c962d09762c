{
  "top": "queue_manager",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/qm_reset_sync.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_regfile_128x64.sv",
    "rtl/qm_sram_2048x39.sv",
    "rtl/qm_fifo.sv",
    "rtl/qm_ecc_encode.sv",
    "rtl/qm_ecc_syndrome.sv",
    "rtl/qm_ecc_correct.sv",
    "rtl/qm_bank_channel.sv",
    "rtl/qm_crossbar.sv",
    "rtl/qm_free_manager.sv",
    "rtl/qm_enqueue.sv",
    "rtl/qm_dequeue.sv",
    "rtl/qm_status.sv",
    "rtl/qm_control.sv",
    "rtl/qm_regs.sv",
    "rtl/queue_manager.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "queue_manager_tb",
    "files": [
      "tb/qm_tb_pkg.sv",
      "tb/qm_tb_axi_master.sv",
      "tb/qm_tb_source.sv",
      "tb/qm_tb_buffer.sv",
      "tb/qm_tb_scheduler.sv",
      "tb/qm_tb_scoreboard.sv",
      "tb/queue_manager_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=fullbuffer",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=onequeue",
      "+test=nearempty +seed=3",
      "+test=marking",
      "+test=ecc",
      "+test=resets",
      "+test=latency",
      "+test=workload",
      "+test=onequeue_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/qm_reference.py",
  "macros": [
    {
      "name": "fakeram7_2048x39",
      "count": 8
    },
    {
      "name": "fakeregfile_128x64",
      "count": 11
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_dequeue_mcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a Per-Flow Queue Manager for an ATM Switch using FPGA technology"
    ]
  }
}
