#!/bin/sh
# ============================================================================
# regs_high_write_wakes.sh
# Deliberate test bug: BYTE_THRESH_HI write reloads the partitions
# ============================================================================
# Run from the root of a copy of the project. It damages the register file
# in place and stops if the line it changes is not there.

set -e
file=rtl/fct_regs.sv
grep -q '|| word_addr == ADDR_BYTE_THRESH_LO$' $file
sed -i 's/|| word_addr == ADDR_BYTE_THRESH_LO$/|| word_addr == ADDR_BYTE_THRESH_LO || word_addr == ADDR_BYTE_THRESH_HI/' $file
