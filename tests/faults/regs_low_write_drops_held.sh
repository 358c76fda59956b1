#!/bin/sh
# ============================================================================
# regs_low_write_drops_held.sh
# Deliberate test bug: BYTE_THRESH_LO write ignores the held half
# ============================================================================
# Run from the root of a copy of the project. It damages the register file
# in place and stops if the line it changes is not there.

set -e
file=rtl/fct_regs.sv
grep -q '^          byte_thresh_hi <= byte_thresh_hi_held;' $file
sed -i '/^          byte_thresh_hi <= byte_thresh_hi_held;/d' $file
