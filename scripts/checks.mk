# Checks beside sign-off

CHECKS = $(BUILD)/checks
CHECK_FLOW_HOME ?= /opt/orfs/flow

# newest existing file among the candidates, or the first candidate when none exists
newest = $(or $(firstword $(shell ls -t $(1) 2>/dev/null)),$(firstword $(1)))

# databases of each level: the ECO stage's result (the scheduler's), the flow's own runs, then the partition trial
# runs. The bank's views come from its base route, so its checks read that too.
level_results = $(BUILD)/$(1)/results/asap7/$(1)/base $(BUILD)/flow_part/$(1)/results/asap7/$(1)/base
CHECK_BANK_ODB ?= $(call newest,$(foreach dir,$(call level_results,msc_bank),$(dir)/6_final.odb $(dir)/3_place.odb))
CHECK_SCHED_ODB ?= $(call newest,$(BUILD)/sched_eco/round2/6_final.odb \
  $(foreach dir,$(call level_results,msc_sched),$(dir)/6_final.odb $(dir)/3_place.odb))
CHECK_TOP_ODB ?= $(call newest,$(BUILD)/flow_top/results/asap7/msc_slice/base/6_final.odb \
  $(BUILD)/flow_top/results/asap7/msc_slice/base/3_place.odb)

# final netlists and parasitics: sign-off's export of the level's whole run, else the flow's
# Netlist and parasitics come from the same source, so that every net's name matches. Sign-off names its parasitics
# by corner (SS, FF); the flow writes one SPEF. $(3) is SS or FF.
signoff_export = $(wildcard $(BUILD)/signoff/$(1)/layout/final.v)
level_netlist = $(if $(call signoff_export,$(1)),$(BUILD)/signoff/$(1)/layout/final.v,$(2)/6_final.v)
level_spef = $(if $(call signoff_export,$(1)),$(BUILD)/signoff/$(1)/parasitics/$(3).spef,$(2)/6_final.spef)
TOP_RESULTS = $(BUILD)/flow_top/results/asap7/msc_slice/base
BANK_RESULTS = $(dir $(CHECK_BANK_ODB))
SCHED_RESULTS = $(dir $(CHECK_SCHED_ODB))
flat_inputs = MSC_TOP_NETLIST=$(call level_netlist,msc_slice,$(TOP_RESULTS)) \
  MSC_BANK_NETLIST=$(call level_netlist,msc_bank,$(BANK_RESULTS)) \
  MSC_SCHED_NETLIST=$(call level_netlist,msc_sched,$(SCHED_RESULTS)) \
  MSC_TOP_SPEF=$(call level_spef,msc_slice,$(TOP_RESULTS),$(1)) \
  MSC_BANK_SPEF=$(call level_spef,msc_bank,$(BANK_RESULTS),$(1)) \
  MSC_SCHED_SPEF=$(call level_spef,msc_sched,$(SCHED_RESULTS),$(1))

.PHONY: check-all check-flat-timing check-clock-targets check-cell-mix check-floorplan-targets check-xcheck
.PHONY: check-scan-shift check-cases check-ir-spread

# The recipes read PIPESTATUS, so they need bash.
check-all check-flat-timing check-clock-targets check-cell-mix check-floorplan-targets check-scan-shift check-cases: SHELL := /bin/bash

check-all: check-xcheck check-scan-shift check-cell-mix check-floorplan-targets check-clock-targets check-flat-timing \
  check-ir-spread

# Static drop of the top with each partition's current spread over the vias that join its supply pins to the top's
# straps. It stands in for sign-off's ir check, which feeds each partition's whole current into one node (pending row
# msc_slice:ir). The power comes from the top's sign-off run (its cells) and the partitions' own runs, as sign-off
# takes it; the feed points from the top's sign-off file.
CHECK_TOP_POWER ?= $(BUILD)/signoff/msc_slice/power/instances.tsv
CHECK_BANK_REPORT ?= $(BUILD)/signoff/msc_bank/report.json
CHECK_SCHED_REPORT ?= $(BUILD)/signoff/msc_sched/report.json
ir_spread_inputs = --odb $(CHECK_TOP_ODB) --power $(CHECK_TOP_POWER) --bank-report $(CHECK_BANK_REPORT) \
  --sched-report $(CHECK_SCHED_REPORT) --rc $(CHECK_FLOW_HOME)/platforms/asap7/setRC.tcl
