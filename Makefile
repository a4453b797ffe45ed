FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

BUILD := build/flow
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_FILES := $(call design_files,designs/fit_tile.json)
TOP_FILES := $(call design_files,design.json)

.PHONY: check-power-sources check-power-sources-fails mutants check-vt check-vt-fails check-loop check-loop-fails check-scan-shift check-scan-shift-fails check-reset-x check-reset-x-fails check-flat check-flat-fails check-power check-power-fails check-floorplan-fails-top
.PHONY: all bench check-flow-fails check-equiv-fails check-floorplan-top tile tile-placed tile-timing tile-equiv tile-views \
	tile-route top-synth top-floorplan top-placed top-timing top-route top-views handoff own-checks signoff ci early \
	check-floorplan check-floorplan-fails FORCE
.DELETE_ON_ERROR:

all: tile-timing

# stages restart by content: each keeps the checksums of its inputs in inputs.sum,
# which is rewritten only when one of them changes.
define sums
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_SCRIPTS = tools/tools.mk flow/open.tcl flow/checks.tcl flow/hold_buffers.tcl flow/$(1)/settings.tcl $(wildcard constraints/$(1)/*.sdc) /opt/signoff/sdc.tcl
SETTINGS_TEXT := $(TOOL_VERSIONS) $(DONT_USE) $(LAYOUT_THREADS)

# synthesis
$(BUILD)/fit_tile/synth/inputs.sum: FORCE
	$(call sums,$(TILE_FILES) tools/tools.mk tools/synth.tcl $(wildcard constraints/fit_tile/*.sdc) /opt/signoff/sdc.tcl,$(SETTINGS_TEXT) $(SYNTH_THREADS))

$(BUILD)/fit_tile/synth/done: $(BUILD)/fit_tile/synth/inputs.sum
	mkdir -p $(@D)
	$(call synthesize,fit_tile,$(TILE_FILES),constraints/fit_tile/func.sdc,$(@D),,)
	grep -h '^cells\|^registers\|^area\|^worst' $(@D)/results.txt
	touch $@

$(BUILD)/fit_tile/ref/inputs.sum: FORCE
	$(call sums,$(TILE_FILES) tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/fit_tile/ref/done: $(BUILD)/fit_tile/ref/inputs.sum
	mkdir -p $(@D)
	$(call reference,fit_tile,$(TILE_FILES),$(@D),)
	touch $@

# $(call stage,LEVEL,STAGE,INPUT,DONE_BEFORE,SCRIPTS,SETTINGS): one layout stage fed by the file INPUT
define stage
$(BUILD)/$(1)/$(2)/inputs.sum: $(4) FORCE
	$$(call sums,$(3) flow/$(2).tcl $(5) $$(call COMMON_SCRIPTS,$(1)),$$(SETTINGS_TEXT) $(6))

$(BUILD)/$(1)/$(2)/done: $(BUILD)/$(1)/$(2)/inputs.sum
	mkdir -p $$(@D)
	$$(call layout,$(1),$(2),$(3),$$(@D),$(6))
	touch $$@
endef

T := $(BUILD)/fit_tile
$(eval $(call stage,fit_tile,floorplan,$(T)/synth/synth.v,$(T)/synth/done,flow/pins.tcl flow/taps.tcl flow/fit_tile/floorplan.tcl flow/fit_tile/grid.tcl))
$(eval $(call stage,fit_tile,scan_swap,$(T)/floorplan/floorplan.odb,$(T)/floorplan/done,))
$(eval $(call stage,fit_tile,global_place,$(T)/scan_swap/scan_swap.odb,$(T)/scan_swap/done,))
$(eval $(call stage,fit_tile,scan_stitch,$(T)/global_place/global_place.odb,$(T)/global_place/done,))
$(eval $(call stage,fit_tile,resize,$(T)/scan_stitch/scan_stitch.odb,$(T)/scan_stitch/done,))
$(eval $(call stage,fit_tile,report_timing,$(T)/resize/resize.odb,$(T)/resize/done,))

# clock tree and repair at the slow and the fast corner, then routing
CORNER_PAIR := FLOW_CORNERS="SS FF"
ROUTED := $(CORNER_PAIR) FLOW_TREE_BUILT=1
$(eval $(call stage,fit_tile,cts,$(T)/resize/resize.odb,$(T)/resize/done,,$(CORNER_PAIR)))
$(eval $(call stage,fit_tile,global_route,$(T)/cts/cts.odb,$(T)/cts/done,,$(ROUTED)))

$(eval $(call stage,fit_tile,detailed_route,$(T)/global_route/global_route.odb,$(T)/global_route/done,,$(ROUTED)))
$(eval $(call stage,fit_tile,final,$(T)/detailed_route/detailed_route.odb,$(T)/detailed_route/done,,$(ROUTED)))

# the routed DEF streamed with the cells' layouts and the blocks' GDS, each cell kept as an
# instance; the platform's .lyt names its LEFs from the DEF's folder, so the copy lies beside it
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	@echo "stream of $(1)"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(2)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(3) --reference-dir $(2) > $(2)/stream.log
	@cd $(2) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=final.def \
	    -rd in_files="$(CELL_GDS) $(abspath $(4))" -rd seal_file= -rd out_file=final.gds \
	    -rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> stream.log 2>&1 \
	    || { tail -20 stream.log; exit 1; }
	@klayout -zz -rd gds=$(2)/final.gds -r flow/draw_pins.py >> $(2)/stream.log 2>&1 || { tail -5 $(2)/stream.log; exit 1; }
	@tail -1 $(2)/stream.log
endef

# pictures of a DEF: the layout and the wire density that its placement implies
define picture
	@echo "pictures of $(2)"
	@env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(3)" PICTURE_DEF=$(2) PICTURE_OUT=$(1) \
	    openroad -no_init -exit flow/picture.tcl > $(1)/picture.log 2>&1 || { tail -20 $(1)/picture.log; exit 1; }
endef

$(T)/final/final.gds: $(T)/final/done flow/draw_pins.py
	$(call stream,fit_tile,$(T)/final,,)
	$(call picture,$(T)/final,$(T)/final/final.def,)

$(T)/global_route/congestion.png: $(T)/global_route/done flow/picture.tcl
	$(call picture,$(T)/global_route,$(T)/global_route/global_route.def,)

tile-route: $(T)/global_route/congestion.png $(T)/final/final.gds

tile-placed: $(T)/scan_stitch/done
tile-timing: $(T)/report_timing/done
tile: tile-timing

# Equivalence with the RTL: the synthesized netlist against the RTL, guided by the
# stages of synthesis, and each placed netlist against the synthesized one, register
# by register.
$(T)/equiv_synth/done: $(T)/synth/done $(T)/ref/done
	$(call equivalence,fit_tile,$(T)/ref,$(T)/synth/synth.v,$(@D),,core_clk,$(T)/synth,on,core_rst_n: 0)
	touch $@

$(T)/equiv_stitched/done: $(T)/scan_stitch/done $(T)/equiv_synth/done
	$(call equivalence_gates,fit_tile,$(T)/synth/synth.v,$(T)/scan_stitch/scan_stitch.v,$(@D),,core_clk)
	touch $@

$(T)/equiv_placed/done: $(T)/resize/done $(T)/equiv_synth/done
	$(call equivalence_gates,fit_tile,$(T)/synth/synth.v,$(T)/resize/resize.v,$(@D),,core_clk)
	touch $@

tile-equiv: $(T)/equiv_synth/done $(T)/equiv_stitched/done $(T)/equiv_placed/done

# the equivalence check must find one gate turned from AND into OR
check-equiv-fails: $(T)/scan_stitch/done $(T)/equiv_synth/done
	mkdir -p $(T)/equiv_fault
	sed '0,/AND2x2_ASAP7_75t_/s//OR2x2_ASAP7_75t_/' $(T)/scan_stitch/scan_stitch.v > $(T)/equiv_fault/damaged.v
	$(call equivalence_gates,fit_tile,$(T)/synth/synth.v,$(T)/equiv_fault/damaged.v,$(T)/equiv_fault/run,,core_clk,1)

# timing views and abstract of the routed tile, each corner in a session of its own
$(T)/views/inputs.sum: $(T)/final/done FORCE
	$(call sums,$(T)/final/final.odb $(T)/final/final.spef flow/views.tcl $(call COMMON_SCRIPTS,fit_tile),$(SETTINGS_TEXT))

VIEW := FLOW_NO_DRIVERS=1 FLOW_TREE_BUILT=1
# then the constraints of each mode as they stand behind the tree, at the slow corner
MODE := FLOW_TREE_BUILT=1 FLOW_CORNERS=SS
$(T)/views/done: $(T)/views/inputs.sum
	mkdir -p $(@D)
	$(call layout,fit_tile,views,$(T)/final/final.odb,$(@D),$(VIEW) FLOW_CORNERS=SS,_SS)
	$(call layout,fit_tile,views,$(T)/final/final.odb,$(@D),$(VIEW) FLOW_CORNERS=TT,_TT)
	$(call layout,fit_tile,views,$(T)/final/final.odb,$(@D),$(VIEW) FLOW_CORNERS=FF,_FF)
	$(call layout,fit_tile,views,$(T)/final/final.odb,$(@D),$(MODE) FLOW_VIEW_MODE=func,_func)
	$(call layout,fit_tile,views,$(T)/final/final.odb,$(@D),$(MODE) FLOW_VIEW_MODE=shift,_shift)
	touch $@

tile-views: $(T)/views/done

# the top, with the tile as a hardened block
S := $(BUILD)/spb
TILE_VIEWS := $(T)/views/fit_tile_SS.lib $(T)/views/fit_tile_TT.lib $(T)/views/fit_tile_FF.lib $(T)/views/fit_tile.lef

$(S)/synth/inputs.sum: $(T)/views/done FORCE
	$(call sums,$(TOP_FILES) $(T)/views/fit_tile_SS.lib tools/tools.mk tools/synth.tcl $(wildcard constraints/spb/*.sdc) /opt/signoff/sdc.tcl,$(SETTINGS_TEXT) $(SYNTH_THREADS))

$(S)/synth/done: $(S)/synth/inputs.sum
	mkdir -p $(@D)
	$(call synthesize,spb_top,$(TOP_FILES),constraints/spb/func.sdc,$(@D),$(SRAM_LIB) $(T)/views/fit_tile_SS.lib,fit_tile)
	grep -h '^cells\|^registers\|^area\|^worst' $(@D)/results.txt
	touch $@

top-synth: $(S)/synth/done

TOP_LAYOUT := FLOW_TILE_VIEWS=$(T)/views
$(eval $(call stage,spb,floorplan,$(S)/synth/synth.v,$(S)/synth/done $(T)/views/done,$(TILE_VIEWS) flow/spb/floorplan.tcl flow/spb/pdn.tcl flow/spb/pins.tcl,$(TOP_LAYOUT)))

$(eval $(call stage,spb,scan_swap,$(S)/floorplan/floorplan.odb,$(S)/floorplan/done $(T)/views/done,$(TILE_VIEWS),$(TOP_LAYOUT)))
$(eval $(call stage,spb,global_place,$(S)/scan_swap/scan_swap.odb,$(S)/scan_swap/done $(T)/views/done,$(TILE_VIEWS) flow/spb/regions.tcl,$(TOP_LAYOUT)))
$(eval $(call stage,spb,scan_stitch,$(S)/global_place/global_place.odb,$(S)/global_place/done $(T)/views/done,$(TILE_VIEWS),$(TOP_LAYOUT)))
$(eval $(call stage,spb,resize,$(S)/scan_stitch/scan_stitch.odb,$(S)/scan_stitch/done $(T)/views/done,$(TILE_VIEWS) flow/spb/port_buffers.tcl,$(TOP_LAYOUT)))
$(eval $(call stage,spb,report_timing,$(S)/resize/resize.odb,$(S)/resize/done $(T)/views/done,$(TILE_VIEWS),$(TOP_LAYOUT)))

TOP_ROUTED := $(TOP_LAYOUT) $(ROUTED)
$(eval $(call stage,spb,cts,$(S)/resize/resize.odb,$(S)/resize/done $(T)/views/done,$(TILE_VIEWS),$(TOP_LAYOUT) $(CORNER_PAIR)))
$(eval $(call stage,spb,global_route,$(S)/cts/cts.odb,$(S)/cts/done $(T)/views/done,$(TILE_VIEWS),$(TOP_ROUTED)))
$(eval $(call stage,spb,detailed_route,$(S)/global_route/global_route.odb,$(S)/global_route/done $(T)/views/done,$(TILE_VIEWS),$(TOP_ROUTED)))
# the last misses are repaired on the routed and extracted top, and the changed nets routed again
$(eval $(call stage,spb,eco,$(S)/detailed_route/detailed_route.odb,$(S)/detailed_route/done $(T)/views/done,$(TILE_VIEWS),$(TOP_ROUTED)))
$(eval $(call stage,spb,final,$(S)/eco/eco.odb,$(S)/eco/done $(T)/views/done,$(TILE_VIEWS),$(TOP_ROUTED)))

TOP_LEFS := $(SRAM_LEF) $(T)/views/fit_tile.lef
$(S)/final/final.gds: $(S)/final/done $(T)/final/final.gds flow/draw_pins.py
	$(call stream,spb_top,$(S)/final,$(TOP_LEFS),$(T)/final/final.gds)
	$(call picture,$(S)/final,$(S)/final/final.def,$(TOP_LEFS))

$(S)/global_route/congestion.png: $(S)/global_route/done flow/picture.tcl
	$(call picture,$(S)/global_route,$(S)/global_route/global_route.def,$(TOP_LEFS))

top-route: $(S)/global_route/congestion.png $(S)/final/final.gds

$(S)/views/inputs.sum: $(S)/final/done FORCE
	$(call sums,$(S)/final/final.odb $(S)/final/final.spef flow/views.tcl $(TILE_VIEWS) $(call COMMON_SCRIPTS,spb),$(SETTINGS_TEXT))

$(S)/views/done: $(S)/views/inputs.sum
	mkdir -p $(@D)
	$(call layout,spb,views,$(S)/final/final.odb,$(@D),$(TOP_LAYOUT) $(VIEW) FLOW_CORNERS=SS,_SS)
	$(call layout,spb,views,$(S)/final/final.odb,$(@D),$(TOP_LAYOUT) $(VIEW) FLOW_CORNERS=TT,_TT)
	$(call layout,spb,views,$(S)/final/final.odb,$(@D),$(TOP_LAYOUT) $(VIEW) FLOW_CORNERS=FF,_FF)
	$(call layout,spb,views,$(S)/final/final.odb,$(@D),$(TOP_LAYOUT) $(MODE) FLOW_VIEW_MODE=func,_func)
	$(call layout,spb,views,$(S)/final/final.odb,$(@D),$(TOP_LAYOUT) $(MODE) FLOW_VIEW_MODE=shift,_shift)
	touch $@

top-views: $(S)/views/done

# what leaves the team for each level: layout, abstract, timing views at three corners, netlist,
# parasitics and the constraints of each mode behind the tree, with a manifest and checksums
HANDOFF := build/handoff

# $(call handoff_level,LEVEL,CELL,OUTPUT): the level's files under its cell's name, its lines of the
# manifest, and the check of its views, which compares the clock-to-output at OUTPUT across corners
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final/final.gds $(HANDOFF)/$(1)/$(2).gds
	cp $(BUILD)/$(1)/final/final.v $(HANDOFF)/$(1)/$(2).v
	cp $(BUILD)/$(1)/final/final.spef $(HANDOFF)/$(1)/$(2).spef
	cp $(BUILD)/$(1)/views/$(2).lef $(BUILD)/$(1)/views/$(2)_SS.lib $(BUILD)/$(1)/views/$(2)_TT.lib \
	    $(BUILD)/$(1)/views/$(2)_FF.lib $(BUILD)/$(1)/views/$(2)_func.sdc $(BUILD)/$(1)/views/$(2)_shift.sdc $(HANDOFF)/$(1)/
	printf '%s\n' \
	    "$(1)/$(2).gds | - | make $(BUILD)/$(1)/final/final.gds: final.def streamed by def2stream.py with the cells' GDS$(if $(filter spb,$(1)), and the tile's; the SRAMs stay empty cells)" \
	    "$(1)/$(2).v | - | flow/final.tcl: write_verilog, taps and fill left out" \
	    "$(1)/$(2).spef | one RC set (the platform's rcx_patterns.rules) for SS, TT and FF | flow/final.tcl: extract_parasitics, write_spef" \
	    "$(1)/$(2).lef | - | flow/views.tcl, SS session: write_abstract_lef -bloat_occupied_layers" \
	    "$(1)/$(2)_SS.lib | SS, 0.63 V, 100 C | flow/views.tcl, SS libraries alone: write_timing_model from constraints/$(1)/func.sdc with scan_en free, no input drivers, propagated clocks and the SPEF" \
	    "$(1)/$(2)_TT.lib | TT, 0.70 V, 25 C | flow/views.tcl, TT libraries alone: as the SS view" \
	    "$(1)/$(2)_FF.lib | FF, 0.77 V, 0 C | flow/views.tcl, FF libraries alone: as the SS view" \
	    "$(1)/$(2)_func.sdc | func, reference pins chosen at SS | flow/views.tcl, SS session: write_sdc of constraints/$(1)/func.sdc, scan_en at 0, input drivers, propagated clocks" \
	    "$(1)/$(2)_shift.sdc | shift, reference pins chosen at SS | flow/views.tcl, SS session: write_sdc of constraints/$(1)/shift.sdc, scan_en at 1, input drivers, propagated clocks" \
	    "$(1) database | - | $$(sha256sum $(BUILD)/$(1)/final/final.odb)" >> $(HANDOFF)/MANIFEST
	python3 scripts/handover.py views --dir $(HANDOFF)/$(1) --cell $(2) --pin $(3) > $(HANDOFF)/$(1).check; \
	    status=$$?; cat $(HANDOFF)/$(1).check; cat $(HANDOFF)/$(1).check >> $(HANDOFF)/checks.txt; \
	    rm $(HANDOFF)/$(1).check; test $$status -eq 0
endef

handoff: $(T)/final/final.gds $(T)/views/done $(S)/final/final.gds $(S)/views/done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	printf '%s\n' "file | corner or mode | made by" > $(HANDOFF)/MANIFEST
	$(call handoff_level,fit_tile,fit_tile,seg_valid)
	$(call handoff_level,spb,spb_top,sp_valid)
	cd $(HANDOFF) && sha256sum MANIFEST checks.txt */* > SHA256SUMS
	ls -l $(HANDOFF)/*

# the hand-over figures, gathered from the outputs of check-loop, check-flat and check-power
handover-table:
	python3 scripts/handover.py table --loop $(M)/loop --flat $(M)/flat --power $(M)/power/result.txt --out doc/handover.rst

# the views check must find a fast view that is the slow one, and the figures' gatherer each
# missing figure
.PHONY: check-handoff-fails handover-table check-mutant-proof-spb check-mutant-proofs check-mutant-proofs-fails
check-handoff-fails: handoff
	python3 scripts/handover.py self-test --views $(HANDOFF)/fit_tile --cell fit_tile --pin seg_valid

# the project's own checks of the built layouts
OWN_CHECKS := check-floorplan check-floorplan-top check-floorplan-fails check-flow-fails tile-equiv check-equiv-fails \
	check-vt check-loop check-scan-shift check-reset-x check-flat check-power check-power-sources check-power-sources-fails \
	check-hold-split check-copy-guard-fails check-mutant-proof-spb check-mutant-proofs-fails
own-checks: $(OWN_CHECKS)

# each part of a sign-off run with its wall time and peak memory, in $(PARTS)
PARTS = $(M)/parts.txt
MEASURE = python3 scripts/measure.py --record $(PARTS) --name
.PHONY: own-checks-measured
own-checks-measured:
	status=0; for check in $(OWN_CHECKS); do $(MEASURE) $$check -- $(MAKE) $$check || status=1; done; exit $$status

# surviving mutants answered by proof: the top's 95 on the configuration registers and their
# core-side copies, with a caught mutant seen to differ
check-mutant-proof-spb:
	python3 scripts/mutant_proof_spb.py --self-test --work $(M)/mutant_proof_spb

# the tile's survivors 19, 23 and 99, each at the smallest unit that its change must leave by, from
# a shared arbitrary state and a reset of the minimum length; every job runs, and the target fails
# where one gives a difference or no answer
check-mutant-proofs:
	status=0; \
	for job in unit_19 unit_23 unit_99; do \
	    python3 scripts/mutant_proof_unit.py --job scripts/mutant_proofs/$$job.json --seconds 1800 --memory-gb 4 \
	        --out $(M)/mutant_proofs/$$job || status=1; \
	done; exit $$status

# the proofs on mutants that the bench catches must find a difference: tile mutant 11 on the whole
# tile from zeros and again from reset, unit mutant 1 at the candidate former from reset
check-mutant-proofs-fails:
	python3 scripts/mutant_proof.py --expect-differ --job scripts/mutant_proofs/tile_11.json --out $(M)/mutant_proofs/tile_11
	python3 scripts/mutant_proof_unit.py --job scripts/mutant_proofs/unit_1.json --seconds 900 --memory-gb 4 \
	    --out $(M)/mutant_proofs/unit_1
	python3 scripts/mutant_proof_unit.py --job scripts/mutant_proofs/unit_11.json --seconds 1200 --memory-gb 4 \
	    --out $(M)/mutant_proofs/unit_11

# the top's sign-off configuration carries the feed points that its floorplan lays;
# scripts/power_sources.py --update writes them in after a floorplan change
check-power-sources: $(S)/floorplan/done
	python3 scripts/power_sources.py --config signoff/spb.toml --generated $(S)/floorplan/power_sources.toml

check-power-sources-fails: $(S)/floorplan/done
	python3 scripts/test_power_sources.py signoff/spb.toml $(S)/floorplan/power_sources.toml

# every level rebuilt to GDS, then sign-off of the tile and of the top, one after the other
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv; the top's run and the own
# checks (-k) go on when a run before them fails, and the target fails at the end. The own checks
# run beside the top's sign-off, whose design-rule check takes most of its time: their largest
# step (flat timing, some 20 GB) comes well after the sign-off's timing (some 23 GB)
signoff:
	mkdir -p $(M)
	rm -f $(PARTS)
	$(MEASURE) tile-layout -- $(MAKE) $(T)/final/final.gds $(T)/views/done
	$(MEASURE) top-layout -- $(MAKE) $(S)/final/final.gds check-power-sources
	status=0; \
	$(MEASURE) signoff-fit_tile -- signoff run signoff/fit_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks-measured > $(M)/own_checks.log 2>&1 & own=$$!; \
	$(MEASURE) signoff-spb -- signoff run signoff/spb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(M)/own_checks.log; \
	cat $(PARTS); \
	exit $$status

top-floorplan: $(S)/floorplan/done
top-placed: $(S)/scan_stitch/done
top-timing: $(S)/report_timing/done

# constraints and taps at every landing
early: $(T)/scan_stitch/done $(S)/synth/done
	signoff run signoff/fit_tile.toml --early $(T)/scan_stitch/scan_stitch.def
	signoff run signoff/spb.toml --early $(S)/synth/synth.v

PLACE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
check-floorplan: $(T)/scan_stitch/done $(T)/resize/done
	python3 scripts/floorplan_check.py --level fit_tile $(addprefix --lef ,$(PLACE_LEFS)) --floorplan $(T)/floorplan/floorplan.def $(T)/scan_stitch/scan_stitch.def
	python3 scripts/floorplan_check.py --level fit_tile $(addprefix --lef ,$(PLACE_LEFS)) --floorplan $(T)/floorplan/floorplan.def $(T)/resize/resize.def

check-flow-fails: $(T)/scan_stitch/done
	mkdir -p $(T)/check_faults
	$(call layout,fit_tile,check_faults,$(T)/scan_stitch/scan_stitch.odb,$(T)/check_faults)
	grep -h 'passed, ' $(T)/check_faults/check_faults.log

check-floorplan-top: $(S)/resize/done $(T)/resize/done $(S)/final/done
	python3 scripts/floorplan_check.py --level spb $(addprefix --lef ,$(PLACE_LEFS) $(T)/views/fit_tile.lef) --floorplan $(S)/floorplan/floorplan.def --block fit_tile=$(T)/resize/resize.def $(S)/resize/resize.def
	python3 scripts/floorplan_check.py --level spb $(addprefix --lef ,$(PLACE_LEFS) $(T)/views/fit_tile.lef) --floorplan $(S)/floorplan/floorplan.def --block fit_tile=$(T)/resize/resize.def $(S)/final/final.def

check-floorplan-fails: $(T)/resize/done
	python3 scripts/test_floorplan_check.py $(addprefix --lef ,$(PLACE_LEFS)) --tile $(T)/resize/resize.def $(T)/floorplan/floorplan.def flow/fit_tile

check-floorplan-fails-top: $(T)/resize/done $(S)/resize/done
	python3 scripts/test_floorplan_check.py $(addprefix --lef ,$(PLACE_LEFS)) --tile $(T)/resize/resize.def $(T)/floorplan/floorplan.def flow/fit_tile --top $(S)/resize/resize.def $(S)/floorplan/floorplan.def flow/spb $(T)/views/fit_tile.lef

# the project's own measurements
M := build/scripts
KIT_LEFS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))
SIM = --simulator '$(FOUR_STATE_SIM)'

check-vt: $(T)/final/done $(S)/resize/done
	python3 scripts/vt_share.py --level fit_tile $(T)/final/final.def
	python3 scripts/vt_share.py --level spb --macro fakeram7_256x32 --macro fit_tile $(S)/resize/resize.def

check-vt-fails: $(T)/resize/done
	python3 scripts/test_vt_share.py $(T)/resize/resize.def

LOOP_ARGS = $(KIT_LEFS) --corner SS "$(SS_LIBS)" --corner FF "$(FF_LIBS)" --sdc constraints/fit_tile/func.sdc --platform $(PLATFORM_DIR)
check-loop: $(T)/final/done
	python3 scripts/loop_slack.py $(LOOP_ARGS) --def $(T)/final/final.def --spef SS $(T)/final/final.spef --spef FF $(T)/final/final.spef --out $(M)/loop

check-loop-fails: $(T)/resize/done
	python3 scripts/test_loop_slack.py $(LOOP_ARGS) --def $(T)/resize/resize.def

SCAN_ARGS = $(addprefix --lef ,$(PLACE_LEFS)) --cells $(PLATFORM_DIR)/verilog/stdcell --model sim/asap7_icg.sv $(SIM)
TOP_SCAN = $(SCAN_ARGS) --level spb --lef $(T)/views/fit_tile.lef --model sim/fakeram7_256x32.sv --netlist $(S)/scan_stitch/scan_stitch.v --def $(S)/scan_stitch/scan_stitch.def --block fit_tile=$(T)/resize/resize.v,$(T)/resize/resize.def
TOP_SCAN_ROUTED = $(SCAN_ARGS) --level spb --lef $(T)/views/fit_tile.lef --model sim/fakeram7_256x32.sv --netlist $(S)/final/final.v --def $(S)/final/final.def --block fit_tile=$(T)/final/final.v,$(T)/final/final.def
# the routed netlists, whose chains the clock-tree stage has re-ordered at the top
check-scan-shift: $(T)/final/done $(S)/final/done
	python3 scripts/scan_shift.py $(SCAN_ARGS) --level fit_tile --netlist $(T)/final/final.v --def $(T)/final/final.def --out $(M)/scan/fit_tile
	python3 scripts/scan_shift.py $(TOP_SCAN_ROUTED) --out $(M)/scan/spb

check-scan-shift-fails: $(T)/scan_stitch/done $(T)/resize/done $(S)/scan_stitch/done
	python3 scripts/test_scan_shift.py $(SCAN_ARGS) --level fit_tile --netlist $(T)/scan_stitch/scan_stitch.v --def $(T)/scan_stitch/scan_stitch.def --out $(M)/scan/test_fit_tile
	python3 scripts/test_scan_shift.py $(TOP_SCAN) --out $(M)/scan/test_spb

check-reset-x:
	python3 scripts/reset_x.py --level fit_tile $(SIM) --out $(M)/reset_x/fit_tile
	python3 scripts/reset_x.py --level spb $(SIM) --out $(M)/reset_x/spb

check-reset-x-fails:
	python3 scripts/test_reset_x.py '$(FOUR_STATE_SIM)' $(M)/reset_x/test

# the top's assertion that no configuration copy loads where the active set changes, seen to
# fire on a unit whose copy gate lacks the guard
.PHONY: check-copy-guard-fails
check-copy-guard-fails:
	python3 scripts/copy_guard.py $(SIM) --out $(M)/copy_guard

FLAT_ARGS = --mode func constraints/spb/func.sdc --mode shift constraints/spb/shift.sdc --corner SS "$(SS_LIBS) $(SRAM_LIB)" --corner FF "$(FF_LIBS) $(SRAM_LIB)"
# two sessions at a time beside the top's sign-off; FLAT_LEVELS=--levels adds the mean clock
# arrival of each group of registers, which takes each func session from some 6 to 10 GB
FLAT_JOBS ?= 2
FLAT_LEVELS ?=
check-flat: $(S)/final/done $(T)/final/done
	python3 scripts/flat_timing.py $(FLAT_ARGS) --loop $(FLAT_LEVELS) --jobs $(FLAT_JOBS) --top-netlist $(S)/final/final.v --block-netlist $(T)/final/final.v --top-spef SS $(S)/final/final.spef --top-spef FF $(S)/final/final.spef --block-spef SS $(T)/final/final.spef --block-spef FF $(T)/final/final.spef --out $(M)/flat

# hold buffers of the routed top by the class of endpoint that they serve, at SS and FF
HOLD_SPLIT_ARGS = --layout '$(LAYOUT_TOOL)' $(KIT_LEFS) --lef $(SRAM_LEF) --lef $(T)/views/fit_tile.lef \
	--corner FF "$(FF_LIBS) $(SRAM_LIB) $(T)/views/fit_tile_FF.lib" --corner SS "$(SS_LIBS) $(SRAM_LIB) $(T)/views/fit_tile_SS.lib" \
	--sdc constraints/spb/func.sdc --platform $(PLATFORM_DIR)
.PHONY: check-hold-split check-hold-split-fails
check-hold-split: $(S)/final/done
	python3 scripts/hold_split.py $(HOLD_SPLIT_ARGS) --odb $(S)/final/final.odb --spef $(S)/final/final.spef --out $(M)/hold_split

# nets across the band's vertical centre line by class, against the band's horizontal tracks
.PHONY: band-cut
band-cut: $(S)/global_place/done $(S)/global_route/done
	mkdir -p $(M)
	BAND_CUT_DB=$(S)/global_place/global_place.odb BAND_CUT_OUT=$(M)/band_cut_placed.txt $(call layout_script,scripts/band_cut.tcl,$(M)/band_cut_placed.log)
	BAND_CUT_DB=$(S)/global_route/global_route.odb BAND_CUT_OUT=$(M)/band_cut_routed.txt $(call layout_script,scripts/band_cut.tcl,$(M)/band_cut_routed.log)
	cat $(M)/band_cut_placed.txt $(M)/band_cut_routed.txt

# a database without hold buffers must end in 'cannot run' (exit 2), never in a pass
check-hold-split-fails: $(S)/resize/done
	python3 scripts/hold_split.py $(HOLD_SPLIT_ARGS) --odb $(S)/resize/resize.odb --out $(M)/hold_split_fails; test $$? -eq 2

check-flat-fails:
	python3 scripts/test_flat_timing.py

POWER_ARGS = --libs "$(TT_LIBS)" --sram-lib $(SRAM_LIB) --corner TT --sdc constraints/spb/func.sdc --cells $(PLATFORM_DIR)/verilog/stdcell --model sim/asap7_icg.sv --model sim/fakeram7_256x32.sv $(SIM) --known-simulator '$(KNOWN_START_SIM)' --top-netlist $(S)/final/final.v --top-spef $(S)/final/final.spef --netlist $(T)/final/final.v --spef $(T)/final/final.spef
# the printed result is kept for the hand-over figures
check-power: $(S)/final/done $(T)/final/done
	mkdir -p $(M)/power
	python3 scripts/power_windows.py $(POWER_ARGS) --out $(M)/power > $(M)/power/result.txt; status=$$?; cat $(M)/power/result.txt; exit $$status

check-power-fails: $(S)/final/done $(T)/final/done
	python3 scripts/test_power_windows.py $(POWER_ARGS) --out $(M)/power_test

# the design description and the bench of the top, which tests the tiles where they stand
bench:
	signoff run signoff/spb.toml --only lock,design,bench --out build/signoff/spb.ci
	signoff run signoff/fit_tile.toml --only lock,design,bench --out build/signoff/fit_tile.ci

# coverage and mutants of both levels, the tile's mutants drawn from its own modules
mutants:
	signoff run signoff/spb.toml --only coverage,mutants --out build/signoff/spb.mutants -j $(SIGNOFF_CORES)
	signoff run signoff/fit_tile.toml --only mutants --out build/signoff/fit_tile.mutants -j $(SIGNOFF_CORES)

# continuous integration: the tile through placement with its checks and equivalence,
# both levels' constraints, the floorplan check and its self-test, and the bench.
ci: check-floorplan check-floorplan-fails check-flow-fails $(T)/equiv_stitched/done check-equiv-fails early bench \
	check-reset-x check-reset-x-fails check-copy-guard-fails check-vt-fails check-flat-fails mutants
