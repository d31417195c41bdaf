{
 "top": "pce",
 "files": [
  "build/eco/rtl/pce_pkg.sv",
  "build/eco/rtl/pce.sv",
  "build/eco/rtl/pce_clock_gate.sv",
  "build/eco/rtl/pce_ct_bank.sv",
  "build/eco/rtl/pce_ct_xbar.sv",
  "build/eco/rtl/pce_ctl_regs.sv",
  "build/eco/rtl/pce_dec_lane.sv",
  "build/eco/rtl/pce_dict.sv",
  "build/eco/rtl/pce_enc_lane.sv",
  "build/eco/rtl/pce_enc_line_packer.sv",
  "build/eco/rtl/pce_enc_window.sv",
  "build/eco/rtl/pce_lane_port.sv",
  "build/eco/rtl/pce_media_rx.sv",
  "build/eco/rtl/pce_media_tx.sv",
  "build/eco/rtl/pce_packer.sv",
  "build/eco/rtl/pce_page_bank.sv",
  "build/eco/rtl/pce_page_ctl.sv",
  "build/eco/rtl/pce_reset_pipe.sv",
  "build/eco/rtl/pce_schedule.sv",
  "build/eco/rtl/pce_sram_1r1w.sv",
  "build/eco/rtl/pce_xbar.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ctl_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "pce_tb",
  "files": [
   "build/eco/tb/pce_model_pkg.sv",
   "build/eco/tb/pce_pages_pkg.sv",
   "build/eco/tb/pce_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=gaps +seed=3",
   "+test=notify",
   "+test=malformed",
   "+test=reset",
   "+test=registers",
   "+test=directed",
   "+test=stall",
   "+test=lanes_short",
   "+test=dictionary"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/tb/pce_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_page_cycles",
  "claimed": 800
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