check-ir-spread:
	python3 scripts/ir_spread.py $(ir_spread_inputs) --out $(CHECKS)/ir_spread

# flat timing, one session for each mode and corner; every session runs, and any failure fails the target
check-flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "check-flat-timing: $$mode at $$corner"; \
	    env MSC_MODE=$$mode MSC_CORNER=$$corner MSC_REPORTS=$(CHECKS)/flat_timing FLOW_HOME=$(CHECK_FLOW_HOME) \
	      $$( [ $$corner = slow ] && echo '$(call flat_inputs,SS)' || echo '$(call flat_inputs,FF)' ) \
	      sta -no_splash -exit scripts/flat_timing.tcl \
	      | tee $(CHECKS)/flat_timing/$${mode}_$${corner}.log | grep '^flat:'; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

check-clock-targets:
	@mkdir -p $(CHECKS)
	env MSC_MODE=func MSC_CORNER=slow FLOW_HOME=$(CHECK_FLOW_HOME) $(call flat_inputs,SS) \
	  sta -no_splash -exit scripts/clock_targets.tcl | tee $(CHECKS)/clock_targets.log | grep -E '^(flat|clock):'; \
	  exit $${PIPESTATUS[0]}

check-cell-mix:
	@status=0; \
	for odb in $(CHECK_BANK_ODB) $(CHECK_SCHED_ODB) $(CHECK_TOP_ODB); do \
	  MSC_ODB=$$odb openroad -exit -no_splash -threads 2 scripts/cell_mix.tcl | grep '^cell_mix:'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

check-floorplan-targets:
	@status=0; \
	for odb in $(CHECK_BANK_ODB) $(CHECK_SCHED_ODB) $(CHECK_TOP_ODB); do \
	  MSC_ODB=$$odb openroad -exit -no_splash -threads 2 scripts/floorplan_targets.tcl | grep '^floorplan_targets:'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

check-xcheck:
	FLOW_HOME=$(CHECK_FLOW_HOME) scripts/xcheck.sh

