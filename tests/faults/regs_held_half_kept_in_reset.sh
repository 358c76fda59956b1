#!/bin/sh
# ============================================================================
# regs_held_half_kept_in_reset.sh
# Deliberate test bug: core reset leaves the held half
# ============================================================================
# Run from the root of a copy of the project. It damages the register file
# in place and stops if the line it changes is not there.

set -e
file=rtl/fct_regs.sv
grep -q "^      byte_thresh_hi_held <= '0;" $file
sed -i "/^      byte_thresh_hi_held <= '0;/d" $file
