{
  "top": "forth_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/forth_fec.sv",
    "rtl/regs.sv",
    "rtl/reorder.sv",
    "rtl/replay.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rx_check.sv",
    "rtl/rx_correct.sv",
    "rtl/rx_delay.sv",
    "rtl/rx_locate.sv",
    "rtl/rx_syndrome.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_crc.sv",
    "rtl/tx_ecc.sv",
    "rtl/tx_merge.sv",
    "rtl/tx_stamp.sv",
    "rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "forth_fec_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/icg_cell.sv",
      "tb/flit_codec_pkg.sv",
      "tb/flit_far_end_pkg.sv",
      "tb/forth_fec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=gaps",
      "+test=loss",
      "+test=wrap",
      "+test=drain",
      "+test=naks",
      "+test=dropout",
      "+test=init",
      "+test=reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fec.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}