# scan shift on each level's newest netlist, written from its database
# The slice run takes the partitions' netlists too, since its chains pass through every partition instance. The
# scan input cones, which the functional mode's false path from scan_in rests on, are checked on the same netlists.
check-scan-shift:
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in msc_bank:$(CHECK_BANK_ODB) msc_sched:$(CHECK_SCHED_ODB) msc_slice:$(CHECK_TOP_ODB); do \
	  name=$${level%%:*}; odb=$${level#*:}; \
	  rm -f $(CHECKS)/$${name}_scan.v; \
	  MSC_ODB=$$odb MSC_NETLIST=$(CHECKS)/$${name}_scan.v openroad -exit -no_splash -threads 2 scripts/write_netlist.tcl \
	    | grep '^write_netlist:' || { echo "check-scan-shift: FAIL no netlist from $$odb"; status=1; continue; }; \
	  [ -f $(CHECKS)/$${name}_scan.v ] || { echo "check-scan-shift: FAIL no netlist from $$odb"; status=1; continue; }; \
	  partitions=""; \
	  [ $$name != msc_slice ] || partitions="--bank $(CHECKS)/msc_bank_scan.v --sched $(CHECKS)/msc_sched_scan.v"; \
	  FLOW_HOME=$(CHECK_FLOW_HOME) python3 scripts/scan_shift.py --netlist $(CHECKS)/$${name}_scan.v --top $$name \
	    $$partitions --work $(CHECKS)/scan_$$name || status=1; \
	done; \
	MSC_TOP_NETLIST=$(CHECKS)/msc_slice_scan.v MSC_BANK_NETLIST=$(CHECKS)/msc_bank_scan.v \
	  MSC_SCHED_NETLIST=$(CHECKS)/msc_sched_scan.v FLOW_HOME=$(CHECK_FLOW_HOME) \
	  sta -no_splash -exit scripts/scan_in_cone.tcl || status=1; \
	exit $$status

# Each check must fail on its case in tests/cases; a case that passes fails this target.
check-cases:
	@status=0; \
	expect_fail() { name=$$1; shift; if "$$@" >$(CHECKS)/case_$$name.log 2>&1; then echo "check-cases: FAIL $$name passed"; status=1; \
	  else echo "check-cases: PASS $$name failed as it must: $$(grep -E ': FAIL' $(CHECKS)/case_$$name.log | tail -n 1)"; fi; }; \
	mkdir -p $(CHECKS); \
	expect_fail xcheck env XCHECK_DUT=tests/cases/xcheck_unreset_ready.sv XCHECK_WORK=$(CHECKS)/xcheck_case scripts/xcheck.sh; \
	expect_fail cell_mix env MSC_CASE=tests/cases/cell_mix_all_slvt.tcl MSC_ODB=$(CHECK_BANK_ODB) \
	  openroad -exit -no_splash -threads 2 scripts/cell_mix.tcl; \
	expect_fail floorplan_targets env MSC_CASE=tests/cases/floorplan_wide_channel.tcl MSC_ODB=$(CHECK_TOP_ODB) \
	  openroad -exit -no_splash -threads 2 scripts/floorplan_targets.tcl; \
	expect_fail ir_spread_centre python3 scripts/ir_spread.py $(ir_spread_inputs) --mode centre --out $(CHECKS)/ir_spread_case; \
	expect_fail view_input_slew tclsh flow/scripts/view_input_slew.tcl 250 tests/cases/view_input_slew_ns_units.lib; \
	expect_fail budget sh -c "echo 'source scripts/flat_common.tcl; flat::read_budget tests/cases/plan_budget_missing_row.rst' | tclsh"; \
	expect_fail flat_parasitics env MSC_MODE=func MSC_CORNER=slow MSC_REPORTS=$(CHECKS)/flat_case FLOW_HOME=$(CHECK_FLOW_HOME) \
	  $(call flat_inputs,SS) MSC_TOP_SPEF=$(call level_spef,msc_sched,$(SCHED_RESULTS),SS) \
	  sta -no_splash -exit scripts/flat_timing.tcl; \
	[ -f $(CHECKS)/msc_bank_scan.v ] || MSC_ODB=$(CHECK_BANK_ODB) MSC_NETLIST=$(CHECKS)/msc_bank_scan.v \
	  openroad -exit -no_splash -threads 2 scripts/write_netlist.tcl >/dev/null; \
	expect_fail scan_shift python3 scripts/scan_shift.py --netlist $(CHECKS)/msc_bank_scan.v --top msc_bank \
	  --work $(CHECKS)/scan_case --stitch tests/cases/scan_stitch_three_chains.tcl; \
	[ -f $(CHECKS)/msc_sched_scan.v ] || MSC_ODB=$(CHECK_SCHED_ODB) MSC_NETLIST=$(CHECKS)/msc_sched_scan.v \
	  openroad -exit -no_splash -threads 2 scripts/write_netlist.tcl >/dev/null; \
	rm -f $(CHECKS)/msc_slice_case.v; \
	MSC_ODB=$(CHECK_TOP_ODB) MSC_NETLIST=$(CHECKS)/msc_slice_case.v \
	  openroad -exit -no_splash -threads 2 tests/cases/scan_slice_skipped_flop.tcl >/dev/null; \
	if [ -f $(CHECKS)/msc_slice_case.v ]; then \
	  expect_fail scan_shift_slice env FLOW_HOME=$(CHECK_FLOW_HOME) python3 scripts/scan_shift.py \
	    --netlist $(CHECKS)/msc_slice_case.v --top msc_slice --bank $(CHECKS)/msc_bank_scan.v \
	    --sched $(CHECKS)/msc_sched_scan.v --work $(CHECKS)/scan_slice_case; \
	else echo "check-cases: FAIL no slice netlist from $(CHECK_TOP_ODB)"; status=1; fi; \
	expect_fail scan_in_cone env MSC_CONE_PORTS=lk_req_valid MSC_TOP_NETLIST=$(CHECKS)/msc_slice_case.v \
	  MSC_BANK_NETLIST=$(CHECKS)/msc_bank_scan.v MSC_SCHED_NETLIST=$(CHECKS)/msc_sched_scan.v \
	  FLOW_HOME=$(CHECK_FLOW_HOME) sta -no_splash -exit scripts/scan_in_cone.tcl; \
	exit $$status
