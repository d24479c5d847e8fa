#!/usr/bin/env bash
# Mutant proofs of the record buffer
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/formal
limit=${PROOF_LIMIT:-900}
jobs=${PROOF_JOBS:-2}
only=${PROOF_TASKS:-}
rtl="rtl/hwp_clock_gate.sv rtl/hwp_sram_64x256.sv rtl/hwp_bist_stage.sv"
rtl="$rtl rtl/hwp_record_first.sv rtl/hwp_record_slot.sv rtl/hwp_record.sv"
proofs=${*:-picker_logic invariants picker_reach macro}
failed=0
passed=0

# Each invariant is proved with the invariants before it in this list taken
# as given in its own cycle, and every invariant in the cycles before.
invariants="u_pointers u_high_room u_lookup_free u_bins_taken u_spare_flag u_unused_flag u_slot_state
  u_slot_bin_leaf u_slot_bin_node u_slot_bin_level4 u_slot_bin_level3 u_slot_bin_level2 u_slot_bin_level1
  u_slot_bin_level0 u_slot_count u_count_leaf u_count_node u_count_root u_held_level6 u_held_level5 u_held_level4
  u_held_level3 u_held_level2 u_held_level1 u_held_level0 u_line_resident u_release_resident
  u_marked_resident u_tag_single u_match_kept u_same_kept u_match_live u_match_single u_last_slot
  u_queue_high u_waiting_kept u_queue_filling_new u_queue_filling_old u_queue_single u_high_filling u_miss_free
  u_take_single u_fill_leaf u_fill_node u_filling_count u_fill_level6 u_fill_level5 u_fill_level4 u_fill_level3 u_fill_level2 u_fill_level1 u_fill_level0"
macro_claims="u_bist_quiet u_resident_written u_idle_stored u_read_written"

# The claims that a task takes as given, where it needs only a few. Leaving
# out the others keeps their sums and tag compares out of the solver.
bin_tree="u_slot_bin_leaf u_slot_bin_node u_slot_bin_level4 u_slot_bin_level3 u_slot_bin_level2 u_slot_bin_level1
  u_slot_bin_level0"
queue_filling="u_queue_filling_new u_queue_filling_old"
declare -A needs=(
  [u_slot_bin_leaf]="u_lookup_free u_line_resident"
  [u_slot_bin_node]=""
  [u_slot_bin_level4]="u_slot_bin_leaf u_slot_bin_node"
  [u_slot_bin_level3]="u_slot_bin_level4 u_slot_bin_node"
  [u_slot_bin_level2]="u_slot_bin_level3 u_slot_bin_node"
  [u_slot_bin_level1]="u_slot_bin_level2 u_slot_bin_node"
  [u_slot_bin_level0]="u_slot_bin_level1 u_slot_bin_node"
  [u_slot_count]="u_slot_bin_level0 u_take_single u_spare_flag u_unused_flag"
  [u_count_leaf]="u_slot_bin_level0 u_slot_count u_spare_flag u_unused_flag u_take_single"
  [u_count_node]=""
  [u_count_root]="u_lookup_free u_line_resident"
  [u_held_level6]="u_count_leaf"
  [u_held_level5]="u_held_level6 u_count_node"
  [u_held_level4]="u_held_level5 u_count_node"
  [u_held_level3]="u_held_level4 u_count_node"
  [u_held_level2]="u_held_level3 u_count_node"
  [u_held_level1]="u_held_level2 u_count_node"
  [u_held_level0]="u_held_level1 u_count_node"
  [u_line_resident]="u_lookup_free u_take_single u_marked_resident $bin_tree u_slot_count u_spare_flag u_unused_flag"
  [u_release_resident]="u_line_resident $bin_tree u_slot_count u_spare_flag u_unused_flag"
  [u_marked_resident]="u_high_filling u_slot_state u_spare_flag u_unused_flag"
  [u_tag_single]="u_match_kept u_same_kept u_take_single u_high_filling u_slot_state"
  [u_match_kept]="u_high_filling u_slot_state"
  [u_same_kept]=""
  [u_match_live]=""
  [u_match_single]="u_tag_single"
  [u_last_slot]="u_take_single u_match_live"
  [u_queue_high]="u_pointers u_high_room u_spare_flag u_unused_flag u_slot_state $queue_filling u_queue_single
    u_high_filling u_miss_free u_take_single"
  [u_queue_filling_new]="u_pointers u_high_room u_spare_flag u_unused_flag u_slot_state u_queue_high u_high_filling
    u_miss_free u_take_single u_queue_filling_old"
  [u_queue_filling_old]="u_pointers u_high_room u_spare_flag u_unused_flag u_slot_state u_queue_high u_high_filling
    u_miss_free u_take_single u_queue_filling_new u_waiting_kept"
  [u_waiting_kept]="u_pointers"
  [u_queue_single]="u_pointers u_spare_flag u_unused_flag u_slot_state $queue_filling u_miss_free u_take_single"
  [u_high_filling]="u_pointers u_high_room u_spare_flag u_unused_flag u_slot_state $queue_filling u_queue_high"
  [u_fill_leaf]="u_spare_flag u_unused_flag u_slot_state u_high_filling u_miss_free u_take_single"
  [u_fill_node]=""
  [u_filling_count]="u_pointers u_high_room"
  [u_fill_level6]="u_fill_leaf u_slot_state"
  [u_fill_level5]="u_fill_level6 u_fill_node"
  [u_fill_level4]="u_fill_level5 u_fill_node"
  [u_fill_level3]="u_fill_level4 u_fill_node"
  [u_fill_level2]="u_fill_level3 u_fill_node"
  [u_fill_level1]="u_fill_level2 u_fill_node"
  [u_fill_level0]="u_fill_level1 u_fill_node"
  [u_miss_free]="u_bins_taken u_spare_flag u_unused_flag u_slot_state u_count_root u_held_level0"
  [u_take_single]="u_last_slot u_match_single u_miss_free"
  [u_low_unused]="u_bins_taken u_spare_flag u_unused_flag u_slot_state u_count_root u_held_level0"
  [u_bist_quiet]=""
  [u_resident_written]=""
  [u_idle_stored]="u_bist_quiet u_high_room"
  [u_read_written]="u_resident_written u_line_resident u_take_single"
)

