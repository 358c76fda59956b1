#!/bin/sh
# ============================================================================
# eco1_high_read_applied.sh
# Deliberate test bug: BYTE_THRESH_HI reads the applied half
# ============================================================================
# Run from the project's root after make eco1-src. It damages the patched
# copy of the register file and stops if the line it changes is not there.

set -e
file=build/fct_eco1/src/rtl/fct_regs.sv
grep -q 'read_value = {16.d0, byte_thresh_hi_held};' $file
sed -i 's/read_value = {16.d0, byte_thresh_hi_held};/read_value = {16'"'"'d0, byte_thresh_hi};/' $file
