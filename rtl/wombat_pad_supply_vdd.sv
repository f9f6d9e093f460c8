// Core supply pad wrapper

module wombat_pad_supply_vdd ();

  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