# Yices stalls on the induction step of these claims, which z3 decides in
# minutes.
declare -A solver=([u_match_kept]=z3 [u_queue_high]=z3 [u_queue_filling_new]=z3 [u_queue_filling_old]=z3)

# select one part of the named claims
# Flattening names the parts u_invariants.u_pointers.\u_check.$assert..., so
# the patterns take any prefix before the part's name.
parts() {
  local part=$1 name
  shift
  for name in "$@"; do
    printf ' hwp_record/c:*.%s.*%s.*' "$name" "$part"
  done
}

# report a step that could not run
broken() {
  echo "FAIL $1 ($2)"
  failed=$((failed + 1))
}

# the picker alone, with the mutant's pin tied to 1
picker_logic() {
  local name=$1 define=$2
  local folder=$work/$name
  local start=$SECONDS
  rm -rf "$folder"
  mkdir -p "$folder"

  echo "prove: $name, reading rtl/hwp_record_first.sv"
  yosys -q -l "$folder/read.log" -p "
    read_slang -j 1 --ignore-assertions -G WIDTH=64 -G INDEX_W=6 --top hwp_record_first rtl/hwp_record_first.sv
    proc
    opt_clean
    write_json $folder/design.json
  " || { broken "$name" "read"; return; }

  # tie the mutant's pin: bit 36 of pin A of the cell that reads prefix[292]
  python3 tb/formal/netlist.py stick "$folder/design.json" "$folder/stuck.json" \
    hwp_record_first picker_stuck prefix 292 A 36 || { broken "$name" "mutant"; return; }

  cat > "$folder/proof.sby" <<SBY
[options]
mode prove
depth 1
timeout $limit

[engines]
smtbmc yices

[script]
read_json design.json
read_json stuck.json
read_verilog -formal $define picker_logic.v
prep -top picker_logic

[files]
$folder/design.json
$folder/stuck.json
tb/formal/picker_logic.v
SBY
  echo "prove: $name, sby in $folder/run"
  timeout $((limit + 60)) sby -f -d "$folder/run" "$folder/proof.sby" > "$folder/sby.log" 2>&1
  grep -E "summary|DONE" "$folder/sby.log" | sed 's/^.*\] /  /'
  if grep -q "DONE (PASS" "$folder/sby.log"; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

# the whole record buffer: read it with the checks, then prove the listed
# checks in order, one task each, with every check not listed taken as proved
record() {
  local name=$1 claim=$2 package=$3 define=$4 mode=$5 depth=$6 order=$7
  local folder=$work/$name
  local start=$SECONDS
  order=$(echo $order)
  [ -z "$only" ] && rm -rf "$folder"
  mkdir -p "$folder"

  echo "prove: $name, reading the record buffer with its checks"
  yosys -q -l "$folder/read.log" -p "
    read_verilog -lib tb/formal/cells.v
    read_verilog -formal tb/formal/claims.v
    read_slang -j 1 --ignore-assertions $define --top hwp_record $package $rtl tb/formal/record_invariants.sv $claim
    hierarchy -top hwp_record
    proc
    flatten
    delete t:fakeram7_64x256 t:\$scopeinfo
    setundef -undriven -anyseq
    opt_clean
    write_json $folder/design.json
  " || { broken "$name" "read"; return; }

  python3 tb/formal/netlist.py ungate "$folder/design.json" "$folder/ungated.json" hwp_record \
    || { broken "$name" "clock gates"; return; }

  # Each task checks its own claim and leaves out the claims from its own on
  # in its own cycle. A bounded run checks only the first claim and leaves
  # out the listed claims in every cycle, so that its trace needs nothing
  # but the environment and the proved invariants.
  local task rest free other kept
  local tasks=$order
  [ "$mode" = bmc ] && tasks=${order%% *}
  for task in $tasks; do
    rest=$(echo " $order " | sed "s/.* $task / $task /")
    free=$(parts u_now $rest)
    [ "$mode" = bmc ] && free="$free$(parts u_before $rest)"
    if [ -n "${needs[$task]+set}" ]; then
      kept=" $task $(echo ${needs[$task]}) "
      for other in $(echo $invariants $order | tr ' ' '\n' | sort -u); do
        [[ "$kept" == *" $other "* ]] || free="$free$(parts u_now $other)$(parts u_before $other)"
      done
    fi
    cat > "$folder/$task.sby" <<SBY
[options]
mode $mode
depth $depth
timeout $limit

[engines]
smtbmc ${solver[$task]:-yices}

[script]
read_json ungated.json
prep -top hwp_record
chformal -assert -remove hwp_record/c:*u_check.*$(parts u_check $task) %d
chformal -assume -remove$free
select -assert-count 1 hwp_record/c:*u_check.*
select -assert-none$free
memory_map
delete -output hwp_record
opt_clean

[files]
$folder/ungated.json
SBY
  done

  [ -n "$only" ] && tasks=$(for task in $tasks; do [[ " $only " == *" $task "* ]] && echo $task; done)
  echo "prove: $name, $(echo $tasks | wc -w) tasks, $jobs at a time, sby in $folder/<task>"
  local running=0
  for task in $tasks; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    prove_task "$folder" "$task" &
    running=$((running + 1))
  done
  wait

  local bad=0
  for task in $tasks; do
    grep -q "^PASS" "$folder/$task/status" 2>/dev/null || bad=1
  done
  if [ "$bad" -eq 0 ]; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

# run one task and report it with its first failing lines
prove_task() {
  local folder=$1 task=$2
  local start=$SECONDS status
  timeout $((limit + 120)) sby -f -d "$folder/$task" "$folder/$task.sby" > "$folder/$task.log" 2>&1
  status=$(cat "$folder/$task/status" 2>/dev/null || echo "NONE")
  echo "  $task: ${status%% *}, $((SECONDS - start)) s"
  case $status in
    PASS*) ;;
    *)
      grep -hE "Assert failed|failed assertion|failed for|Reached TIMEOUT|ERROR" "$folder/$task.log" \
        | sed 's/^.*\] /    /' | head -3
      ;;
  esac
}

