SHELL := /bin/bash
FLOW ?= build/flow/brx
PDK_ROOT ?= /opt/pdk
export FLOW PDK_ROOT

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(wildcard rtl/*.sv)
endif
export RTL

MODES := wideband narrowband shift
OPENROAD := openroad -no_init -exit -threads 4
SIGNOFF_OUT := build/signoff

KIT := $(PDK_ROOT)/sky130A/libs.ref
CELLS := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(FLOW)/kit/sky130_fd_sc_hd.lef
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(FLOW)/kit/$(sram).lib $(FLOW)/kit/$(sram).lef)
SDC := $(wildcard constraints/*.sdc)
# every stage sources the settings, and they source the placement padding
SETTINGS := flow/settings.tcl flow/padding.tcl

.PHONY: synth floorplan place cts route views ci-flow timing clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/place.odb timing
cts: $(FLOW)/cts.odb $(foreach mode,$(MODES),$(FLOW)/reports/cts_$(mode).rpt)

# A stage runs again only when the content of one of its inputs changes: its .inputs file
# holds their hashes and keeps its date while they stay the same.
define hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run-time copies of the sram views and the cell LEF
# The Liberty pin limit of 0.04 ns is dropped, because no sky130hd driver meets it and the
# tables are flat. The SDC's limit holds those pins instead. In the LEFs, the SRAM input pins
# get the gate area that the kit's LEF leaves out, and the diode cell loses the gate area that
# the kit's LEF gives it, so that antenna repair counts the gates that the layout has.
$(FLOW)/kit/%.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(FLOW)/kit/sky130_fd_sc_hd.lef: $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef flow/antenna_lef.py
	@mkdir -p $(@D)
	python3 flow/antenna_lef.py $< $@

$(FLOW)/kit/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef flow/antenna_lef.py
	@mkdir -p $(@D)
	python3 flow/antenna_lef.py $< $@

# synthesis
$(FLOW)/synth.inputs: flow/synth.tcl $(RTL) $(SRAM_VIEWS) $(CELLS) FORCE
	$(hash)

$(FLOW)/synth.v: $(FLOW)/synth.inputs
	@mkdir -p $(FLOW)/logs
	yosys -q -l $(FLOW)/logs/synth.log -c flow/synth.tcl

# floorplan, sram rows, pins and scan flops
$(FLOW)/floorplan.inputs: $(SETTINGS) flow/floorplan.tcl flow/scan_replace.tcl $(SDC) \
		$(FLOW)/synth.v $(SRAM_VIEWS) $(CELLS) FORCE
	$(hash)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs
	$(OPENROAD) -log $(FLOW)/logs/floorplan.log flow/floorplan.tcl

# taps and port 1 ties
$(FLOW)/tapcell.inputs: $(SETTINGS) flow/tapcell.tcl $(FLOW)/floorplan.odb FORCE
	$(hash)

$(FLOW)/tapcell.odb: $(FLOW)/tapcell.inputs
	$(OPENROAD) -log $(FLOW)/logs/tapcell.log flow/tapcell.tcl

# power grid
$(FLOW)/power_grid.inputs: $(SETTINGS) flow/power_grid.tcl $(FLOW)/tapcell.odb FORCE
	$(hash)

$(FLOW)/power_grid.odb: $(FLOW)/power_grid.inputs
	$(OPENROAD) -log $(FLOW)/logs/power_grid.log flow/power_grid.tcl

# global placement
$(FLOW)/global_place.inputs: $(SETTINGS) flow/global_place.tcl $(SDC) $(FLOW)/power_grid.odb FORCE
	$(hash)

$(FLOW)/global_place.odb: $(FLOW)/global_place.inputs
	$(OPENROAD) -log $(FLOW)/logs/global_place.log flow/global_place.tcl

# port buffers, repair and detailed placement
$(FLOW)/place.inputs: $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/clock_root.tcl flow/sram_buffers.tcl \
		$(SDC) $(FLOW)/global_place.odb FORCE
	$(hash)

$(FLOW)/place.odb: $(FLOW)/place.inputs
	$(OPENROAD) -log $(FLOW)/logs/place.log flow/place.tcl

# clock trunk and tree, timing repair with propagated clocks
$(FLOW)/cts.inputs: $(SETTINGS) flow/cts.tcl flow/clock_balance.tcl $(SDC) $(FLOW)/place.odb FORCE
	$(hash)

$(FLOW)/cts_tree.odb: $(FLOW)/cts.inputs
	$(OPENROAD) -log $(FLOW)/logs/cts.log flow/cts.tcl

# hold repair of the test-mode capture paths, in the shift mode's view
$(FLOW)/capture_hold.inputs: $(SETTINGS) flow/capture_hold.tcl $(SDC) $(FLOW)/cts_tree.odb FORCE
	$(hash)

$(FLOW)/cts.odb: $(FLOW)/capture_hold.inputs
	$(OPENROAD) -log $(FLOW)/logs/capture_hold.log flow/capture_hold.tcl

# global routing, antenna repair and timing repair on its wires
$(FLOW)/global_route.inputs: $(SETTINGS) flow/global_route.tcl flow/clock_balance.tcl $(SDC) $(FLOW)/cts.odb FORCE
	$(hash)

$(FLOW)/global_route.odb: $(FLOW)/global_route.inputs
	$(OPENROAD) -log $(FLOW)/logs/global_route.log flow/global_route.tcl

# detailed routing, eight threads
$(FLOW)/detail_route.inputs: $(SETTINGS) flow/detail_route.tcl $(FLOW)/global_route.odb FORCE
	$(hash)

$(FLOW)/detail_route.odb: $(FLOW)/detail_route.inputs
	$(OPENROAD) -log $(FLOW)/logs/detail_route.log flow/detail_route.tcl

# antenna repair on the routed wires
$(FLOW)/route.inputs: $(SETTINGS) flow/route_antennas.tcl flow/reroute_nets.tcl $(FLOW)/detail_route.odb FORCE
	$(hash)

# A run that stops on a pin without access point records it, and the next run passes it.
define route_runs
	rm -f $(FLOW)/reports/$(1)_access.txt
	for run in 1 2 3 4; do \
	    $(OPENROAD) -log $(FLOW)/logs/$(1)_$$run.log flow/$(1).tcl && exit 0; \
	    [ $$(cat $(FLOW)/reports/$(1)_access.txt 2>/dev/null | wc -l) = $$run ] || exit 1; \
	done; exit 1
endef

$(FLOW)/route.odb: $(FLOW)/route.inputs
	$(call route_runs,route_antennas)

# filler cells
$(FLOW)/fill.inputs: $(SETTINGS) flow/finish.tcl flow/rename_nets.tcl $(FLOW)/route.odb FORCE
	$(hash)

$(FLOW)/fill.odb: $(FLOW)/fill.inputs
	$(OPENROAD) -log $(FLOW)/logs/finish.log flow/finish.tcl

$(FLOW)/fill_%.spef: $(FLOW)/fill.odb flow/extract.tcl
	STAGE=fill CORNER=$* $(OPENROAD) -log $(FLOW)/logs/extract_fill_$*.log flow/extract.tcl

# repair on the extracted wires and routing of the changed nets; the final database, DEF
# and netlist
$(FLOW)/final.inputs: $(SETTINGS) flow/eco.tcl flow/clock_eco.tcl flow/rename_nets.tcl flow/reroute_nets.tcl $(SDC) $(FLOW)/fill.odb $(FLOW)/fill_ss.spef \
		$(FLOW)/fill_ff.spef FORCE
	$(hash)

$(FLOW)/final.odb: $(FLOW)/final.inputs
	$(call route_runs,eco)

$(FLOW)/final.gds: $(FLOW)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py > $(FLOW)/logs/gds.log 2>&1 || { tail $(FLOW)/logs/gds.log; exit 1; }

# parasitics and delays at each corner
CORNERS := ss tt ff
$(FLOW)/final_%.sdf: $(FLOW)/final.odb flow/extract.tcl $(SDC)
	STAGE=final CORNER=$* $(OPENROAD) -log $(FLOW)/logs/extract_$*.log flow/extract.tcl

route: $(FLOW)/final.gds $(foreach corner,$(CORNERS),$(FLOW)/final_$(corner).sdf)

# hand-off views: GDS and SPEF above, netlists and abstract, and for each mode and corner a
# timing model with the constraints as read
# Each model has a session of its own, so that it holds the delays of one corner only.
$(FLOW)/views/brx.lef $(FLOW)/views/brx.v $(FLOW)/views/brx_power.v &: $(FLOW)/final.odb flow/views.tcl
	$(OPENROAD) -log $(FLOW)/logs/views.log flow/views.tcl

$(FLOW)/views/brx_%.lib $(FLOW)/views/brx_%.sdc: $(FLOW)/final.odb $(foreach corner,$(CORNERS),$(FLOW)/final_$(corner).sdf) \
		flow/views.tcl $(SDC)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    $(OPENROAD) -log $(FLOW)/logs/views_$*.log flow/views.tcl

.PHONY: views-brx
views-brx: route $(FLOW)/views/brx.lef $(foreach view,wideband_ss wideband_tt wideband_ff narrowband_ss narrowband_tt \
		narrowband_ff shift_ss shift_ff,$(FLOW)/views/brx_$(view).lib $(FLOW)/views/brx_$(view).sdc)

views: views-brx

# sign-off of the routed design and the own checks on it; outside CI
# The own checks run whatever the sign-off's verdict, and the target fails if either fails.
# Each part records its exit status, so that under make -j both run to their end.
.PHONY: signoff signoff-brx checks-brx
signoff: signoff-brx checks-brx
	@status=0; \
	for part in $^; do \
	    echo "$$part: exit $$(cat $(SIGNOFF_OUT)/$$part.status)"; \
	    [ "$$(cat $(SIGNOFF_OUT)/$$part.status)" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-brx: views-brx
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/brx.toml -j 6 --out $(SIGNOFF_OUT)/brx; echo $$? > $(SIGNOFF_OUT)/$@.status

checks-brx: views-brx
	mkdir -p $(SIGNOFF_OUT)
	FLOW=$(FLOW) scripts/final_checks.sh; echo $$? > $(SIGNOFF_OUT)/$@.status

# timing of the placed design in every mode
timing: $(foreach mode,$(MODES),$(FLOW)/reports/place_$(mode).rpt)

$(FLOW)/reports/place_%.rpt: $(FLOW)/place.odb flow/report_timing.tcl $(SDC)
	MODE=$* STAGE=place $(OPENROAD) -log $(FLOW)/logs/timing_$*.log flow/report_timing.tcl

$(FLOW)/reports/cts_%.rpt: $(FLOW)/cts.odb flow/report_timing.tcl $(SDC)
	MODE=$* STAGE=cts $(OPENROAD) -log $(FLOW)/logs/timing_cts_$*.log flow/report_timing.tcl

$(FLOW)/reports/final_%.rpt: $(FLOW)/final.odb $(FLOW)/final_ss.sdf $(FLOW)/final_ff.sdf flow/report_timing.tcl $(SDC)
	MODE=$* STAGE=final $(OPENROAD) -log $(FLOW)/logs/timing_final_$*.log flow/report_timing.tcl

# checks for every landing
# An endpoint or a register clock fails only when no mode times it.
ci-flow: $(FLOW)/global_place.odb
	for mode in $(MODES); do \
	    MODE=$$mode $(OPENROAD) -log $(FLOW)/logs/constraints_$$mode.log flow/check_constraints.tcl || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(FLOW)/reports/unconstrained_$(mode).txt) | sort | uniq -c | \
	    awk 'NF == 2 && $$1 == $(words $(MODES)) { print "untimed in every mode:", $$2; found = 1 } END { exit found }'
	ODB=$(FLOW)/global_place.odb $(OPENROAD) -log $(FLOW)/logs/check_floorplan.log scripts/check_floorplan.tcl
	for mode in wideband narrowband; do \
	    MODE=$$mode ODB=$(FLOW)/global_place.odb $(OPENROAD) -log $(FLOW)/logs/gate_check_$$mode.log \
	        scripts/gate_check.tcl || exit 1; \
	done

clean-flow:
	rm -rf $(FLOW)

# test command of every landing
.PHONY: ci ci-function ci-checks ci-early picture

ci: ci-function ci-checks ci-flow ci-early

# The mutant runner has once failed to start a bench script that it had just written
# (prlimit: Text file busy). Only that start failure is run again; any other failure stands.
ci-function:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/brx.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-function \
	    | tee $(SIGNOFF_OUT)/ci-function.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && grep -q 'Text file busy' $(SIGNOFF_OUT)/ci-function.log; then \
	    signoff run signoff/brx.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-function; \
	else exit $$status; fi

ci-checks:
	python3 model/checks.py
	python3 scripts/antenna_gds_test.py
	scripts/reset_x_check.sh
	scripts/mode_switch_check.sh
	scripts/doppler_latency_check.sh
	scripts/loop_latency_check.sh

ci-early: ci-flow
	signoff run signoff/brx.toml --early $(FLOW)/global_place.odb --out $(SIGNOFF_OUT)/ci-early

# layout picture, from the GDS
picture: $(FLOW)/final.gds scripts/route_picture.py
	GDS=$(FLOW)/final.gds PICTURE=doc/layout.png klayout -zz -r scripts/route_picture.py
