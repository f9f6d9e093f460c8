# Floorplan settings of the derivative, read after release 1.0's

# Core side in um, fixed from the final sources by release 1.0's rule
# (runs/wombat4_outline.rst). Empty: derived from the netlist.
set core_side 1719.90
