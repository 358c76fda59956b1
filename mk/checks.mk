# ============================================================================
# checks.mk
# Four-state reset check and scan shift simulation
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
SCAN_SHIFT_CYCLES  ?= 1800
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
	  $(addprefix --macro-model ,$(SCAN_SHIFT_MODELS)) \
	  --cycles $(SCAN_SHIFT_CYCLES) --timeout $(SCAN_SHIFT_TIMEOUT)

scan-shift-clean:
	rm -rf $(SCAN_SHIFT_DIR) $(SCAN_SHIFT_NETLIST)
