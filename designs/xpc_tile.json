{
  "top": "xpc_tile",
  "files": [
    "rtl/common/xpc_clock_gate.v",
    "rtl/common/xpc_sync.v",
    "rtl/tile/xpc_tile.v",
    "rtl/tile/xpc_tile_eval.v",
    "rtl/tile/xpc_tile_lane.v",
    "rtl/tile/xpc_tile_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xpc_top_tb",
    "files": [
      "rtl/top/xpc_ahb_responder.v",
      "rtl/top/xpc_ahb_slave.v",
      "rtl/top/xpc_bcast_spine.v",
      "rtl/top/xpc_beat_receiver.v",
      "rtl/top/xpc_bist.v",
      "rtl/top/xpc_capture_control.v",
      "rtl/top/xpc_clock_group.v",
      "rtl/top/xpc_counter.v",
      "rtl/top/xpc_counters.v",
      "rtl/top/xpc_event_intake.v",
      "rtl/top/xpc_host_regs.v",
      "rtl/top/xpc_log_queue.v",
      "rtl/top/xpc_port_regs.v",
      "rtl/top/xpc_reset_sync.v",
      "rtl/top/xpc_sram_bank.v",
      "rtl/top/xpc_sram_log.v",
      "rtl/top/xpc_top.v",
      "rtl/top/xpc_ts_clear.v",
      "tb/xpc_model.sv",
      "tb/xpc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=review",
      "+test=rearm",
      "+test=host +verilator+rand+reset+1",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets +first=core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +first=both +verilator+rand+reset+2 +verilator+seed+9",
      "+test=workload",
      "+test=saturation",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/xpc_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xpc_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
