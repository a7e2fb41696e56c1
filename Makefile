# Leie-DEMOD implementation flow

THREADS ?= 8
DESIGN ?= design.json
BUILD ?= build/leie_demod
SIGNOFF_CONFIG ?= signoff/leie_demod.toml

TOP := $(shell python3 flow/design_json.py $(DESIGN) top)
RTL_FILES := $(shell python3 flow/design_json.py $(DESIGN) files)
RTL_INC := $(shell python3 flow/design_json.py $(DESIGN) inc)

SYNTH := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
PDN := $(BUILD)/pdn/$(TOP).odb
PLACE := $(BUILD)/place/$(TOP).odb
CTS := $(BUILD)/cts/$(TOP).odb
GRT := $(BUILD)/grt/$(TOP).odb
ROUTE := $(BUILD)/route/$(TOP).odb
ECO := $(BUILD)/eco/$(TOP).odb
FINAL := $(BUILD)/final/$(TOP).odb
GDS := $(BUILD)/final/$(TOP).gds

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Inputs from outside the repository that every stage reads: the kit's views,
# the platform's wire and extraction settings, the port-budget procedures that
# the SDC and the tree stage source, and the tools' versions
KIT_VIEWS := $(KIT_LEFS) $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TOOL_INPUTS := $(KIT_VIEWS) $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
    $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules /opt/signoff/sdc.tcl
ENVIRONMENT := $(BUILD)/environment.sha
STAMP := python3 flow/stamp.py
export THREADS

.PHONY: verdict-test all synth floorplan pdn place cts grt route eco final layout clock-groups early check-floorplan ci-flow clean FORCE ci model-test acs-equivalence eco-source eco-function signoff-base signoff-eco views-base views-eco vectors loop-cycles signoff-function scan-sim reset-x power-sources signoff

all: place

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
place: $(PLACE)
cts: $(CTS)
grt: $(GRT)
route: $(ROUTE)
eco: $(ECO)
final: $(FINAL)
layout: $(GDS)

$(ENVIRONMENT): FORCE
	@mkdir -p $(@D)
	@for file in $(TOOL_INPUTS); do test -f $$file || { echo "no $$file"; exit 1; }; done
	@$(STAMP) $@ $(TOOL_INPUTS) "=$$(yosys -V)" "=$$(openroad -version 2>/dev/null | head -1)"

# Stages rerun when the digest of their inputs changes, never on dates alone.
# Synthesis takes the RTL files that design.json lists, not the file itself,
# so a change of the bench list does not rebuild the layout.
$(BUILD)/synth/inputs.sha: $(ENVIRONMENT) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENVIRONMENT) $(RTL_FILES) flow/config.tcl flow/synth.tcl flow/abc_delay.script "=$(TOP)" "=$(RTL_INC)"

$(BUILD)/floorplan/inputs.sha: $(ENVIRONMENT) $(SYNTH) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENVIRONMENT) $(SYNTH) flow/config.tcl flow/common.tcl flow/floorplan.tcl "=$(TOP)"

$(BUILD)/pdn/inputs.sha: $(ENVIRONMENT) $(FLOORPLAN) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENVIRONMENT) $(FLOORPLAN) flow/config.tcl flow/common.tcl flow/pdn.tcl

$(BUILD)/place/inputs.sha: $(ENVIRONMENT) $(PDN) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENVIRONMENT) $(PDN) flow/config.tcl flow/common.tcl flow/rc_corners.tcl flow/wire_rc.tcl flow/global_place.tcl flow/clusters.tcl flow/spares.tcl flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc "=$(THREADS)"

$(BUILD)/cts/inputs.sha: $(ENVIRONMENT) $(PLACE) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENVIRONMENT) $(PLACE) flow/config.tcl flow/route_config.tcl flow/reports.tcl flow/repair.tcl flow/common.tcl flow/rc_corners.tcl flow/wire_rc.tcl flow/strips.tcl flow/clock_leaves.tcl flow/cts.tcl flow/cts_repair.tcl constraints/func.sdc "=$(THREADS)"

$(BUILD)/grt/inputs.sha: $(ENVIRONMENT) $(CTS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENVIRONMENT) $(CTS) flow/config.tcl flow/route_config.tcl flow/reports.tcl flow/repair.tcl flow/common.tcl flow/rc_corners.tcl flow/grt.tcl constraints/func.sdc "=$(THREADS)"

$(BUILD)/route/inputs.sha: $(ENVIRONMENT) $(GRT) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENVIRONMENT) $(GRT) flow/config.tcl flow/route_config.tcl flow/common.tcl flow/eco_common.tcl flow/route.tcl "=$(THREADS)"

