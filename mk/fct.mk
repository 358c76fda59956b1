# ============================================================================
# fct.mk
# Implementation flow of the top level
# ============================================================================

TOP_DIR      := flow/fct
TOP_BUILD    ?= build/fct
TOP          := $(TOP_BUILD)/results
ABSTRACT     := $(PART_BUILD)/abstract

# The partition flow runs beside this one on the same machine.
TOP_CORES    ?= 6

TOP_ORFS      = $(call orfs,fct,$(TOP_BUILD)) NUM_CORES=$(TOP_CORES) \
                FCT_ABSTRACT=$(CURDIR)/$(ABSTRACT)
TOP_RTL      := $(addprefix rtl/, fct_pkg.sv fct_hash_pkg.sv fct_clock_gate.sv \
                  fct_sync.sv fct_reset_sync.sv fct_regfile_128x64.sv fct_march.sv \
                  fct_hash.sv fct_ingress.sv fct_choose.sv fct_merge.sv \
                  fct_export_fifo.sv fct_regs.sv fct_reg_bridge.sv fct_tap.sv \
                  fct_mbist_ctrl.sv fct.sv)
TOP_SDC      := constraints/fct_func.sdc
ABSTRACT_VIEWS := $(ABSTRACT)/fct_subtable.lef \
                  $(foreach corner,slow typical fast,$(ABSTRACT)/fct_subtable_$(corner).lib)

.PHONY: top-abstract top-synth top-floorplan top-place top-cts top-grt top-report top-slack top-image
top-abstract:  $(ABSTRACT_VIEWS)
top-synth:     $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb
top-cts:       $(TOP)/4_cts.odb
top-grt:       $(TOP)/5_1_grt.odb

# ---- partition abstract
# Views of the placed partition, one openroad session each, run in the
# partition's own ORFS setup. The placed partition has no clock tree yet.
VIEW_ORFS     = $(call orfs,fct_subtable,$(ABSTRACT)) NUM_CORES=$(TOP_CORES) \
                FCT_ABSTRACT=$(CURDIR)/$(ABSTRACT) \
                FCT_VIEW_ODB=$(CURDIR)/$(PART)/3_place.odb \
                FCT_VIEW_TREE=0 \
                FCT_VIEW_SDC=$(CURDIR)/$(ABSTRACT)/fct_subtable.sdc \
                RUN_SCRIPT=$(CURDIR)/$(TOP_DIR)/abstract.tcl

$(ABSTRACT)/fct_subtable.sdc: $(PART)/3_place.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ABSTRACT)/fct_subtable_%.lib: $(PART)/3_place.odb $(ABSTRACT)/fct_subtable.sdc $(call stamp,top_abstract,$(TOP_DIR)/abstract.tcl)
	$(VIEW_ORFS) FCT_VIEW=$* RUN_LOG_NAME_STEM=view_$* run

$(ABSTRACT)/fct_subtable.lef: $(PART)/3_place.odb $(call stamp,top_abstract,$(TOP_DIR)/abstract.tcl)
	$(VIEW_ORFS) FCT_VIEW=lef RUN_LOG_NAME_STEM=view_lef run

# ---- synthesis
# The partition is a black box from its slow view, and every later stage reads
# the views again, so a new abstract starts the top over.
$(TOP)/1_synth.odb: $(call stamp,top_synth,$(TOP_RTL) $(TOP_SDC) $(TOP_DIR)/config.mk) $(ABSTRACT_VIEWS)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

# ---- floorplan: outline, partitions and FIFO, taps, supply grid
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.odb $(call stamp,top_floorplan,$(TOP_DIR)/floorplan.tcl $(TOP_DIR)/scan.tcl $(TOP_DIR)/setup.tcl $(FLOW_LIB))
	$(TOP_ORFS) do-2_1_floorplan

$(TOP)/2_2_floorplan_macro.odb: $(TOP)/2_1_floorplan.odb $(call stamp,top_macro,$(TOP_DIR)/macros.tcl)
	$(TOP_ORFS) do-2_2_floorplan_macro

