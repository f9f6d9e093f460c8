# Wombat-DSA

include tools/tools.mk

SHELL := /bin/bash
FLOW := build/flow
SIGNOFF := build/signoff
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs

RTL := $(shell grep -v '^\s*\(//\|#\|$$\)' rtl/files.f)
SDC := $(wildcard constraints/*.sdc)

# Revision 2 is laid out in build/eco and checked with FLOW=build/eco,
# against the RTL and benches that make rev2-sources patches. Its results,
# package and bank page are kept beside those of release 1.0, under the
# same names with _rev2 added.
# The derivative Wombat-DSA-4 is laid out in build/wombat4/flow, and is
# handled here as revision 4, with _wombat4 added to its names.
# The compact die Wombat-DSA-4C, laid out in build/wombat4_compact/flow, is
# revision 5 here, with _wombat4_compact added, and Wombat-DSA-4LP, laid
# out in build/wombat4_lp/flow, is revision 6, with _wombat4_lp added.
REVISION := $(if $(filter $(abspath build/eco),$(abspath $(FLOW))),2,$(if \
  $(filter $(abspath build/wombat4/flow),$(abspath $(FLOW))),4,$(if \
  $(filter $(abspath build/wombat4_compact/flow),$(abspath $(FLOW))),5,$(if \
  $(filter $(abspath build/wombat4_lp/flow),$(abspath $(FLOW))),6,1))))
REVISION_SUFFIX := $(if $(filter 2,$(REVISION)),_rev2,$(if $(filter 4,$(REVISION)),_wombat4,$(if \
  $(filter 5,$(REVISION)),_wombat4_compact,$(if $(filter 6,$(REVISION)),_wombat4_lp))))

.PHONY: all synth floorplan scan pdn place stitch detail_place cts scan_hold global_route \
        detail_route eco scan_eco fill gds views picture check-flow check-floorplan check-floorplan-final utilization \
        signoff-early ci-flow signoff-run signoff ci-model unit bench ci-function equiv ci clean-flow FORCE

all: gds views

# ---------------------------------------------------------------------------
# Physical flow, one checkpoint per stage

synth: $(FLOW)/synth/wombat.v
floorplan: $(FLOW)/1_floorplan.odb
scan: $(FLOW)/2_scan.odb
pdn: $(FLOW)/3_pdn.def
place: $(FLOW)/4_place.odb
stitch: $(FLOW)/5_stitch.odb
detail_place: $(FLOW)/6_detail_place.odb
cts: $(FLOW)/7_cts.odb
scan_hold: $(FLOW)/7_scan_hold.odb
global_route: $(FLOW)/8_global_route.odb
detail_route: $(FLOW)/9_detail_route.odb
eco: $(FLOW)/10_eco.odb
scan_eco: $(FLOW)/10_scan_eco.odb
fill: $(FLOW)/11_fill.odb
gds: $(FLOW)/final/wombat.gds
views: $(FLOW)/views/wombat.lef
picture: $(FLOW)/wombat.png

# Inputs of each stage, whose content decides whether it runs again.
# Each stage reads the common settings and those of its own part.
SETTINGS := flow/settings.tcl flow/common.tcl flow/settings/common.tcl
INPUTS_synth := tools/synth.tcl $(SETTINGS) rtl/files.f $(RTL) $(SDC)
INPUTS_floorplan := flow/floorplan.tcl $(wildcard flow/release/floorplan.tcl) $(SETTINGS) flow/settings/floorplan.tcl $(SDC) $(FLOW)/synth/wombat.v
INPUTS_scan := flow/scan.tcl $(SETTINGS) $(FLOW)/1_floorplan.odb
INPUTS_pdn := flow/pdn.tcl $(SETTINGS) flow/settings/grid.tcl $(FLOW)/2_scan.def
INPUTS_place := flow/place.tcl $(SETTINGS) flow/settings/place.tcl flow/settings/route.tcl $(SDC) $(FLOW)/3_pdn.def
INPUTS_stitch := flow/stitch.tcl $(SETTINGS) flow/settings/scan.tcl $(SDC) $(FLOW)/4_place.odb
# Detailed placement adds the spare groups, so it reads the placement settings too
INPUTS_detail_place := flow/detail_place.tcl flow/spares.tcl $(SETTINGS) flow/settings/place.tcl flow/settings/route.tcl \
  $(SDC) $(FLOW)/5_stitch.odb
INPUTS_cts := flow/cts.tcl $(SETTINGS) flow/settings/cts.tcl flow/settings/floorplan.tcl flow/settings/route.tcl \
  $(SDC) $(FLOW)/6_detail_place.odb
INPUTS_scan_hold := flow/scan_hold.tcl $(SETTINGS) flow/settings/route.tcl $(SDC) $(FLOW)/7_cts.odb
INPUTS_global_route := flow/global_route.tcl $(SETTINGS) flow/settings/route.tcl $(SDC) $(FLOW)/7_scan_hold.odb
INPUTS_detail_route := flow/detail_route.tcl $(SETTINGS) flow/settings/route.tcl $(SDC) $(FLOW)/8_global_route.odb
INPUTS_eco := flow/eco.tcl $(wildcard flow/release/eco.tcl) $(SETTINGS) flow/settings/cts.tcl flow/settings/route.tcl $(SDC) $(FLOW)/9_detail_route.odb
INPUTS_scan_eco := flow/scan_eco.tcl $(SETTINGS) flow/settings/route.tcl $(SDC) $(FLOW)/10_eco.odb
INPUTS_fill := flow/fill.tcl $(SETTINGS) flow/settings/route.tcl $(FLOW)/10_scan_eco.odb
INPUTS_gds := flow/gds.py $(FLOW)/11_fill.def
INPUTS_views := flow/views.tcl $(SETTINGS) $(SDC) $(FLOW)/11_fill.odb
INPUTS_picture := flow/picture.tcl $(SETTINGS) $(FLOW)/11_fill.def

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so that a stage runs again on new content, not on new dates
.SECONDEXPANSION:
$(STAMPS)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifeq ($(REVISION),1)

$(FLOW)/synth/wombat.v: $(STAMPS)/synth.sum
	$(call synth_run,$(FLOW)/synth,$(LOGS)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW)/synth/results.rpt

$(FLOW)/1_floorplan.odb $(FLOW)/1_floorplan.def &: $(STAMPS)/floorplan.sum
	$(call pnr_run,flow/floorplan.tcl,$(LOGS)/floorplan.log)
	@grep 'Floorplan:' $(LOGS)/floorplan.log

$(FLOW)/2_scan.odb $(FLOW)/2_scan.def &: $(STAMPS)/scan.sum
	$(call pnr_run,flow/scan.tcl,$(LOGS)/scan.log)
	@grep 'Scan:' $(LOGS)/scan.log

$(FLOW)/3_pdn.def: $(STAMPS)/pdn.sum
	$(call grid_run,flow/pdn.tcl,$(LOGS)/pdn.log)
	@grep 'Grid:' $(LOGS)/pdn.log

$(FLOW)/4_place.odb $(FLOW)/4_place.def &: $(STAMPS)/place.sum
	$(call pnr_run,flow/place.tcl,$(LOGS)/place.log)
	@grep '^4_place:' $(LOGS)/place.log

$(FLOW)/5_stitch.odb: $(STAMPS)/stitch.sum
	$(call pnr_run,flow/stitch.tcl,$(LOGS)/stitch.log)
	@grep 'Stitch:' $(LOGS)/stitch.log

$(FLOW)/6_detail_place.odb $(FLOW)/6_detail_place.def &: $(STAMPS)/detail_place.sum
	$(call pnr_run,flow/detail_place.tcl,$(LOGS)/detail_place.log)
	@grep '^6_detail_place:' $(LOGS)/detail_place.log

$(FLOW)/7_cts.odb: $(STAMPS)/cts.sum
	$(call pnr_run,flow/cts.tcl,$(LOGS)/cts.log)
	@grep -E '^(7_cts|Clock):' $(LOGS)/cts.log

$(FLOW)/7_scan_hold.odb: $(STAMPS)/scan_hold.sum
	$(call pnr_run,flow/scan_hold.tcl,$(LOGS)/scan_hold.log)
	@grep -E '^7_scan_hold' $(LOGS)/scan_hold.log

$(FLOW)/8_global_route.odb: $(STAMPS)/global_route.sum
	$(call pnr_run,flow/global_route.tcl,$(LOGS)/global_route.log)
	@grep -E '^(8_global_route|Route):' $(LOGS)/global_route.log

$(FLOW)/9_detail_route.odb: $(STAMPS)/detail_route.sum
	$(call pnr_run,flow/detail_route.tcl,$(LOGS)/detail_route.log)
	@grep -E '^(9_detail_route|Route):' $(LOGS)/detail_route.log

$(FLOW)/10_eco.odb: $(STAMPS)/eco.sum
	$(call pnr_run,flow/eco.tcl,$(LOGS)/eco.log)
	@grep -E '^(10_eco|Eco):' $(LOGS)/eco.log

$(FLOW)/10_scan_eco.odb: $(STAMPS)/scan_eco.sum
	$(call pnr_run,flow/scan_eco.tcl,$(LOGS)/scan_eco.log)
	@grep -E '^(10_scan_eco|Scan eco):' $(LOGS)/scan_eco.log

$(FLOW)/11_fill.odb $(FLOW)/11_fill.def &: $(STAMPS)/fill.sum
	$(call pnr_run,flow/fill.tcl,$(LOGS)/fill.log)

# The sign-off reads the final DEF and GDS from one folder
$(FLOW)/final/wombat.gds: $(STAMPS)/gds.sum
	mkdir -p $(@D)
	cp $(FLOW)/11_fill.def $(@D)/wombat.def
	python3 flow/gds.py $(FLOW)/11_fill.def $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

$(FLOW)/views/wombat.lef: $(STAMPS)/views.sum
	$(call pnr_run,flow/views.tcl,$(LOGS)/views.log)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(call pnr_run,flow/views.tcl,$(LOGS)/views_$$corner.log); \
	done
	cat constraints/wombat_environment.sdc constraints/wombat_func.sdc | grep -v '^source' > $(FLOW)/views/wombat_func.sdc
	cat constraints/wombat_environment.sdc constraints/wombat_shift.sdc | grep -v '^source' > $(FLOW)/views/wombat_shift.sdc

$(FLOW)/wombat.png: $(STAMPS)/picture.sum
	$(call picture_run,flow/picture.tcl,$(LOGS)/picture.log)

else ifneq ($(filter 4 5 6,$(REVISION)),)

# The derivative, the compact die and Wombat-DSA-4LP: release 1.0's
# stages, run in a folder of their own by wombat4/wombat4.mk,
# wombat4_compact/compact.mk and wombat4_lp/lp.mk. Each call asks that
# folder's make for what it lacks.
LEVEL_FLOW := $(if $(filter 6,$(REVISION)),wombat4-lp-flow W4LP_TARGETS,$(if \
  $(filter 5,$(REVISION)),wombat4-compact-flow W4C_TARGETS,wombat4-flow W4_TARGETS))
$(FLOW)/synth/wombat.v $(FLOW)/6_detail_place.odb $(FLOW)/6_detail_place.def &: FORCE
	$(MAKE) --no-print-directory $(LEVEL_FLOW)="synth detail_place"

$(FLOW)/final/wombat.gds $(FLOW)/views/wombat.lef $(FLOW)/wombat.png &: FORCE
	$(MAKE) --no-print-directory $(LEVEL_FLOW)="gds views picture"

else

# Revision 2: a metal-only change on the released routed database. Every
# stage reads release 1.0 in build/flow, which the base check first builds
# and compares with the released package and base layer digests.
RELEASE := build/flow
# Scan chain lengths after the change: chain 1 gains the copy of
# TAIL_READY, chain 2 SNAP and its enable
CHAIN_LENGTHS := 1130,1131,1132,1131
INPUTS_eco_nets := eco/find_nets.py eco/targets.json $(RELEASE)/views/wombat.v $(FLOW)/base_check.log
INPUTS_eco_wiring := eco/wiring.py $(RELEASE)/11_fill.def $(FLOW)/base_check.log
INPUTS_eco_patch := eco/patch.tcl eco/settings.tcl tools/hooks.tcl $(SETTINGS) flow/settings/route.tcl $(SDC) \
  $(FLOW)/nets.tcl $(FLOW)/wiring.tcl $(FLOW)/upper_shapes.txt $(RELEASE)/11_fill.odb
INPUTS_eco_finish := eco/splice.py eco/finish.tcl eco/settings.tcl tools/hooks.tcl $(SETTINGS) \
  $(FLOW)/1_route.def $(FLOW)/taps.txt $(RELEASE)/11_fill.def
INPUTS_eco_gds := eco/gds.py flow/gds.py eco/base_check.py eco/base_layers.txt $(RELEASE)/final/wombat.gds \
  $(FLOW)/11_fill.def
INPUTS_eco_views := flow/views.tcl $(SETTINGS) $(SDC) $(FLOW)/11_fill.odb
INPUTS_eco_synth := tools/synth.tcl $(SETTINGS) $(SDC) $(wildcard build/rev2/src/rtl/*)
INPUTS_eco_picture := flow/picture.tcl $(SETTINGS) $(FLOW)/11_fill.def
LIBERTY_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Release stages run from a folder whose build/flow is this one, so that
# they read and write the revision 2 databases
ROOT_LINKS := flow constraints tools scripts
$(FLOW)/root/.made:
	mkdir -p $(FLOW)/root/build
	for name in $(ROOT_LINKS); do ln -sfn $(CURDIR)/$$name $(FLOW)/root/$$name; done
	ln -sfn $(abspath $(FLOW)) $(FLOW)/root/build/flow
	ln -sfn $(abspath build/rev2/src/rtl) $(FLOW)/root/rtl
	touch $@
in_root = (cd $(FLOW)/root && $(1))

# Rebuild release 1.0 and stop unless it is the released one: the GDS,
# netlist and parasitics as the package copies them, and the base layers
RELEASE_FILES := wombat.gds=$(RELEASE)/final/wombat.gds wombat.v=$(RELEASE)/views/wombat.v \
  wombat.spef=$(RELEASE)/views/wombat.spef
.PHONY: eco-release
eco-release:
ifeq ($(RELEASE_BUILT),1)
	@echo "eco: release 1.0 is built by the calling make"
else
	$(MAKE) --no-print-directory FLOW=$(RELEASE) handoff-build
endif

$(FLOW)/base_check.log: eco-release
	@mkdir -p $(@D) $(LOGS)
	python3 eco/base_check.py --gds $(RELEASE)/final/wombat.gds --manifest handoff/MANIFEST \
	  --files $(RELEASE_FILES) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@tail -1 $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Nets of the release that the change reads, found by their function
$(FLOW)/nets.tcl: $(STAMPS)/eco_nets.sum
	python3 eco/find_nets.py --netlist $(RELEASE)/views/wombat.v --liberty $(LIBERTY_SLOW) \
	  --targets eco/targets.json --hold scan_en=0 test_mode=0 \
	  --bias u_core.u_spi.write_address=0,1,2,3,4,5,6,7,0x0c,0x0e,0x14,0x16,0x41,0x44,0x46 \
	  u_core.u_spi.read_address=0,1,2,3,4,5,6,7,9,0x0c,0x0e,0x11,0x14,0x16,0x21,0x24,0x26,0x41,0x44,0x46 \
	  --out $(FLOW)/nets.json --tcl $@ > $(LOGS)/eco_nets.log 2>&1 || { tail -20 $(LOGS)/eco_nets.log; exit 1; }
	@grep 'find_nets: [a-z_0-9]*:' $(LOGS)/eco_nets.log

# Nets of the release with wiring on Metal4 or above, with their shapes,
# and the low wires that cross each spare cell
$(FLOW)/wiring.tcl $(FLOW)/upper_shapes.txt &: $(STAMPS)/eco_wiring.sum
	python3 eco/wiring.py --def $(RELEASE)/11_fill.def --tcl $(FLOW)/wiring.tcl --shapes $(FLOW)/upper_shapes.txt

# Connect the spares, join them to the scan chains and route what changed.
# Commands that only the router has are called through its hooks.
$(FLOW)/1_route.def $(FLOW)/taps.txt $(FLOW)/register_map.txt &: $(STAMPS)/eco_patch.sum
	PNR_HOOKS=tools/hooks.tcl $(call pnr_run,eco/patch.tcl,$(LOGS)/eco_patch.log)
	@grep -E '^Eco patch: (cells|scan|nets|tap|round|[0-9]+ spare)' $(LOGS)/eco_patch.log

# Join the taps to the released wiring of their nets, and check the result
$(FLOW)/2_route.odb $(FLOW)/2_route.def &: $(STAMPS)/eco_finish.sum
	python3 eco/splice.py --routed $(FLOW)/1_route.def --release $(RELEASE)/11_fill.def --taps $(FLOW)/taps.txt \
	  --out $(FLOW)/2_splice.def
	PNR_HOOKS=tools/hooks.tcl $(call pnr_run,eco/finish.tcl,$(LOGS)/eco_finish.log)
	@grep '^Eco finish' $(LOGS)/eco_finish.log

# Fillers and every other cell stay as released, so the routed database is
# the final one
$(FLOW)/11_fill.odb $(FLOW)/11_fill.def &: $(FLOW)/2_route.odb $(FLOW)/2_route.def
	cp $(FLOW)/2_route.odb $(FLOW)/11_fill.odb
	cp $(FLOW)/2_route.def $(FLOW)/11_fill.def

# The released GDS with the changed wiring and its fill, and its base
# layers checked against the release's
$(FLOW)/final/wombat.gds: $(STAMPS)/eco_gds.sum
	mkdir -p $(@D)
	cp $(FLOW)/11_fill.def $(FLOW)/final/wombat.def
	python3 eco/gds.py --release $(RELEASE)/final/wombat.gds --def $(FLOW)/11_fill.def --out $@.new \
	  --report $(FLOW)/reports/gds.rpt > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	python3 eco/base_check.py --gds $@.new > $(LOGS)/gds_base_check.log 2>&1 || { cat $(LOGS)/gds_base_check.log; exit 1; }
	python3 eco/base_check.py --gds $@.new --write --digests $(FLOW)/reports/base_layers.txt > /dev/null
	@cat $(FLOW)/reports/gds.rpt
	@tail -1 $(LOGS)/gds_base_check.log
	mv $@.new $@

$(FLOW)/views/wombat.lef: $(STAMPS)/eco_views.sum $(FLOW)/root/.made
	$(call in_root,$(call pnr_run,flow/views.tcl,build/flow/logs/views.log))
	for corner in slow typ fast; do \
	  $(call in_root,VIEW_CORNER=$$corner $(call pnr_run,flow/views.tcl,build/flow/logs/views_$$corner.log)); \
	done
	cat constraints/wombat_environment.sdc constraints/wombat_func.sdc | grep -v '^source' > $(FLOW)/views/wombat_func.sdc
	cat constraints/wombat_environment.sdc constraints/wombat_shift.sdc | grep -v '^source' > $(FLOW)/views/wombat_shift.sdc

# The revision 2 RTL synthesized, which the sign-off's equivalence check
# compares with the ECO netlist
$(FLOW)/synth/wombat.v: $(STAMPS)/eco_synth.sum $(FLOW)/root/.made
	$(call in_root,$(call synth_run,build/flow/synth,build/flow/logs/synth.log))
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW)/synth/results.rpt

$(FLOW)/wombat.png: $(STAMPS)/eco_picture.sum $(FLOW)/root/.made
	$(call in_root,$(call picture_run,flow/picture.tcl,build/flow/logs/picture.log))

# The wiring that the change drew and took out, over the chip outline
$(FLOW)/change.png: $(FLOW)/final/wombat.gds $(FLOW)/final/wombat.def eco/picture.py
	python3 eco/picture.py --release $(RELEASE)/final/wombat.gds --change $(FLOW)/final/wombat.gds \
	  --release-def $(RELEASE)/final/wombat.def --change-def $(FLOW)/final/wombat.def --out $@

endif

# ---------------------------------------------------------------------------
# Checks of the flow

# Constraints of both modes, macros and supplies of the placed design
check-flow: $(FLOW)/6_detail_place.odb
ifneq ($(filter 4 5 6,$(REVISION)),)
	$(MAKE) --no-print-directory $(LEVEL_FLOW)=check-flow
else
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(call pnr_run,flow/check.tcl,$(LOGS)/check_$$mode.log); \
	  grep '^Check' $(LOGS)/check_$$mode.log; \
	done
endif

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW)/6_detail_place.def
	python3 scripts/check_floorplan.py $(FLOW)/6_detail_place.def

# The same on the final layout, with the keep-out of the GDS after fill
check-floorplan-final: $(FLOW)/final/wombat.gds
	CHAIN_LENGTHS=$(CHAIN_LENGTHS) python3 scripts/check_floorplan.py $(FLOW)/final/wombat.def $(FLOW)/final/wombat.gds

# Standard-cell utilization of every level, or of FLOW alone when it is given.
# It builds nothing first, so a missing layout fails its level.
UTILIZATION_FLOWS := build/flow build/eco build/wombat4/flow build/wombat4_compact/flow build/wombat4_lp/flow
utilization:
	status=0; \
	for flow in $(if $(filter command line,$(origin FLOW)),$(FLOW),$(UTILIZATION_FLOWS)); do \
	  python3 scripts/utilization.py --flow $$flow || status=1; \
	done; \
	exit $$status

# Density of each floorplan region of the placed design
region-density:
	python3 scripts/region_density.py $(FLOW)/6_detail_place.def

# The kit's DRC deck on the pad ring, built from the pad cells' layout,
# which the sign-off reads as black boxes. A missing floorplan fails.
PAD_RING_OUT = build/pad_ring/$(subst /,_,$(patsubst build/%/flow,%,$(FLOW)))
.PHONY: pad-ring-drc pad-ring-drc-final region-density
pad-ring-drc:
	python3 scripts/pad_ring_drc.py --def $(FLOW)/1_floorplan.def --out $(PAD_RING_OUT) --threads 4

# The same deck on the final GDS's ring (pads, bond pads, seal ring, fill
# and 20 um of the core), clipped from the chip with its hierarchy
pad-ring-drc-final:
	python3 scripts/pad_ring_drc.py --def $(FLOW)/final/wombat.def --gds $(FLOW)/final/wombat.gds \
	  --out $(PAD_RING_OUT)_final --threads 4

# Constraints and budgets of both modes on the placed design
signoff-early: $(FLOW)/6_detail_place.def
	signoff run signoff/$(SIGNOFF_CONFIG).toml --early $(FLOW)/6_detail_place.def --out $(SIGNOFF)/$(SIGNOFF_CONFIG).early -j 8

# Synthesis through placement and scan stitching, as CI runs it
ci-flow: check-flow check-floorplan signoff-early

# ---------------------------------------------------------------------------
# Sign-off of the chip

# Every check of the sign-off command on the final layout, which compares
# the committed hand-off files with a fresh package. Revision 2 has a
# configuration of its own, with the resynthesized RTL as its netlist.
SIGNOFF_CONFIG := $(if $(filter 2,$(REVISION)),wombat_rev2,$(if $(filter 4,$(REVISION)),wombat4,$(if \
  $(filter 5,$(REVISION)),wombat4_compact,$(if $(filter 6,$(REVISION)),wombat4_lp,wombat))))
# Jobs of one sign-off run; make signoff runs three side by side with
# fewer each, so that they share the machine's cores.
SIGNOFF_JOBS ?= 8
signoff-run: $(FLOW)/final/wombat.gds handoff-build $(if $(filter 2,$(REVISION)),synth)
	signoff run signoff/$(SIGNOFF_CONFIG).toml --out $(SIGNOFF)/$(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# The sign-off command and the project's own checks, which read the
# hand-off views too, on release 1.0 and then on revision 2. Run with -k
# to see every result when one of them fails.
SIGNOFF_CHECKS := signoff-run check-floorplan-final views own-checks
.PHONY: signoff-release signoff-rev2 signoff-wombat4 signoff-wombat4-compact signoff-wombat4-lp
signoff-release: $(SIGNOFF_CHECKS)
signoff-rev2: rev2-sources
	$(MAKE) --no-print-directory FLOW=build/eco $(SIGNOFF_CHECKS)
signoff-wombat4: wombat4-sources
	$(MAKE) --no-print-directory FLOW=build/wombat4/flow $(SIGNOFF_CHECKS)
signoff-wombat4-compact: wombat4-sources
	$(MAKE) --no-print-directory FLOW=build/wombat4_compact/flow $(SIGNOFF_CHECKS)
signoff-wombat4-lp: wombat4-lp-sources
	$(MAKE) --no-print-directory FLOW=build/wombat4_lp/flow $(SIGNOFF_CHECKS)

# The five levels once release 1.0 is built, as many side by side as the
# machine's memory holds. One sign-off with its own checks peaked near
# 11.5 GB (four side by side reached 45.3 GB in runs/make_signoff.rst), so
# each takes a slot of SIGNOFF_MEMORY_GB, and at most five run at once.
# The sources of the patched levels are written first, since levels read
# them side by side.
SIGNOFF_MEMORY_GB ?= 14
SIGNOFF_SLOTS ?= $(shell awk -v slot=$(SIGNOFF_MEMORY_GB) \
  '/^MemTotal:/ {n = int($$2 / 1048576 / slot); print (n < 1 ? 1 : (n > 5 ? 5 : n))}' /proc/meminfo)
SIGNOFF_LEVELS := wombat4_lp wombat4_compact wombat4 release rev2
SIGNOFF_NAMES := release="release 1.0" rev2="revision 2" wombat4=Wombat-DSA-4 wombat4_compact=Wombat-DSA-4C \
  wombat4_lp=Wombat-DSA-4LP
SIGNOFF_AT_release := signoff-release
SIGNOFF_AT_rev2 := FLOW=build/eco RELEASE_BUILT=1 $(SIGNOFF_CHECKS)
SIGNOFF_AT_wombat4 := W4_SOURCES_WRITTEN=1 FLOW=build/wombat4/flow $(SIGNOFF_CHECKS)
SIGNOFF_AT_wombat4_compact := W4_SOURCES_WRITTEN=1 FLOW=build/wombat4_compact/flow $(SIGNOFF_CHECKS)
SIGNOFF_AT_wombat4_lp := W4LP_SOURCES_WRITTEN=1 FLOW=build/wombat4_lp/flow $(SIGNOFF_CHECKS)
SIGNOFF_STATUS := $(SIGNOFF)/levels

.PHONY: $(addprefix signoff-level-,$(SIGNOFF_LEVELS))

# One level's sign-off and own checks, with its exit status kept for the
# summary, so that make goes on with the other levels. The level's own
# steps run one after the other (-j 1), since they build the same layout.
$(addprefix signoff-level-,$(SIGNOFF_LEVELS)): signoff-level-%:
	@echo "signoff: $* started at $$(date +%T)"
	@$(MAKE) --no-print-directory -j 1 SIGNOFF_JOBS=4 $(SIGNOFF_AT_$*); echo $$? > $(SIGNOFF_STATUS)/$*
	@echo "signoff: $* ended at $$(date +%T) with exit $$(cat $(SIGNOFF_STATUS)/$*)"

signoff: rev2-sources wombat4-sources wombat4-lp-sources
	$(MAKE) --no-print-directory gds views
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@echo "signoff: $(words $(SIGNOFF_LEVELS)) levels, $(SIGNOFF_SLOTS) side by side"
	$(MAKE) --no-print-directory -j $(SIGNOFF_SLOTS) $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
	@status=0; summary=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
	  summary="$$summary $$level exit $$code,"; \
	  test "$$code" = 0 || status=1; \
	done; \
	echo "signoff:$${summary%,}"; \
	exit $$status

# ---------------------------------------------------------------------------
# Continuous integration

CI := build/ci

# Model self-tests, the wide-line space check on drawn cases, and the
# committed cases equal to a fresh generation
ci-model:
	python3 -m pytest -q model tests/layout
	rm -rf $(CI)/cases
	python3 model/generate_cases.py --output $(CI)/cases
	diff -r tests/cases $(CI)/cases

# Unit testbenches, at the chip's TAPS
unit:
	python3 tests/unit/run_unit.py
	sh tests/unit/run_datapath.sh 2

# Every run of the top-level testbench
bench:
	python3 tests/run_bench.py

# Locked limits, design description, testbench, mutants and coverage on the RTL
ci-function:
	signoff run signoff/wombat.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF)/ci_function -j 8

# Equivalence of the stitched placement with the RTL
equiv: $(FLOW)/6_detail_place.odb
	$(call equiv_run,$(FLOW)/6_detail_place.odb)

# Groups of the test command, which run side by side. The two sign-off
# runs on the RTL keep up to eight cores busy each, so they share a group
# and run one after the other.
CI_GROUPS := rtl release derivatives
CI_rtl := ci-rev2 ci-function
CI_release := ci-model unit ci-flow equiv
CI_derivatives := ci-wombat4 ci-wombat4-compact ci-wombat4-lp
CI_LOGS := $(CI)/logs

.PHONY: $(addprefix ci-group-,$(CI_GROUPS))

# Run one group with its output in a log of its own, and print make's
# errors with the lines above them when it fails. A group goes on past a
# failed target with -k.
# ci writes Wombat-DSA-4's sources once, and -o keeps every group from
# writing them again, because wombat4-sources empties build/wombat4/src
# and must never run while a level reads it.
$(addprefix ci-group-,$(CI_GROUPS)): ci-group-%:
	@echo "ci: $* started: $(CI_$*)"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k -o wombat4-sources $(CI_$*) > $(CI_LOGS)/$*.log 2>&1; then \
	  echo "ci: $* passed in $$(($$(date +%s) - start)) s"; \
	else \
	  echo "ci: $* FAILED after $$(($$(date +%s) - start)) s, make's errors in $(CI_LOGS)/$*.log:"; \
	  grep -B 8 -F '***' $(CI_LOGS)/$*.log | sed 's/^/  $*: /'; \
	  exit 1; \
	fi

# The test command of the README, on release 1.0, revision 2, Wombat-DSA-4,
# the compact die and Wombat-DSA-4LP. Every group runs to its end, and make
# ci fails when any of them failed.
ci: wombat4-sources
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@pids=""; \
	for group in $(CI_GROUPS); do \
	  $(MAKE) --no-print-directory ci-group-$$group & pids="$$pids $$!"; \
	done; \
	failed=""; \
	set -- $(CI_GROUPS); \
	for pid in $$pids; do \
	  wait $$pid || failed="$$failed $$1"; \
	  shift; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL in$$failed (logs in $(CI_LOGS))"; exit 1; fi; \
	echo "ci: PASS in every group: $(CI_GROUPS)"

# The directed tests of the snapshot read after a refused word and the
# stream after a capture reset, on every level with its mends and with
# each taken out: each must pass with its mend and fail without it. The
# sources of the patched levels are written first; none may be read by a
# running level meanwhile.
.PHONY: directed-tests
directed-tests: rev2-sources wombat4-sources wombat4-lp-sources
	python3 tests/directed.py

# ---------------------------------------------------------------------------
# Own checks

# Each reads what the flow folder holds after gds and views, and ends with
# a PASS or FAIL line of its own
OWN_CHECKS := scan-shift reset-unknowns bank-latency bank-paths clock-tree supply-em wide-space

.PHONY: own-checks $(OWN_CHECKS)

OWN := build/own$(REVISION_SUFFIX)
BANK_PAGE := doc/bank_paths$(REVISION_SUFFIX).rst
OWN_OPTIONS := --flow $(FLOW) --revision $(REVISION) --own $(OWN)

# Shift through the four scan chains of the routed netlist, each as long
# as the netlist's own scan connections make it
scan-shift:
	CHAIN_LENGTHS=$(CHAIN_LENGTHS) python3 scripts/scan_shift.py $(OWN_OPTIONS)

# Four-state outputs after reset, on the RTL and the routed netlist
reset-unknowns:
	python3 scripts/reset_unknowns.py $(OWN_OPTIONS)

# Four-cycle read latency of every pool bank on the routed netlist
bank-latency:
	python3 scripts/bank_latency.py $(OWN_OPTIONS)

# Read wire and slack of each bank, written to the bank page
bank-paths:
	python3 scripts/bank_paths.py $(OWN_OPTIONS) --doc $(BANK_PAGE)

# Insertion delay, skew and SRAM clock balance at the slow corner
clock-tree:
	python3 scripts/clock_tree.py $(OWN_OPTIONS)

# DC current of the supply pads and the core grid at the workload, and
# for the derivative in its refinement window, as its [power] table says
SUPPLY_EM_OPTIONS ?= $(if $(filter 4 5 6,$(REVISION)),--power-config signoff/$(SIGNOFF_CONFIG).toml)
supply-em:
	python3 scripts/supply_em.py $(OWN_OPTIONS) $(SUPPLY_EM_OPTIONS)

# TopMetal2 space beside lines wider than 5 um (the kit's rule TM2.bR) on
# the final GDS, which the kit's deck does not judge between two wide lines
wide-space:
	python3 scripts/wide_space.py $(FLOW)/final/wombat.gds

# Every own check, each run even when another fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed"

# ---------------------------------------------------------------------------
# Hand-off

HANDOFF := build/handoff$(REVISION_SUFFIX)
COMMITTED_HANDOFF := handoff$(if $(filter 2,$(REVISION)),/rev2,$(if $(filter 4,$(REVISION)),/wombat4,$(if \
  $(filter 5,$(REVISION)),/wombat4_compact,$(if $(filter 6,$(REVISION)),/wombat4_lp))))
REPORTS := $(FLOW)/reports
PIN_TIMING := $(FLOW)/pin_timing
# Wombat-DSA-4LP's report gives the clock pins a board edge of 1 ns in
# place of the constraints' driving cell (doc/integration.rst); the other
# levels keep the report that their packages hold
PIN_TIMING_CLOCK_TRANSITION := $(if $(filter 6,$(REVISION)),1.0)

.PHONY: handoff handoff-build handoff-doc pad-map pin-timing

pad-map: $(REPORTS)/pad_map.csv
pin-timing: $(REPORTS)/pin_timing.rpt

# Files that the GDS and views stages write beside their targets
$(FLOW)/final/wombat.def: $(FLOW)/final/wombat.gds ;
$(addprefix $(FLOW)/views/,wombat.v wombat.spef wombat_slow.lib wombat_typ.lib wombat_fast.lib \
  wombat_func.sdc wombat_shift.sdc): $(FLOW)/views/wombat.lef ;

INPUTS_pad_map := scripts/pad_map.py scripts/own_check.py $(FLOW)/final/wombat.def
INPUTS_pin_timing := scripts/pin_timing.tcl $(SETTINGS) $(SDC) $(FLOW)/final/wombat.def $(FLOW)/views/wombat.spef
INPUTS_bank_table := scripts/bank_paths.py scripts/bank_paths.tcl scripts/own_check.py $(SETTINGS) $(SDC) \
  $(FLOW)/final/wombat.def $(FLOW)/views/wombat.spef

# Pads in bond order, with their cells, nets and bond pad centres
$(REPORTS)/pad_map.csv: $(STAMPS)/pad_map.sum
	python3 scripts/pad_map.py --def $(FLOW)/final/wombat.def --out $@

# Worst path through each group of pins, one session for each mode and corner
$(REPORTS)/pin_timing.rpt $(REPORTS)/pin_timing.csv &: $(STAMPS)/pin_timing.sum
	rm -rf $(PIN_TIMING)
	mkdir -p $(PIN_TIMING) $(REPORTS)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(LOGS)/pin_timing_$${mode}_$$corner.log; \
	    PIN_TIMING_MODE=$$mode PIN_TIMING_CORNER=$$corner PIN_TIMING_OUT=$(PIN_TIMING) \
	      PIN_TIMING_CLOCK_TRANSITION=$(PIN_TIMING_CLOCK_TRANSITION) \
	      PIN_TIMING_DEF=$(FLOW)/final/wombat.def PIN_TIMING_SPEF=$(FLOW)/views/wombat.spef \
	      $(CHECK_LAYOUT) -log $$log scripts/pin_timing.tcl > /dev/null 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^Pin timing' $$log; \
	  done; \
	done
	cat $(PIN_TIMING)/{func,shift}_{slow,fast}.rpt > $(REPORTS)/pin_timing.rpt
	{ head -n 1 $(PIN_TIMING)/func_slow.csv; tail -q -n +2 $(PIN_TIMING)/{func,shift}_{slow,fast}.csv; } \
	  > $(REPORTS)/pin_timing.csv

# The bank table is written by the bank path check. A failed run must not
# leave the last layout's table behind, so the old one goes first.
$(FLOW)/views/bank_paths.csv: $(STAMPS)/bank_table.sum
	rm -f $@
	$(MAKE) --no-print-directory bank-paths
	@test -f $@ || { echo "make bank-paths wrote no $@"; exit 1; }

# The package is collected on every call, because its files name the
# commit. The sign-off compares the committed handoff/ with this build, so
# it must run handoff-build, which leaves the checkout alone.
handoff-build: $(FLOW)/final/wombat.gds $(FLOW)/views/wombat.lef $(REPORTS)/pad_map.csv $(REPORTS)/pin_timing.rpt \
    $(FLOW)/views/bank_paths.csv
	python3 scripts/handoff.py package --flow $(FLOW) --revision $(REVISION) --out $(HANDOFF)

# Copy the package into the checkout, for the next commit
handoff: handoff-build
	mkdir -p $(COMMITTED_HANDOFF)
	cp $(HANDOFF)/* $(COMMITTED_HANDOFF)/

# Generated tables of the integration notes, from the package and the own
# checks' last results. DOC_SKIP names tables to leave as they are, such as
# spares while the layout has none.
DOC_SKIP ?=
handoff-doc: handoff-build
	python3 scripts/handoff.py doc --flow $(FLOW) --revision $(REVISION) --package $(HANDOFF) --own $(OWN) --skip $(DOC_SKIP)

clean-flow:
	rm -rf $(FLOW)

FORCE:

# ---------------------------------------------------------------------------
# Revision 2

.PHONY: rev2-sources rev2-bench ci-rev2 rev2-mutants rev2-netlist-snap rev2-netlist-sdf rev2-timing eco

# The revision 2 layout on release 1.0, with its views and resynthesized
# RTL, and its timing and limits at each corner
eco: rev2-sources
	$(MAKE) --no-print-directory FLOW=build/eco gds views synth picture build/eco/change.png
	$(MAKE) --no-print-directory rev2-timing

# Release 1.0 sources with the patches of eco/ applied, in build/rev2/src
rev2-sources:
	python3 eco/sources.py

# Every run of the top-level testbench on revision 2
rev2-bench: rev2-sources
	python3 eco/sources.py bench

# The short runs of revision 2, then its sign-off of the function
REV2_CONFIG ?= signoff/wombat_rev2.toml
REV2_SIGNOFF ?= $(SIGNOFF)/ci_rev2
ci-rev2: rev2-sources
	python3 eco/sources.py bench --only workload registers resets spi test_mode snap
	signoff run $(REV2_CONFIG) --only design,bench,mutants,coverage --out $(REV2_SIGNOFF) -j 8

# Hand-made mutants of the new flag, each of which the snap test must catch
rev2-mutants:
	python3 eco/mutants/run.py

# Clock to irq, the slack into every register that the change feeds, and
# the load, slew and fanout of every net that it wired, at each corner
ECO_TIMED := $(shell cut -d' ' -f1 build/eco/register_map.txt 2>/dev/null) u_core.u_regs.irq$$_DFF_PN0_ \
  u_core.u_regs.spi_read_data\[4\]$$_DFFE_PP_ u_core.u_regs.spi_read_data\[8\]$$_DFFE_PP_ \
  u_core.u_regs.spi_read_data\[9\]$$_DFFE_PP_
rev2-timing:
	@for file in register_map.txt changed_nets.txt; do \
	  test -f build/eco/$$file || { echo "rev2-timing: no build/eco/$$file, run make eco"; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  for mode in func shift; do \
	    log=build/eco/logs/timing_$${corner}_$$mode.log; \
	    ECO_TIMING_CORNER=$$corner ECO_TIMING_MODE=$$mode ECO_TIMING_DEF=build/eco/final/wombat.def \
	    ECO_TIMING_SPEF=build/eco/views/wombat.spef ECO_TIMING_NETS=build/eco/changed_nets.txt \
	    ECO_TIMING_OUT=build/eco/reports/timing_$${corner}_$$mode.rpt ECO_TIMING_REGISTERS='$(ECO_TIMED)' \
	      $(CHECK_LAYOUT) -log $$log eco/timing.tcl > /dev/null 2>&1 || \
	      { grep '^Eco timing' $$log | grep -v ' judged ' || tail -20 $$log; exit 1; }; \
	    grep '^Eco timing' $$log | grep -v ' judged '; \
	  done; \
	  python3 eco/judged.py build/eco/changed_nets.txt build/eco/logs/timing_$${corner}_*.log || exit 1; \
	done

# The snap test on the routed netlist of the ECO
rev2-netlist-snap: rev2-sources
	python3 eco/netlist_snap.py --netlist build/eco/views/wombat.v

# The same with the delays of the ECO layout at the slow and fast corners
SDF_LAYOUT ?= build/eco
SDF_CORNERS ?= slow fast
rev2-netlist-sdf: rev2-sources
	python3 eco/netlist_sdf.py --corners $(SDF_CORNERS) --netlist $(SDF_LAYOUT)/views/wombat.v \
	  --def $(SDF_LAYOUT)/11_fill.def --spef $(SDF_LAYOUT)/views/wombat.spef --out build/rev2/sdf

# ---------------------------------------------------------------------------
# Derivative Wombat-DSA-4

include wombat4/wombat4.mk

# ---------------------------------------------------------------------------
# Compact die Wombat-DSA-4C

# Found beside the real Makefile, so that Wombat-DSA-4's run folder, which
# links no wombat4_compact, reads it too
include $(dir $(realpath $(firstword $(MAKEFILE_LIST))))wombat4_compact/compact.mk

# ---------------------------------------------------------------------------
# Wombat-DSA-4LP

# Found beside the real Makefile, as compact.mk is, since the other
# levels' run folders link no wombat4_lp
include $(dir $(realpath $(firstword $(MAKEFILE_LIST))))wombat4_lp/lp.mk
