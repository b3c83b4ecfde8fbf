// The block's reset and sync path alone: the top's synchronizer, clock
// pipe, divider and start-up register as ec_top connects them, and one
// lane's entry register and divider as ec_lane has them
module reset_path (
  input  logic       clk_mac,
  input  logic       rst_n,
  input  logic       sync_pulse,
  output logic       top_clk_sym,
  output logic       top_reset,
  output logic       lane_clk_sym,
  output logic [1:0] top_phase,
  output logic [1:0] lane_phase
);
  logic sync_rst_n, lane_rst_n, lane_sync, divider_rst, reset_early, divider_sync, aligned;
  logic divider_reset, clear_active, init_done;
  logic [7:0] clear_address;

  ec_reset_sync u_reset_sync (.clk(clk_mac), .async_rst_n(rst_n), .sync_rst_n(sync_rst_n));
  ec_clock_pipe u_clock_pipe (.clk_mac(clk_mac), .sync_rst_n(sync_rst_n), .sync_pulse(sync_pulse),
    .lane_rst_n(lane_rst_n), .lane_sync(lane_sync), .divider_rst(divider_rst), .reset_early(reset_early),
    .divider_sync(divider_sync), .aligned(aligned));
  ec_divider u_clocks (.clk_mac(clk_mac), .rst(divider_reset), .sync(divider_sync), .test_mode(1'b0),
    .clk_upd(), .clk_sym(top_clk_sym), .phase(top_phase), .realign());
  ec_startup u_startup (.clk(top_clk_sym), .divider_rst(divider_rst), .reset_early(reset_early),
    .aligned(aligned), .lane_clearing(8'd0), .reset(top_reset), .divider_reset(divider_reset),
    .clear_active(clear_active), .clear_address(clear_address), .init_done(init_done));

  // as ec_lane: block reset and sync pulse, registered once on entry
  logic rst, sync_registered;
  always_ff @(posedge clk_mac) begin
    rst             <= !lane_rst_n;
    sync_registered <= lane_sync;
  end
  ec_divider u_lane_clocks (.clk_mac(clk_mac), .rst(rst), .sync(sync_registered), .test_mode(1'b0),
    .clk_upd(), .clk_sym(lane_clk_sym), .phase(lane_phase), .realign());
endmodule