$(TOP)/2_3_floorplan_tapcell.odb: $(TOP)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell

$(TOP)/2_floorplan.odb: $(TOP)/2_3_floorplan_tapcell.odb $(call stamp,top_pdn,$(TOP_DIR)/pdn.tcl)
	$(TOP_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ---- placement: global with ports, legalization and setup repair
$(TOP)/3_3_place_gp.odb: $(TOP)/2_floorplan.odb $(call stamp,top_pins,$(TOP_DIR)/pins.tcl)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The repair step reads 3_place.sdc, so that is written first.
$(TOP)/3_place.odb: $(TOP)/3_3_place_gp.odb $(call stamp,top_repair,$(TOP_DIR)/scan_in.tcl)
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(TOP_ORFS) do-3_6_place_repair_timing
	cp $(TOP)/3_6_place_repair_timing.odb $@

# ---- partition views with an estimated tree
# The placed partition's views time its registers at the clock pin. Until a
# routed abstract exists, the tree stages read copies moved by the register
# clock arrival of the partition's clock-tree stage (mean at each corner,
# placement estimate), which the top's tree also balances against.
TREE_ABSTRACT := $(TOP_BUILD)/abstract_tree
TREE_LATENCY_slow := 419.2
TREE_LATENCY_fast := 238.4
TREE_VIEWS    := $(TREE_ABSTRACT)/fct_subtable.lef \
                 $(foreach corner,slow fast,$(TREE_ABSTRACT)/fct_subtable_$(corner).lib)

$(TREE_ABSTRACT)/fct_subtable.lef: $(ABSTRACT)/fct_subtable.lef
	mkdir -p $(@D)
	cp $< $@

$(TREE_ABSTRACT)/fct_subtable_%.lib: $(ABSTRACT)/fct_subtable_%.lib $(TOP_DIR)/tree_view.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(TOP_DIR)/tree_view.py $< $@ $(TREE_LATENCY_$*)

# ---- clock tree with scan stitching, then global route
TOP_CTS_ORFS  = $(TOP_ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_DIR)/cts.mk \
                FCT_ABSTRACT=$(CURDIR)/$(TREE_ABSTRACT)

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TREE_VIEWS) $(call stamp,top_cts,$(TOP_DIR)/cts.mk $(TOP_DIR)/tree.tcl $(TOP_DIR)/scan_chains.tcl $(TOP_DIR)/clock.tcl)
	$(TOP_CTS_ORFS) do-4_1_cts do-4_cts

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(call stamp,top_grt,$(TOP_DIR)/route.tcl)
	$(TOP_CTS_ORFS) do-5_1_grt

# ---- reports
top-report: | $(TOP)/3_place.odb
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/$(TOP_DIR)/report.tcl RUN_LOG_NAME_STEM=top_report run

# Setup and hold after the tree in the functional mode, one corner a session:
# make top-slack TOP_STAGE=4_cts TOP_CORNER=slow
TOP_STAGE  ?= 4_cts
TOP_CORNER ?= slow
top-slack: | $(TOP)/4_cts.odb
	$(TOP_CTS_ORFS) RUN_SCRIPT=$(CURDIR)/$(TOP_DIR)/slack.tcl FCT_REPORT_STAGE=$(TOP_STAGE) \
	  FCT_REPORT_CORNER=$(TOP_CORNER) RUN_LOG_NAME_STEM=slack_$(TOP_STAGE)_$(TOP_CORNER) run

# At 1,600 pixels across (3.6 a micron) the viewer left the standard cells out.
top-image: | $(TOP)/3_place.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) <<< 'read_db $(TOP)/3_place.odb; \
	  save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	  runs/fct_place.png'

TOP_OPENROAD  = FCT_ROOT=$(CURDIR) openroad -no_init -threads $(TOP_CORES) -exit \
                -log $(TOP_BUILD)/logs/$(notdir $@).log /dev/stdin

# ---- restart from a stage
top-clean-%:
	$(TOP_ORFS) clean_$*
