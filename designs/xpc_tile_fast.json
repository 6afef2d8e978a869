{
  "top": "xpc_tile",
  "files": [
    "build/eco/src/rtl/common/xpc_clock_gate.v",
    "build/eco/src/rtl/common/xpc_sync.v",
    "build/eco/src/rtl/tile/xpc_tile.v",
    "build/eco/src/rtl/tile/xpc_tile_eval.v",
    "build/eco/src/rtl/tile/xpc_tile_lane.v",
    "build/eco/src/rtl/tile/xpc_tile_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/eco/src/rtl/top/xpc_ahb_responder.v",
      "build/eco/src/rtl/top/xpc_ahb_slave.v",
      "build/eco/src/rtl/top/xpc_bcast_spine.v",
      "build/eco/src/rtl/top/xpc_beat_receiver.v",
      "build/eco/src/rtl/top/xpc_bist.v",
      "build/eco/src/rtl/top/xpc_capture_control.v",
      "build/eco/src/rtl/top/xpc_clock_group.v",
      "build/eco/src/rtl/top/xpc_counter.v",
      "build/eco/src/rtl/top/xpc_counters.v",
      "build/eco/src/rtl/top/xpc_event_intake.v",
      "build/eco/src/rtl/top/xpc_host_regs.v",
      "build/eco/src/rtl/top/xpc_log_queue.v",
      "build/eco/src/rtl/top/xpc_port_regs.v",
      "build/eco/src/rtl/top/xpc_reset_sync.v",
      "build/eco/src/rtl/top/xpc_sram_bank.v",
      "build/eco/src/rtl/top/xpc_sram_log.v",
      "build/eco/src/rtl/top/xpc_top.v",
      "build/eco/src/rtl/top/xpc_ts_clear.v",
      "build/eco/src/tb/xpc_model.sv",
      "build/eco/src/tb/xpc_top_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=review +period_ns=0.8",
      "+test=rearm +period_ns=0.8",
      "+test=host +verilator+rand+reset+1 +period_ns=0.8",
      "+test=bist +period_ns=0.8",
      "+test=random +seed=1 +period_ns=0.8",
      "+test=random +seed=2 +period_ns=0.8",
      "+test=resets +first=core +verilator+rand+reset+2 +verilator+seed+5 +period_ns=0.8",
      "+test=resets +first=both +verilator+rand+reset+2 +verilator+seed+9 +period_ns=0.8",
      "+test=workload +period_ns=0.8",
      "+test=saturation +period_ns=0.8",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/xpc_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fast/xpc_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
