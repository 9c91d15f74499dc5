# Physical flow of both levels: synthesis through ORFS, then the project's own stages

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 8

# The platform overwrites DONT_USE_CELLS in its own config.mk, so only the command line can add to it.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT and RVT only. The SLVT cells are left to timing repair, which keeps
# them well under the specification's share of 25% of the cells.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# Die plan shared by both levels
export DIE_ASPECT_RATIO := 1.2
export WEST_RING_WIDTH := 12
export SPINE_WIDTH := 12
export OUTER_RING_WIDTH := 6

# Design file lists
design_files = $(filter-out rtl/macros/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
BANK_RTL_FILES ?= $(call design_files,designs/tl1_bank.json)
TOP_RTL_FILES ?= $(call design_files,design.json) rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x28.sv

BANK_BUILD := build/tl1_bank
TOP_BUILD := build/yambio_tl1
CHECK_CI ?= 0

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/$(1)/route.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(if $(2),$(2),$(FLOW_DONT_USE))"

# A stage's inputs file holds the content hash of its inputs and settings. It is rewritten only
# when that hash changes, so a stage reruns only when the content of what it reads has changed.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,LEVEL,SCRIPT,INPUT[,ATTEMPTS]) runs one of the project's stages in the ORFS
# environment, up to ATTEMPTS times (default once). The database is written under a temporary
# name, so a failed stage leaves no output behind. A list of nets that an earlier attempt left for
# the next one (eco.tcl) is removed first, so that a run that was stopped passes none on.
define run_stage
	rm -f $(@D)/reports/$(basename $(@F))_reroute.txt
	for attempt in $(shell seq $(or $(4),1)); do \
	  if $(call orfs,$(1)) run \
	    RUN_SCRIPT=$(CURDIR)/$(2) \
	    RUN_LOG_NAME_STEM=$(basename $(@F)) \
	    STAGE_INPUT=$(CURDIR)/$(3) \
	    STAGE_OUTPUT=$(CURDIR)/$@.partial \
	    STAGE_REPORTS=$(CURDIR)/$(@D)/reports \
	    FINAL_RESULTS=$(CURDIR)/build/$(1)/results/asap7/$(1)/base; then break; fi; \
	  if [ $$attempt -eq $(or $(4),1) ]; then exit 1; fi; \
	done
	mv $@.partial $@
endef

# The ECO stages may stop on a pin that lost its access point, and then run again (eco.tcl).
stage_attempts = $(if $(filter 5_3_eco 5_4_eco_setup 5_5_eco_close,$(1)),3)

FLOW_SETTINGS = $(FLOW_THREADS) $(FLOW_DONT_USE) $(SYNTH_DONT_USE) $(DIE_ASPECT_RATIO) $(WEST_RING_WIDTH) $(SPINE_WIDTH) $(OUTER_RING_WIDTH)
STAGE_COMMON := flow/scripts/open.tcl

# Stages that legalize cells read the fence procedures too.
stage_fences = $(if $(filter 3_3_% 4_% 5_1_% 5_3_% 5_4_% 5_5_% 5_6_%,$(1)),flow/scripts/fences.tcl)

.PHONY: FORCE
FORCE:

# Bank synthesis
$(BANK_BUILD)/1_synth.inputs: $(BANK_RTL_FILES) flow/tl1_bank/config.mk constraints/tl1_bank/func.sdc constraints/tl1_bank/interface.sdc FORCE
	$(call record_inputs,$(FLOW_SETTINGS) $(BANK_RTL_FILES))

$(BANK_BUILD)/1_synth.odb: $(BANK_BUILD)/1_synth.inputs
	$(call orfs,tl1_bank,$(SYNTH_DONT_USE)) clean_synth
	$(call orfs,tl1_bank,$(SYNTH_DONT_USE)) VERILOG_FILES="$(addprefix $(CURDIR)/,$(BANK_RTL_FILES))" synth
	cp $(BANK_BUILD)/results/asap7/tl1_bank/base/1_2_yosys.v $(BANK_BUILD)/1_synth.v
	cp $(BANK_BUILD)/results/asap7/tl1_bank/base/1_synth.odb $@

# Bank stages, each from the database of the one before
BANK_STAGES := 2_1_scan 2_2_floorplan 2_3_macros 2_4_pins 2_5_pdn 3_1_global 3_2_stitch 3_3_detail \
  4_1_cts 5_1_grt 5_2_route 5_3_eco 5_4_eco_setup 5_5_eco_close 5_6_eco_hold 6_1_final
bank_script_2_1_scan := flow/scripts/scan_swap.tcl
bank_script_2_2_floorplan := flow/tl1_bank/floorplan.tcl
bank_script_2_3_macros := flow/tl1_bank/macros.tcl
bank_script_2_4_pins := flow/tl1_bank/pins.tcl
bank_script_2_5_pdn := flow/tl1_bank/pdn.tcl
bank_script_3_1_global := flow/scripts/global_place.tcl
bank_script_3_2_stitch := flow/scripts/scan_stitch.tcl
bank_script_3_3_detail := flow/scripts/detail_place.tcl
bank_script_4_1_cts := flow/tl1_bank/cts.tcl
bank_script_5_1_grt := flow/scripts/global_route.tcl
bank_script_5_2_route := flow/scripts/detail_route.tcl
bank_script_5_3_eco := flow/scripts/eco.tcl
bank_script_5_4_eco_setup := flow/scripts/eco_setup.tcl
bank_script_5_5_eco_close := flow/scripts/eco_close.tcl
bank_script_5_6_eco_hold := flow/scripts/eco_hold.tcl
bank_script_6_1_final := flow/scripts/final.tcl
bank_input_2_1_scan := 1_synth
bank_input_2_2_floorplan := 2_1_scan
bank_input_2_3_macros := 2_2_floorplan
bank_input_2_4_pins := 2_3_macros
bank_input_2_5_pdn := 2_4_pins
bank_input_3_1_global := 2_5_pdn
bank_input_3_2_stitch := 3_1_global
bank_input_3_3_detail := 3_2_stitch
bank_input_4_1_cts := 3_3_detail
bank_input_5_1_grt := 4_1_cts
bank_input_5_2_route := 5_1_grt
bank_input_5_3_eco := 5_2_route
bank_input_5_4_eco_setup := 5_3_eco
bank_input_5_5_eco_close := 5_4_eco_setup
bank_input_5_6_eco_hold := 5_5_eco_close
bank_input_6_1_final := 5_6_eco_hold

# Stages from the clock tree on also read route.mk.
bank_route_settings = $(if $(filter 4_% 5_% 6_%,$(1)),flow/tl1_bank/route.mk)

define bank_stage
$(BANK_BUILD)/$(1).inputs: $(BANK_BUILD)/$(bank_input_$(1)).odb $(bank_script_$(1)) $(STAGE_COMMON) $(call stage_fences,$(1)) flow/tl1_bank/config.mk $(call bank_route_settings,$(1)) constraints/tl1_bank/func.sdc constraints/tl1_bank/interface.sdc FORCE
	$$(call record_inputs,$$(FLOW_SETTINGS))

$(BANK_BUILD)/$(1).odb: $(BANK_BUILD)/$(1).inputs
	$$(call run_stage,tl1_bank,$(bank_script_$(1)),$(BANK_BUILD)/$(bank_input_$(1)).odb,$(call stage_attempts,$(1)))
endef
$(foreach stage,$(BANK_STAGES),$(eval $(call bank_stage,$(stage))))

# The ECO stages repair on their input database's own extraction, made in a session of its own
$(BANK_BUILD)/5_2_route.spef $(BANK_BUILD)/5_3_eco.spef $(BANK_BUILD)/5_4_eco_setup.spef $(BANK_BUILD)/5_5_eco_close.spef: $(BANK_BUILD)/%.spef: $(BANK_BUILD)/%.odb flow/scripts/extract.tcl flow/scripts/net_names.tcl
	$(call orfs,tl1_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract.tcl \
	  RUN_LOG_NAME_STEM=$*_extract STAGE_INPUT=$(CURDIR)/$< EXTRACT_SPEF=$(CURDIR)/$@.partial
	mv $@.partial $@
$(BANK_BUILD)/5_3_eco.inputs: $(BANK_BUILD)/5_2_route.spef flow/scripts/net_names.tcl
$(BANK_BUILD)/5_4_eco_setup.inputs: $(BANK_BUILD)/5_3_eco.spef flow/scripts/eco.tcl flow/scripts/net_names.tcl
$(BANK_BUILD)/5_5_eco_close.inputs: $(BANK_BUILD)/5_4_eco_setup.spef flow/scripts/net_names.tcl
$(BANK_BUILD)/5_6_eco_hold.inputs: $(BANK_BUILD)/5_5_eco_close.spef flow/scripts/net_names.tcl

# GDS of the routed bank, merged with the kit's cell and macro layouts
BANK_FINAL := $(BANK_BUILD)/results/asap7/tl1_bank/base
$(BANK_FINAL)/6_final.gds: $(BANK_BUILD)/6_1_final.odb
	cp $< $(BANK_FINAL)/6_final.odb
	$(call orfs,tl1_bank) do-gds

# Placed timing of the bank in the functional mode at the slow corner
$(BANK_BUILD)/reports/place_func.rpt: $(BANK_BUILD)/3_3_detail.odb flow/scripts/report_timing.tcl constraints/tl1_bank/func.sdc
	$(call orfs,tl1_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_place_func \
	  STAGE_INPUT=$(CURDIR)/$< MODE_SDC=constraints/tl1_bank/func.sdc \
	  REPORT_FILE=$(CURDIR)/$@

# Abstract of the routed bank: LEF, and Liberty for each corner from a session of its own,
# with the extracted parasitics
BANK_VIEWS := $(addprefix $(BANK_BUILD)/views/tl1_bank,.lef _slow.lib _fast.lib _typical.lib)

$(BANK_BUILD)/views/tl1_bank.lef: $(BANK_BUILD)/6_1_final.odb flow/scripts/abstract.tcl
	$(call orfs,tl1_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_lef STAGE_INPUT=$(CURDIR)/$< ABSTRACT_VIEW=lef ABSTRACT_FILE=$(CURDIR)/$@

$(BANK_BUILD)/views/tl1_bank_%.lib: $(BANK_BUILD)/6_1_final.odb flow/scripts/abstract.tcl constraints/tl1_bank/views.sdc
	$(call orfs,tl1_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* STAGE_INPUT=$(CURDIR)/$< ABSTRACT_VIEW=$* ABSTRACT_FILE=$(CURDIR)/$@ \
	  ABSTRACT_SPEF=$(CURDIR)/$(BANK_FINAL)/6_final.spef CORNERS=$* MODE_SDC=constraints/tl1_bank/views.sdc

$(BANK_BUILD)/reports/%.png: $(BANK_BUILD)/%.odb flow/scripts/layout_image.tcl flow/scripts/layout_image.py
	$(call orfs,tl1_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=image_$* STAGE_INPUT=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$@

# Floorplan and scan targets of the placed bank, and with CHECK_CI=1 its constraints, placement and supply
bank-check: $(BANK_BUILD)/3_3_detail.odb scripts/check_floorplan.tcl
	$(call orfs,tl1_bank) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan STAGE_INPUT=$(CURDIR)/$< CHECK_CI=$(CHECK_CI)

.PHONY: bank-synth bank-scan bank-floorplan bank-macros bank-pins bank-pdn bank-place bank-report bank-image bank-check bank-abstract \
  bank-cts bank-grt bank-route bank-eco bank-final bank-gds
bank-synth: $(BANK_BUILD)/1_synth.odb
bank-scan: $(BANK_BUILD)/2_1_scan.odb
bank-floorplan: $(BANK_BUILD)/2_5_pdn.odb
bank-macros: $(BANK_BUILD)/2_3_macros.odb
bank-pins: $(BANK_BUILD)/2_4_pins.odb
bank-pdn: $(BANK_BUILD)/2_5_pdn.odb
bank-place: $(BANK_BUILD)/3_3_detail.odb
bank-report: $(BANK_BUILD)/reports/place_func.rpt
bank-image: $(BANK_BUILD)/reports/3_3_detail.png
bank-abstract: $(BANK_VIEWS)
bank-cts: $(BANK_BUILD)/4_1_cts.odb
bank-grt: $(BANK_BUILD)/5_1_grt.odb
bank-route: $(BANK_BUILD)/5_2_route.odb
bank-eco: $(BANK_BUILD)/5_3_eco.odb
bank-final: $(BANK_BUILD)/6_1_final.odb
bank-gds: $(BANK_FINAL)/6_final.gds

# Top synthesis, with the bank as a black box that the bank's abstract stands for

$(TOP_BUILD)/1_synth.inputs: $(TOP_RTL_FILES) $(BANK_VIEWS) flow/yambio_tl1/config.mk flow/yambio_tl1/synth_blackbox.tcl constraints/yambio_tl1/func.sdc constraints/yambio_tl1/interface.sdc FORCE
	$(call record_inputs,$(FLOW_SETTINGS) $(TOP_RTL_FILES))

$(TOP_BUILD)/1_synth.odb: $(TOP_BUILD)/1_synth.inputs
	$(call orfs,yambio_tl1,$(SYNTH_DONT_USE)) clean_synth
	$(call orfs,yambio_tl1,$(SYNTH_DONT_USE)) VERILOG_FILES="$(addprefix $(CURDIR)/,$(TOP_RTL_FILES))" synth
	cp $(TOP_BUILD)/results/asap7/yambio_tl1/base/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	cp $(TOP_BUILD)/results/asap7/yambio_tl1/base/1_synth.odb $@

.PHONY: top-synth
top-synth: $(TOP_BUILD)/1_synth.odb

# The top's netlist alone, for the early checks. Yosys reads no bank view (the bank is a black
# box and its Liberty is not in the synthesis libraries), so this netlist can be made before the
# bank is routed. It has a build folder of its own, so it never touches the release flow's stages.
TOP_NETLIST_BUILD := build/yambio_tl1-netlist
TOP_NETLIST_RESULTS := $(TOP_NETLIST_BUILD)/results/asap7/yambio_tl1/base

$(TOP_NETLIST_BUILD)/1_synth.inputs: $(TOP_RTL_FILES) flow/yambio_tl1/config.mk flow/yambio_tl1/synth_blackbox.tcl constraints/yambio_tl1/func.sdc constraints/yambio_tl1/interface.sdc FORCE
	$(call record_inputs,$(FLOW_SETTINGS) $(TOP_RTL_FILES))

$(TOP_NETLIST_BUILD)/1_synth.v: $(TOP_NETLIST_BUILD)/1_synth.inputs
	$(call orfs,yambio_tl1,$(SYNTH_DONT_USE)) WORK_HOME=$(CURDIR)/$(TOP_NETLIST_BUILD) clean_synth
	$(call orfs,yambio_tl1,$(SYNTH_DONT_USE)) WORK_HOME=$(CURDIR)/$(TOP_NETLIST_BUILD) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(TOP_RTL_FILES))" $(CURDIR)/$(TOP_NETLIST_RESULTS)/1_2_yosys.v
	cp $(TOP_NETLIST_RESULTS)/1_2_yosys.v $@

.PHONY: top-netlist
top-netlist: $(TOP_NETLIST_BUILD)/1_synth.v

# Top stages, each from the database of the one before
TOP_STAGES := 2_1_scan 2_2_floorplan 2_3_macros 2_4_pins 2_5_pdn 3_1_global 3_2_stitch 3_3_detail \
  4_1_cts 5_1_grt 5_2_route 5_3_eco 6_1_final
top_script_2_1_scan := flow/scripts/scan_swap.tcl
top_script_2_2_floorplan := flow/yambio_tl1/floorplan.tcl
top_script_2_3_macros := flow/yambio_tl1/macros.tcl
top_script_2_4_pins := flow/yambio_tl1/pins.tcl
top_script_2_5_pdn := flow/yambio_tl1/pdn.tcl
top_script_3_1_global := flow/yambio_tl1/global_place.tcl
top_script_3_2_stitch := flow/yambio_tl1/scan_stitch.tcl
top_script_3_3_detail := flow/scripts/detail_place.tcl
top_script_4_1_cts := flow/yambio_tl1/cts.tcl
top_script_5_1_grt := flow/yambio_tl1/global_route.tcl
top_script_5_2_route := flow/yambio_tl1/detail_route.tcl
top_script_5_3_eco := flow/yambio_tl1/eco.tcl
top_script_6_1_final := flow/yambio_tl1/final.tcl
top_input_2_1_scan := 1_synth
top_input_2_2_floorplan := 2_1_scan
top_input_2_3_macros := 2_2_floorplan
top_input_2_4_pins := 2_3_macros
top_input_2_5_pdn := 2_4_pins
top_input_3_1_global := 2_5_pdn
top_input_3_2_stitch := 3_1_global
top_input_3_3_detail := 3_2_stitch
top_input_4_1_cts := 3_3_detail
top_input_5_1_grt := 4_1_cts
top_input_5_2_route := 5_1_grt
top_input_5_3_eco := 5_2_route
top_input_6_1_final := 5_3_eco

top_route_settings = $(if $(filter 4_% 5_% 6_%,$(1)),flow/yambio_tl1/route.mk)

define top_stage
$(TOP_BUILD)/$(1).inputs: $(TOP_BUILD)/$(top_input_$(1)).odb $(top_script_$(1)) $(STAGE_COMMON) $(call stage_fences,$(1)) flow/yambio_tl1/config.mk $(call top_route_settings,$(1)) $(BANK_VIEWS) constraints/yambio_tl1/func.sdc constraints/yambio_tl1/interface.sdc FORCE
	$$(call record_inputs,$$(FLOW_SETTINGS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).inputs
	$$(call run_stage,yambio_tl1,$(top_script_$(1)),$(TOP_BUILD)/$(top_input_$(1)).odb,$(call stage_attempts,$(1)))
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))
$(TOP_BUILD)/2_3_macros.inputs: flow/yambio_tl1/regions.tcl
$(TOP_BUILD)/3_2_stitch.inputs: flow/yambio_tl1/scan_lockups.tcl flow/scripts/fences.tcl
$(TOP_BUILD)/5_1_grt.inputs: flow/scripts/global_route.tcl
$(TOP_BUILD)/5_2_route.inputs: flow/scripts/detail_route.tcl
$(TOP_BUILD)/6_1_final.inputs: flow/scripts/final.tcl

$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/%.spef: $(TOP_BUILD)/%.odb flow/scripts/extract.tcl flow/scripts/net_names.tcl
	$(call orfs,yambio_tl1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract.tcl \
	  RUN_LOG_NAME_STEM=$*_extract STAGE_INPUT=$(CURDIR)/$< EXTRACT_SPEF=$(CURDIR)/$@.partial
	mv $@.partial $@
$(TOP_BUILD)/5_3_eco.inputs: $(TOP_BUILD)/5_2_route.spef flow/scripts/eco.tcl flow/scripts/net_names.tcl

# GDS of the routed top, merged with the kit's cells and the bank's GDS
TOP_FINAL := $(TOP_BUILD)/results/asap7/yambio_tl1/base
# The top is merged with the standard cells alone, its bank cell left empty, and the bank's GDS is
# then read in by merge_block_gds.py, which keeps the cells that the two levels name alike but
# draw differently apart (KLayout's own merge added their shapes together). ORFS runs the merge in
# a make of its own that reads config.mk but not route.mk, so the empty cells it allows are passed
# on the command line, which reaches that make too.
$(TOP_FINAL)/6_final.gds: $(TOP_BUILD)/6_1_final.odb $(BANK_FINAL)/6_final.gds flow/scripts/merge_block_gds.py
	rm -f $@
	cp $< $(TOP_FINAL)/6_final.odb
	$(call orfs,yambio_tl1) GDS_ALLOW_EMPTY='fake.*|tl1_bank' do-gds
	rm $@
	$(PYTHON_EXE) flow/scripts/merge_block_gds.py $(TOP_FINAL)/6_1_merged.gds $(BANK_FINAL)/6_final.gds $@.partial
	mv $@.partial $@

# Abstract of the routed top for chip integration, as for the bank
TOP_VIEWS := $(addprefix $(TOP_BUILD)/views/yambio_tl1,.lef _slow.lib _fast.lib _typical.lib)

$(TOP_BUILD)/views/yambio_tl1.lef: $(TOP_BUILD)/6_1_final.odb flow/scripts/abstract.tcl
	$(call orfs,yambio_tl1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_lef STAGE_INPUT=$(CURDIR)/$< ABSTRACT_VIEW=lef ABSTRACT_FILE=$(CURDIR)/$@

$(TOP_BUILD)/views/yambio_tl1_%.lib: $(TOP_BUILD)/6_1_final.odb flow/scripts/abstract.tcl constraints/yambio_tl1/views.sdc
	$(call orfs,yambio_tl1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* STAGE_INPUT=$(CURDIR)/$< ABSTRACT_VIEW=$* ABSTRACT_FILE=$(CURDIR)/$@ \
	  ABSTRACT_SPEF=$(CURDIR)/$(TOP_FINAL)/6_final.spef CORNERS=$* MODE_SDC=constraints/yambio_tl1/views.sdc

# Placed timing of the top in the functional mode at the slow corner, the banks by their views
$(TOP_BUILD)/reports/place_func.rpt: $(TOP_BUILD)/3_3_detail.odb flow/scripts/report_timing.tcl constraints/yambio_tl1/func.sdc constraints/yambio_tl1/interface.sdc
	$(call orfs,yambio_tl1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_place_func \
	  STAGE_INPUT=$(CURDIR)/$< MODE_SDC=constraints/yambio_tl1/func.sdc \
	  REPORT_FILE=$(CURDIR)/$@

# The routed top's wires, drawn from a DEF as for the bank
$(TOP_BUILD)/reports/%_wires.png: $(TOP_BUILD)/%.odb flow/scripts/layout_image.tcl flow/scripts/layout_image.py
	$(call orfs,yambio_tl1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=image_wires_$* STAGE_INPUT=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$@

$(TOP_BUILD)/reports/%.png: $(TOP_BUILD)/%.odb flow/yambio_tl1/image.tcl
	$(call orfs,yambio_tl1) run RUN_SCRIPT=$(CURDIR)/flow/yambio_tl1/image.tcl \
	  RUN_LOG_NAME_STEM=image_$* STAGE_INPUT=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$@

# Floorplan and scan targets of the placed top, and with CHECK_CI=1 its constraints, placement and supply
top-check: $(TOP_BUILD)/3_3_detail.odb scripts/check_floorplan.tcl flow/yambio_tl1/region_fill.tcl
	$(call orfs,yambio_tl1) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan STAGE_INPUT=$(CURDIR)/$< CHECK_CI=$(CHECK_CI)

.PHONY: top-scan top-floorplan top-macros top-pins top-pdn top-place top-report top-image top-check \
  top-cts top-grt top-route top-eco top-final top-gds
top-scan: $(TOP_BUILD)/2_1_scan.odb
top-floorplan: $(TOP_BUILD)/2_2_floorplan.odb
top-macros: $(TOP_BUILD)/2_3_macros.odb
top-pins: $(TOP_BUILD)/2_4_pins.odb
top-pdn: $(TOP_BUILD)/2_5_pdn.odb
top-place: $(TOP_BUILD)/3_3_detail.odb
top-report: $(TOP_BUILD)/reports/place_func.rpt
top-image: $(TOP_BUILD)/reports/3_3_detail.png
top-cts: $(TOP_BUILD)/4_1_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_1_final.odb
top-gds: $(TOP_FINAL)/6_final.gds
