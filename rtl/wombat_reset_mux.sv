// Test reset bypass mux

module wombat_reset_mux (
  input  logic functional_reset_n,
  input  logic test_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  sg13g2_mux2_2 u_mux (
    .A0 (functional_reset_n),
    .A1 (test_reset_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
