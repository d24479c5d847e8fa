#!/usr/bin/env bash
# Register handshake proofs
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/formal/registers
limit=${PROOF_LIMIT:-300}
proofs=${*:-handshake bridge}
failed=0
passed=0

# report a step that could not run
broken() {
  echo "FAIL $1 ($2)"
  failed=$((failed + 1))
}

# write a proof with a prove task and a cover task that must be reached
write_sby() {
  local file=$1 design=$2 harness=$3 top=$4 depth=$5
  cat > "$file" <<SBY
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth $depth
timeout $limit

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_json $(basename "$design")
read_verilog -formal -sv $(basename "$harness")
prep -top $top

[files]
$design
$harness
SBY
}

# run both tasks and report them
run_sby() {
  local name=$1 folder=$2 start=$3 task status bad=0
  for task in prove cover; do
    timeout $((limit + 60)) sby -f -d "$folder/$task" "$folder/proof.sby" $task > "$folder/$task.log" 2>&1
    status=$(cat "$folder/$task/status" 2>/dev/null || echo "NONE")
    echo "  $task: ${status%% *}"
    case $status in
      PASS*) ;;
      *)
        bad=1
        grep -hE "failed assertion|unreached cover|Reached TIMEOUT|ERROR" "$folder/$task.log" \
          | sed 's/^.*\] /    /' | head -3
        ;;
    esac
  done
  if [ "$bad" -eq 0 ]; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

# The register file alone, with every flop that reads the core reset free to
# see its assertion one edge late: an acknowledged read returns a value that
# the addressed register held during the request.
handshake() {
  local name=handshake
  local folder=$work/$name
  local start=$SECONDS
  rm -rf "$folder"
  mkdir -p "$folder"

  echo "prove: $name, reading rtl/hwp_regs.sv"
  yosys -q -l "$folder/read.log" -p "
    read_slang -j 1 -G LANES=2 --top hwp_regs rtl/hwp_pkg.sv rtl/hwp_sync.sv rtl/hwp_regs.sv
    proc
    flatten
    opt_clean
    expose hwp_regs/w:read_data
    write_json $folder/design.json
  " || { broken "$name" "read"; return; }

  python3 tb/formal/netlist.py skew "$folder/design.json" "$folder/skewed.json" hwp_regs rst \
    || { broken "$name" "skew"; return; }

  write_sby "$folder/proof.sby" "$folder/skewed.json" tb/formal/regs_handshake.sv regs_handshake 24
  echo "prove: $name, sby in $folder"
  run_sby "$name" "$folder" "$start"
}

# the bridge alone: the held words stay the same from the cycle before the
# request rises until it falls
bridge() {
  local name=bridge
  local folder=$work/$name
  local start=$SECONDS
  rm -rf "$folder"
  mkdir -p "$folder"

  echo "prove: $name, reading rtl/hwp_bridge.sv"
  yosys -q -l "$folder/read.log" -p "
    read_slang -j 1 --top hwp_bridge rtl/hwp_pkg.sv rtl/hwp_sync.sv rtl/hwp_bridge.sv
    proc
    flatten
    opt_clean
    write_json $folder/design.json
  " || { broken "$name" "read"; return; }

  write_sby "$folder/proof.sby" "$folder/design.json" tb/formal/bridge_words.sv bridge_words 16
  echo "prove: $name, sby in $folder"
  run_sby "$name" "$folder" "$start"
}

for proof in $proofs; do
  case $proof in
    handshake) handshake ;;
    bridge) bridge ;;
    *) broken "$proof" "no such proof" ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
