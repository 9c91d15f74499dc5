# yambio-tl1 build and check targets

SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF_JOBS ?= 8
# The whole sign-off runs of make signoff write their figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record

include flow/flow.mk
include scripts/checks.mk

.PHONY: help ci function function-bank function-top model cases cases-check early early-bank early-top

help:
	@echo "make ci            the checks that CI runs on every landing"
	@echo "make function      signoff design and bench checks at both levels"
	@echo "make model         protocol models (rumur, outside CI)"
	@echo "make cases         regenerate the bench's cases from the reference model"
	@echo "make bank-place    bank flow through detailed placement"
	@echo "make top-place     top flow through detailed placement"
	@echo "make xcheck        four-state reset check in Icarus"
	@echo "make scan-sim      scan shift simulation of the placed levels"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make signoff       both levels from a clean checkout to GDS, signoff and the own checks"
	@echo "make own-checks    flat timing, clock, hold-buffer, SLVT and outline checks of the routed levels"
	@echo "make clock-record  tap arrivals and hold across the bank boundaries of the routed top"

# Reference model and generated bench cases
cases:
	python3 tests/gen_cases.py

cases-check:
	python3 model/tl1_model.py --self-test
	rm -rf build/cases-check
	python3 tests/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

# Protocol models
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	bash formal/run_models.sh

# Function checks by sign-off, at each level
function: function-bank function-top

function-bank:
	signoff run signoff/tl1_bank.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function-tl1_bank

function-top:
	signoff run signoff/yambio_tl1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function-yambio_tl1

# Function checks with coverage and mutants, as CI runs them
.PHONY: function-ci
function-ci:
	signoff run signoff/tl1_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function-tl1_bank
	signoff run signoff/yambio_tl1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function-yambio_tl1

# Bank flow through placement, with its floorplan, scan, constraints, placement and supplies checked
.PHONY: bank-place-check
bank-place-check:
	$(MAKE) bank-check CHECK_CI=1

# Constraints and taps of every level before routing
.PHONY: early
early: early-bank early-top

early-bank: $(BANK_BUILD)/3_3_detail.odb
	signoff run signoff/tl1_bank.toml --early $< --out build/signoff/early-tl1_bank

# The top's early checks read its netlist alone, which needs no routed bank.
early-top: $(TOP_NETLIST_BUILD)/1_synth.v
	signoff run signoff/yambio_tl1.toml --early $< --out build/signoff/early-yambio_tl1

# Everything that CI runs on a landing
.PHONY: ci
ci: cases-check xcheck function-ci bank-place-check scan-sim-bank early
	@echo "ci: 6 passed, 0 failed"

# Scan shift simulation of the placed levels. The top's chains 8 to 39 pass through the banks, so
# the top is simulated with the netlist of the bank database whose views it was built from.
# Point SCAN_BANK_DB and SCAN_TOP_DB at later stages, such as the routed 6_1_final.odb.
SCAN_BANK_DB ?= $(BANK_BUILD)/3_3_detail.odb
SCAN_TOP_DB ?= $(TOP_BUILD)/3_3_detail.odb
SCAN_SIM_FILES := scripts/scan_sim.tcl scripts/scan_sim.py tests/scan/scan_tb.sv

.PHONY: scan-sim scan-sim-bank scan-sim-top
scan-sim: scan-sim-bank scan-sim-top

scan-sim-bank: $(SCAN_BANK_DB) $(SCAN_SIM_FILES)
	python3 scripts/scan_sim.py --db $< --out build/scansim/tl1_bank --clock clk

# The top's tree clocks each quadrant from its own tap, so the simulation delays the quadrants'
# clocks against each other, and a chain that changes quadrant must pass through a lockup latch.
scan-sim-top: $(SCAN_TOP_DB) $(SCAN_BANK_DB) $(SCAN_SIM_FILES)
	python3 scripts/scan_sim.py --db $(SCAN_TOP_DB) --block tl1_bank=$(SCAN_BANK_DB) \
	  --out build/scansim/yambio_tl1 --clock test_clk --hold-low core_clk --clock-quadrants

# Four-state reset check in Icarus
.PHONY: xcheck
xcheck:
	bash scripts/xcheck.sh rtl build/xcheck

# Hand-off views of both levels
# The kit's extraction rules hold one RC corner, so each corner's SPEF is the same extraction.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
macro_note = The SRAM macros ($(1)) are the kit's stand-ins, whose Liberty is typical only, so every timing figure that rests on them is an estimate.

