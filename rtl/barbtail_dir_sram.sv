// One directory way, read on port 1 and written on port 0.
module barbtail_dir_sram (
  input  logic        clk,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  logic        collision;
  logic        read_select_n;
  logic        write_select_n;
  logic [31:0] unused_port0_data;

  // Port 1 is deselected when it would read the word being written, because
  // the macro returns undefined data for that case. The caller uses its bypass.
  assign collision = write_en & read_en & (write_addr == read_addr);
  assign read_select_n = ~read_en | collision;
  assign write_select_n = ~write_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
