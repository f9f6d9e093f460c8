# Compact die Wombat-DSA-4C: Wombat-DSA-4's sources laid out in the
# pad-limited die, in a folder of its own

W4C := build/wombat4_compact
W4C_FLOW := $(W4C)/flow
W4C_ROOT := $(W4C)/root

.PHONY: wombat4-compact-root wombat4-compact-flow wombat4-compact-netlist

# A run folder like the derivative's, with the settings and scripts of
# wombat4_compact/ layered over those of wombat4/
wombat4-compact-root: wombat4-sources
	python3 wombat4_compact/root.py --root $(W4C_ROOT) --flow $(W4C_FLOW) --rtl $(W4)/src/rtl

# Stages of release 1.0 in the compact die's root: W4C_TARGETS names them
W4C_TARGETS ?= gds views picture
wombat4-compact-flow: wombat4-compact-root
	$(MAKE) --no-print-directory -C $(W4C_ROOT) FLOW=build/flow $(W4C_TARGETS)

# The compact die's synthesis must give Wombat-DSA-4's netlist
wombat4-compact-netlist:
	$(MAKE) --no-print-directory wombat4-flow W4_TARGETS=synth
	$(MAKE) --no-print-directory wombat4-compact-flow W4C_TARGETS=synth
	cmp $(W4_FLOW)/synth/wombat.v $(W4C_FLOW)/synth/wombat.v
	@echo "wombat4-compact-netlist: the compact die's netlist is Wombat-DSA-4's"

.PHONY: ci-wombat4-compact

# The compact die's placement, with its constraints and budgets and its
# floorplan and scan targets. Like ci-wombat4, the calls skip
# wombat4-sources with -o.
ci-wombat4-compact: wombat4-sources
	$(MAKE) --no-print-directory -o wombat4-sources wombat4-compact-flow W4C_TARGETS="synth detail_place"
	$(MAKE) --no-print-directory -o $(W4C_FLOW)/6_detail_place.def FLOW=$(W4C_FLOW) signoff-early check-floorplan
