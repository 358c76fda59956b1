#!/bin/sh
# ============================================================================
# tap_fail_bits_live.sh
# Deliberate test bug: MBIST fail bits captured without holding
# ============================================================================
# Run from the root of a copy of the project. It damages the test access
# port in place and stops if the line it changes is not there.

set -e
file=rtl/fct_tap.sv
grep -q '^  assign fail_bits = done_bit ? fail_held : 40.d0;$' $file
sed -i 's/^  assign fail_bits = done_bit ? fail_held : 40.d0;$/  assign fail_bits = done_bit ? mbist_fail : 40'"'"'d0;/' $file
grep -q '^  assign fail_bits = done_bit ? mbist_fail : 40.d0;$' $file
