# ============================================================================
# fct.mk
# Implementation flow of the top level
# ============================================================================

TOP_DIR      := flow/fct
TOP_BUILD    ?= build/fct
TOP          := $(TOP_BUILD)/results

# By default the top is built from synthesis to detailed routing on the
# views of the placed partition, with the copies moved by an estimated tree
# for the tree stages, so that it runs beside the partition's routing (and
# in CI); its ECO and sign-off read the routed partition's views, and its
# GDS takes in the routed partition's. The recorded runs were made so.
# TOP_VIEWS=routed takes the routed partition's views from synthesis on.
TOP_VIEWS       ?= placed
PLACED_ABSTRACT := $(PART_BUILD)/abstract
ifeq ($(TOP_VIEWS),routed)
ABSTRACT        := $(PART_ABSTRACT)
else ifeq ($(TOP_VIEWS),placed)
ABSTRACT        := $(PLACED_ABSTRACT)
else
$(error TOP_VIEWS is routed or placed, not $(TOP_VIEWS))
endif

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

.PHONY: top-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-report top-slack top-image top-final-image
top-abstract:  $(ABSTRACT_VIEWS)
top-synth:     $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb
top-cts:       $(TOP)/4_cts.odb
top-grt:       $(TOP)/5_1_grt.odb
top-route:     $(TOP)/5_3_fillcell.odb
top-eco:       $(TOP)/5_route.odb
top-final:     $(TOP)/6_final.gds

# ---- partition abstract
# Views of the placed partition, one openroad session each, run in the
# partition's own ORFS setup. The placed partition has no clock tree yet.
VIEW_ORFS     = $(call orfs,fct_subtable,$(PLACED_ABSTRACT)) NUM_CORES=$(TOP_CORES) \
                FCT_ABSTRACT=$(CURDIR)/$(PLACED_ABSTRACT) \
                FCT_VIEW_ODB=$(CURDIR)/$(PART)/3_place.odb \
                FCT_VIEW_TREE=0 \
                FCT_VIEW_SDC=$(CURDIR)/$(PLACED_ABSTRACT)/fct_subtable.sdc \
                RUN_SCRIPT=$(CURDIR)/$(TOP_DIR)/abstract.tcl

# 3_place.sdc is written by the placement target, which names the odb only
# (a clean checkout had no rule for the sdc).
$(PLACED_ABSTRACT)/fct_subtable.sdc: $(PART)/3_place.odb
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(PART)/3_place.sdc > $@

$(PLACED_ABSTRACT)/fct_subtable_%.lib: $(PART)/3_place.odb $(PLACED_ABSTRACT)/fct_subtable.sdc $(call stamp,top_abstract,$(TOP_DIR)/abstract.tcl)
	$(VIEW_ORFS) FCT_VIEW=$* RUN_LOG_NAME_STEM=view_$* run

$(PLACED_ABSTRACT)/fct_subtable.lef: $(PART)/3_place.odb $(call stamp,top_abstract,$(TOP_DIR)/abstract.tcl)
	mkdir -p $(@D)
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

$(TOP)/2_floorplan.odb: $(TOP)/2_3_floorplan_tapcell.odb $(call stamp,top_pdn,$(TOP_DIR)/pdn.tcl $(TOP_DIR)/pdn_join.tcl)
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
# The routed partition's views hold its tree. Those of the placed partition
# time its registers at the clock pin, so the tree stages then read copies
# moved by the partition's mean register clock arrival at each corner, here
# run B2's global-route estimate (make part-slack PART_STAGE=5_1_grt), which
# the top's tree also balances against.
# TOP_TREE_VIEWS=routed gives the tree stages the routed partition's views
# instead (run I): run H, balanced and repaired on the estimate, read -84.8 ps
# of hold at SS from the copies' rec_ outputs into the merge on the routed
# views, whose early clock-to-output arcs come 80 to 100 ps before the
# estimate's.
TOP_TREE_VIEWS ?= estimate
ifeq ($(TOP_VIEWS)-$(TOP_TREE_VIEWS),placed-routed)
TREE_ABSTRACT := $(PART_ABSTRACT)
TREE_VIEWS    := $(PART_VIEWS)
else ifeq ($(TOP_VIEWS),placed)
TREE_ABSTRACT := $(TOP_BUILD)/abstract_tree
TREE_LATENCY_slow := 250.7
TREE_LATENCY_fast := 168.0
TREE_VIEWS    := $(TREE_ABSTRACT)/fct_subtable.lef \
                 $(foreach corner,slow fast,$(TREE_ABSTRACT)/fct_subtable_$(corner).lib)

$(TREE_ABSTRACT)/fct_subtable.lef: $(PLACED_ABSTRACT)/fct_subtable.lef
	mkdir -p $(@D)
	cp $< $@

