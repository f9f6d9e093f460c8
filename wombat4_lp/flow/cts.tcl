# Clock tree of Wombat-DSA-4LP

source flow/release/cts.tcl

# Read each group gate's enable path again, on the tree
report_gate_enables 7_cts 1
