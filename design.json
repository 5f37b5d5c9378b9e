{
  "top": "reedsport_qos",
  "files": [
    "rtl/rq_pkg.sv",
    "rtl/rq_sync.sv",
    "rtl/rq_reset_sync.sv",
    "rtl/rq_clock_gate.sv",
    "rtl/rq_slice.sv",
    "rtl/rq_queue.sv",
    "rtl/rq_mem_rob.sv",
    "rtl/rq_mem_tag.sv",
    "rtl/rq_mem_hist.sv",
    "rtl/rq_noc_slave.sv",
    "rtl/rq_admit.sv",
    "rtl/rq_sched_master.sv",
    "rtl/rq_tag_table.sv",
    "rtl/rq_return.sv",
    "rtl/rq_rob_bank.sv",
    "rtl/rq_reorder.sv",
    "rtl/rq_regulator.sv",
    "rtl/rq_loop_filter.sv",
    "rtl/rq_regs.sv",
    "rtl/rq_reg_port.sv",
    "rtl/rq_frame_tracker.sv",
    "rtl/rq_regulation.sv",
    "rtl/reedsport_qos.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.06667, "target_ns": 1.06667},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rq_tb",
    "files": ["tb/rq_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reorder +seed=3",
      "+test=limits",
      "+test=filter +cases=tests/cases/filter_basic.txt,tests/cases/filter_static.txt",
      "+test=frame,frame_total,frame_deficit +cases=tests/cases/filter_frame.txt,tests/cases/filter_latency.txt,tests/cases/filter_tracker.txt",
      "+test=registers",
      "+test=resets,reset_write",
      "+test=urgency +seed=4",
      "+test=model +seed=5",
      "+test=starve,same_line,copy,arbitration"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rq_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/reedsport_qos.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
