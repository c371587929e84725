#!/usr/bin/env bash
set -uo pipefail

FORMAL_DIR=$(cd "$(dirname "$0")" && pwd)
ROOT=$(dirname "$FORMAL_DIR")
WORK=${FORMAL_WORK:-$ROOT/build/formal}
JOBS=${FORMAL_JOBS:-4}
if [ "$JOBS" -gt 4 ]; then
  JOBS=4
fi

PROOFS=(transfer_ready builder_ready start_idle row_admitted)

# BROKEN VARIANTS
# Each takes away the reason for its property in a copy of one RTL file.
declare -A BAD_FILE BAD_EDIT
BAD_FILE[transfer_ready]=ffe_l12_control.sv
BAD_EDIT[transfer_ready]="/assign v_ok = /s/= .*;/= 1'b1;/"
BAD_FILE[builder_ready]=ffe_l12_expand.sv
BAD_EDIT[builder_ready]="/assign fetch = /s/;\$/ \&\& !issue;/"
BAD_FILE[start_idle]=ffe_sequencer.sv
BAD_EDIT[start_idle]="/assign l12_ready = /s/ && !l12_working && !l12_busy\$//"
BAD_FILE[row_admitted]=ffe_input.sv
BAD_EDIT[row_admitted]="/assign next_row_ok = /s/ < / <= /"

case "${1:-}" in
  "") mode=proof ;;
  bad) mode=bad ;;
  *) echo "usage: $0 [bad]" >&2; exit 2 ;;
esac

for tool in sby yosys yosys-abc yosys-smtbmc z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# ONE PROOF
# Writes "<verdict> <seconds>" to the result file. A proof passes only when the log shows induction
# or PDR closing it, and fails only on a counterexample. Anything else is undecided.
run_one() {
  local name=$1
  local run_dir=$WORK/$name
  local source_dir=$FORMAL_DIR
  local verdict=UNDECIDED

  if [ "$mode" = bad ]; then
    run_dir=$WORK/${name}_bad
    source_dir=$run_dir/stage/formal
    rm -rf "$run_dir"
    mkdir -p "$run_dir/stage/rtl" "$source_dir"
    cp "$ROOT"/rtl/*.sv "$run_dir/stage/rtl/"
    cp "$FORMAL_DIR"/*.sv "$FORMAL_DIR/$name.sby" "$source_dir/"
    sed -i "${BAD_EDIT[$name]}" "$run_dir/stage/rtl/${BAD_FILE[$name]}"
    if cmp -s "$ROOT/rtl/${BAD_FILE[$name]}" "$run_dir/stage/rtl/${BAD_FILE[$name]}"; then
      echo "formal: the edit for $name changed nothing in ${BAD_FILE[$name]}" >&2
      echo "UNDECIDED 0" > "$run_dir.result"
      return
    fi
  fi

  # Each .sby file ends its proof at 900 s. The guard ends a run that hangs past that.
  local start=$SECONDS
  mkdir -p "$run_dir"
  (cd "$source_dir" && timeout -k 30 1200 sby -f -j 1 -d "$run_dir/sby" "$name.sby") > "$run_dir.log" 2>&1
  local seconds=$((SECONDS - start))

  local log=$run_dir/sby/logfile.txt
  if grep -q 'DONE (PASS, rc=0)' "$log" 2>/dev/null \
     && grep -qE 'summary: (successful proof by k-induction|engine_0 \(abc pdr\) returned PASS)' "$log"; then
    verdict=PASS
  elif grep -q 'DONE (FAIL, rc=2)' "$log" 2>/dev/null && grep -q 'summary: *failed assertion' "$log"; then
    verdict=FAIL
  fi
  echo "$verdict $seconds" > "$run_dir.result"
}

# RUN
# At most JOBS proofs at once, each on one solver process.
export OMP_NUM_THREADS=1
for name in "${PROOFS[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  if [ "$mode" = bad ]; then
    rm -f "$WORK/${name}_bad.result"
  else
    rm -f "$WORK/$name.result"
  fi
  run_one "$name" &
done
wait

# VERDICTS
status=0
for name in "${PROOFS[@]}"; do
  label=$name
  [ "$mode" = bad ] && label=${name}_bad
  result=$(cat "$WORK/$label.result" 2>/dev/null || echo "UNDECIDED 0")
  echo "PROOF $label $result"
  verdict=${result%% *}
  if [ "$mode" = proof ] && [ "$verdict" != PASS ]; then
    status=1
  fi
  if [ "$mode" = bad ] && [ "$verdict" != FAIL ]; then
    status=1
  fi
  if [ "$verdict" != PASS ] && [ "$verdict" != FAIL ] && [ -f "$WORK/$label.log" ]; then
    echo "  log: $WORK/$label.log" >&2
  fi
done
exit $status
