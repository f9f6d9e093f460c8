// Core ground pad wrapper

module wombat_pad_supply_vss ();

  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule
