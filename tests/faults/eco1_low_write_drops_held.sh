#!/bin/sh
# ============================================================================
# eco1_low_write_drops_held.sh
# Deliberate test bug: BYTE_THRESH_LO write ignores the held half
# ============================================================================
# Run from the project's root after make eco1-src. It damages the patched
# copy of the register file and stops if the line it changes is not there.

set -e
file=build/fct_eco1/src/rtl/fct_regs.sv
grep -q '^          byte_thresh_hi <= byte_thresh_hi_held;' $file
sed -i '/^          byte_thresh_hi <= byte_thresh_hi_held;/d' $file
