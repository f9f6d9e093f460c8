# Floorplan settings of the compact die, read after Wombat-DSA-4's

# Core side in um: 397 rows of 3.78 um (runs/wombat4_compact_outline.rst)
set core_side 1500.66

# Pool block against the west edge, below the reference block
set pool_origin {6.24 150.0}
set reference_x 6.24
