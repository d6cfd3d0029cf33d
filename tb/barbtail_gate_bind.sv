`timescale 1ns/1ps

bind barbtail_dir barbtail_gate_checker u_gate_checker (
  .clk            (clk),
  .rst_n          (rst_n),
  .req_valid      ({core5_req_valid, core4_req_valid, core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid}),
  .req_credit     ({core5_req_credit, core4_req_credit, core3_req_credit, core2_req_credit, core1_req_credit, core0_req_credit}),
  .snp_valid      ({core5_snp_valid, core4_snp_valid, core3_snp_valid, core2_snp_valid, core1_snp_valid, core0_snp_valid}),
  .snp_ready      ({core5_snp_ready, core4_snp_ready, core3_snp_ready, core2_snp_ready, core1_snp_ready, core0_snp_ready}),
  .ack_valid      ({core5_ack_valid, core4_ack_valid, core3_ack_valid, core2_ack_valid, core1_ack_valid, core0_ack_valid}),
  .cpl_valid      ({core5_cpl_valid, core4_cpl_valid, core3_cpl_valid, core2_cpl_valid, core1_cpl_valid, core0_cpl_valid}),
  .l2_req_valid   (l2_req_valid),
  .north_enable   (u_north_gate.enable),
  .south_enable   (u_south_gate.enable),
  .tracker_enable (u_tracker_gate.enable),
  .pipe_enable    (u_pipe_gate.enable)
);
