# Placement settings of the compact die, read after Wombat-DSA-4's

# Spare groups: the macros cover more of a smaller core, so a lattice of
# seven by seven finds 19 free points outside the pool block, and the
# correlator and the peak unit get a group each, 26 groups in all
set spare_lattice 7
set spare_step 20.0
set spare_units {
  sequencer  {^u_core\.u_(sequencer|regs)\.}
  resampler  {^u_core\.u_resampler\.}
  correlator {^u_core\.u_correlator\.}
  peak       {^u_core\.u_peak\.}
  output     {^u_core\.u_output\.}
  capture    {^u_core\.u_capture(_fifo)?\.}
  crossbar   {^u_core\.u_crossbar\.}
}
