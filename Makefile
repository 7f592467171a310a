# Cavansite-MSC build

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin, so synthesis must not use it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all bank sched model sim signoff check clean ci
.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-eco bank-views bank-image bank-check bank-early
.PHONY: sched-synth sched-floorplan sched-place sched-cts sched-route sched-final sched-eco sched-views sched-image sched-check sched-early

all: bank sched

# files named by a partition's design description
design_files = designs/$(1).json $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/$(1).json)

# stage inputs
synth_inputs = $(call design_files,$(1)) sdc/$(1)_func.sdc flow/$(1)/config.mk \
  $(if $(filter msc_bank,$(1)),flow/scripts/synth_keep_copies.tcl)
floorplan_inputs = $(BUILD)/$(1)/synth.hash flow/scripts/macro_place_$(2).tcl flow/scripts/scan_replace.tcl flow/scripts/pdn.tcl flow/scripts/tracks.tcl flow/scripts/post_floorplan.tcl
place_inputs = $(BUILD)/$(1)/floorplan.hash flow/scripts/scan_stitch.tcl flow/scripts/pins_common.tcl flow/scripts/pins_$(2).tcl \
  flow/scripts/port_registers.tcl flow/scripts/port_registers_release.tcl flow/scripts/pre_global_place.tcl \
  flow/scripts/post_detail_place.tcl
cts_inputs = $(BUILD)/$(1)/place.hash flow/scripts/cts_prepare.tcl flow/scripts/post_cts.tcl flow/scripts/clock_gate_balance.tcl \
  flow/scripts/scan_restitch.tcl
route_inputs = $(BUILD)/$(1)/cts.hash flow/scripts/pre_global_route.tcl
final_inputs = $(BUILD)/$(1)/route.hash

# Run an ORFS stage only when the content of its inputs has changed.
# Each stage's hash covers the previous stage's, so a change runs everything after it.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( { echo "$(DONT_USE) $(NUM_CORES)"; cat $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(BUILD)/$(1)/$(2).hash 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  echo "$(1) $(2): running"; \
	  rm -f $(BUILD)/$(1)/$(2).hash; \
	  $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1) $(4) && \
	  echo $$hash > $(BUILD)/$(1)/$(2).hash; \
	fi
	@test -f $(BUILD)/$(1)/$(2).hash
endef

# Write the hand-off views of a routed partition: Liberty for each corner (one openroad session each), the abstract,
# GDS, netlist, SPEF and constraints.
# $(1) design, $(2) SRAM Liberty names
define write_views
	@hash=$$( cat $(BUILD)/$(1)/$(STAGE).hash flow/scripts/views.tcl flow/scripts/view_input_slew.tcl flow/scripts/abstract_lef.tcl sdc/$(1)_func.sdc sdc/$(1)_shift.sdc \
	  | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(VIEWS)/$(1)/views.hash 2>/dev/null)" ]; then \
	  echo "$(1) views: inputs unchanged"; \
	else \
	  echo "$(1) views: writing"; \
	  rm -f $(VIEWS)/$(1)/views.hash; \
	  for corner in slow typical fast; do \
	    MSC_DESIGN=$(1) MSC_CORNER=$$corner MSC_VIEWS=$(VIEWS)/$(1) MSC_PLATFORM=$(FLOW_HOME)/platforms/asap7 MSC_MACROS="$(2)" \
	    MSC_ODB=$(RESULTS)/6_final.odb MSC_SPEF=$(RESULTS)/6_final.spef MSC_GDS=$(RESULTS)/6_final.gds MSC_SDC=sdc/$(1)_func.sdc \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl || exit 1; \
	  done; \
	  cp $(RESULTS)/6_final.v $(VIEWS)/$(1)/$(1).v && cp $(RESULTS)/6_final.spef $(VIEWS)/$(1)/$(1).spef && \
	  cp sdc/$(1)_func.sdc sdc/$(1)_shift.sdc $(VIEWS)/$(1)/ || exit 1; \
	  echo $$hash > $(VIEWS)/$(1)/views.hash; \
	fi
endef