for proof in $proofs; do
  case $proof in
    picker_logic)
      picker_logic picker_logic ""
      ;;
    picker_any)
      picker_logic picker_any "-DANY_REQUEST"
      ;;
    invariants)
      record invariants "" rtl/hwp_pkg.sv "" prove 1 "$invariants"
      ;;
    picker_reach)
      record picker_reach tb/formal/picker_claim.sv rtl/hwp_pkg.sv "" prove 1 u_low_unused
      ;;
    picker_bins64)
      # a package copy with 64 bins, so that every slot can be held
      mkdir -p $work/picker_bins64_package
      sed -e 's/NUM_BINS = 32/NUM_BINS = 64/' -e 's/BIN_W = 5/BIN_W = 6/' -e 's/COUNT_W = 6/COUNT_W = 7/' \
        rtl/hwp_pkg.sv > $work/picker_bins64_package/hwp_pkg.sv
      record picker_bins64 tb/formal/picker_claim.sv $work/picker_bins64_package/hwp_pkg.sv "" prove 1 u_low_unused
      ;;
    macro)
      record macro tb/formal/macro_claim.sv rtl/hwp_pkg.sv "" prove 1 "$macro_claims"
      ;;
    macro_bist)
      record macro_bist tb/formal/macro_claim.sv rtl/hwp_pkg.sv "-DBIST_ANY_TIME" bmc 24 \
        "u_idle_stored u_bist_quiet u_resident_written u_read_written"
      ;;
    *)
      broken "$proof" "no such proof"
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
