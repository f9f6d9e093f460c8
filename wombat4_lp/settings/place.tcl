# Placement settings of Wombat-DSA-4LP, read after the compact die's

# Register-group clock gates are every clock gate cell but Wombat-DSA-4's,
# which open for a whole unit, FIFO entry, bank output or window
set group_gate_cell sg13g2_slgcp_1
set unit_gates {
  {\.u_clock_gate\.u_gate$}
  {\.u_entry_gate\.u_gate$}
  {\.u_output_gate\.u_gate$}
  {\.u_(window|snap|settings)_gate\.u_gate$}
}

# Lead of a group gate's clock over its flip-flops once the tree is built
# below it, which counts the gate's own delay beside the buffers. On the
# compact die's tree, Wombat-DSA-4's gates led their 32 to 1,041
# flip-flops by 0.50 to 1.10 ns at the slow corner, and 0.95 * ln(n) /
# ln(600) ns fits each of them within 13%.
set gate_lead {600 0.95}

# Clock tree cells that the gates' subtrees pass through
set clock_tree_cells {^sg13g2_(buf|inv)_[0-9]+$}
