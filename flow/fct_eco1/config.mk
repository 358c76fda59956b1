# ============================================================================
# config.mk
# ORFS settings of the top after functional ECO 1
# ============================================================================

# The top's own settings, with the patched RTL in place of release 1.2's.
# Only synthesis reads these sources; the layout comes from the ECO stage on
# release 1.2's routed top.
include $(dir $(lastword $(MAKEFILE_LIST)))../fct/config.mk

export FCT_ECO1_SRC   ?= $(FCT_ROOT)/build/fct_eco1/src
export VERILOG_FILES   := $(subst $(FCT_ROOT)/rtl/,$(FCT_ECO1_SRC)/rtl/,$(VERILOG_FILES))
