# ============================================================================
# share.mk
# Clocked-register share of the core clock domain
# ============================================================================

SHARE_DIR     ?= build/share
SHARE_RUNS    ?= full quarter idle
SHARE_JOBS    ?= 4
SHARE_PERIOD  ?= 0.943
SHARE_DESIGN  := designs/fct.json
SHARE_TOOLS   := tools/share

# RTL and bench files, as the sign-off configuration lists them
share_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SHARE_DESIGN)"))$(1)))')
SHARE_RTL   := $(call share_list,["files"])
SHARE_BENCH := $(call share_list,["bench"]["files"])
SHARE_DATA  := tests/cases/full_desc.hex tests/cases/quarter_desc.hex

.PHONY: share share-clean

# ---- register bits of the flat design by clock gate
SHARE_READ := read_verilog -sv $(SHARE_TOOLS)/stubs.v; read_slang $(SHARE_RTL) --top fct
SHARE_FLAT := hierarchy -top fct; proc; flatten; opt_clean

$(SHARE_DIR)/regs.json: $(SHARE_RTL) $(SHARE_TOOLS)/stubs.v
	@mkdir -p $(@D)
	yosys -q -l $(SHARE_DIR)/yosys.log -p '$(SHARE_READ); $(SHARE_FLAT); write_json $@'

$(SHARE_DIR)/bits.json: $(SHARE_DIR)/regs.json $(SHARE_TOOLS)/bits.py
	python3 $(SHARE_TOOLS)/bits.py $< $@

# ---- bench with an edge counter bound into every clock gate
# The macros take the bench's own models. The clock gate cell takes the
# model in cells.sv, because sign-off otherwise supplies it from the Liberty.
SHARE_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv $(SHARE_TOOLS)/cells.sv

$(SHARE_DIR)/obj/bench: $(SHARE_RTL) $(SHARE_BENCH) $(SHARE_MODELS) $(SHARE_TOOLS)/probe.sv
	@mkdir -p $(SHARE_DIR)
	rm -rf $(SHARE_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Itb/models \
	  --top-module fct_tb -o bench --Mdir $(SHARE_DIR)/obj -j $(SHARE_JOBS) \
	  $(filter rtl/%pkg.sv,$(SHARE_RTL)) $(filter tb/models/%pkg.sv,$(SHARE_BENCH)) $(SHARE_MODELS) \
	  $(filter-out rtl/%pkg.sv,$(SHARE_RTL)) $(filter-out tb/models/%pkg.sv,$(SHARE_BENCH)) \
	  $(SHARE_TOOLS)/probe.sv > $(SHARE_DIR)/verilator.log 2>&1 \
	  || { tail -n 20 $(SHARE_DIR)/verilator.log; exit 1; }

# ---- one figure a run
# A run that fails, or a log without the edge counts, stops the target.
$(SHARE_DIR)/run_%.figure: $(SHARE_DIR)/obj/bench $(SHARE_DIR)/bits.json $(SHARE_TOOLS)/share.py $(SHARE_DATA)
	$(SHARE_DIR)/obj/bench +test=$* +period_ns=$(SHARE_PERIOD) > $(SHARE_DIR)/run_$*.log 2>&1 \
	  || { tail -n 5 $(SHARE_DIR)/run_$*.log; exit 1; }
	python3 $(SHARE_TOOLS)/share.py $(SHARE_DIR)/bits.json $(SHARE_DIR)/run_$*.log $* > $@

# ---- open cycles of every gate per descriptor, over all runs
SHARE_FIGURES := $(foreach run,$(SHARE_RUNS),$(SHARE_DIR)/run_$(run).figure)

$(SHARE_DIR)/gates.rpt: $(SHARE_FIGURES) $(SHARE_DIR)/bits.json $(SHARE_TOOLS)/share.py
	python3 $(SHARE_TOOLS)/share.py --gates $(SHARE_DIR)/bits.json \
	  $(foreach run,$(SHARE_RUNS),$(run)=$(SHARE_DIR)/run_$(run).log) > $@.part
	mv $@.part $@

share: $(SHARE_FIGURES) $(SHARE_DIR)/gates.rpt
	@[ -n "$(strip $(SHARE_RUNS))" ] || { echo "share: SHARE_RUNS is empty"; exit 1; }
	@for run in $(SHARE_RUNS); do \
	  grep -x "FIGURE clocked_register_share_$$run [0-9.]*" $(SHARE_DIR)/run_$$run.figure \
	    || { echo "share: no figure for run $$run"; exit 1; }; \
	done
	@echo "share: gate open cycles per descriptor in $(SHARE_DIR)/gates.rpt"

share-clean:
	rm -rf $(SHARE_DIR)
