#!/bin/sh
# ============================================================================
# eco1_held_half_kept_in_reset.sh
# Deliberate test bug: core reset leaves the held half
# ============================================================================
# Run from the project's root after make eco1-src. It damages the patched
# copy of the register file and stops if the line it changes is not there.

set -e
file=build/fct_eco1/src/rtl/fct_regs.sv
grep -q "^      byte_thresh_hi_held <= '0;" $file
sed -i "/^      byte_thresh_hi_held <= '0;/d" $file
