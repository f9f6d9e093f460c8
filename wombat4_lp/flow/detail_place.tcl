# Detailed placement of Wombat-DSA-4LP

# Repair setup with each group gate's early clock
rename repair_timing repair_timing_flow
proc repair_timing {args} {
  set_gate_leads
  repair_timing_flow {*}$args
}

source flow/release/detail_place.tcl

report_gate_enables 6_detail_place
