// Reset and sync pipelines on clk_mac, with the start-up alignment flag
module ec_clock_pipe (
  input  logic clk_mac,
  input  logic sync_rst_n,
  input  logic sync_pulse,
  output logic lane_rst_n,
  output logic lane_sync,
  output logic divider_rst,
  output logic divider_sync,
  output logic aligned
);

  logic       reset_stage1;
  logic       reset_stage2;
  logic       reset_stage3;
  logic       reset_stage4;
  logic       sync_capture;
  logic       sync_stage2;
  logic       sync_stage3;
  logic       sync_stage4;
  logic       pulse_seen;
  logic [5:0] align_count;

  // The lanes take stage 3 into their own input register, so their dividers
  // see the same depth as the top's, which takes stage 4.
  always_ff @(posedge clk_mac) begin
    reset_stage1 <= sync_rst_n;
    reset_stage2 <= reset_stage1;
    reset_stage3 <= reset_stage2;
    reset_stage4 <= reset_stage3;
  end

  // north capture and sync pipeline
  always_ff @(posedge clk_mac) begin
    sync_capture <= sync_pulse;
    sync_stage2  <= sync_capture;
    sync_stage3  <= sync_stage2;
    sync_stage4  <= sync_stage3;
  end

  assign lane_rst_n   = reset_stage3;
  assign lane_sync    = sync_stage3;
  assign divider_rst  = !reset_stage4;
  assign divider_sync = sync_stage4;

  // We wait 64 clk_mac cycles (16 clk_sym cycles) after the first pulse
  // reaches the dividers, so that the lanes' realignment flush is over
  // before the first west word is taken.
  always_ff @(posedge clk_mac) begin
    if (divider_rst) begin
      pulse_seen  <= 1'b0;
      align_count <= '0;
      aligned     <= 1'b0;
    end else begin
      if (sync_stage4) begin
        pulse_seen <= 1'b1;
      end
      if (pulse_seen && !aligned) begin
        align_count <= align_count + 6'd1;
      end
      if (align_count == 6'd63) begin
        aligned <= 1'b1;
      end
    end
  end

endmodule
