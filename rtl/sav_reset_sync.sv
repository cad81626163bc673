// ============================================================================
// sav_reset_sync.sv
// Reset synchronizer with two timed distribution stages
// ============================================================================

module sav_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_async,
  output logic rst_n_sync
);

  logic [1:0] sync_q;
  logic [1:0] hold_q;

  // Synchronizer: asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Test mode takes the reset straight from the port
  assign rst_n_async = test_mode ? rst_n_in : sync_q[1];

  // Two plain stages, so that assertion and release both reach the logic on
  // a clock edge and are timed. Only the port gates use rst_n_async.
  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], rst_n_async};
  end

  assign rst_n_sync = hold_q[1];

endmodule
