# The project's own checks of the targets that signoff does not measure, on the routed levels.
# Each check prints PASS or FAIL with its figure and limit; own-checks fails on any FAIL.

CHECKS := build/checks
CHECK_BANK_RESULTS ?= $(BANK_BUILD)/results/asap7/tl1_bank/base
CHECK_TOP_RESULTS ?= $(TOP_BUILD)/results/asap7/yambio_tl1/base
CHECK_BANK_ODB ?= $(CHECK_BANK_RESULTS)/6_final.odb
CHECK_BANK_NETLIST ?= $(CHECK_BANK_RESULTS)/6_final.v
CHECK_BANK_SPEF ?= $(CHECK_BANK_RESULTS)/6_final.spef
CHECK_BANK_START_ODB ?= $(BANK_BUILD)/2_2_floorplan.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef

# Flat libraries of a corner: both levels' lists, without the bank's own timing view
flow_list = $(shell $(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p')
flat_libs = $(sort $(filter-out %/tl1_bank_$(1).lib,$(call flow_list,tl1_bank,$(2)) $(call flow_list,yambio_tl1,$(2))))
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))

# $(call run_check,NAME,COMMAND) runs a check into $(CHECKS)/NAME.log and keeps its result lines in
# NAME.result. A check that stops on an error, or fails without saying which check, fails here.
define run_check
	@mkdir -p $(CHECKS)
	@{ $(2); } > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECKS)/$(1).log > $(CHECKS)/$(1).result; \
	error=$$(grep -m1 -E '^(Error|\[ERROR|Traceback)' $(CHECKS)/$(1).log); \
	if [ $$status -gt 1 ] || [ -n "$$error" ] || { [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS)/$(1).result; }; then \
	  echo "FAIL $(1) stopped(exit-$$status) $${error:-see-log}" >> $(CHECKS)/$(1).result; \
	fi; \
	cat $(CHECKS)/$(1).result; \
	! grep -q '^FAIL' $(CHECKS)/$(1).result
endef

.PHONY: own-checks flat-timing cell-checks outline-checks flat-timing-bank tap-spread reference-pins
own-checks:
	@rm -f $(CHECKS)/*.result
	-@$(MAKE) --no-print-directory -k flat-timing cell-checks outline-checks tap-spread reference-pins
	@cat $(CHECKS)/*.result > $(CHECKS)/summary.txt
	@echo "own checks: $$(grep -c '^PASS' $(CHECKS)/summary.txt) passed, $$(grep -c '^FAIL' $(CHECKS)/summary.txt) failed"
	@! grep -q '^FAIL' $(CHECKS)/summary.txt

# Flat timing of both levels in every mode and corner; the clock figures come from func_slow
flat-timing: $(addprefix $(CHECKS)/flat_,$(addsuffix .result,$(FLAT_SESSIONS)))

$(CHECKS)/flat_%.result: FORCE
	$(call run_check,flat_$*,FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS="$(call flat_libs,$(word 2,$(subst _, ,$*)),$(call uppercase,$(word 2,$(subst _, ,$*)))_LIB_FILES)" \
	  FLAT_REPORTS=$(CHECKS) TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) \
	  BANK_NETLIST=$(CHECK_BANK_NETLIST) BANK_SPEF=$(CHECK_BANK_SPEF) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl)

uppercase = $(subst slow,SLOW,$(subst fast,FAST,$(1)))

# A bank copy alone through the same flat reading, while no routed top exists. Not part of own-checks.
flat-timing-bank:
	$(MAKE) --no-print-directory -k $(addprefix $(CHECKS)/bank_alone/flat_func_,slow.result fast.result) \
	  CHECK_TOP_NETLIST= CHECKS=$(CHECKS)/bank_alone

# Hold-buffer area and SLVT share of each level
cell-checks: $(CHECKS)/cells_tl1_bank.result $(CHECKS)/cells_yambio_tl1.result

$(CHECKS)/cells_tl1_bank.result: FORCE
	$(call run_check,cells_tl1_bank,CHECK_DB=$(CHECK_BANK_ODB) CHECK_LEVEL=tl1_bank \
	  CHECK_REPORT=$(CHECKS)/cells_tl1_bank.rpt openroad -no_init -no_splash -exit scripts/check_cells.tcl)

$(CHECKS)/cells_yambio_tl1.result: FORCE
	$(call run_check,cells_yambio_tl1,CHECK_DB=$(CHECK_TOP_ODB) CHECK_LEVEL=yambio_tl1 \
	  CHECK_REPORT=$(CHECKS)/cells_yambio_tl1.rpt openroad -no_init -no_splash -exit scripts/check_cells.tcl)

# Partition utilization at the floorplan and routed, and the top's channels, as check_floorplan
# measures them
outline-checks: $(CHECKS)/outline.result
CHANNEL_LIMIT_UM ?= 12

$(CHECKS)/outline_%.log: FORCE
	@mkdir -p $(CHECKS)
	-$(call orfs,$(if $(filter top,$*),yambio_tl1,tl1_bank)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_outline_$* CHECK_CI=0 \
	  STAGE_INPUT=$(abspath $(if $(filter top,$*),$(CHECK_TOP_ODB),$(if $(filter start,$*),$(CHECK_BANK_START_ODB),$(CHECK_BANK_ODB)))) \
	  > $@ 2>&1

$(CHECKS)/outline.result: $(CHECKS)/outline_start.log $(CHECKS)/outline_routed.log $(CHECKS)/outline_top.log
	$(call run_check,outline,python3 scripts/outline_result.py --start $(CHECKS)/outline_start.log \
	  --routed $(CHECKS)/outline_routed.log --top $(CHECKS)/outline_top.log --channel-um $(CHANNEL_LIMIT_UM))

# Tap spread from the clock record's arrivals at the four tap outputs and the four bank clock pins
# (doc/plan.rst, Clock tree), so make clock-record must have run on the same database
tap-spread: $(CHECKS)/tap_spread.result

$(CHECKS)/tap_spread.result: FORCE
	$(call run_check,tap_spread,python3 scripts/clock_record.py --slow $(TOP_BUILD)/reports/clock_record_slow.txt \
	  --fast $(TOP_BUILD)/reports/clock_record_fast.txt --out $(CHECKS)/clock_record.rst --result $(CHECKS)/tap_spread.lines \
	  && cat $(CHECKS)/tap_spread.lines)

# Each hand-off SDC names the register that the level's sign-off run picked at that corner for
# its port budgets, so the whole runs of make signoff must have run on the same databases
reference-pins: $(CHECKS)/reference_pins_tl1_bank.result $(CHECKS)/reference_pins_yambio_tl1.result

$(CHECKS)/reference_pins_%.result: FORCE
	$(call run_check,reference_pins_$*,python3 scripts/reference_pins.py --level $* --views build/$*/views \
	  --signoff build/signoff/$*)