$(TREE_ABSTRACT)/fct_subtable_%.lib: $(PLACED_ABSTRACT)/fct_subtable_%.lib $(call stamp,top_tree_view,$(TOP_DIR)/tree_view.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) $(TOP_DIR)/tree_view.py $< $@ $(TREE_LATENCY_$*)
else
TREE_ABSTRACT := $(ABSTRACT)
TREE_VIEWS    := $(ABSTRACT_VIEWS)
endif

# ---- clock tree with scan stitching, then global route
TOP_CTS_ORFS  = $(TOP_ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_DIR)/cts.mk \
                FCT_ABSTRACT=$(CURDIR)/$(TREE_ABSTRACT)

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TREE_VIEWS) $(call stamp,top_cts,$(TOP_DIR)/cts.mk $(TOP_DIR)/tree.tcl $(TOP_DIR)/scan_chains.tcl $(TOP_DIR)/clock.tcl flow/clock_edit.tcl)
	$(TOP_CTS_ORFS) do-4_1_cts do-4_cts

# The stage is the project's own script, which accepts the M6 jogs over the
# partitions (grt.tcl).
$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(call stamp,top_grt,$(TOP_DIR)/route.tcl $(TOP_DIR)/grt.tcl)
	$(TOP_CTS_ORFS) RUN_SCRIPT=$(CURDIR)/$(TOP_DIR)/grt.tcl RUN_LOG_NAME_STEM=5_1_grt run

# ---- detailed route, fill, final database and layout
TOP_ROUTE_ORFS = $(TOP_CTS_ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_DIR)/route.mk

# The partition's hook ahead of detailed routing serves the top too: slew
# repair on the global routes, then a buffer at each data pin still short
# of the hold margin (run E at global route: 8 endpoints at FF, down to
# -11.1 ps, among them FIFO macro write data).
$(TOP)/5_3_fillcell.odb: $(TOP)/5_1_grt.odb $(call stamp,top_route,$(TOP_DIR)/route.mk $(PART_DIR)/hold.tcl)
	$(TOP_ROUTE_ORFS) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/$(PART_DIR)/hold.tcl do-5_2_route
	$(TOP_ROUTE_ORFS) do-5_3_fillcell

# ---- ECO: last repairs on extracted parasitics, then the routed database
# The round reads the partition's routed views whatever TOP_VIEWS is.
# ECO_LONG_NETS=0 leaves out the top's buffers on long nets and its moves of
# clock leaf buffers, and with them the ECO's detailed route.
ECO_LONG_NETS ?= 1
# ECO_WEAK_FAR also takes the nets of weak drivers whose farthest load lies
# over that many um (scratch run Y1 at 80 um passed slew where run M had two
# pins over); 0 leaves them out, as release 1.0 was built.
ECO_WEAK_FAR ?= 80
$(TOP)/5_route.odb: $(TOP)/5_3_fillcell.odb $(PART_VIEWS) $(call stamp,top_eco,$(TOP_DIR)/eco.tcl $(TOP_DIR)/eco_common.tcl $(TOP_DIR)/eco_late.tcl $(TOP_DIR)/clock_floor.tcl $(TOP_DIR)/names.tcl $(TOP_DIR)/extract.tcl flow/eco.tcl)
	$(TOP_ROUTE_ORFS) FCT_ECO_BUFFERS=$(ECO_BUFFERS) FCT_ECO_LONG_NETS=$(ECO_LONG_NETS) FCT_ECO_WEAK_FAR=$(ECO_WEAK_FAR) FCT_ABSTRACT=$(CURDIR)/$(PART_ABSTRACT) RUN_SCRIPT=$(CURDIR)/$(TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(TOP_ROUTE_ORFS) do-5_route.sdc

$(TOP)/6_final.odb: $(TOP)/5_route.odb $(call stamp,top_final,$(TOP_DIR)/final.tcl)
	$(TOP_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PART)/6_final.gds
	$(TOP_ROUTE_ORFS) do-gds

# ---- sign-off feed points
# The bumps that the grid script lays out become the power sources of the
# top's sign-off configuration, which is committed.
.PHONY: power-toml
power-toml: $(TOP)/2_floorplan.odb
	python3 tools/bumps/power_toml.py $(TOP_BUILD)/reports/bumps.txt signoff/fct.power.toml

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

# The routed top, for the README and the routing record
top-final-image: | $(TOP)/6_final.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) <<< 'read_db $(TOP)/6_final.odb; \
	  save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	  runs/fct_final.png'

TOP_OPENROAD  = FCT_ROOT=$(CURDIR) openroad -no_init -threads $(TOP_CORES) -exit \
                -log $(TOP_BUILD)/logs/$(notdir $@).log /dev/stdin

# ---- restart from a stage
top-clean-%:
	$(TOP_ORFS) clean_$*
