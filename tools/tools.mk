# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := RVT LVT SLVT

# standard cells of one corner, RVT first since the first library sets the units
corner_libs = $(foreach vt,$(VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LIB := $(LIB_DIR)/fakeram7_256x32.lib
SRAM_LEF := $(LEF_DIR)/fakeram7_256x32.lef

# cells without a scan twin, falling-edge and scan flops (swapped in after the floorplan),
# latches, and the kit's congestion bars
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1200

LAYOUT_TOOL := laypnr
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1; poppy --version 2>&1)

# $(call synthesize,TOP,FILES,SDC,OUT,MACRO_LIBS,BLACKBOXES)
define synthesize
	@echo "synthesis of $(1)"
	@env FLOW_SCAN_FREE=1 SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	    SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" \
	    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	    gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

# $(call reference,TOP,FILES,OUT,MACRO_LIBS): the RTL as reference, without the scan outputs
define reference
	@echo "reference of $(1)"
	@gatesyn ref --top $(1) $(foreach lib,$(SS_LIBS) $(4),--lib $(lib)) --remove-port scan_out \
	    -o $(3)/ref.v $(2) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
endef

# $(call layout,LEVEL,STAGE,IN,OUT,SETTINGS): one stage script of flow/, reading the stage before
define layout
	@echo "$(2) of $(1)"
	@env FLOW_SCAN_FREE=1 $(5) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_IN=$(3) FLOW_OUT=$(4) \
	    FLOW_SS_LIBS="$(SS_LIBS)" FLOW_TT_LIBS="$(TT_LIBS)" FLOW_FF_LIBS="$(FF_LIBS)" \
	    FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS)" FLOW_SRAM_LIB=$(SRAM_LIB) FLOW_SRAM_LEF=$(SRAM_LEF) \
	    FLOW_DONT_USE="$(DONT_USE)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit -log $(4)/$(2)$(6).log flow/$(2).tcl \
	    > /dev/null 2>&1 || { tail -30 $(4)/$(2)$(6).log; exit 1; }
endef

# $(call equivalence,TOP,REF_DIR,NETLIST,DIR,MACRO_LIBS,CLOCKS,SYNTH_DIR,CONTROL_RULE,RESETS): the netlist
# without its scan outputs, scan_en held low, against the RTL, guided by the synthesis stages; only exit 0 passes
define equivalence
	@echo "equivalence of $(3) with the RTL of $(1)"
	@rm -rf $(4) && mkdir -p $(4)/in
	@cp $(2)/ref.v $(2)/ref.v.boxes $(4)/in/
	@python3 tools/drop_ports.py --module $(1) --port scan_out $(3) > $(4)/in/net.v
	@cp -r $(7)/stages $(4)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(5)))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [$(6)]" \
	    "constants: {scan_en: 0}" \
	    "reset: {$(9)}" \
	    "reset_cycles: 4" \
	    "control_rule: $(8)" \
	    "hints: ['in/stages']" \
	    "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL)" \
	    "report_json: report.json" \
	    > $(4)/job.yaml
	@cd $$(realpath $(4)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; test $$status -eq 0
endef

space := $(empty) $(empty)
comma := ,

# $(call equivalence_gates,TOP,GOLDEN,NETLIST,DIR,MACRO_LIBS,CLOCKS,EXIT): a placed netlist against the
# synthesized one, register by register, both without their scan outputs and with scan_en held low;
# the guard against new readers of a register is off, since every scan input is one. EXIT 1 asks
# for a difference found, as on a damaged netlist; no answer (2) or a refusal never passes.
define equivalence_gates
	@echo "equivalence of $(3) with $(2)"
	@rm -rf $(4) && mkdir -p $(4)/in
	@python3 tools/drop_ports.py --module $(1) --port scan_out $(2) > $(4)/in/golden.v
	@python3 tools/drop_ports.py --module $(1) --port scan_out $(3) > $(4)/in/net.v
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.v']" \
	    "  - ['in/net.v']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(5)))]" \
	    "registers: paired" \
	    "clock: [$(6)]" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL)" \
	    "report_json: report.json" \
	    > $(4)/job.yaml
	@cd $$(realpath $(4)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; test $$status -eq $(or $(7),0)
endef

# four-state simulation; the scripts fill in {filelist}, {top} and {plusargs}
FOUR_STATE_SIM := poppy sim -nospecify --top {top} -f {filelist} {plusargs}
# the same, with the cell models' registers and latches started from a state drawn from seed 1
KNOWN_START_SIM := poppy sim -nospecify -initreg random:1 --top {top} -f {filelist} {plusargs}

# $(call layout_script,SCRIPT,LOG): one script in the layout tool, its inputs set in the environment by the caller
define layout_script
	laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }
endef