VIEWS ?= $(BUILD)/views
STAGE ?= final

# bank partition
bank: bank-views

bank-synth:
	$(call run_stage,msc_bank,synth,$(call synth_inputs,msc_bank),clean_synth synth)

bank-floorplan: bank-synth
	$(call run_stage,msc_bank,floorplan,$(call floorplan_inputs,msc_bank,bank),do-floorplan)

bank-place: bank-floorplan
	$(call run_stage,msc_bank,place,$(call place_inputs,msc_bank,bank),do-place)

bank-cts: bank-place
	$(call run_stage,msc_bank,cts,$(call cts_inputs,msc_bank),do-cts)

bank-route: bank-cts
	$(call run_stage,msc_bank,route,$(call route_inputs,msc_bank),do-route)

bank-final: bank-route
	$(call run_stage,msc_bank,final,$(call final_inputs,msc_bank),do-finish do-gds)

BANK_BASE = $(BUILD)/msc_bank/results/asap7/msc_bank/base
BANK_ECO = $(BUILD)/bank_eco
# The bank's ECO routes every net again, in up to twenty rounds: the ninth pass's route of the bank left 519 markers
# after its fourth round and none after its seventeenth (59 minutes on 4 threads).
BANK_ECO_SETTINGS = ECO_MACROS=fakeram7_64x28,fakeram_256x128 ECO_ROUTE_FRESH=1 ECO_ROUTE_ITERATIONS=19 ECO_MEMORY_GB=14
bank-eco: bank-final
	$(call run_eco,msc_bank,$(BANK_BASE),$(BANK_ECO),$(BANK_ECO_SETTINGS),final,eco)

# The ninth pass's ECO stage routed worse than the base route (120 markers, setup -479.5 ps in its whole run), so the
# views are written from the base route.
bank-views: RESULTS = $(BANK_BASE)
bank-views: STAGE = final
bank-views: bank-final
	$(call write_views,msc_bank,fakeram7_64x28 fakeram_256x128)

bank-image: bank-final
	MSC_ODB=$(BUILD)/msc_bank/results/asap7/msc_bank/base/6_final.odb MSC_PNG=runs/msc_bank_route.png \
	  xvfb-run -a openroad -no_splash -exit -threads $(NUM_CORES) flow/scripts/layout_image.tcl

bank-check: bank-place
	MSC_DESIGN=msc_bank MSC_CONFIG=flow/msc_bank/config.mk MSC_ODB=$(BUILD)/msc_bank/results/asap7/msc_bank/base/3_place.odb \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

bank-early: bank-place
	signoff run signoff/msc_bank.toml --early $(BUILD)/msc_bank/results/asap7/msc_bank/base/3_place.odb

# scheduler partition
sched: sched-views

sched-synth:
	$(call run_stage,msc_sched,synth,$(call synth_inputs,msc_sched),clean_synth synth)

sched-floorplan: sched-synth
	$(call run_stage,msc_sched,floorplan,$(call floorplan_inputs,msc_sched,sched),do-floorplan)

sched-place: sched-floorplan
	$(call run_stage,msc_sched,place,$(call place_inputs,msc_sched,sched),do-place)

sched-cts: sched-place
	$(call run_stage,msc_sched,cts,$(call cts_inputs,msc_sched),do-cts)

sched-route: sched-cts
	$(call run_stage,msc_sched,route,$(call route_inputs,msc_sched),do-route)

sched-final: sched-route
	$(call run_stage,msc_sched,final,$(call final_inputs,msc_sched),do-finish do-gds)

