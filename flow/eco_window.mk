# Window-start revision as a metal-only ECO on the routed base layout's spare cells

ECO_BASE_DB ?= build/leie_demod/final/leie_demod.odb
ECO_OUT ?= build/window_start
ECO_SOURCE_ROOT ?= .
ECO_PATCHES ?= eco/window_start_rtl.patch
THREADS ?= 4
export THREADS

ECO_GOAL := $(.DEFAULT_GOAL)
ECO_TOP := leie_demod
ECO_DIR := $(abspath $(ECO_OUT))
ECO_SOURCE := $(abspath $(ECO_SOURCE_ROOT))
ECO_SESSION := openroad -exit -no_init -threads $(THREADS)
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
ECO_LEFS := $(ECO_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(ECO_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(ECO_MACROS),$(ECO_KIT)/sg13g2_sram/lef/$(macro).lef)
ECO_GDS_IN := $(ECO_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(ECO_MACROS),$(ECO_KIT)/sg13g2_sram/gds/$(macro).gds)
ECO_EMPTY_CELLS := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)

.PHONY: eco-window FORCE
FORCE:

eco-window: $(ECO_DIR)/final/$(ECO_TOP).gds $(ECO_DIR)/floorplan/floorplan.rpt
	openroad -python -exit -no_splash scripts/eco_count.py $(ECO_BASE_DB) $(ECO_DIR)/final/$(ECO_TOP).odb --metal-only \
	    --report $(ECO_DIR)/eco_count.rpt

# Each step reruns when the digest of its inputs changes, never on dates
# alone, so that a clean checkout reuses a build folder that it finds. The
# digests name files by their paths from the project's root (ECO_OUT, not
# ECO_DIR), which are the same in every checkout.
ECO_STAMP := python3 $(ECO_SOURCE)/flow/stamp.py
ECO_COPIED := $(shell cd $(ECO_SOURCE) && find rtl tb tests/cases model -type f 2>/dev/null | LC_ALL=C sort) design.json
ECO_CONFIG := $(ENVIRONMENT) flow/config.tcl flow/route_config.tcl flow/common.tcl flow/reports.tcl

# Patched sources, copied from the source tree
$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@cd $(ECO_SOURCE) && $(ECO_STAMP) $@ $(ECO_COPIED) scripts/eco_source.py $(ECO_PATCHES)

$(ECO_DIR)/src/design.json: $(ECO_DIR)/src.sha
	cd $(ECO_SOURCE) && python3 scripts/eco_source.py $(ECO_DIR)/src $(abspath $(ECO_PATCHES))

# Synthesis with the source tree's own recipe, on the patched RTL files and
# onto the spare cells' masters only
ECO_SYNTH_CELLS := $(shell cd $(ECO_SOURCE) && echo 'source flow/config.tcl; source flow/spares.tcl; puts [dict keys [spare_master_set]]' | tclsh)

$(ECO_DIR)/synth/inputs.sha: $(ENVIRONMENT) $(ECO_DIR)/src/design.json FORCE
	@mkdir -p $(@D)
	@test -n "$(ECO_SYNTH_CELLS)" || { echo "no spare masters from flow/spares.tcl"; exit 1; }
	@cd $(ECO_SOURCE) && $(ECO_STAMP) $@ $$(python3 flow/design_json.py $(ECO_DIR)/src/design.json files) \
	    $(ENVIRONMENT) flow/config.tcl flow/synth.tcl flow/abc_delay.script flow/spares.tcl "=$$(python3 flow/design_json.py $(ECO_DIR)/src/design.json inc)"

$(ECO_DIR)/synth/$(ECO_TOP).v: $(ECO_DIR)/synth/inputs.sha
	@mkdir -p $(@D)
	cd $(ECO_SOURCE) && DESIGN_TOP=$(ECO_TOP) STAGE_DIR=$(@D) SYNTH_CELLS="$(ECO_SYNTH_CELLS)" \
	    RTL_FILES="$$(python3 flow/design_json.py $(ECO_DIR)/src/design.json files)" \
	    RTL_INC="$$(python3 flow/design_json.py $(ECO_DIR)/src/design.json inc)" \
	    yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/cell_count.rpt

# Scan flops, as at the floorplan, and the connections for the patch
$(ECO_DIR)/netlist/inputs.sha: $(ENVIRONMENT) $(ECO_DIR)/synth/$(ECO_TOP).v FORCE
	@mkdir -p $(@D)
	@$(ECO_STAMP) $@ $(ECO_OUT)/synth/$(ECO_TOP).v $(ECO_CONFIG) flow/eco_window_netlist.tcl "=$(THREADS)"

