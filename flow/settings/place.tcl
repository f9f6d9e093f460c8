# Placement settings

set place_density 0.62

# Crossbar registers that a region can hold in the spine, by register
# name, in a band of this height in um around the pool's middle (empty:
# the whole spine). The region is off: with it, the crossbar's clock came
# up to 0.9 ns late and the SRAM clock pins left their window.
set crossbar_in_spine 0
set spine_height 320.0
set spine_registers {
  {^u_core\.u_crossbar\.win_data\[}
  {^u_core\.u_crossbar\.bank_address\[}
  {^u_core\.u_crossbar\.bank_enable\[}
  {^u_core\.u_crossbar\.bank_write\[}
}

# Spare groups for later metal-only changes: one on each unit's
# registers and one on each free point of a lattice over the core
set spare_cells {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_mux2_2 1
  sg13g2_buf_4 1 sg13g2_sdfrbpq_1 2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_lattice 6
set spare_units {
  sequencer  {^u_core\.u_(sequencer|regs)\.}
  resampler  {^u_core\.u_resampler\.}
  correlator {^u_core\.u_(correlator|peak)\.}
  output     {^u_core\.u_output\.}
  capture    {^u_core\.u_capture(_fifo)?\.}
  crossbar   {^u_core\.u_crossbar\.}
}

# Spares keep this far from the core edge and a blockage in x and y,
# and from a macro 20 um in x and 50 um in y, which closes the channels
set spare_clearance {20.0 20.0}
set spare_macro_clearance {20.0 50.0}
set spare_step 10.0
