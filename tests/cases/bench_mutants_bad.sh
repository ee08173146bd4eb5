#!/bin/sh
# Usage: bench_mutants_bad.sh [unit|top|all]
set -eu
cd "$(dirname "$0")/../.."

which=${1:-unit}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

# BAD COPIES
# A copy of rtl/ with one text of one file replaced. The text must be found.
mutate() {
  mkdir -p "$work/$1"
  cp -r rtl "$work/$1/rtl"
  python3 - "$work/$1/rtl/$2" "$3" "$4" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {old!r} found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
EOF
}

mutate entry_flip bank/ocm_entry_store.sv 'stored <= stored ^ flip;' \
  "stored <= stored ^ flip ^ ((g == 2) ? (27'd1 << 17) : 27'd0);"
mutate bank_rsp_valid bank/ocm_bank.sv 'rsp_valid <= r_valid;' "rsp_valid <= 1'b0;"
mutate bank_response_reset bank/ocm_bank.sv 'response_rst_n <= rst_n;' "response_rst_n <= 1'b1;"
mutate order_engine top/ocm_order.sv 'if (!head_next_valid[h] || head_load[h])' \
  'if (!(head_next_valid[h] && h != 2) || head_load[h])'
mutate restore_edge top/ocm_sequencer.sv 'restore_command && !restore_previous' \
  'restore_command && restore_previous'
mutate scrub_due top/ocm_scrubber.sv '!(start && scrub_accept)' '!start'
mutate clear_strobe top/ocm_axil_regs.sv '                COMMAND: begin' \
  '                COMMAND: begin
                  clear_command <= s_axil_wdata[2];'
mutate clear_edge top/ocm_error_log.sv 'clear_command && !clear_previous' 'clear_command && clear_previous'
mutate clear_drops_event top/ocm_error_log.sv 'ce_events <= ones(event_ce);' "ce_events <= clear ? '0 : ones(event_ce);"
mutate clear_soft_count top/ocm_error_log.sv "soft_count <= clear ? 32'(soft_add)" "soft_count <= clear ? '0"
mutate clear_drops_hard top/ocm_error_log.sv 'if (hard_found) begin' 'if (hard_found && !clear) begin'
mutate hard_log_valid top/ocm_error_log.sv "end else if (clear) begin
        hard_valid      <= 1'b0;" "end else if (clear) begin
        hard_valid      <= hard_valid;"

# Faults of release 1.2, each brought back
mutate pulse_stretch top/ocm_error_log.sv 'err_ce     <= ce_seen;' "err_ce     <= ce_seen || ce_events > 3'd1;"
mutate clear_drops_sums top/ocm_error_log.sv "ce_count   <= clear ? 32'(ce_events)" "ce_count   <= clear ? '0"
mutate clear_drops_last top/ocm_error_log.sv 'end else if (clear && !logged_last) begin' 'end else if (clear) begin'
mutate restore_clears_done top/ocm_sequencer.sv 'restore_start && !open' 'restore_start'
mutate bist_keeps_contents top/ocm_axil_regs.sv 'contents_valid  <= (contents_valid || open) && !bist_running;' \
  'contents_valid  <= contents_valid || open;'
mutate ready_ungated top/ocm.sv 'assign clk_reset_seen = !rst_seen_n;' "assign clk_reset_seen = 1'b0;"
mutate command_in_reset top/ocm_axil_regs.sv 'if (clk_in_reset) begin' "if (1'b0) begin"
mutate reserved_compare top/ocm_bank_arbiter.sv 'reserved_hazard[c] = reserved && stage_addr[TRACK] == client_addr[c];' \
  "reserved_hazard[c] = 1'b0;"
mutate cfg_read_late bank/ocm_bank.sv 'rsp_rdata_next[21:0] = {r_entry_flags, r_steer};' \
  'rsp_rdata_next[21:0] = {entry_uncorrectable[r_addr[9:8]], entry[r_addr[9:8]]};'
mutate wb_steer_late bank/ocm_bank.sv 'wb_steer <= d_merge_steer;' 'wb_steer <= entry[d_merge_addr[9:8]][19:0];'
mutate alloc_first_mask bank/ocm_repair_alloc.sv 'assign first_kept = first_found && !second_step && !third_step;' \
  'assign first_kept = first_found;'
