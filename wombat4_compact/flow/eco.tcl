# Timing ECO of the compact die

# Repair the status outputs against a budget 0.7 ns tighter than theirs.
# The flow times the routed wires at their nominal capacitance, where
# ovf_in kept +0.345 ns, and the pin timing report, which scales it by
# 1.12 at the slow corner as the sign-off does and loads the clk pin with
# its bond pad, put the same path 0.58 ns later (-0.234 ns). The budget
# is the 12 ns of constraints/wombat_func.sdc, restored after the repair.
set status_output_delay -3.667
set status_output_margin 0.7
rename repair_design repair_design_flow
proc repair_design {args} {
  global status_output_delay status_output_margin setup_corner
  repair_design_flow {*}$args
  set status_outputs [get_ports {irq lock ovf_in ovf_out}]
  set_output_delay -clock clk -max [expr {$status_output_delay + $status_output_margin}] $status_outputs
  puts [format "Eco: worst slack %.3f ns with the status outputs' tighter budget" [sta::worst_slack -max -scene $setup_corner]]
  repair_timing -setup -setup_margin 0.0
  set_output_delay -clock clk -max $status_output_delay $status_outputs
}

# Run release 1.0's ECO with that repair
source flow/release/eco.tcl