$(BUILD)/eco/inputs.sha: $(ENVIRONMENT) $(ROUTE) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENVIRONMENT) $(ROUTE) flow/config.tcl flow/route_config.tcl flow/reports.tcl flow/common.tcl flow/extract.tcl flow/rc_corners.tcl flow/strips.tcl flow/clock_leaves.tcl flow/eco_skew.tcl flow/eco_scan.tcl flow/eco_common.tcl flow/eco.tcl constraints/func.sdc "=$(THREADS)"

$(BUILD)/final/inputs.sha: $(ENVIRONMENT) $(ECO) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENVIRONMENT) $(ECO) flow/config.tcl flow/route_config.tcl flow/reports.tcl flow/common.tcl flow/rc_corners.tcl flow/final.tcl constraints/func.sdc

$(SYNTH): $(BUILD)/synth/inputs.sha
	DESIGN_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" STAGE_DIR=$(@D) \
	    yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/cell_count.rpt

$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(SYNTH) \
	    $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

$(PDN): $(BUILD)/pdn/inputs.sha
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(FLOORPLAN) \
	    $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

$(PLACE): $(BUILD)/place/inputs.sha
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(PDN) SDC=constraints/func.sdc \
	    $(OPENROAD) -log $(@D)/global_place.log flow/global_place.tcl
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(@D)/global.odb SDC=constraints/func.sdc QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -log $(@D)/place.log flow/place.tcl

$(CTS): $(BUILD)/cts/inputs.sha
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(PLACE) SDC=constraints/func.sdc \
	    $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(@D)/tree.odb SDC=constraints/func.sdc \
	    $(OPENROAD) -log $(@D)/cts_repair.log flow/cts_repair.tcl

$(GRT): $(BUILD)/grt/inputs.sha
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(CTS) SDC=constraints/func.sdc \
	    $(OPENROAD) -log $(@D)/grt.log flow/grt.tcl

$(ROUTE): $(BUILD)/route/inputs.sha
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(GRT) \
	    $(OPENROAD) -log $(@D)/route.log flow/route.tcl

# Scripted ECO on the routed database, for what repair before routing left:
# repair on the extracted parasitics, and the changed nets routed again
# beside the route stage's wiring
$(ECO): $(BUILD)/eco/inputs.sha
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(ROUTE) SPEF=$(@D)/before.spef \
	    $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(ROUTE) SDC=constraints/func.sdc SPEF=$(@D)/before.spef \
	    $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl

$(FINAL): $(BUILD)/final/inputs.sha
	DESIGN_TOP=$(TOP) STAGE_DIR=$(@D) INPUT=$(ECO) SDC=constraints/func.sdc QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -log $(@D)/final.log flow/final.tcl

# The SRAM layouts refer to a few bit-cell kit cells that have no layout of
# their own, which the merge would otherwise count as errors.
SRAM_EMPTY_CELLS := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)

# The GDS reads the kit's cell and SRAM layouts in place. KLayout looks for the
# LEFs relative to the DEF's folder, so the technology file is written there.
# With wrong paths the GDS loses its vias and KLayout only warns.
$(GDS): $(FINAL)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(@D)/$(TOP).lyt \
	    --lef-files $(KIT_LEFS) --reference-dir $(@D) \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(@D)/$(TOP).def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(@D)/$(TOP).lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	@tail -3 $(@D)/stream.log

# Clock arrival by group on the tree's database
clock-groups: $(CTS)
	DB=$(CTS) openroad -exit -no_init -threads $(THREADS) scripts/clock_groups.tcl

early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE)

check-floorplan: $(PLACE)
	openroad -python -exit -no_splash scripts/check_floorplan.py $(PLACE)

ci-flow: place early check-floorplan

clean:
	rm -rf $(BUILD)

FORCE:

# Model, vectors and checks of the RTL
model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

# The state that make signoff's list gives a signoff run, on the logs of
# tests/cases/verdict
verdict-test:
	@grep -v '^#' tests/cases/verdict/expected.txt | while read log status want; do \
	    got=$$(python3 scripts/signoff_verdict.py tests/cases/verdict/$$log $$status); \
	    if [ "$$got" = "$$want" ]; then echo "verdict $$log exit $$status: $$got"; \
	    else echo "verdict $$log exit $$status: $$got, expected $$want"; exit 1; fi; \
	done

vectors:
	python3 model/coefficients.py
	python3 model/gen_vectors.py

# The carry-save ACS against the add-then-subtract ACS it replaced, the
# retimed ACS against the base form, and the alpha normalization against the
# form it replaced
acs-equivalence:
	sh scripts/acs_equivalence.sh
	sh scripts/acs_retime_equivalence.sh
	sh scripts/alpha_equivalence.sh

loop-cycles:
	python3 scripts/loop_cycles.py --from u_input_stage.in_data --to u_sync_loop.theta --max 11

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Own simulations: shift through every scan chain, and no unknown control output after reset
scan-sim: $(PLACE)
	python3 scripts/scan_shift.py --db $(PLACE)

reset-x:
	sh scripts/reset_x.sh

