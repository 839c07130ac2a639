{
  "top": "winkle_dl_tb",
  "files": [
    "build/integrity/tb/winkle_dl_tb_pkg.sv",
    "build/integrity/tb/tb_peer_link.sv",
    "build/integrity/tb/tb_nl_source.sv",
    "build/integrity/tb/tb_nl_sink.sv",
    "build/integrity/tb/tb_axi_master.sv",
    "build/integrity/tb/tb_pass_through_check.sv",
    "build/integrity/tb/winkle_dl_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
    "+test=workload",
    "+test=nac",
    "+test=afc +then=integrity",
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
}
