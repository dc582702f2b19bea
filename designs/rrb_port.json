{
  "top": "rrb_port",
  "files": [
    "rtl/rrb_pkg.sv",
    "rtl/rrb_sram_256x32.sv",
    "rtl/rrb_clock_gate.sv",
    "rtl/rrb_sync.sv",
    "rtl/rrb_reset_sync.sv",
    "rtl/rrb_cdc_fifo.sv",
    "rtl/rrb_port_clock.sv",
    "rtl/rrb_port_csr.sv",
    "rtl/rrb_port_rx.sv",
    "rtl/rrb_port_probe.sv",
    "rtl/rrb_port_desc.sv",
    "rtl/rrb_port_ready.sv",
    "rtl/rrb_port_ingress.sv",
    "rtl/rrb_port_retry.sv",
    "rtl/rrb_port_replay.sv",
    "rtl/rrb_port_egress.sv",
    "rtl/rrb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rx_clk",
      "period_ns": 1.06656,
      "target_ns": 1.06656
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrb_tb",
    "files": [
      "rtl/rrb_sram_256x256.sv",
      "rtl/rrb_clock_mux.sv",
      "rtl/rrb_clock_root.sv",
      "rtl/rrb_bank.sv",
      "rtl/rrb_pair_return.sv",
      "rtl/rrb_bank_pair.sv",
      "rtl/rrb_pool_column.sv",
      "rtl/rrb_pool_bus.sv",
      "rtl/rrb_axi_lite.sv",
      "rtl/rrb_csr.sv",
      "rtl/bitonto_rrb.sv",
      "tb/rrb_ref_model.sv",
      "tb/rrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=nak_storm +seed=2",
      "+test=catch_up +seed=3",
      "+test=short_frame +seed=4",
      "+test=csr_access +seed=5",
      "+test=two_port_replay +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_cfg +seed=8",
      "+test=reset_rx +seed=9",
      "+test=link_start +seed=10",
      "+test=long_link +seed=11",
      "+test=lossy_link +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rrb_ref_model.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rrb_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}