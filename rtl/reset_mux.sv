// ==============================================================================
// reset_mux.sv
// Test-mode select between two reset levels
// ==============================================================================

module reset_mux (
  input  logic rst_n_function,
  input  logic rst_n_test,
  input  logic test_mode,
  output logic rst_n_out
);

  // A kit cell, so that synthesis cannot fold the select into gates with a consensus
  // term that passes the test reset in functional mode.
  sg13g2_mux2_2 u_cell (
    .A0 (rst_n_function),
    .A1 (rst_n_test),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
