{
  "top": "lock_partition",
  "files": [
    "rtl/common/serchio_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_lock_bank.sv",
    "rtl/common/sram_route_table.sv",
    "rtl/common/sram_waiter_pool.sv",
    "rtl/partition/bank_pipeline.sv",
    "rtl/partition/combining_window.sv",
    "rtl/partition/grant_splitter.sv",
    "rtl/partition/lane_buffer.sv",
    "rtl/partition/lock_partition.sv",
    "rtl/partition/partition_init.sv",
    "rtl/partition/partition_statistics.sv",
    "rtl/partition/waiter_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "serchio_hn_tb",
    "files": [
      "rtl/top/ahb_slave.sv",
      "rtl/top/egress_allocator.sv",
      "rtl/top/egress_crossbar.sv",
      "rtl/top/grant_buffer.sv",
      "rtl/top/ingress_port.sv",
      "rtl/top/init_engine.sv",
      "rtl/top/node_statistics.sv",
      "rtl/top/request_crossbar.sv",
      "rtl/top/response_port.sv",
      "rtl/top/route_table.sv",
      "rtl/top/serchio_hn.sv",
      "model/serchio_model_pkg.sv",
      "tb/serchio_tb_pkg.sv",
      "tb/serchio_test_pkg.sv",
      "tb/request_link_end.sv",
      "tb/response_link_end.sv",
      "tb/serchio_hn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=writer_in_readers",
      "+test=release_rules",
      "+test=same_word_pairs",
      "+test=grant_burst",
      "+test=pool_flood,retry_rate",
      "+test=ahb,ahb_reset",
      "+test=walk_hazards",
      "+test=pool_pressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_partition0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/serchio_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/lock_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Designing VLSI Network Nodes to Reduce Memory Traffic in a Shared Memory Parallel Computer"
    ]
  }
}
