# Routing settings of Wombat-DSA-4LP, read after release 1.0's

# Power recovery on the routed design gives up slack down to this setup
# margin. The flow times the wires at their extracted capacitance and the
# sign-off's slow corner scales it by 1.12, which costs up to about 0.3 ns
# on a full-period path that is one third wire.
set recover_power_percent 100
set recover_setup_margin 0.3
set recover_hold_margin 0.02