$(ECO_DIR)/netlist/connections.tcl: $(ECO_DIR)/netlist/inputs.sha
	DESIGN_TOP=$(ECO_TOP) STAGE_DIR=$(@D) INPUT=$(ECO_DIR)/synth/$(ECO_TOP).v \
	    $(ECO_SESSION) -log $(@D)/netlist.log flow/eco_window_netlist.tcl || (rm -f $@; false)

# The revision keeps the base's outline and floorplan. The floorplan check
# reads the floorplan stage's report beside the database it is given, so
# the base's report is copied to the revision's folder.
ECO_BASE_FLOORPLAN := $(dir $(ECO_BASE_DB))../floorplan/floorplan.rpt

$(ECO_DIR)/floorplan/floorplan.rpt: FORCE
	@mkdir -p $(@D)
	@test -f $(ECO_BASE_FLOORPLAN) || { echo "no base floorplan report $(ECO_BASE_FLOORPLAN)"; exit 1; }
	@cmp -s $(ECO_BASE_FLOORPLAN) $@ || cp $(ECO_BASE_FLOORPLAN) $@

# Parasitics of the base, from a session of their own
# The routed base is an input here and never a goal. Its stages' digests
# hold the thread count, so as a prerequisite it would be placed and routed
# again whenever THREADS differs from the run that built it. Its content is
# in the digests below.
$(ECO_DIR)/eco/spef.sha: $(ENVIRONMENT) FORCE
	@mkdir -p $(@D)
	@test -f $(ECO_BASE_DB) || { echo "no base database $(ECO_BASE_DB); make layout builds it"; exit 1; }
	@$(ECO_STAMP) $@ $(ECO_BASE_DB) $(ECO_CONFIG) flow/extract.tcl

$(ECO_DIR)/eco/before.spef: $(ECO_DIR)/eco/spef.sha
	DESIGN_TOP=$(ECO_TOP) STAGE_DIR=$(@D) INPUT=$(ECO_BASE_DB) SPEF=$@ \
	    $(ECO_SESSION) -log $(@D)/extract.log flow/extract.tcl || (rm -f $@; false)

$(ECO_DIR)/eco/inputs.sha: $(ENVIRONMENT) $(ECO_DIR)/eco/before.spef $(ECO_DIR)/netlist/connections.tcl FORCE
	@mkdir -p $(@D)
	@$(ECO_STAMP) $@ $(ECO_BASE_DB) $(ECO_OUT)/eco/before.spef $(ECO_OUT)/netlist/connections.tcl $(ECO_CONFIG) \
	    flow/spares.tcl flow/eco_metal.tcl flow/eco_window_patch.tcl flow/eco_common.tcl flow/rc_corners.tcl constraints/func.sdc "=$(THREADS)"

$(ECO_DIR)/eco/$(ECO_TOP).odb: $(ECO_DIR)/eco/inputs.sha
	DESIGN_TOP=$(ECO_TOP) STAGE_DIR=$(@D) INPUT=$(ECO_BASE_DB) SDC=constraints/func.sdc SPEF=$(@D)/before.spef \
	    NETLIST=$(ECO_DIR)/netlist/connections.tcl \
	    $(ECO_SESSION) -log $(@D)/eco.log flow/eco_metal.tcl || (rm -f $@; false)

$(ECO_DIR)/final/inputs.sha: $(ENVIRONMENT) $(ECO_DIR)/eco/$(ECO_TOP).odb FORCE
	@mkdir -p $(@D)
	@$(ECO_STAMP) $@ $(ECO_OUT)/eco/$(ECO_TOP).odb $(ECO_CONFIG) flow/rc_corners.tcl flow/final.tcl constraints/func.sdc

$(ECO_DIR)/final/$(ECO_TOP).odb: $(ECO_DIR)/final/inputs.sha
	DESIGN_TOP=$(ECO_TOP) STAGE_DIR=$(@D) INPUT=$(ECO_DIR)/eco/$(ECO_TOP).odb SDC=constraints/func.sdc QT_QPA_PLATFORM=offscreen \
	    $(ECO_SESSION) -log $(@D)/final.log flow/final.tcl || (rm -f $@; false)
	cp $(ECO_DIR)/eco/$(ECO_TOP).v $(@D)/$(ECO_TOP).v

# GDS as the layout rule makes it, with the technology file beside the DEF
$(ECO_DIR)/final/$(ECO_TOP).gds: $(ECO_DIR)/final/$(ECO_TOP).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(@D)/$(ECO_TOP).lyt \
	    --lef-files $(ECO_LEFS) --reference-dir $(@D) \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	GDS_ALLOW_EMPTY='$(ECO_EMPTY_CELLS)' klayout -zz -rd design_name=$(ECO_TOP) -rd in_def=$(@D)/$(ECO_TOP).def \
	    -rd in_files="$(ECO_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(@D)/$(ECO_TOP).lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; rm -f $@; false)
	@tail -3 $(@D)/stream.log

.DEFAULT_GOAL := $(ECO_GOAL)
