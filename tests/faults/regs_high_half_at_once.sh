#!/bin/sh
# ============================================================================
# regs_high_half_at_once.sh
# Deliberate test bug: BYTE_THRESH_HI applied on its own write
# ============================================================================
# Run from the root of a copy of the project. It damages the register file
# in place and stops if the line it changes is not there.

set -e
file=rtl/fct_regs.sv
grep -q 'ADDR_BYTE_THRESH_HI: byte_thresh_hi_held <= reg_wdata\[15:0\];' $file
sed -i 's/ADDR_BYTE_THRESH_HI: byte_thresh_hi_held <= reg_wdata\[15:0\];/ADDR_BYTE_THRESH_HI: begin\n          byte_thresh_hi_held <= reg_wdata[15:0];\n          byte_thresh_hi <= reg_wdata[15:0];\n        end/' $file
grep -q '^          byte_thresh_hi <= reg_wdata\[15:0\];' $file
