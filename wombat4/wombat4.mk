# Derivative Wombat-DSA-4: release 1.0's flow and scripts, run on the
# derivative's sources in a folder of its own

W4 := build/wombat4
W4_FLOW := $(W4)/flow
W4_ROOT := $(W4)/root
# Settings of the derivative, each read after release 1.0's file of the
# same name
W4_SETTINGS := $(wildcard wombat4/settings/*.tcl)

.PHONY: wombat4-sources wombat4-root wombat4-flow

# Revision 2's copy with the patches of wombat4/ applied. A caller that
# runs two levels side by side writes it once and sets W4_SOURCES_WRITTEN=1,
# so that no sub-make rewrites the copy while another reads it.
wombat4-sources:
ifneq ($(W4_SOURCES_WRITTEN),1)
	python3 wombat4/sources.py
endif

# A folder whose rtl, flow settings and build/flow are the derivative's,
# so that release 1.0's rules and scripts run there unchanged
wombat4-root: wombat4-sources
	python3 wombat4/root.py --root $(W4_ROOT) --flow $(W4_FLOW) --rtl $(W4)/src/rtl

# Stages of release 1.0 in the derivative's root: W4_TARGETS names them
W4_TARGETS ?= gds views picture
wombat4-flow: wombat4-root
	$(MAKE) --no-print-directory -C $(W4_ROOT) FLOW=build/flow $(W4_TARGETS)

.PHONY: wombat4-bench ci-wombat4

# Every run of the top-level testbench on the derivative's RTL
wombat4-bench: wombat4-sources
	python3 wombat4/sources.py bench

# The short runs on the derivative's RTL, then its constraints and budgets
# on its placement. The calls below skip wombat4-sources, with -o, because
# it empties build/wombat4/src while make ci may be reading it elsewhere.
ci-wombat4: wombat4-sources
	python3 wombat4/sources.py bench --only workload registers resets spi test_mode snap
	$(MAKE) --no-print-directory -o wombat4-sources wombat4-flow W4_TARGETS="synth detail_place"
	$(MAKE) --no-print-directory -o $(W4_FLOW)/6_detail_place.def FLOW=$(W4_FLOW) signoff-early

# Worst setup slack into each unit's registers at one stage of a flow
# folder's root (the derivative's, or . for release 1.0)
UNIT_SLACK_STAGE ?= 6_detail_place
UNIT_SLACK_ROOT ?= $(W4_ROOT)
.PHONY: unit-slack
unit-slack:
	cd $(UNIT_SLACK_ROOT) && UNIT_SLACK_STAGE=$(UNIT_SLACK_STAGE) $(CHECK_LAYOUT) -log build/flow/logs/unit_slack.log \
	  $(CURDIR)/wombat4/unit_slack.tcl > /dev/null 2>&1 || { tail -20 build/flow/logs/unit_slack.log; exit 1; }
	@grep '^Unit slack' $(UNIT_SLACK_ROOT)/build/flow/logs/unit_slack.log

.PHONY: wombat4-unit wombat4-rate

# Unit benches on the derivative's RTL, the datapath at four lanes
wombat4-unit: wombat4-sources
	python3 wombat4/unit.py

# Highest steady input rate that a six-pass refinement takes without a drop
wombat4-rate: wombat4-sources
	python3 wombat4/lossless_rate.py

# Power of refinement beside the workload's average: the derivative over
# the whole workload, and release 1.0 over its six passes of 65,729
# cycles from the same start (runs/wombat4_power.rst). The derivative's
# own supply-em takes its refinement window from signoff/wombat4.toml.
REFINEMENT_RUN := test=case +case=not_settled_steady_input
RELEASE_REFINEMENT := 7597565 10883886
.PHONY: power-compare power-workload-wombat4 power-refinement-release
power-compare: power-workload-wombat4 power-refinement-release
power-workload-wombat4:
	$(MAKE) --no-print-directory FLOW=$(W4_FLOW) supply-em SUPPLY_EM_OPTIONS="--out build/own_wombat4/supply_em_workload"
power-refinement-release:
	$(MAKE) --no-print-directory FLOW=build/flow supply-em \
	  SUPPLY_EM_OPTIONS="--run '$(REFINEMENT_RUN)' --window $(RELEASE_REFINEMENT) --out build/own/supply_em_refinement"
