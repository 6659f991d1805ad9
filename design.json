{
  "top": "raton_rp3",
  "files": [
    "rtl/rp3_pkg.sv",
    "rtl/raton_rp3.sv",
    "rtl/rp3_async_fifo.sv",
    "rtl/rp3_clock_divider.sv",
    "rtl/rp3_clock_gate.sv",
    "rtl/rp3_clock_mux.sv",
    "rtl/rp3_clock_root.sv",
    "rtl/rp3_ingress_arbiter.sv",
    "rtl/rp3_local_egress.sv",
    "rtl/rp3_local_ingress.sv",
    "rtl/rp3_regs.sv",
    "rtl/rp3_reset_sync.sv",
    "rtl/rp3_router.sv",
    "rtl/rp3_rx_framer.sv",
    "rtl/rp3_rx_port.sv",
    "rtl/rp3_scheduler.sv",
    "rtl/rp3_sram_calendar.sv",
    "rtl/rp3_sram_route.sv",
    "rtl/rp3_sram_store.sv",
    "rtl/rp3_store.sv",
    "rtl/rp3_sync.sv",
    "rtl/rp3_timing.sv",
    "rtl/rp3_tx_engine.sv",
    "rtl/rp3_tx_framer.sv",
    "rtl/rp3_tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.8507,
      "target_ns": 10.8507
    },
    {
      "port": "txref_r4",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "txref_r2",
      "period_ns": 26.0417,
      "target_ns": 26.0417
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raton_rp3_tb",
    "files": [
      "tb/rp3_tb_pkg.sv",
      "tb/raton_rp3_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_switch",
      "+test=loopback",
      "+test=resets",
      "+test=tx_resets",
      "+test=slots",
      "+test=route",
      "+test=registers",
      "+test=frames",
      "+test=scan",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rp3_tb_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/raton_rp3.func_r4.sdc"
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