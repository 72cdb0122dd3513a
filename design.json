{
  "top": "flow_stage",
  "files": [
    "rtl/fs_pkg.sv",
    "rtl/flow_stage.sv",
    "rtl/fs_action_memory.sv",
    "rtl/fs_back.sv",
    "rtl/fs_clock_gate.sv",
    "rtl/fs_condition_unit.sv",
    "rtl/fs_config_agent.sv",
    "rtl/fs_config_counter.sv",
    "rtl/fs_config_register.sv",
    "rtl/fs_context_banks.sv",
    "rtl/fs_egress.sv",
    "rtl/fs_free_list.sv",
    "rtl/fs_front_prefix_or.sv",
    "rtl/fs_hash.sv",
    "rtl/fs_header_action.sv",
    "rtl/fs_ingress.sv",
    "rtl/fs_key_extract.sv",
    "rtl/fs_packet_buffer.sv",
    "rtl/fs_reset_sweep.sv",
    "rtl/fs_reset_sync.sv",
    "rtl/fs_ring_node.sv",
    "rtl/fs_scheduler.sv",
    "rtl/fs_sync.sv",
    "rtl/fs_transition_table.sv",
    "rtl/fs_update_alu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flow_stage_tb",
    "files": [
      "tb/fs_ref_model.sv",
      "tb/fs_ring_master.sv",
      "tb/fs_stimulus.sv",
      "tb/flow_stage_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=collision +seed=3",
      "+test=backpressure +seed=4",
      "+test=reset +seed=5",
      "+test=ring +seed=6",
      "+test=tables +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=backpressure +seed=11",
      "+test=counters +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fs_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow_stage_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FlowBlaze: Stateful Packet Processing in Hardware"
    ]
  }
}
