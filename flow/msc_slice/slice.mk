# Top level msc_slice, through ORFS

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
SLICE_CORES ?= 10
SLICE_WORK ?= $(CURDIR)/build/flow_top
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/msc_slice/$(FLOW_VARIANT)
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/msc_slice/$(FLOW_VARIANT)
# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. DFFHQx4 has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Delivered views of the routed partitions are taken once their fast Liberty exists.
SLICE_DELIVERED = $(patsubst %/msc_$(1)_fast.lib,%,$(wildcard $(CURDIR)/build/views/msc_$(1)/msc_$(1)_fast.lib))
SLICE_BANK_VIEWS ?= $(or $(call SLICE_DELIVERED,bank),$(SLICE_WORK)/views/msc_bank)
SLICE_SCHED_VIEWS ?= $(or $(call SLICE_DELIVERED,sched),$(SLICE_WORK)/views/msc_sched)

# ORFS runs from the repository's root, where the SDC finds the files that it sources.
SLICE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/msc_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) SLICE_WORK=$(SLICE_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(SLICE_CORES) \
  BANK_VIEWS=$(SLICE_BANK_VIEWS) SCHED_VIEWS=$(SLICE_SCHED_VIEWS) DONT_USE_CELLS="$(SLICE_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-clean
.PHONY: slice-views slice-place-repair slice-grt-place slice-cuts slice-images slice-early slice-image slice-handoff

# Stages by content
# A stage runs only when the content of its inputs has changed, as the partitions' stages do: a checkout laid anew gives
# every file a new date, on which the flow's own targets would run the top again from synthesis. Each stage's hash
# covers the previous stage's; the partitions' views count from synthesis on, and their GDS at the final stage.
SLICE_HASH = $(SLICE_WORK)/hash/$(FLOW_VARIANT)
SLICE_S = flow/slice_scripts
slice_view_files = $(foreach view,$(SLICE_BANK_VIEWS)/msc_bank $(SLICE_SCHED_VIEWS)/msc_sched, \
  $(view).lef $(view)_slow.lib $(view)_fast.lib)
slice_synth_inputs = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv sdc/msc_slice_*.sdc)) flow/msc_slice/config.mk \
  $(SLICE_S)/synth_canonicalize.tcl $(slice_view_files)
slice_floorplan_inputs = $(SLICE_HASH)/synth.hash $(SLICE_S)/die_area.tcl $(SLICE_S)/post_floorplan.tcl \
  $(SLICE_S)/tracks.tcl flow/scripts/scan_replace.tcl $(SLICE_S)/floorplan.tcl $(SLICE_S)/pdn.tcl $(SLICE_S)/wire_rc.tcl
slice_place_inputs = $(SLICE_HASH)/floorplan.hash $(SLICE_S)/pins.tcl $(SLICE_S)/regions.tcl $(SLICE_S)/scan_stitch.tcl \
  $(SLICE_S)/region_buffers.tcl $(SLICE_S)/resize.tcl $(SLICE_S)/global_place.tcl
slice_cts_inputs = $(SLICE_HASH)/place.hash $(SLICE_S)/pre_cts.tcl $(SLICE_S)/clock_trunk.tcl $(SLICE_S)/post_cts.tcl \
  $(SLICE_S)/clock_trunk_post.tcl $(SLICE_S)/legalize.tcl $(SLICE_S)/hold_repair.tcl
slice_grt_inputs = $(SLICE_HASH)/cts.hash $(SLICE_S)/global_route.tcl flow/scripts/pre_global_route.tcl \
  $(SLICE_S)/hold_repair.tcl $(SLICE_S)/gap_buffers.tcl
slice_route_inputs = $(SLICE_HASH)/grt.hash $(SLICE_S)/detail_route.tcl
slice_final_inputs = $(SLICE_HASH)/route.hash $(SLICE_S)/pre_final_report.tcl $(SLICE_S)/layer_rc.tcl \
  $(SLICE_S)/unique_names.tcl $(wildcard $(SLICE_BANK_VIEWS)/msc_bank.gds $(SLICE_SCHED_VIEWS)/msc_sched.gds)

# $(1) stage, $(2) its inputs, $(3) the flow's targets
define slice_stage
	@mkdir -p $(SLICE_HASH)
	@hash=$$( { echo "$(SLICE_DONT_USE) $(SLICE_CORES)"; cat $(2) || echo missing; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(SLICE_HASH)/$(1).hash 2>/dev/null)" ]; then \
	  echo "msc_slice $(1): inputs unchanged"; \
	else \
	  echo "msc_slice $(1): running"; \
	  rm -f $(SLICE_HASH)/$(1).hash; \
	  $(SLICE_ORFS) $(3) && echo $$hash > $(SLICE_HASH)/$(1).hash; \
	fi
	@test -f $(SLICE_HASH)/$(1).hash
endef

slice-synth:
	$(call slice_stage,synth,$(slice_synth_inputs),clean_synth synth)

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(slice_floorplan_inputs),do-floorplan)

slice-place: slice-floorplan
	$(call slice_stage,place,$(slice_place_inputs),do-place)

slice-cts: slice-place
	$(call slice_stage,cts,$(slice_cts_inputs),do-cts)

slice-grt: slice-cts
	$(call slice_stage,grt,$(slice_grt_inputs),do-5_1_grt)

