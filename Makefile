# ============================================================================
# Makefile
# Implementation flow of the partition and the top
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
PYTHON_EXE ?= python3

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The platform assigns DONT_USE_CELLS outright, so additions go on ORFS's
# command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS on one level: $(call orfs,LEVEL,BUILD_DIR). Its goals on one line
# run in order (-j1), also under make -j2 signoff, where do-2_floorplan
# copied the grid's database before do-2_4_floorplan_pdn had written it.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FCT_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(2) \
  RESULTS_DIR=$(CURDIR)/$(2)/results \
  LOG_DIR=$(CURDIR)/$(2)/logs \
  REPORTS_DIR=$(CURDIR)/$(2)/reports \
  OBJECTS_DIR=$(CURDIR)/$(2)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# OpenROAD on a saved stage: $(call openroad,BUILD_DIR) < script
openroad = FCT_ROOT=$(CURDIR) openroad -no_init -threads $(NUM_CORES) -exit \
  -log $(1)/logs/$(notdir $@).log /dev/stdin

FLOW_LIB := $(wildcard flow/lib/*.tcl)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A fresh checkout gives every source a new date, so a stage depends on a
# stamp that holds the hash of its sources and is rewritten only when that
# hash changes. $(call stamp,NAME,FILES) names the stamp.
STAMP_DIR := build/stamps
stamp = $(shell mkdir -p $(STAMP_DIR) && \
  hash=$$(sha256sum $(sort $(2)) 2>&1 | sha256sum) && \
  { [ "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $(STAMP_DIR)/$(1); } && \
  echo $(STAMP_DIR)/$(1))

.PHONY: help
help:
	@echo "part-synth part-floorplan part-gp part-place part-cts part-grt part-route part-eco part-final"
	@echo "part-report part-timing part-slack part-image part-final-image"
	@echo "part-clean-synth part-clean-floorplan part-clean-place"

# ============================================================================
# Partition fct_subtable
# ============================================================================

PART_DIR    := flow/fct_subtable
PART_BUILD  ?= build/fct_subtable
PART        := $(PART_BUILD)/results
PART_ORFS    = $(call orfs,fct_subtable,$(PART_BUILD))
PART_RTL    := $(addprefix rtl/, fct_pkg.sv fct_secded_enc.sv fct_secded_syndrome.sv \
                 fct_secded_fix.sv fct_secded_dec.sv \
                 fct_clock_gate.sv fct_sram_256x128.sv fct_march.sv \
                 fct_bucket_bitmap.sv fct_fp_stage.sv fct_record_stage.sv \
                 fct_export_stage.sv fct_subtable.sv)
PART_SDC    := constraints/fct_subtable_func.sdc

.PHONY: part-synth part-floorplan part-gp part-place part-cts part-grt part-route part-eco part-final
.PHONY: part-report part-timing part-slack part-image part-final-image
part-synth:     $(PART)/1_synth.odb
part-floorplan: $(PART)/2_floorplan.odb
part-gp:        $(PART)/3_3_place_gp.odb
part-place:     $(PART)/3_place.odb
part-cts:       $(PART)/4_cts.odb
part-grt:       $(PART)/5_1_grt.odb
part-route:     $(PART)/5_3_fillcell.odb
part-eco:       $(PART)/5_route.odb
part-final:     $(PART)/6_final.gds

# ---- synthesis
$(PART)/1_synth.odb: $(call stamp,part_synth,$(PART_RTL) $(PART_SDC) $(PART_DIR)/config.mk)
	$(PART_ORFS) clean_synth
	$(PART_ORFS) synth

# ---- floorplan: outline, bank row, taps, power grid
$(PART)/2_1_floorplan.odb: $(PART)/1_synth.odb $(call stamp,part_floorplan,$(PART_DIR)/floorplan.tcl $(PART_DIR)/setup.tcl $(FLOW_LIB))
	$(PART_ORFS) do-2_1_floorplan

$(PART)/2_2_floorplan_macro.odb: $(PART)/2_1_floorplan.odb $(call stamp,part_macro,$(PART_DIR)/macros.tcl)
	$(PART_ORFS) do-2_2_floorplan_macro

$(PART)/2_3_floorplan_tapcell.odb: $(PART)/2_2_floorplan_macro.odb
	$(PART_ORFS) do-2_3_floorplan_tapcell

$(PART)/2_floorplan.odb: $(PART)/2_3_floorplan_tapcell.odb $(call stamp,part_pdn,$(PART_DIR)/pdn.tcl)
	$(PART_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ---- placement: global with ports, legalization and setup repair
$(PART)/3_3_place_gp.odb: $(PART)/2_floorplan.odb $(call stamp,part_gp,$(PART_DIR)/pins.tcl $(PART_DIR)/scan_chains.tcl $(PART_DIR)/place.tcl)
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Setup is repaired once on the legal placement, with ideal clocks, so that
# the tree is built on a placement that already meets the cycle. The repair
# step reads 3_place.sdc, so that is written first.
$(PART)/3_place.odb: $(PART)/3_3_place_gp.odb
	$(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(PART_ORFS) do-3_6_place_repair_timing
	cp $(PART)/3_6_place_repair_timing.odb $@

# ---- clock tree, then setup and hold repair against the built tree
# The later stages read their settings from files that include config.mk, so
# that a change there restarts the flow from the stage that uses it.
PART_CTS_ORFS   = $(PART_ORFS) DESIGN_CONFIG=$(CURDIR)/$(PART_DIR)/cts.mk
PART_ROUTE_ORFS = $(PART_ORFS) DESIGN_CONFIG=$(CURDIR)/$(PART_DIR)/route.mk

$(PART)/4_cts.odb: $(PART)/3_place.odb $(call stamp,part_cts,$(PART_DIR)/cts.mk $(PART_DIR)/tree.tcl $(PART_DIR)/clock.tcl flow/clock_edit.tcl)
	$(PART_CTS_ORFS) do-4_1_cts do-4_cts

# ---- global route
$(PART)/5_1_grt.odb: $(PART)/4_cts.odb $(call stamp,part_grt,$(PART_DIR)/route.mk)
	$(PART_ROUTE_ORFS) do-5_1_grt

# ---- detailed route, antenna repair, fill cells
# The hook mends the hold misses that the repair left, on global routes.
$(PART)/5_3_fillcell.odb: $(PART)/5_1_grt.odb $(call stamp,part_route,$(PART_DIR)/hold.tcl)
	$(PART_ROUTE_ORFS) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/$(PART_DIR)/hold.tcl do-5_2_route
	$(PART_ROUTE_ORFS) do-5_3_fillcell

# ---- ECO: last repairs on extracted parasitics, then the routed database
# ECO_BUFFERS=1 adds the round of hold and slew buffers, whose detailed
# route took 46 minutes on run B2; by default the ECO swaps Vt only.
ECO_BUFFERS ?= 0
$(PART)/5_route.odb: $(PART)/5_3_fillcell.odb $(call stamp,part_eco,$(PART_DIR)/eco.tcl flow/eco.tcl)
	$(PART_ROUTE_ORFS) FCT_ECO_BUFFERS=$(ECO_BUFFERS) RUN_SCRIPT=$(CURDIR)/$(PART_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(PART_ROUTE_ORFS) do-5_route.sdc

# ---- final database and layout
$(PART)/6_final.odb: $(PART)/5_route.odb
	$(PART_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(PART)/6_final.gds: $(PART)/6_final.odb
	$(PART_ROUTE_ORFS) do-gds

# ---- abstract of the routed partition
# LEF and one Liberty view a corner, each in a session of its own, from the
# flow's final constraints without set_driving_cell. The script is the one
# that writes the placed partition's views for the top, with the extraction
# handed to the timer (flow/fct_subtable/view.tcl).
PART_ABSTRACT := $(PART_BUILD)/abstract_routed
PART_VIEWS    := $(PART_ABSTRACT)/fct_subtable.lef \
                 $(foreach corner,slow typical fast,$(PART_ABSTRACT)/fct_subtable_$(corner).lib)
PART_VIEW_ORFS = $(PART_ROUTE_ORFS) RUN_SCRIPT=$(CURDIR)/$(PART_DIR)/view.tcl \
                 FCT_ABSTRACT=$(CURDIR)/$(PART_ABSTRACT) \
                 FCT_VIEW_ODB=$(CURDIR)/$(PART)/6_final.odb \
                 FCT_VIEW_SDC=$(CURDIR)/$(PART_ABSTRACT)/fct_subtable.sdc \
                 FCT_VIEW_TREE=1

.PHONY: part-abstract
part-abstract: $(PART_VIEWS)

$(PART_ABSTRACT)/fct_subtable.sdc: $(PART)/6_final.odb
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(PART)/6_final.sdc > $@

$(PART_ABSTRACT)/fct_subtable_%.lib: $(PART)/6_final.odb $(PART_ABSTRACT)/fct_subtable.sdc $(call stamp,part_abstract,flow/fct/abstract.tcl $(PART_DIR)/view.tcl)
	$(PART_VIEW_ORFS) FCT_VIEW=$* RUN_LOG_NAME_STEM=view_$* run

$(PART_ABSTRACT)/fct_subtable.lef: $(PART)/6_final.odb $(call stamp,part_abstract,flow/fct/abstract.tcl $(PART_DIR)/view.tcl)
	mkdir -p $(@D)
	$(PART_VIEW_ORFS) FCT_VIEW=lef RUN_LOG_NAME_STEM=view_lef run

# ---- reports
# Cell counts of a stage: make part-report PART_STAGE=1_synth
PART_STAGE ?= 3_place
part-report: | $(PART)/3_place.odb
	$(call openroad,$(PART_BUILD)) <<< 'read_db $(PART)/$(PART_STAGE).odb; source $(PART_DIR)/setup.tcl; \
	  fct::report_size $(PART_BUILD)/reports/size_$(PART_STAGE).rpt'

# Setup at the slow corner: make part-timing PART_STAGE=3_5_place_dp
part-timing: | $(PART)/3_place.odb
	$(PART_ORFS) RUN_SCRIPT=$(CURDIR)/$(PART_DIR)/timing.tcl FCT_REPORT_STAGE=$(PART_STAGE) \
	  RUN_LOG_NAME_STEM=timing_$(PART_STAGE) run

# Setup and hold after the tree, one corner a session:
# make part-slack PART_STAGE=4_cts PART_CORNER=slow PART_MODE=func
# PART_MODE is func (as signed off) or flow (both test controls free).
PART_MODE   ?= func
PART_CORNER ?= slow
part-slack: | $(PART)/4_cts.odb
	$(PART_ROUTE_ORFS) RUN_SCRIPT=$(CURDIR)/$(PART_DIR)/slack.tcl FCT_REPORT_STAGE=$(PART_STAGE) \
	  FCT_REPORT_MODE=$(PART_MODE) FCT_REPORT_CORNER=$(PART_CORNER) \
	  RUN_LOG_NAME_STEM=slack_$(PART_STAGE)_$(PART_MODE)_$(PART_CORNER) run

part-image: | $(PART)/3_place.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen $(call openroad,$(PART_BUILD)) <<< 'read_db $(PART)/3_place.odb; \
	  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	  runs/fct_subtable_place.png'

# Picture of the finished partition, or of an earlier stage by PART_FINAL_STAGE
PART_FINAL_STAGE ?= 6_final
part-final-image: | $(PART)/$(PART_FINAL_STAGE).odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen $(call openroad,$(PART_BUILD)) <<< 'read_db $(PART)/$(PART_FINAL_STAGE).odb; \
	  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	  runs/fct_subtable_final.png'

# ---- restart from a stage
part-clean-%:
	$(PART_ORFS) clean_$*

# ============================================================================
# Other levels and checks
# ============================================================================

include $(sort $(wildcard mk/*.mk))
