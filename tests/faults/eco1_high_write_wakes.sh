#!/bin/sh
# ============================================================================
# eco1_high_write_wakes.sh
# Deliberate test bug: BYTE_THRESH_HI write reloads the partitions
# ============================================================================
# Run from the project's root after make eco1-src. It damages the patched
# copy of the register file and stops if the line it changes is not there.

set -e
file=build/fct_eco1/src/rtl/fct_regs.sv
grep -q '|| word_addr == ADDR_BYTE_THRESH_LO$' $file
sed -i 's/|| word_addr == ADDR_BYTE_THRESH_LO$/|| word_addr == ADDR_BYTE_THRESH_LO || word_addr == ADDR_BYTE_THRESH_HI/' $file
