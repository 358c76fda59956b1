#!/bin/sh
# ============================================================================
# bridge_ack_in_reset.sh
# Deliberate test bug: access acknowledged with reset in capture
# ============================================================================
# Run from the root of a copy of the project. It damages the register
# bridge in place and stops if the line it changes is not there.

set -e
file=rtl/fct_reg_bridge.sv
grep -q '^    ack_core <= request_sync & (ack_core | (capture & rst_n));$' $file
sed -i 's/^    ack_core <= request_sync & (ack_core | (capture & rst_n));$/    ack_core <= request_sync \& (ack_core | capture);/' $file
grep -q '^    ack_core <= request_sync & (ack_core | capture);$' $file
