// Coefficient SRAM wrapper: one 64 x 64 two-clock register file
module ec_regfile (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
