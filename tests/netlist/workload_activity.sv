// Switching activity of the workload run

`timescale 1ns / 1ps

module workload_activity;

  string path;
  longint from_ns;
  longint to_ns;

  // Count every toggle of the design, over the whole run or a window of it
  initial begin
    if ($value$plusargs("saif=%s", path)) begin
      if (!$value$plusargs("saif_from_ns=%d", from_ns))
        from_ns = 0;
      if (!$value$plusargs("saif_to_ns=%d", to_ns))
        to_ns = 0;
      #(from_ns);
      $display("workload_activity: writing the activity of wombat_tb.dut from %0d ns to %s", from_ns, path);
      $dumpfile(path);
      $dumpvars(0, wombat_tb.dut);

      // End the run at the window's end, since the file counts to the end
      if (to_ns > from_ns) begin
        #(to_ns - from_ns);
        $display("workload_activity: window ended at %0d ns", to_ns);
        $dumpflush;
        $finish;
      end
    end
  end

endmodule

bind wombat_tb workload_activity u_workload_activity ();
