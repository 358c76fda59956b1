# ============================================================================
# handoff.mk
# Hand-off views of both levels for chip integration
# ============================================================================

HANDOFF_DIR       ?= build/handoff
HANDOFF_PART_OUT  ?= build/signoff/fct_subtable
HANDOFF_TOP_OUT   ?= build/signoff/fct
HANDOFF_CORNERS   := SS FF
HANDOFF_MODES     := func shift mbist

# The flow's databases are read, never built from here, so that a missing or
# stale one stops the target instead of starting the flow.
HANDOFF_PART_ODB    ?= $(PART)/6_final.odb
HANDOFF_PART_GDS    ?= $(PART)/6_final.gds
HANDOFF_TOP_RESULTS ?= $(TOP)
HANDOFF_TOP_ODB     ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS     ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_TOP_SDC     ?= $(HANDOFF_TOP_RESULTS)/6_final.sdc
HANDOFF_VIEWS     ?= $(PART_ABSTRACT)

# Liberty corner names of the kit against the sign-off corners
handoff_view_SS := slow
handoff_view_FF := fast

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
HANDOFF_PART_INPUTS = $(HANDOFF_PART_ODB) $(HANDOFF_PART_GDS) \
  $(HANDOFF_VIEWS)/fct_subtable.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/fct_subtable_$(handoff_view_$(corner)).lib) \
  $(HANDOFF_PART_OUT)/layout/final.odb $(HANDOFF_PART_OUT)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_OUT)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/fct_subtable_$(mode).sdc)

HANDOFF_TOP_INPUTS = $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SDC) \
  $(HANDOFF_TOP_OUT)/layout/final.odb $(HANDOFF_TOP_OUT)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/fct_$(mode).sdc)

# $(call handoff_newer,DERIVED,SOURCE): DERIVED must not be older than SOURCE
handoff_newer = if [ $(1) -ot $(2) ]; then echo "handoff: FAIL $(1) is older than $(2)"; failed=1; fi;

# Sign-off copies the database that it judged, so its netlist and
# parasitics belong to the routed database only when the two are identical.
handoff_same = if ! cmp -s $(1) $(2); then \
  echo "handoff: FAIL $(1) differs from $(2), sign-off ran on another database"; failed=1; fi;

.PHONY: handoff handoff-inputs handoff-part handoff-top handoff-clean

# A run that stops leaves no manifest, so an older folder is never taken for
# a finished one.
handoff-inputs:
	@rm -f $(HANDOFF_DIR)/MANIFEST.sha256
	@failed=; \
	for file in $(HANDOFF_PART_INPUTS) $(HANDOFF_TOP_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: FAIL $$file missing or empty"; failed=1; }; \
	done; \
	[ -z "$$failed" ] || exit 1; \
	$(call handoff_newer,$(HANDOFF_PART_GDS),$(HANDOFF_PART_ODB)) \
	$(foreach file,$(filter $(HANDOFF_VIEWS)/%,$(HANDOFF_PART_INPUTS)),$(call handoff_newer,$(file),$(HANDOFF_PART_ODB))) \
	$(call handoff_same,$(HANDOFF_PART_OUT)/layout/final.odb,$(HANDOFF_PART_ODB)) \
	$(call handoff_newer,$(HANDOFF_TOP_ODB),$(HANDOFF_VIEWS)/fct_subtable.lef) \
	$(call handoff_newer,$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_ODB)) \
	$(call handoff_newer,$(HANDOFF_TOP_GDS),$(HANDOFF_PART_GDS)) \
	$(call handoff_same,$(HANDOFF_TOP_OUT)/layout/final.odb,$(HANDOFF_TOP_ODB)) \
	[ -z "$$failed" ] || exit 1; \
	echo "handoff: inputs present, sign-off outputs match both routed databases"

# ----------------------------------------------------------------------------
# Partition: copies of the routed database, its abstract and sign-off views
# ----------------------------------------------------------------------------
HANDOFF_PART := $(HANDOFF_DIR)/fct_subtable

handoff-part: handoff-inputs
	rm -rf $(HANDOFF_PART)
	mkdir -p $(HANDOFF_PART)
	cp $(HANDOFF_PART_ODB) $(HANDOFF_PART)/fct_subtable.odb
	cp $(HANDOFF_PART_GDS) $(HANDOFF_PART)/fct_subtable.gds
	cp $(HANDOFF_VIEWS)/fct_subtable.lef $(HANDOFF_PART)/fct_subtable.lef
	$(foreach corner,$(HANDOFF_CORNERS), \
	  cp $(HANDOFF_VIEWS)/fct_subtable_$(handoff_view_$(corner)).lib $(HANDOFF_PART)/fct_subtable_$(corner).lib &&) true
	cp $(HANDOFF_PART_OUT)/layout/final.v $(HANDOFF_PART)/fct_subtable.v
	$(foreach corner,$(HANDOFF_CORNERS), \
	  cp $(HANDOFF_PART_OUT)/parasitics/$(corner).spef $(HANDOFF_PART)/fct_subtable_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES), \
	  cp constraints/fct_subtable_$(mode).sdc $(HANDOFF_PART)/fct_subtable_$(mode).sdc &&) true