# $(call handoff_level,LEVEL,FINAL_RESULTS,VIEWS_FOLDER,GDS_CONTENTS,MACROS) copies a level's views and writes its README
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(3)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	  { echo "/* $(call macro_note,$(5)) */"; cat $(3)/$(1)_$$corner.lib; } > $(HANDOFF)/$(1)/$(1)_$$corner.lib; \
	done
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    { echo "# $(call macro_note,$(5))"; cat $(3)/$(1)_$${mode}_$$corner.sdc; } > $(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc; \
	  done; \
	done
	{ echo "Hand-off views of $(1), from the routed database of this checkout"; \
	  echo ""; \
	  echo "$(1).gds: layout with $(4) merged in"; \
	  echo "$(1).lef: abstract with the outline, the signal and supply pins and the blockages"; \
	  echo "$(1)_slow.lib, $(1)_typical.lib, $(1)_fast.lib: timing models at SS, TT and FF, clock arcs through the routed tree"; \
	  echo "$(1).v: netlist with the scan flops and the clock tree"; \
	  echo "$(1)_slow.spef, $(1)_typical.spef, $(1)_fast.spef: parasitics, one extraction, since the kit's rules hold one RC corner"; \
	  echo "$(1)_MODE_CORNER.sdc: constraints of the modes func, shift and capture at slow, typical and fast, port budgets against the register of the routed tree that sign-off picks at that corner"; \
	  echo ""; \
	  echo "$(call macro_note,$(5)) The same macro view serves SS, TT and FF, and the SDC derates the macros by 10% for that reason."; \
	  echo "The kit has no layout for these macros, so their cells in the GDS are empty."; \
	  echo "Every Liberty and SDC file here begins with a comment line that repeats this."; \
	} > $(HANDOFF)/$(1)/README
endef

.PHONY: handoff handoff-bank handoff-top
handoff: handoff-bank handoff-top

mode_sdc_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/views/$(2)_$(mode)_$(corner).sdc))

handoff-bank: $(BANK_FINAL)/6_final.gds $(BANK_VIEWS) $(call mode_sdc_views,$(BANK_BUILD),tl1_bank)
	$(call handoff_level,tl1_bank,$(BANK_FINAL),$(BANK_BUILD)/views,the kit's cells,fakeram_256x128 and fakeram7_64x28)

handoff-top: $(TOP_FINAL)/6_final.gds $(TOP_VIEWS) $(call mode_sdc_views,$(TOP_BUILD),yambio_tl1)
	$(call handoff_level,yambio_tl1,$(TOP_FINAL),$(TOP_BUILD)/views,the kit's cells and the layout of tl1_bank,fakeregfile_128x64 and fakeram7_256x32 here and those of tl1_bank)

# Each mode's SDC at each corner, written from the routed database in a session with that corner
# alone, as sign-off times it: the register nearest the mean clock arrival differs by corner.
# $(call mode_sdc_rule,LEVEL,BUILD,FINAL_RESULTS,MODE,CORNER)
define mode_sdc_rule
$(2)/views/$(1)_$(4)_$(5).sdc: $(2)/6_1_final.odb flow/scripts/mode_sdc.tcl constraints/$(1)/$(4).sdc constraints/$(1)/interface.sdc
	$$(call orfs,$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/mode_sdc.tcl \
	  RUN_LOG_NAME_STEM=mode_sdc_$(4)_$(5) STAGE_INPUT=$$(CURDIR)/$$< MODE_SDC=constraints/$(1)/$(4).sdc \
	  CORNERS=$(5) MODE_SPEF=$$(CURDIR)/$(3)/6_final.spef SDC_OUTPUT=$$(CURDIR)/$$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call mode_sdc_rule,tl1_bank,$(BANK_BUILD),$(BANK_FINAL),$(mode),$(corner)))\
  $(eval $(call mode_sdc_rule,yambio_tl1,$(TOP_BUILD),$(TOP_FINAL),$(mode),$(corner)))))

# Sign-off of every level, then the clock record and the own checks, which read the routed levels
# (the own checks take the tap spread from the clock record).
# Every step runs, and any failure fails the target.
# The top's run reads the bank's run for the banks' power and levels, so the bank's goes first,
# but a bank that is not signed off must not stop the top's run. The bank's run needs only the
# bank, so it runs beside the top's flow (two jobs), whose global-route repair is single-threaded.
.PHONY: signoff signoff-bank signoff-top release-check
signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-bank handoff-top scan-sim || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) clock-record || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-bank: handoff-bank
	signoff run signoff/tl1_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: handoff-top
	signoff run signoff/yambio_tl1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The release bars at both levels, on what make signoff built; an open item fails them. Both
# levels run whatever the first one says.
release-check:
	status=0; \
	signoff run signoff/tl1_bank.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release-tl1_bank || status=1; \
	signoff run signoff/yambio_tl1.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release-yambio_tl1 || status=1; \
	exit $$status

# Record of tap arrivals and of hold across each bank boundary, from the routed top by default.
# RECORD_SPEF=global_route records a top that is routed globally only.
RECORD_ODB ?= $(TOP_BUILD)/6_1_final.odb
RECORD_SPEF ?= $(CURDIR)/$(TOP_FINAL)/6_final.spef
.PHONY: clock-record
clock-record: scripts/clock_record.tcl scripts/clock_record.py
	rm -f $(TOP_BUILD)/reports/clock_record_slow.txt $(TOP_BUILD)/reports/clock_record_fast.txt
	for corner in slow fast; do \
	  $(call orfs,yambio_tl1) run RUN_SCRIPT=$(CURDIR)/scripts/clock_record.tcl \
	    RUN_LOG_NAME_STEM=clock_record_$$corner STAGE_INPUT=$(CURDIR)/$(RECORD_ODB) \
	    RECORD_SPEF=$(RECORD_SPEF) CORNERS=$$corner MODE_SDC=constraints/yambio_tl1/func.sdc \
	    RECORD_FILE=$(CURDIR)/$(TOP_BUILD)/reports/clock_record_$$corner.txt || exit 1; \
	done
	python3 scripts/clock_record.py --slow $(TOP_BUILD)/reports/clock_record_slow.txt \
	  --fast $(TOP_BUILD)/reports/clock_record_fast.txt --out runs/clock_record.rst \
	  --commit "$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
