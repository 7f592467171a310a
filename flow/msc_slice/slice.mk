# Top level msc_slice, through ORFS

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
SLICE_CORES ?= 6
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
.PHONY: slice-views slice-place-repair slice-grt-place slice-cuts slice-images slice-early slice-image

slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route:
	$(SLICE_ORFS) $(patsubst slice-%,%,$@)

slice-final:
	$(SLICE_ORFS) finish

slice-clean:
	$(SLICE_ORFS) clean_all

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
