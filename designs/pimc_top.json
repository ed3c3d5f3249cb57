{
  "top": "pimc_top",
  "files": [
    "rtl/common/pimc_sync.sv",
    "rtl/common/pimc_reset_sync.sv",
    "rtl/common/pimc_clock_gate.sv",
    "rtl/mem/pimc_delay_ram.sv",
    "rtl/mem/pimc_factor_ram.sv",
    "rtl/part/pimc_buffer_read.sv",
    "rtl/part/pimc_buffer_write.sv",
    "rtl/part/pimc_elastic_buffer.sv",
    "rtl/part/pimc_givens_unit.sv",
    "rtl/part/pimc_lane_rx.sv",
    "rtl/part/pimc_part.sv",
    "rtl/part/pimc_rls_compress.sv",
    "rtl/part/pimc_rls_encode.sv",
    "rtl/part/pimc_rls_engine.sv",
    "rtl/part/pimc_rls_product_sum.sv",
    "rtl/part/pimc_rls_scale.sv",
    "rtl/part/pimc_rsqrt.sv",
    "rtl/part/pimc_rsqrt_table.sv",
    "rtl/part/pimc_tap_filter.sv",
    "rtl/top/pimc_basis_gen.sv",
    "rtl/top/pimc_crossbar.sv",
    "rtl/top/pimc_delay_lines.sv",
    "rtl/top/pimc_nco.sv",
    "rtl/top/pimc_nco_table.sv",
    "rtl/top/pimc_output_align.sv",
    "rtl/top/pimc_ring.sv",
    "rtl/top/pimc_ring_copies.sv",
    "rtl/top/pimc_ring_cross.sv",
    "rtl/top/pimc_ring_node.sv",
    "rtl/top/pimc_ring_part_regs.sv",
    "rtl/top/pimc_ring_top_regs.sv",
    "rtl/top/pimc_scheduler.sv",
    "rtl/top/pimc_top.sv",
    "rtl/top/pimc_tx_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk0",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk1",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk2",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk3",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk4",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk5",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk6",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "lane_clk7",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "ring_clk",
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
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +case=latency_r1 +seed=1",
      "+test=latency +case=latency_r3 +seed=2",
      "+test=latency +case=latency_r3 +seed=3",
      "+test=tx_shift +case=tx_early_first",
      "+test=tx_shift +case=tx_late_first",
      "+test=masks +case=masks",
      "+test=masks +case=silent",
      "+test=resets",
      "+test=registers",
      "+test=overflow +seed=4",
      "+test=lock_loss"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "pimc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/pimc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}