// Input pad wrapper

module wombat_pad_in (
  input  wire  pad,
  output logic core
);

  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad   (pad),
    .p2c   (core)
  );

endmodule
