// ==============================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ==============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The bypass is a kit cell so that the flow and the constraints find a fixed pin
  // (u_bypass/X) and scan controls the reset directly from RST_N.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
