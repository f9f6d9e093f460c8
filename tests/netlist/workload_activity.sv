// Switching activity of the workload run

`timescale 1ns / 1ps

module workload_activity;

  string path;

  // Count every toggle of the design over the whole run
  initial begin
    if ($value$plusargs("saif=%s", path)) begin
      $display("workload_activity: writing the activity of wombat_tb.dut to %s", path);
      $dumpfile(path);
      $dumpvars(0, wombat_tb.dut);
    end
  end

endmodule

bind wombat_tb workload_activity u_workload_activity ();
