{
  "top": "winkle_dl",
  "files": [
    "rtl/dl_pkg.sv",
    "rtl/dl_rx_pkg.sv",
    "rtl/dl_tx_pkg.sv",
    "rtl/dl_sync.sv",
    "rtl/dl_reset_sync.sv",
    "rtl/dl_clock_gate.sv",
    "rtl/dl_sram_128x64.sv",
    "rtl/dl_stats.sv",
    "rtl/dl_regs.sv",
    "rtl/dl_pass_through.sv",
    "rtl/dl_rx_front.sv",
    "rtl/dl_rx_framing.sv",
    "rtl/dl_rx_control.sv",
    "rtl/dl_rx_crc_lanes.sv",
    "rtl/dl_rx_crc.sv",
    "rtl/dl_rx_plan.sv",
    "rtl/dl_rx_decide.sv",
    "rtl/dl_rx_packer.sv",
    "rtl/dl_rx_deframer.sv",
    "rtl/dl_rx_buffer.sv",
    "rtl/dl_rx_deliver.sv",
    "rtl/dl_tx_intake.sv",
    "rtl/dl_tx_replay.sv",
    "rtl/dl_tx_crc.sv",
    "rtl/dl_tx_layout.sv",
    "rtl/dl_tx_place.sv",
    "rtl/dl_tx_output.sv",
    "rtl/dl_tx_framer.sv",
    "rtl/dl_ack_credit.sv",
    "rtl/winkle_dl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dl_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "dl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "winkle_dl_tb",
    "files": [
      "tb/winkle_dl_tb_pkg.sv",
      "tb/tb_peer_link.sv",
      "tb/tb_nl_source.sv",
      "tb/tb_nl_sink.sv",
      "tb/tb_axi_master.sv",
      "tb/tb_pass_through_check.sv",
      "tb/winkle_dl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nac",
      "+test=afc",
      "+test=preempt +then=sof_fault",
      "+test=lanes",
      "+test=window",
      "+test=timers",
      "+test=errors",
      "+test=startup +then=resets",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2 +then=rx_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/winkle_dl_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}