#!/bin/sh
# ============================================================================
# tap_done_seen_low.sh
# Deliberate test bug: MBIST done counts only once seen low
# ============================================================================
# Run from the root of a copy of the project. It damages the test access
# port in place and stops if a line it changes is not there.

set -e
file=rtl/fct_tap.sv
grep -q '^    end else if (taken_sync) begin$' $file
grep -q '^  assign done_bit = done_sync & (done_ready | taken_sync);$' $file
sed -i 's/^    end else if (taken_sync) begin$/    end else if (!done_sync) begin/' $file
sed -i 's/^  assign done_bit = done_sync & (done_ready | taken_sync);$/  assign done_bit = done_sync \& done_ready;/' $file
grep -q '^  assign done_bit = done_sync & done_ready;$' $file