# Repair a routed partition's last setup, hold, slew and clock-slew misses on sign-off's own parasitics.
# $(1) design, $(2) routed results, $(3) ECO results, $(4) ECO settings, $(5) input stage, $(6) this stage
define run_eco
	@settings="$(4)"; \
	hash=$$( { echo "$$settings $(NUM_CORES)"; cat $(BUILD)/$(1)/$(5).hash flow/scripts/eco.tcl sdc/$(1)_func.sdc; } \
	  | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(BUILD)/$(1)/$(6).hash 2>/dev/null)" ]; then \
	  echo "$(1) $(6): inputs unchanged"; \
	else \
	  echo "$(1) $(6): running"; \
	  rm -f $(BUILD)/$(1)/$(6).hash; \
	  rm -rf $(3) && mkdir -p $(3) && \
	  signoff run signoff/$(1).toml -D results=$(2) --only parasitics --out $(3)/base_signoff -j $(NUM_CORES) && \
	  env $$settings ECO_ODB=$(2)/6_final.odb ECO_SDC=sdc/$(1)_func.sdc ECO_RESULTS=$(3) \
	    ECO_SPEF_SLOW=$(3)/base_signoff/parasitics/SS.spef ECO_SPEF_FAST=$(3)/base_signoff/parasitics/FF.spef \
	    ECO_PLATFORM=$(FLOW_HOME)/platforms/asap7 ECO_FLOW_HOME=$(FLOW_HOME) ECO_DONT_USE="$(DONT_USE)" \
	    openroad -exit -no_splash -threads $(NUM_CORES) -log $(3)/eco.log flow/scripts/eco.tcl && \
	  echo $$hash > $(BUILD)/$(1)/$(6).hash; \
	fi
	@test -f $(BUILD)/$(1)/$(6).hash
endef

# The scheduler takes two rounds. The second reads sign-off's parasitics of the first, whose changed nets the flow had
# only estimated, and keeps small margins. Margins of 15 and 12 ps in one round inserted 1,777 cells and left hold worse.
SCHED_BASE = $(BUILD)/msc_sched/results/asap7/msc_sched/base
SCHED_ECO = $(BUILD)/sched_eco
sched-eco: sched-final
	$(call run_eco,msc_sched,$(SCHED_BASE),$(SCHED_ECO)/round1,ECO_MACROS=fakeregfile_64x64,final,eco1)
	$(call run_eco,msc_sched,$(SCHED_ECO)/round1,$(SCHED_ECO)/round2,ECO_MACROS=fakeregfile_64x64 ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=5,eco1,eco)

sched-views: RESULTS = $(SCHED_ECO)/round2
sched-views: STAGE = eco
sched-views: sched-eco
	$(call write_views,msc_sched,fakeregfile_64x64)

sched-image: sched-final
	MSC_ODB=$(BUILD)/msc_sched/results/asap7/msc_sched/base/6_final.odb MSC_PNG=runs/msc_sched_route.png \
	  xvfb-run -a openroad -no_splash -exit -threads $(NUM_CORES) flow/scripts/layout_image.tcl

sched-check: sched-place
	MSC_DESIGN=msc_sched MSC_CONFIG=flow/msc_sched/config.mk MSC_ODB=$(BUILD)/msc_sched/results/asap7/msc_sched/base/3_place.odb \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

sched-early: sched-place
	signoff run signoff/msc_sched.toml --early $(BUILD)/msc_sched/results/asap7/msc_sched/base/3_place.odb

check: bank-check sched-check

# top level
include flow/msc_slice/slice.mk

# checks beside sign-off
include scripts/checks.mk

# the test command
ci:
	bash scripts/ci.sh

# ordering models, outside CI
model:
	$(MAKE) -f model/Makefile bank messages

# testbench runs on the RTL
sim:
	signoff run signoff/msc_slice.toml -j 2 --only design,bench --out $(BUILD)/sim

# Rebuild every level to GDS and sign it off, partitions first, then the checks beside sign-off.
# Each run keeps going so that every failure is listed, and the target fails if any failed.
SIGNOFF_OUT = $(BUILD)/signoff
signoff: bank-views sched-views
	@status=0; \
	signoff run signoff/msc_bank.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/msc_bank || status=1; \
	signoff run signoff/msc_sched.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/msc_sched || status=1; \
	$(MAKE) --no-print-directory slice-handoff || status=1; \
	signoff run signoff/msc_slice.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/msc_slice || status=1; \
	$(MAKE) --no-print-directory check-all || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/msc_bank $(BUILD)/msc_sched $(VIEWS)/msc_bank $(VIEWS)/msc_sched
