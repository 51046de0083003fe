#!/bin/bash
# Builds the unit tests on copies of the RTL and testbenches with one fault each, and expects every run to fail.
# Needs ROOT, BUILD and VERILATOR (command and flags) from the Makefile.
set -u

here=$(cd "$(dirname "$0")" && pwd)
caught=0
missed=0

replace() {
  OLD="$2" NEW="$3" python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["OLD"]) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(os.environ["OLD"], os.environ["NEW"]))
' "$1"
}

# fault NAME BENCH LANES EXPECT "RUN ARGUMENTS" FILE OLD NEW [FILE OLD NEW]...
# EXPECT is a pattern that the failing run must print. FILE is an RTL file or a testbench, changed in a copy.
fault() {
  local name=$1 bench=$2 lanes=$3 expect=$4 arguments=$5
  shift 5
  local dir=$BUILD/$name
  rm -rf "$dir"
  mkdir -p "$dir/src"
  cp "$ROOT"/rtl/*.sv "$here"/tb_*.sv "$dir/src/"
  while [ $# -ge 3 ]; do
    if ! replace "$dir/src/$1" "$2" "$3"; then
      echo "MISSED $name: the text to change is not found exactly once in $1"
      missed=$((missed + 1))
      return
    fi
    shift 3
  done

  local files="$dir/src/tess_pkg.sv"
  if [ "$bench" = scheduler ]; then
    files="$files $dir/src/tess_scheduler.sv $dir/src/tb_scheduler.sv"
  else
    files="$files $dir/src/tess_drain.sv $dir/src/tess_vertex_buffer.sv $dir/src/tess_sram_128x64.sv $dir/src/tess_clock_gate.sv"
    files="$files $ROOT/sim/ICGx1_ASAP7_75t_L.sv $ROOT/sim/fakeregfile_128x64.sv $dir/src/tb_drain.sv"
  fi
  if ! $VERILATOR -GLANES="$lanes" --Mdir "$dir/obj" --top-module "tb_$bench" $files -o sim > "$dir/build.log" 2>&1; then
    echo "MISSED $name: build failed, see $dir/build.log"
    missed=$((missed + 1))
    return
  fi

  "$dir/obj/sim" $arguments > "$dir/run.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && ! grep -q '^PASS' "$dir/run.log" && grep -q -E "$expect" "$dir/run.log"; then
    echo "caught $name: $(grep -m 1 -E "$expect" "$dir/run.log")"
    caught=$((caught + 1))
  else
    echo "MISSED $name: exit $status, see $dir/run.log"
    missed=$((missed + 1))
  fi
}

scheduler_assertion="Assertion failed in tb_scheduler.dut"
drain_assertion="Assertion failed in tb_drain.dut"

# scheduler, checked by the testbench
fault credit_ignored scheduler 3 "holds 5[0-9][0-9] vertices" "+mix=random +drain=slow +curves=1024" \
  tess_scheduler.sv "slot_credit[x] = credit_ok[l];" "slot_credit[x] = 1'b1;"
fault k_of_next_curve scheduler 3 "FAIL.* k [0-9]+, expected" "+mix=short" \
  tess_scheduler.sv "position_k[x] = COUNT_BITS'(offset);" "position_k[x] = COUNT_BITS'(offset + 1);"
fault select_of_next_curve scheduler 3 "does not hold curve" "+mix=short" \
  tess_scheduler.sv "position_curve[x] = 2'd1;" "position_curve[x] = 2'd0;"
fault count_place scheduler 3 "does not hold curve|FAIL.* k [0-9]+, expected" "+mix=short" \
  tess_scheduler.sv "second_place[n][p] = queue_read_valid[1] & (int'(held) - n + 1 == p);" \
  "second_place[n][p] = queue_read_valid[1] & (int'(held) - n == p);"
fault shallow_prefetch scheduler 3 "run of [0-9] slots with" "+mix=ones" \
  tess_scheduler.sv "localparam int DEPTH = (LANES <= 2) ? 4 : ((LANES == 3) ? 6 : 9);" "localparam int DEPTH = 4;"
fault arrival_waits scheduler 3 "run of [0-9] slots with" "+mix=ones" \
  tess_scheduler.sv "curve_present[c] = held_over[c] | (held_is[c] & queue_read_valid[0]);" "curve_present[c] = held_over[c];" \
  tess_scheduler.sv "curve_present[c] = curve_present[c] | (held_is[c - 1] & queue_read_valid[1]);" ";"
fault arrival_order scheduler 3 "does not hold curve|FAIL.* k [0-9]+, expected" "+mix=short" \
  tess_scheduler.sv "curve_count[c] = incoming[0];" "curve_count[c] = incoming[1];"
fault four_lanes_shallow scheduler 4 "run of [0-9] slots with" "+mix=random +curves=1024" \
  tess_scheduler.sv "localparam int DEPTH = (LANES <= 2) ? 4 : ((LANES == 3) ? 6 : 9);" "localparam int DEPTH = (LANES <= 2) ? 4 : 6;"
fault record_of_arrival scheduler 3 "does not hold curve" "+mix=short" \
  tess_scheduler.sv "stage_incoming[r] = (int'(tail_residue) == r) ? queue_read_entry0 : queue_read_entry1;" \
  "stage_incoming[r] = queue_read_entry0;"
fault select_by_offset scheduler 3 "does not hold curve" "+mix=short" \
  tess_scheduler.sv "lane_select[slot_lane[x]] <= 2'(position_residue[x]);" "lane_select[slot_lane[x]] <= position_curve[x];"
fault extra_record_pop_seen_by_bench scheduler 3 "does not hold curve" "+mix=short" \
  tess_scheduler.sv "stage_pop[r] <= (r - int'(head_residue) + RECORDS) % RECORDS < int'(retire);" \
  "stage_pop[r] <= (r - int'(head_residue) + RECORDS) % RECORDS <= int'(retire);" \
  tess_scheduler.sv "assert (!stage_pop[r] || stage_fill[r] != '0);" ";"
fault run_with_gap_seen_by_bench scheduler 3 "is not a run from lane" "+mix=random +drain=skewed +curves=1024" \
  tess_scheduler.sv "slot_valid[x] = slot_valid[x] & slot_valid[x - 1];" "slot_valid[x] = slot_valid[x];" \
  tess_scheduler.sv "assert (int'(lane_index[slot_lane[x]]) == ((int'(position) + x) / LANES) % 512);" ";"

# scheduler, checked by its own assertions
fault pop_past_available scheduler 3 "$scheduler_assertion" "+mix=ones +supply=trickle" \
  tess_scheduler.sv "space[n] != '0 && queue_available != '0" "space[n] != '0"
fault run_with_gap scheduler 3 "$scheduler_assertion" "+mix=random +drain=skewed +curves=1024" \
  tess_scheduler.sv "slot_valid[x] = slot_valid[x] & slot_valid[x - 1];" "slot_valid[x] = slot_valid[x];"
fault lane_pointer_skips scheduler 3 "$scheduler_assertion" "+mix=short" \
  tess_scheduler.sv "next_pointer |= POINTER_BITS'((int'(lane_pointer) + x) % LANES);" "next_pointer |= POINTER_BITS'((int'(lane_pointer) + x + 1) % LANES);"
fault prefetch_overflow scheduler 3 "$scheduler_assertion" "+mix=ones +drain=slow" \
  tess_scheduler.sv "reserved_after[n] = reserved - HELD_BITS'(n) + HELD_BITS'(pop_after[n]);" "reserved_after[n] = reserved - HELD_BITS'(n);"
fault extra_record_pop scheduler 3 "$scheduler_assertion" "+mix=short" \
  tess_scheduler.sv "stage_pop[r] <= (r - int'(head_residue) + RECORDS) % RECORDS < int'(retire);" \
  "stage_pop[r] <= (r - int'(head_residue) + RECORDS) % RECORDS <= int'(retire);"
fault record_overflow scheduler 3 "$scheduler_assertion" "+mix=ones +drain=slow +curves=2048" \
  tess_scheduler.sv "localparam int STAGES = (DEPTH + RECORDS - 1) / RECORDS;" "localparam int STAGES = DEPTH / RECORDS - 1;"
fault queue_second_entry_alone scheduler 3 "$scheduler_assertion" "+mix=ones" \
  tb_scheduler.sv "return_valid[0] <= {queue_pop == 2'd2, queue_pop != 2'd0};" "return_valid[0] <= {queue_pop != 2'd0, queue_pop == 2'd2};"

# vertex buffer and drain, checked by the testbench
fault bank_of_write drain 3 "holds [0-9a-f]+, expected vertex|read and write of address" "+ready=high" \
  tess_vertex_buffer.sv "bank_write[b] <= write_valid & (written[1:0] == 2'(b));" "bank_write[b] <= write_valid & (written[1:0] == 2'(3 - b));"
fault read_past_written drain 3 "holds [0-9a-f]+, expected vertex|read and write of address" "+ready=high +write=random" \
  tess_drain.sv "unread[l] = lane_written[l] != read_count[l];" "unread[l] = lane_written[l] + 10'd1 != read_count[l];"
fault bank_of_read drain 3 "holds [0-9a-f]+, expected vertex" "+ready=random" \
  tess_drain.sv "issue_bank[l] <= read_count[l][1:0];" "issue_bank[l] <= read_count[l][1:0] + 2'd1;"
fault bank_enabled drain 1 "holds [0-9a-f]+, expected vertex|read and write of address" "+ready=random" \
  tess_drain.sv "read_enable[l][b] <= lane_take[l] & (read_count[l][1:0] == 2'(b));" "read_enable[l][b] <= lane_take[l] & (read_count[l][1:0] == 2'(3 - b));"
fault slot_of_lane drain 3 "holds [0-9a-f]+, expected vertex" "+ready=high" \
  tess_drain.sv "beat[q] = lane_data[(int'(fetch_pointer) + q) % LANES];" "beat[q] = lane_data[(int'(issue_pointer) + q) % LANES];"
fault no_credit_return drain 3 "vertices received|ends with" "+ready=high" \
  tess_drain.sv "credit_return[l] <= 3'(lane_take[l]);" "credit_return[l] <= '0;"
fault extra_credit drain 3 "credit [0-9]+ above" "+ready=high" \
  tess_drain.sv "credit_return[l] <= 3'(lane_take[l]);" "credit_return[l] <= 3'(lane_take[l]) + 3'(lane_take[l]);"
fault beat_replaced_while_stalled drain 3 "changed while stalled" "+ready=random" \
  tess_drain.sv "load = ~vout_valid | vout_ready;" "load = 1'b1;"
fault mask_not_lowest drain 3 "FAIL.*: mask " "+ready=random +write=random" \
  tess_drain.sv "issue_mask <= take;" "issue_mask <= {take[0], take[SLOTS-1:1]};" \
  tess_drain.sv "assert (!vout_valid || vout_mask inside {4'b0001, 4'b0011, 4'b0111, 4'b1111});" ";"
fault valid_kept_in_port_reset drain 3 "vout_valid high after an edge in reset" "+ready=bursty" \
  tess_drain.sv "if (rst_port | rst) begin" "if (rst) begin"
fault stall_event drain 3 "east_stall [01], expected" "+ready=random" \
  tess_drain.sv "east_stall <= vout_valid & ~vout_ready;" "east_stall <= 1'b0;"
fault vertices_sent drain 3 "vertices_sent [0-9], expected" "+ready=random +write=random" \
  tess_drain.sv "3'(vout_mask[0]) + 3'(vout_mask[1])" "3'(vout_mask[0]) + 3'(vout_mask[0])"
fault skid_too_small drain 3 "latency [0-9]+ cycles from lane output to port, limit|a lane held [0-9]+ vertices" "+ready=high" \
  tess_drain.sv "localparam int SKID = 3;" "localparam int SKID = 2;"

# drain, checked by its own assertions
fault no_room_check drain 3 "$drain_assertion" "+ready=bursty" \
  tess_drain.sv "taking = committed < 2'(SKID);" "taking = 1'b1;"
fault skid_overflow drain 3 "$drain_assertion" "+ready=bursty" \
  tess_drain.sv "taking = committed < 2'(SKID);" "taking = committed <= 2'(SKID);" \
  tess_drain.sv "assert (int'(committed) == int'(issue_valid) + int'(fetch_valid) + int'(skid_count));" ";"
fault skid_count_kept drain 3 "$drain_assertion" "+ready=bursty" \
  tess_drain.sv "skid_count <= skid_count + 2'(push) - 2'(pop);" "skid_count <= skid_count + 2'(push);"
fault mask_assertion drain 3 "$drain_assertion" "+ready=random +write=random" \
  tess_drain.sv "issue_mask <= take;" "issue_mask <= {take[0], take[SLOTS-1:1]};"

echo "faults: $caught caught, $missed missed"
test $missed -eq 0
