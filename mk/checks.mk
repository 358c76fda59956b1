# ============================================================================
# checks.mk
# Reset, scan shift and MBIST checks
# ============================================================================

# ----------------------------------------------------------------------------
# Four-state reset check of the top RTL
# ----------------------------------------------------------------------------
XCHECK_DIR     ?= build/checks/xcheck
XCHECK_TIMEOUT ?= 600

.PHONY: xcheck xcheck-clean

xcheck:
	python3 tools/xcheck/xcheck.py --work $(XCHECK_DIR) --timeout $(XCHECK_TIMEOUT)

xcheck-clean:
	rm -rf $(XCHECK_DIR)

# ----------------------------------------------------------------------------
# Scan shift through the partition's placed netlist
# ----------------------------------------------------------------------------
# The database is read only: no rule here builds it, so that a missing or
# stale one never starts the partition's flow.
SCAN_SHIFT_ODB     ?= build/fct_subtable/results/3_place.odb
SCAN_SHIFT_DIR     ?= build/checks/scan_shift
SCAN_SHIFT_NETLIST ?= build/checks/fct_subtable_place.v
SCAN_SHIFT_TIMEOUT ?= 1200
SCAN_SHIFT_MODELS  := tb/models/fct_mem_monitor_pkg.sv tb/models/fakeram_256x128.sv

.PHONY: scan-shift scan-shift-netlist scan-shift-clean

scan-shift-netlist:
	@test -f $(SCAN_SHIFT_ODB) || { echo "scan-shift: FAIL $(SCAN_SHIFT_ODB) missing"; exit 1; }
	@mkdir -p $(dir $(SCAN_SHIFT_NETLIST)) $(SCAN_SHIFT_DIR)
	if [ ! -f $(SCAN_SHIFT_NETLIST) ] || [ $(SCAN_SHIFT_ODB) -nt $(SCAN_SHIFT_NETLIST) ]; then \
	  rm -f $(SCAN_SHIFT_NETLIST); \
	  openroad -no_init -threads 1 -exit -log $(SCAN_SHIFT_DIR)/write_netlist.log /dev/stdin \
	    <<< 'read_db $(SCAN_SHIFT_ODB); write_verilog $(SCAN_SHIFT_NETLIST)' > /dev/null \
	    && test -s $(SCAN_SHIFT_NETLIST); \
	fi

scan-shift: scan-shift-netlist
	python3 tools/scan_shift/scan_shift.py $(SCAN_SHIFT_NETLIST) --work $(SCAN_SHIFT_DIR) \
	  $(addprefix --macro-model ,$(SCAN_SHIFT_MODELS)) --timeout $(SCAN_SHIFT_TIMEOUT)

scan-shift-clean:
	rm -rf $(SCAN_SHIFT_DIR) $(SCAN_SHIFT_NETLIST)

# ============================================================================
# Own sign-off checks on the final netlists
# ============================================================================
# The gate-level runs read the final netlists that signoff wrote. Each target
# writes its result lines to $(OWN_DIR)/TARGET.txt.
OWN_TOP_NAME     ?= fct
OWN_DESIGN       ?= designs/fct.json
OWN_DIR          ?= build/own
OWN_PART_OUT     ?= build/signoff/fct_subtable
OWN_TOP_OUT      ?= build/signoff/fct
OWN_PART_NETLIST ?= $(OWN_PART_OUT)/layout/final.v
OWN_TOP_NETLIST  ?= $(OWN_TOP_OUT)/layout/final.v
GLS_DIR          ?= build/gls
GLS_TIMEOUT      ?= 3600
GLS_MODELS       := tb/models/fct_mem_monitor_pkg.sv tb/models/fakeram_256x128.sv \
                    tb/models/fakeregfile_128x64.sv

# Fault of mbist-tap-fault as MACRO:BIT:VALUE. Bit BIT of every word that
# memory MACRO reads sticks at VALUE, and MACRO is the memory's fail bit in
# the MBIST data register less 6 (12 is u_sub1 memory 3).
MBIST_TAP_FAULT ?= 12:37:1

SIGNOFF_OWN += own-scan-shift own-xcheck own-xcheck-netlist own-mbist-tap mbist-tap-fault

.PHONY: own-scan-shift own-xcheck own-xcheck-netlist own-mbist-tap mbist-tap-fault

# ----------------------------------------------------------------------------
# Scan shift through both levels
# ----------------------------------------------------------------------------
# The top's 40 chains are 32 through the four partition copies and 8 of its
# own, on clk and mgmt_clk. Each run traces its chains in the netlists and
# shifts for three times the longest, plus ten cycles.
own-scan-shift:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/$@.txt
	status=0; \
	python3 tools/scan_shift/scan_shift.py $(OWN_PART_NETLIST) --work $(GLS_DIR)/scan_part \
	  $(addprefix --macro-model ,$(GLS_MODELS)) --chains 8 --timeout $(GLS_TIMEOUT) \
	  --key fct_subtable:own_scan_shift:chains --result $(OWN_DIR)/$@.txt || status=1; \
	python3 tools/scan_shift/scan_shift.py $(OWN_TOP_NETLIST) --block $(OWN_PART_NETLIST) \
	  --work $(GLS_DIR)/scan_top $(addprefix --macro-model ,$(GLS_MODELS)) --clock clk --clock mgmt_clk \
	  --chains 40 --timeout $(GLS_TIMEOUT) \
	  --key $(OWN_TOP_NAME):own_scan_shift:chains --result $(OWN_DIR)/$@.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset check of the top RTL and of the final netlists
# ----------------------------------------------------------------------------
own-xcheck:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/$@.txt
	python3 tools/xcheck/xcheck.py --design $(OWN_DESIGN) --work $(GLS_DIR)/xcheck --timeout $(XCHECK_TIMEOUT) \
	  --key $(OWN_TOP_NAME):own_xcheck:reset --result $(OWN_DIR)/$@.txt

own-xcheck-netlist:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/$@.txt
	python3 tools/xcheck/xcheck.py --netlist $(OWN_TOP_NETLIST) --block $(OWN_PART_NETLIST) \
	  --design $(OWN_DESIGN) --work $(GLS_DIR)/xcheck_netlist --timeout $(GLS_TIMEOUT) \
	  --key $(OWN_TOP_NAME):own_xcheck:netlist --result $(OWN_DIR)/$@.txt

# ----------------------------------------------------------------------------
# MBIST through the TAP on the top's final netlist
# ----------------------------------------------------------------------------
own-mbist-tap:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/$@.txt
	python3 tools/gls/mbist_tap.py $(OWN_TOP_NETLIST) --block $(OWN_PART_NETLIST) \
	  --work $(GLS_DIR)/mbist_tap $(addprefix --macro-model ,$(GLS_MODELS)) --timeout $(GLS_TIMEOUT) \
	  --key $(OWN_TOP_NAME):own_mbist_tap:run --result $(OWN_DIR)/$@.txt

# The same run with one memory faulty must report that memory and no other.
# The check passes when it does.
mbist-tap-fault:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/$@.txt
	python3 tools/gls/mbist_tap.py $(OWN_TOP_NETLIST) --block $(OWN_PART_NETLIST) \
	  --work $(GLS_DIR)/mbist_tap_fault $(addprefix --macro-model ,$(GLS_MODELS)) --timeout $(GLS_TIMEOUT) \
	  --fault $(MBIST_TAP_FAULT) --key $(OWN_TOP_NAME):own_mbist_tap:fault --result $(OWN_DIR)/$@.txt
