// Fast output pad wrapper

module wombat_pad_out_fast (
  input  logic core,
  output wire  pad
);

  (* keep *)
  sg13g2_IOPadOut30mA u_cell (
    .pad   (pad),
    .c2p   (core)
  );

endmodule
