#!/bin/bash
# ============================================================================
# prove.sh
# Proofs of the mutant survivors at both levels
# ============================================================================

# Usage: tb/formal/prove.sh [OUT]   (from any folder; OUT defaults to build/formal)
set -euo pipefail
cd "$(dirname "$0")/../.."
out=$(mkdir -p "${1:-build/formal}" && cd "${1:-build/formal}" && pwd)
formal=$PWD/tb/formal
cases=$PWD/tests/cases

# ----------------------------------------------------------------------------
# Flattened RTL, with clock gates and macros as boxes
# ----------------------------------------------------------------------------
files() {
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1"
}
slang="read_slang -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions -Irtl"

yosys -q -l "$out/partition.log" -p "read_verilog -sv -lib $formal/boxes.v; \
  $slang --top fct_subtable $(files designs/fct_subtable.json); \
  hierarchy -top fct_subtable; proc; flatten; opt_clean; write_json $out/partition.json"

yosys -q -l "$out/top.log" -p "read_verilog -sv -lib $formal/boxes.v; \
  $slang --top fct $(files designs/fct.json); \
  hierarchy -top fct; proc; flatten; opt_clean; \
  expose w:core_rst_n w:lk_wake w:lk_valid w:cmd_valid w:part_cfg_we w:choose_valid w:u_sub*.u_fp_stage.choose_valid \
    w:u_sub*.lookup_valid w:u_sub*.bist_start w:u_sub*.bist_run_q w:u_fifo.u_march.* w:u_sub0.u_march.*; \
  write_json $out/top.json"

# ----------------------------------------------------------------------------
# Lemma models
# ----------------------------------------------------------------------------
# st_hit and st_load are read only in CHOOSE, the bitmap sample only in FPQ
# and the crossing flags only with a crossing pending, each right after an
# edge that loaded it, so they may follow their inputs while the gate is shut.
late="u_fp_stage.st_hit=u_fp_stage.choose_valid u_fp_stage.st_load=u_fp_stage.choose_valid"
late="$late u_bitmap.read_written=u_fp_stage.fpq_valid"
late="$late u_export_stage.pktx_pending=u_export_stage.cross_pending"
late="$late u_export_stage.bytex_pending=u_export_stage.cross_pending"

python3 "$formal/gate_lemma.py" "$out/partition.json" fct_subtable u_root_gate "$out/root.json" $late
python3 "$formal/gate_lemma.py" "$out/partition.json" fct_subtable u_root_gate "$out/root_strict.json"
python3 "$formal/gate_lemma.py" "$out/partition.json" fct_subtable u_inject_gate "$out/inject.json"
python3 "$formal/gate_lemma.py" "$out/top.json" fct - "$out/top_enables.json"

# ----------------------------------------------------------------------------
# Proofs, then runs that must fail
# ----------------------------------------------------------------------------
failed=0

run() {
  local name=$1 mode=$2 model=$3 env=$4 expect=$5 depth=${6:-16} engine="abc pdr"
  local top
  top=$(sed -n 's/^module \([a-z_]*\).*/\1/p' "$env" | head -1)
  if [ "$mode" = bmc ]; then
    engine="smtbmc yices"
  fi
  cat > "$out/$name.sby" <<SBY
[options]
mode $mode
depth $depth

[engines]
$engine

[script]
read_json $(basename "$model")
read_verilog -formal -sv $(basename "$env")
prep -top $top

[files]
$model
$env
SBY
  (cd "$out" && timeout 1800 sby -f "$name.sby" > "$name.out" 2>&1) || true
  status=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$out/$name.out")
  echo "$name: ${status:-no verdict}, $expect expected"
  if [ "$status" != "$expect" ]; then
    failed=1
  fi
}

run root               prove "$out/root.json"         "$formal/partition_env.sv"          PASS
run inject             prove "$out/inject.json"       "$formal/partition_env.sv"          PASS
run top_protocol       prove "$out/top_enables.json"  "$formal/top_protocol.sv"           PASS
run fifo_done          prove "$out/top_enables.json"  "$formal/fifo_done.sv"              PASS
run root_strict        bmc   "$out/root_strict.json"  "$formal/partition_env.sv"          FAIL
run inject_cfg_free    bmc   "$out/inject.json"       "$cases/partition_env_cfg_free.sv"  FAIL
run top_protocol_early bmc   "$out/top_enables.json"  "$cases/top_protocol_early.sv"      FAIL
run fifo_done_even     bmc   "$out/top_enables.json"  "$cases/fifo_done_even.sv"         FAIL  40

exit $failed