mutate alloc_second_mask bank/ocm_repair_alloc.sv 'assign second_kept = second_found && !third_step;' \
  'assign second_kept = second_found;'
mutate alloc_second_idle bank/ocm_bank.sv 'm_valid && (m_op == ocm_pkg::OP_REPAIR)' "1'b1 && (m_op == ocm_pkg::OP_REPAIR)"

# UNIT BENCHES
# expect_unit COPY BENCH: the unit benches on the copy, and BENCH must be the one that fails.
expect_unit() {
  if make --no-print-directory unit RTL="$work/$1/rtl" > "$work/$1.unit.txt" 2>&1; then
    echo "bench_mutants_bad: the unit benches passed $1"
    missed=$((missed + 1))
  elif ! grep -q "^$2: .*FAIL\|^ERROR: .*$2: .*FAIL\|BENCH FAIL" "$work/$1.unit.txt"; then
    tail -5 "$work/$1.unit.txt"
    echo "bench_mutants_bad: $1 failed, but not in $2"
    missed=$((missed + 1))
  else
    echo "bench_mutants_bad: $2 fails on $1"
  fi
}

# TOP-LEVEL BENCH
# expect_run COPY RUN: the top-level bench built on the copy fails the run.
expect_run() {
  files="$work/$1/rtl/ocm_pkg.sv $work/$1/rtl/bank/ocm_bank_pkg.sv tb/ocm_fault_pkg.sv tb/ocm_ref_pkg.sv"
  files="$files tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv tb/models/ICGx1_ASAP7_75t_R.sv"
  files="$files $(ls $work/$1/rtl/common/*.sv) $(ls $work/$1/rtl/bank/*.sv | grep -v _pkg) $(ls $work/$1/rtl/top/*.sv)"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 3 --Mdir "$work/$1.obj" \
    --top-module ocm_tb -o bench $files tb/ocm_tb.sv > "$work/$1.build.txt" 2>&1 \
    || { tail -5 "$work/$1.build.txt"; echo "bench_mutants_bad: $1 does not build"; exit 1; }
  "$work/$1.obj/bench" +test=$2 +period_ns=0.938 > "$work/$1.run.txt" 2>&1 || true
  if grep -q "^BENCH PASS" "$work/$1.run.txt"; then
    echo "bench_mutants_bad: run $2 passed $1"
    missed=$((missed + 1))
  else
    grep -m 2 "^ERROR" "$work/$1.run.txt" || true
    echo "bench_mutants_bad: run $2 fails on $1"
  fi
}

case $which in
  unit|all)
    expect_unit entry_flip ocm_entry_tb
    expect_unit bank_rsp_valid ocm_bank_tb
    expect_unit bank_response_reset ocm_bank_tb
    expect_unit clear_soft_count ocm_error_log_tb
    expect_unit clear_drops_hard ocm_error_log_tb
    expect_unit pulse_stretch ocm_error_log_tb
    expect_unit clear_drops_sums ocm_error_log_tb
    expect_unit clear_drops_last ocm_error_log_tb
    expect_unit cfg_read_late ocm_bank_tb
    expect_unit wb_steer_late ocm_bank_tb
    expect_unit alloc_first_mask ocm_bank_tb
    expect_unit alloc_second_mask ocm_bank_tb
    expect_unit alloc_second_idle ocm_bank_tb ;;
esac
case $which in
  top|all)
    expect_run order_engine merge
    expect_run bank_response_reset reset_clk
    expect_run restore_edge reset_clk
    expect_run scrub_due scrub
    expect_run clear_strobe ecc
    expect_run clear_edge ecc
    expect_run clear_drops_event ecc
    expect_run clear_soft_count scrub
    expect_run hard_log_valid scrub
    expect_run pulse_stretch error_events
    expect_run clear_drops_sums error_events
    expect_run restore_clears_done commands
    expect_run bist_keeps_contents commands
    expect_run ready_ungated commands
    expect_run command_in_reset commands
    expect_run reserved_compare merge ;;
esac

[ $missed = 0 ] || { echo "bench_mutants_bad: $missed bad copies passed"; exit 1; }
echo "bench_mutants_bad: passed"
