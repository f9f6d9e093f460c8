// I/O supply pad wrapper

module wombat_pad_supply_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
