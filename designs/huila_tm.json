{
  "top": "huila_tm",
  "files": [
    "rtl/common/tm_sync2.sv",
    "rtl/common/tm_reset_sync.sv",
    "rtl/common/tm_reset_stage.sv",
    "rtl/common/tm_sram.sv",
    "rtl/common/tm_sram_group.sv",
    "rtl/common/tm_sram_lane.sv",
    "rtl/queue/tm_queue_order.sv",
    "rtl/queue/tm_queue_control.sv",
    "rtl/queue/tm_queue_enq_buffer.sv",
    "rtl/queue/tm_queue_heap_check.sv",
    "rtl/queue/tm_queue_heap_step.sv",
    "rtl/queue/tm_queue_heap_sram.sv",
    "rtl/queue/tm_queue_heap.sv",
    "rtl/queue/tm_queue_lookup.sv",
    "rtl/queue/tm_queue_sorter_pair.sv",
    "rtl/queue/tm_queue_sorter.sv",
    "rtl/queue/tm_queue.sv",
    "rtl/flow/tm_flow_cfg.sv",
    "rtl/flow/tm_flow_meter_bucket.sv",
    "rtl/flow/tm_flow_meter_elapsed.sv",
    "rtl/flow/tm_flow_meter_refresh.sv",
    "rtl/flow/tm_flow_meter_wred.sv",
    "rtl/flow/tm_flow_meter.sv",
    "rtl/flow/tm_flow_sched.sv",
    "rtl/flow/tm_flow_sched_admit.sv",
    "rtl/flow/tm_flow_sched_fifo.sv",
    "rtl/flow/tm_flow_sched_port.sv",
    "rtl/flow/tm_flow_sched_regs.sv",
    "rtl/flow/tm_flow_sched_return.sv",
    "rtl/flow/tm_flow_sched_sweep.sv",
    "rtl/flow/tm_flow.sv",
    "rtl/top/tm_top_apb.sv",
    "rtl/top/tm_top_bist.sv",
    "rtl/top/tm_top_north.sv",
    "rtl/top/tm_top_regs.sv",
    "rtl/top/tm_top_south.sv",
    "rtl/top/tm_top_steer.sv",
    "rtl/top/huila_tm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huila_tm_tb",
    "files": [
      "tb/tb_common.sv",
      "tb/tb_settings.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_arrival_source.sv",
      "tb/tb_egress.sv",
      "tb/tb_packet_buffer.sv",
      "tb/tb_verdict_model.sv",
      "tb/tb_heap_model.sv",
      "tb/tb_run_workload.sv",
      "tb/tb_run_latency.sv",
      "tb/tb_run_bist.sv",
      "tb/tb_run_core_reset.sv",
      "tb/tb_run_apb_reset.sv",
      "tb/tb_run_registers.sv",
      "tb/tb_run_order.sv",
      "tb/tb_run_fill_drain.sv",
      "tb/tb_run_return_race.sv",
      "tb/tb_run_loop_rate.sv",
      "tb/tb_run_refill_wrap.sv",
      "tb/tb_run_rates.sv",
      "tb/huila_tm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=latency +zero_length",
      "+test=bist",
      "+test=bist_stuck +sram_stuck=g_words128 +stuck_mask=ffffe739c",
      "+test=resets +verilator+rand+reset+2",
      "+test=registers",
      "+test=order",
      "+test=fill_drain",
      "+test=return_race",
      "+test=loop_rate",
      "+test=refill_wrap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tb_verdict_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "tm_queue",
    "tm_flow"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/huila_tm.cfg.tcl",
    "sdc": [
      "constraints/huila_tm.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