# Sign-off's supply sources at the assumed crossings of the chip's TopMetal2 straps
power-sources: $(PLACE)
	openroad -python -exit -no_splash scripts/power_sources.py $(PLACE) signoff/leie_demod.power.toml

# Window-start revision: patched sources and their function checks
ECO_PATCHES := eco/window_start_rtl.patch eco/window_start_tb.patch eco/window_start_design.patch

eco-source:
	python3 scripts/eco_source.py build/window_start/src $(ECO_PATCHES)

eco-function: eco-source
	signoff run signoff/leie_demod_eco.toml --only design,bench,coverage,mutants --out build/signoff/leie_demod_eco.function

# Whole sign-off from a clean checkout: both revisions to GDS, the own checks
# and the command, base first. A check or verdict that fails does not stop
# the others. Each line of build/own_checks.txt reads pass, FAIL or, for a
# signoff run whose verdict is SIGNOFF OPEN, OPEN (scripts/signoff_verdict.py).
# The target exits 0 only when every line reads pass, so an OPEN verdict
# fails it as well.
ECO_BUILD := build/window_start
ECO_FINAL := $(ECO_BUILD)/final/$(TOP).odb
ECO_SIGNOFF_CONFIG := signoff/leie_demod_eco.toml
OWN_CHECKS := build/own_checks.txt
define own_check
	@$(2) > build/own_check_$(1).log 2>&1; status=$$?; tail -3 build/own_check_$(1).log; \
	    echo "$(1) $$( [ $$status -eq 0 ] && echo pass || echo FAIL )" >> $(OWN_CHECKS)
endef
define signoff_check
	@signoff run $(2) --record > build/own_check_$(1).log 2>&1; status=$$?; tail -3 build/own_check_$(1).log; \
	    echo "$(1) $$(python3 scripts/signoff_verdict.py build/own_check_$(1).log $$status)" >> $(OWN_CHECKS)
endef

signoff: signoff-base signoff-eco
	@cat $(OWN_CHECKS)
	@! grep -qv ' pass$$' $(OWN_CHECKS)

signoff-base: layout
	@mkdir -p build && rm -f $(OWN_CHECKS)
	$(call own_check,loop_cycles,python3 scripts/loop_cycles.py --from u_input_stage.in_data --to u_sync_loop.theta --max 11)
	$(call own_check,reset_x,sh scripts/reset_x.sh)
	$(call own_check,acs_equivalence,sh scripts/acs_equivalence.sh)
	$(call own_check,acs_retime_equivalence,sh scripts/acs_retime_equivalence.sh)
	$(call own_check,alpha_equivalence,sh scripts/alpha_equivalence.sh)
	$(call own_check,scan_shift,python3 scripts/scan_shift.py --db $(FINAL))
	$(call own_check,floorplan,openroad -python -exit -no_splash scripts/check_floorplan.py $(FINAL))
	$(call own_check,clock_groups,DB=$(FINAL) PARASITICS=extract SPEF=$(BUILD)/final/$(TOP).spef OUT=$(BUILD)/clock_groups openroad -exit -no_init -threads $(THREADS) scripts/clock_groups.tcl)
	$(call own_check,trunk_current,DB=$(FINAL) SPEF=$(BUILD)/final/$(TOP).spef DESIGN_TOP=$(TOP) STAGE_DIR=build THREADS=$(THREADS) openroad -exit -no_init -threads $(THREADS) scripts/trunk_current.tcl)
	$(call signoff_check,signoff_base,$(SIGNOFF_CONFIG))
	@cat $(OWN_CHECKS)

signoff-eco: eco-window
	$(call own_check,eco_scan_shift,python3 scripts/scan_shift.py --db $(ECO_FINAL))
	$(call own_check,eco_floorplan,openroad -python -exit -no_splash scripts/check_floorplan.py $(ECO_FINAL))
	$(call own_check,eco_count,openroad -python -exit -no_splash scripts/eco_count.py $(FINAL) $(ECO_FINAL) --metal-only --report $(ECO_BUILD)/eco_count.rpt)
	$(call signoff_check,signoff_eco,$(ECO_SIGNOFF_CONFIG))

# The revision's metal-only ECO on the routed base (flow/eco_metal.tcl)
include flow/eco_window.mk

# Hand-off views of each revision (GDS, LEF, Liberty and SPEF per corner,
# netlist, SDC by mode)
include flow/views.mk

# Made from the layouts that exist: make layout and make eco-window build them
views-base:
	$(MAKE) views VIEWS_DB=$(FINAL) VIEWS_OUT=$(BUILD)/views

views-eco:
	$(MAKE) views VIEWS_DB=$(ECO_FINAL) VIEWS_OUT=$(ECO_BUILD)/views

# Continuous integration: the README's test command
ci: model-test verdict-test acs-equivalence loop-cycles reset-x signoff-function eco-function ci-flow scan-sim
