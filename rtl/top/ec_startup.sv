// Top reset on clk_sym, backup clear sequence and the start-up condition
module ec_startup (
  input  logic       clk,
  input  logic       divider_rst,
  input  logic       aligned,
  input  logic [7:0] lane_clearing,
  output logic       reset,
  output logic       clear_active,
  output logic [7:0] clear_address,
  output logic       init_done
);

  logic clear_busy;

  // top reset into clk_sym
  always_ff @(posedge clk) begin
    reset <= divider_rst;
  end

  // backup clear, then wait for lanes and sync
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
      init_done     <= 1'b0;
    end else begin
      if (clear_busy) begin
        clear_address <= clear_address + 8'd1;
      end
      if (clear_busy && clear_address == 8'hFF) begin
        clear_busy <= 1'b0;
      end
      if (!clear_busy && aligned && lane_clearing == '0) begin
        init_done <= 1'b1;
      end
    end
  end

  // The SRAMs stay idle in reset, when clk_sym runs at the clk_mac rate.
  assign clear_active = clear_busy && !reset;

endmodule
