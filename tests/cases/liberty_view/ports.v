module barbtail_dir (clk,
    rst_n,
    core0_req_valid,
    core0_req_data,
    core0_req_credit);
 input clk;
 input rst_n;
 input core0_req_valid;
 input [1:0] core0_req_data;
 output core0_req_credit;
endmodule
