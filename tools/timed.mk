# Tool commands of the timed netlist checks

# Timed netlist run in the four-state simulator, with the fields that the
# caller fills in: {delay} (min or max of the SDF triples), {scope}, {sdf},
# {violations} (report of every timing check violation) and {threads}.
# Checks only report, so that the synchronizers' expected violations leave
# no unknown behind. Negative limits act as the kit's models expect, and the
# wires between the pads and the ports keep their delays.
CHECK_TIMED := $(SIM_TOOL) sim +neg_tchk -sdf_port_wires -sdf {delay}:{scope}={sdf} -tchk_report {violations} --threads {threads}
