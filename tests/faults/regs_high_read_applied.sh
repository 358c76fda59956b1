#!/bin/sh
# ============================================================================
# regs_high_read_applied.sh
# Deliberate test bug: BYTE_THRESH_HI reads the applied half
# ============================================================================
# Run from the root of a copy of the project. It damages the register file
# in place and stops if the line it changes is not there.

set -e
file=rtl/fct_regs.sv
grep -q 'read_value = {16.d0, byte_thresh_hi_held};' $file
sed -i 's/read_value = {16.d0, byte_thresh_hi_held};/read_value = {16'"'"'d0, byte_thresh_hi};/' $file
