module ec_lane #(
  parameter int COEFS_PER_CYCLE = 16
) (
  // clock, reset and test
  input  logic        clk_mac,
  input  logic        rst_n,
  input  logic        sync_pulse,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // configuration and status
  input  logic [1:0]  cfg_rate,
  input  logic        cfg_adapt_en,
  input  logic [7:0]  cfg_step,
  input  logic        cfg_soft_reset,
  input  logic        cfg_save,
  output logic        sts_clearing,
  output logic        sts_overrun,

  // save and restore
  output logic        save_valid,
  output logic [6:0]  save_index,
  output logic [31:0] save_data,
  input  logic        load_active,
  input  logic        load_valid,
  input  logic [6:0]  load_index,
  input  logic [31:0] load_data,

  // west
  input  logic        word_valid,
  input  logic [29:0] rx_sample,
  input  logic [47:0] tx_symbol,

  // east
  output logic        out_valid,
  output logic [35:0] out_sample
);

  // body to be written

endmodule
