{
  "top": "xpc_top",
  "files": [
    "build/metal/src/rtl/common/xpc_clock_gate.v",
    "build/metal/src/rtl/common/xpc_sync.v",
    "build/metal/src/rtl/tile/xpc_tile.v",
    "build/metal/src/rtl/tile/xpc_tile_eval.v",
    "build/metal/src/rtl/tile/xpc_tile_lane.v",
    "build/metal/src/rtl/tile/xpc_tile_queue.v",
    "build/metal/src/rtl/top/xpc_ahb_responder.v",
    "build/metal/src/rtl/top/xpc_ahb_slave.v",
    "build/metal/src/rtl/top/xpc_bcast_spine.v",
    "build/metal/src/rtl/top/xpc_beat_receiver.v",
    "build/metal/src/rtl/top/xpc_bist.v",
    "build/metal/src/rtl/top/xpc_capture_control.v",
    "build/metal/src/rtl/top/xpc_clock_group.v",
    "build/metal/src/rtl/top/xpc_counter.v",
    "build/metal/src/rtl/top/xpc_counters.v",
    "build/metal/src/rtl/top/xpc_event_intake.v",
    "build/metal/src/rtl/top/xpc_host_regs.v",
    "build/metal/src/rtl/top/xpc_log_queue.v",
    "build/metal/src/rtl/top/xpc_port_regs.v",
    "build/metal/src/rtl/top/xpc_reset_sync.v",
    "build/metal/src/rtl/top/xpc_sram_bank.v",
    "build/metal/src/rtl/top/xpc_sram_log.v",
    "build/metal/src/rtl/top/xpc_top.v",
    "build/metal/src/rtl/top/xpc_ts_clear.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk0",
      "period_ns": 3.33334,
      "target_ns": 3.33334
    },
    {
      "port": "scan_clk1",
      "period_ns": 3.33334,
      "target_ns": 3.33334
    },
    {
      "port": "scan_clk2",
      "period_ns": 3.33334,
      "target_ns": 3.33334
    },
    {
      "port": "scan_clk3",
      "period_ns": 3.33334,
      "target_ns": 3.33334
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpc_top_tb",
    "files": [
      "build/metal/src/tb/xpc_model.sv",
      "build/metal/src/tb/xpc_top_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=review +then=status_flags +period_ns=0.8",
      "+test=rearm +then=counter_clear +period_ns=0.8",
      "+test=host +verilator+rand+reset+1 +period_ns=0.8",
      "+test=bist +then=status_flags_log +period_ns=0.8",
      "+test=random +seed=1 +period_ns=0.8",
      "+test=random +seed=2 +then=counter_clear_split +period_ns=0.8",
      "+test=resets +first=core +verilator+rand+reset+2 +verilator+seed+5 +then=status_flags_resets +period_ns=0.8",
      "+test=resets +first=both +verilator+rand+reset+2 +verilator+seed+9 +then=counter_clear_resets +period_ns=0.8",
      "+test=workload +then=log_read_phases +period_ns=0.8",
      "+test=saturation +then=counter_clear_load +then_seed=3 +period_ns=0.8",
      "+test=capture +period_ns=0.8",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/tb/xpc_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "xpc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fast/xpc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
