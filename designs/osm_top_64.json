{
  "top": "osm_top",
  "files": [
    "rtl/osm_pkg.sv",
    "rtl/osm_sync.sv",
    "rtl/osm_reset_sync.sv",
    "rtl/osm_clock_gate.sv",
    "rtl/osm_clk_fwd.sv",
    "rtl/osm_sram_32x512.sv",
    "rtl/osm_sram_8x1024.sv",
    "rtl/osm_crc16.sv",
    "rtl/osm_pool.sv",
    "rtl/osm_credit_state.sv",
    "rtl/osm_credit_issue.sv",
    "rtl/osm_ingress_rx.sv",
    "rtl/osm_ingress.sv",
    "rtl/osm_bufmgr.sv",
    "rtl/osm_rate.sv",
    "rtl/osm_pacer_tree.sv",
    "rtl/osm_pacer.sv",
    "rtl/osm_assembler.sv",
    "rtl/osm_async_fifo.sv",
    "rtl/osm_lane_tx.sv",
    "rtl/osm_ahb_slave.sv",
    "rtl/osm_regs_scan.sv",
    "rtl/osm_regs_counters.sv",
    "rtl/osm_regs.sv",
    "rtl/osm_top.sv"
  ],
  "inc": [],
  "defines": [
    "OSM_NUM_FLOWS=64"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "lclk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osm_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
      "tb/models/sky130_fd_sc_hd__clkbuf_4.v",
      "tb/models/sky130_fd_sc_hd__clkdlybuf4s25_1.v",
      "tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
      "tb/osm_tb_pkg.sv",
      "tb/osm_tb.sv"
    ],
    "inc": [],
    "defines": [
      "OSM_NUM_FLOWS=64"
    ],
    "data": [
      "tests/cases/crc_vectors.hex",
      "tests/cases/pacer_case1.hex",
      "tests/cases/pacer_case2.hex",
      "tests/cases/pacer_case3.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=sweep_line +seed=3 +verilator+rand+reset+2",
      "+test=sweep_core +seed=4 +verilator+rand+reset+2",
      "+test=sweep_fabric +seed=5 +verilator+rand+reset+2",
      "+test=credits +seed=6 +verilator+rand+reset+2",
      "+test=reprovision +seed=7 +verilator+rand+reset+2",
      "+test=overload +seed=8 +verilator+rand+reset+2",
      "+test=pacer_spread +seed=9 +verilator+rand+reset+2",
      "+test=period_shrink +seed=10 +verilator+rand+reset+2",
      "+test=line_stall +seed=11 +verilator+rand+reset+2",
      "+test=period_gap +seed=12 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/osm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/osm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