slice-route: slice-grt
	$(call slice_stage,route,$(slice_route_inputs),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

slice-final: slice-route
	$(call slice_stage,final,$(slice_final_inputs),do-finish do-gds)

slice-clean:
	$(SLICE_ORFS) clean_all

# hand-off views of the routed top: Liberty at each corner (one session each), abstract, GDS, netlist, SPEF and SDC
SLICE_HANDOFF ?= $(CURDIR)/build/views/msc_slice
slice-handoff: slice-final
	@mkdir -p $(SLICE_HANDOFF)
	@for corner in slow typical fast; do \
	  echo "slice-handoff: msc_slice at $$corner"; \
	  env MSC_CORNER=$$corner MSC_VIEWS=$(SLICE_HANDOFF) MSC_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	    MSC_BANK_VIEWS=$(SLICE_BANK_VIEWS) MSC_SCHED_VIEWS=$(SLICE_SCHED_VIEWS) MSC_ODB=$(SLICE_RESULTS)/6_final.odb \
	    MSC_SPEF=$(SLICE_RESULTS)/6_final.spef MSC_GDS=$(SLICE_RESULTS)/6_final.gds MSC_SDC=sdc/msc_slice_func.sdc \
	    openroad -exit -no_splash -threads $(SLICE_CORES) flow/slice_scripts/handoff_views.tcl \
	    > $(SLICE_HANDOFF)/views_$$corner.log 2>&1 || { echo "slice-handoff: $$corner failed"; exit 1; }; \
	done
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_HANDOFF)/msc_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_HANDOFF)/msc_slice.spef
	cp sdc/msc_slice_func.sdc sdc/msc_slice_shift.sdc sdc/msc_slice_interfaces.sdc $(SLICE_HANDOFF)/

# views of the partitions after their clock trees, one session a corner
# Used until the partitions deliver views of their routed databases under build/views. Views of a placed partition
# carry its unbuffered clock net, whose 1.6 ns of latency in the scheduler's view pushed the top's clock taps to 2.9 ns.
SLICE_BANK_ODB ?= $(CURDIR)/build/msc_bank/results/asap7/msc_bank/base/4_cts.odb
SLICE_SCHED_ODB ?= $(CURDIR)/build/msc_sched/results/asap7/msc_sched/base/4_cts.odb

define slice_views_of
	@mkdir -p $(SLICE_WORK)/views/$(1)
	@for corner in SS TT FF; do \
	  echo "slice-views: $(1) at $$corner"; \
	  env PARTITION=$(1) PARTITION_ODB=$(2) PARTITION_SDC=sdc/$(1)_func.sdc VIEW_CORNER=$$corner \
	    VIEW_DIR=$(SLICE_WORK)/views/$(1) FLOW_HOME=$(FLOW_HOME) $$( [ $$corner = SS ] && echo VIEW_LEF=1 ) \
	    openroad -no_splash -exit -threads 4 flow/slice_scripts/partition_views.tcl \
	    > $(SLICE_WORK)/views/$(1)_$$corner.log 2>&1 || exit 1; \
	done
endef

slice-views:
	$(call slice_views_of,msc_bank,$(SLICE_BANK_ODB))
	$(call slice_views_of,msc_sched,$(SLICE_SCHED_ODB))

# setup repair of the placed top, which the flow's place stage leaves out
slice-place-repair: $(SLICE_RESULTS)/3_6_place_repair_timing.odb
$(SLICE_RESULTS)/3_6_place_repair_timing.odb: $(SLICE_RESULTS)/3_place.odb flow/slice_scripts/place_repair.tcl
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slice_scripts/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing

# The clock tree comes later, so the repaired placement is routed globally with an ideal clock.
# Two rip-up passes take about 4 minutes. Six more cut the overflow by a tenth and took 26 minutes.
SLICE_GRT_ODB = $(SLICE_RESULTS)/3_place_grt.odb
SLICE_GRT_ITERATIONS ?= 2
slice-grt-place: $(SLICE_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(SLICE_REPORTS)
	@echo "slice-grt-place: views $(SLICE_BANK_VIEWS) $(SLICE_SCHED_VIEWS)"
	SLICE_ODB=$< SLICE_GRT_ODB=$(SLICE_GRT_ODB) SLICE_REPORTS=$(SLICE_REPORTS) SLICE_SDC=sdc/msc_slice_func.sdc \
	  SLICE_GRT_ITERATIONS=$(SLICE_GRT_ITERATIONS) SLICE_IMAGES=$(SLICE_REPORTS) FLOW_HOME=$(FLOW_HOME) \
	  BANK_VIEWS=$(SLICE_BANK_VIEWS) SCHED_VIEWS=$(SLICE_SCHED_VIEWS) \
	  xvfb-run -a openroad -no_splash -exit -threads 4 flow/slice_scripts/place_route_check.tcl \
	  | tee $(SLICE_REPORTS)/grt_place.log

# spine cuts of the global-routed top
slice-cuts: $(SLICE_GRT_ODB)
	SLICE_ODB=$< openroad -no_splash -exit -threads 4 flow/slice_scripts/spine_cuts.tcl | tee $(SLICE_REPORTS)/spine_cuts.rpt

# pictures of another database, which is routed again for its congestion map
slice-images:
	SLICE_ODB=$(SLICE_ODB) SLICE_IMAGES=$(SLICE_REPORTS) xvfb-run -a openroad -no_splash -exit -threads 4 \
	  flow/slice_scripts/images.tcl

# constraints and taps of the placed top, on the views in use
slice-early: $(SLICE_RESULTS)/3_6_place_repair_timing.odb
	signoff run signoff/msc_slice.toml --early $< \
	  -D bank_views=$(patsubst $(CURDIR)/%,%,$(SLICE_BANK_VIEWS)) -D sched_views=$(patsubst $(CURDIR)/%,%,$(SLICE_SCHED_VIEWS))

# picture of the routed top, without the power grid
SLICE_PNG ?= runs/msc_slice_route.png
slice-image:
	MSC_ODB=$(SLICE_RESULTS)/6_final.odb MSC_PNG=$(SLICE_PNG) xvfb-run -a openroad -no_splash -exit -threads 4 \
	  flow/scripts/layout_image.tcl