# ----------------------------------------------------------------------------
# Top: the same, with its LEF and Liberty written here
# ----------------------------------------------------------------------------
# flow/fct/abstract.tcl names its files, library and cell fct_subtable and
# drops the M6 obstruction that the top needs over its spine, so the top's
# views are written by the session below. As for the partition, each corner
# gets a session of its own and the constraints lose set_driving_cell.
HANDOFF_TOP  := $(HANDOFF_DIR)/fct
HANDOFF_WORK := $(HANDOFF_DIR)/work

HANDOFF_TOP_ORFS = $(call orfs,fct,$(HANDOFF_WORK)) DESIGN_CONFIG=$(CURDIR)/$(TOP_DIR)/route.mk \
  NUM_CORES=1 FCT_ABSTRACT=$(CURDIR)/$(HANDOFF_VIEWS) RUN_SCRIPT=/dev/stdin \
  HANDOFF_ODB=$(CURDIR)/$(HANDOFF_TOP_ODB) HANDOFF_SDC=$(CURDIR)/$(HANDOFF_WORK)/fct.sdc

define HANDOFF_VIEW_TCL
set view $$::env(HANDOFF_VIEW)
set file $$::env(HANDOFF_FILE)

if {$$view eq "lef"} {
  read_db $$::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $$file
  exit
}

foreach lib $$::env([string toupper $$view]_LIB_FILES) {
  read_liberty $$lib
}
read_db $$::env(HANDOFF_ODB)
read_sdc $$::env(HANDOFF_SDC)
read_spef $$::env(HANDOFF_SPEF)
write_timing_model -library_name fct_$$view -cell_name fct $$file
endef
export HANDOFF_VIEW_TCL

handoff-top: handoff-inputs
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $(HANDOFF_TOP_SDC) > $(HANDOFF_WORK)/fct.sdc
	$(HANDOFF_TOP_ORFS) HANDOFF_VIEW=lef HANDOFF_FILE=$(CURDIR)/$(HANDOFF_TOP)/fct.lef \
	  RUN_LOG_NAME_STEM=view_lef run <<< "$$HANDOFF_VIEW_TCL"
	@grep -q '^MACRO fct$$' $(HANDOFF_TOP)/fct.lef || { echo "handoff: FAIL no MACRO fct in the LEF"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(HANDOFF_TOP_ORFS) HANDOFF_VIEW=$(handoff_view_$(corner)) \
	    HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_TOP_OUT)/parasitics/$(corner).spef \
	    HANDOFF_FILE=$(CURDIR)/$(HANDOFF_TOP)/fct_$(corner).lib \
	    RUN_LOG_NAME_STEM=view_$(corner) run <<< "$$HANDOFF_VIEW_TCL" && \
	  grep -q 'cell ("*fct"*)' $(HANDOFF_TOP)/fct_$(corner).lib &&) true
	cp $(HANDOFF_TOP_ODB) $(HANDOFF_TOP)/fct.odb
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP)/fct.gds
	cp $(HANDOFF_TOP_OUT)/layout/final.v $(HANDOFF_TOP)/fct.v
	$(foreach corner,$(HANDOFF_CORNERS), \
	  cp $(HANDOFF_TOP_OUT)/parasitics/$(corner).spef $(HANDOFF_TOP)/fct_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES), \
	  cp constraints/fct_$(mode).sdc $(HANDOFF_TOP)/fct_$(mode).sdc &&) true

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------
# The manifest holds the checksum of every file handed over.
handoff: handoff-part handoff-top
	cd $(HANDOFF_DIR) && find fct_subtable fct -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $(HANDOFF_DIR), $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files"

handoff-clean:
	rm -rf $(HANDOFF_DIR)
