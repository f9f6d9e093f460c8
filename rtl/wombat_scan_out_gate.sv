// Scan output gate

module wombat_scan_out_gate (
  input  logic chain_tail,
  input  logic test_mode,
  output logic scan_out
);

  (* keep *)
  sg13g2_and2_1 u_gate (
    .A (chain_tail),
    .B (test_mode),
    .X (scan_out)
  );

endmodule
