# Wombat-DSA-4LP: the power patch on Wombat-DSA-4's sources, laid out in
# the compact die

W4LP := build/wombat4_lp
W4LP_FLOW := $(W4LP)/flow
W4LP_ROOT := $(W4LP)/root

.PHONY: wombat4-lp-sources wombat4-lp-root wombat4-lp-flow ci-wombat4-lp

# Wombat-DSA-4's copy with the patches of wombat4_lp/ applied, in
# build/wombat4_lp/src. A caller that runs levels side by side writes it
# once and sets W4LP_SOURCES_WRITTEN=1, as for Wombat-DSA-4's copy.
wombat4-lp-sources:
ifneq ($(W4LP_SOURCES_WRITTEN),1)
	python3 wombat4_lp/sources.py
endif

# The compact die's run folder with the settings and scripts of
# wombat4_lp/ layered last
wombat4-lp-root: wombat4-lp-sources
	python3 wombat4_lp/root.py --root $(W4LP_ROOT) --flow $(W4LP_FLOW) --rtl $(W4LP)/src/rtl

# Stages of release 1.0 in the level's root: W4LP_TARGETS names them
W4LP_TARGETS ?= gds views picture
wombat4-lp-flow: wombat4-lp-root
	$(MAKE) --no-print-directory -C $(W4LP_ROOT) FLOW=build/flow $(W4LP_TARGETS)

# The short bench runs with the level's reuse and gate checks, its
# placement with its constraints and budgets, its floorplan and scan
# targets, and its stitched netlist proved equal to its RTL. The inner
# calls skip the sources with -o, as ci-wombat4-compact does.
ci-wombat4-lp: wombat4-lp-sources
	python3 wombat4_lp/run_checks.py --only workload registers resets spi test_mode snap snap_after_refused \
	  capture_reset_stream
	$(MAKE) --no-print-directory -o wombat4-lp-sources wombat4-lp-flow W4LP_TARGETS="synth detail_place"
	$(MAKE) --no-print-directory -o $(W4LP_FLOW)/6_detail_place.def FLOW=$(W4LP_FLOW) signoff-early check-floorplan
	python3 tools/equiv.py $(W4LP_FLOW)/6_detail_place.odb --sources $(W4LP)/src --work $(W4LP)/equiv --threads 4
