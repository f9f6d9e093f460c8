# Scan settings

# Chains
set scan_chains 4
set sync_first_stage *stage1*
