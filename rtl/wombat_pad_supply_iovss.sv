// I/O ground pad wrapper

module wombat_pad_supply_iovss ();

  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
