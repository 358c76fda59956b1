# ============================================================================
# power.mk
# Own power, drop and macro-charge checks of the final views
# ============================================================================

OWN_TOP_NAME      ?= fct
OWN_DESIGN        ?= designs/fct.json
OWN_TOP_CONFIG    ?= signoff/fct.toml
OWN_PART_OUT      ?= build/signoff/fct_subtable
OWN_TOP_OUT       ?= build/signoff/fct
OWN_DIR           ?= build/own
OWN_THREADS       ?= 2
OWN_TIMEOUT       ?= 1800
OWN_PART_ABSTRACT ?= $(PART_ABSTRACT)
OWN_BUMPS         ?= build/fct/reports/bumps.txt
OWN_POWER_WORK    ?= $(OWN_DIR)/power
OWN_IR_WORK       ?= $(OWN_DIR)/ir
OWN_POWER_LEVELS  ?= fct_subtable $(OWN_TOP_NAME)
OWN_SOURCE_ROOT   ?= .

SIGNOFF_OWN += own-power own-ir own-macro-power

# The three checks share one bench build on the final netlists, its runs
# and the power runs in OWN_POWER_WORK, which only change when the bench or a
# final view does. The bench must be the one that signed the views off: point
# OWN_SOURCE_ROOT at that checkout while the work tree moves on.
OWN_POWER_ARGS = --power-work $(OWN_POWER_WORK) --part-out $(OWN_PART_OUT) --top-out $(OWN_TOP_OUT) \
  --top-name $(OWN_TOP_NAME) --design $(OWN_DESIGN) --levels $(OWN_POWER_LEVELS) \
  --jobs $(OWN_THREADS) --timeout $(OWN_TIMEOUT) --source-root $(OWN_SOURCE_ROOT)

.PHONY: own-power own-ir own-macro-power own-power-clean

# ---- standard-cell power at idle, quarter and full load
own-power:
	python3 tools/power/power.py $(OWN_POWER_ARGS) --part-abstract $(OWN_PART_ABSTRACT) \
	  --breakdown $(OWN_DIR)/own-power-breakdown.txt --output $(OWN_DIR)/own-power.txt

# ---- static drop at 1.25 times the storm load
own-ir:
	python3 tools/ir/ir.py $(OWN_POWER_ARGS) --work $(OWN_IR_WORK) --part-abstract $(OWN_PART_ABSTRACT) \
	  --bumps $(OWN_BUMPS) --map-dir $(OWN_DIR) --output $(OWN_DIR)/own-ir.txt

# ---- sign-off macro power against the requirement's charge
own-macro-power:
	python3 tools/power/macro_power.py $(OWN_POWER_ARGS) --top-config $(OWN_TOP_CONFIG) \
	  --output $(OWN_DIR)/own-macro-power.txt

own-power-clean:
	rm -rf $(OWN_POWER_WORK) $(OWN_IR_WORK)
