#!/bin/sh
# ============================================================================
# regs_held_half_cleared.sh
# Deliberate test bug: BYTE_THRESH_LO write clears the held half
# ============================================================================
# Run from the root of a copy of the project. It damages the register file
# in place and stops if the line it changes is not there.

set -e
file=rtl/fct_regs.sv
grep -q '^          byte_thresh_hi <= byte_thresh_hi_held;' $file
sed -i "s/^          byte_thresh_hi <= byte_thresh_hi_held;/&\n          byte_thresh_hi_held <= '0;/" $file
grep -q "^          byte_thresh_hi_held <= '0;" $file
