#!/bin/bash
# Runs make targets and counts them. The arguments after the log folder are
# steps; '//' starts another lane, which runs beside the others, and '::'
# waits for every lane before the next phase. A lane stops at its first
# failing step, unless that step stands as a row of its own name in
# signoff/pending (a listed miss). Any other failure fails the run, and so
# does a step that was never reached.
log_dir=$1
shift
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

run_lane() {
  local lane=$1
  shift
  local step start result
  for step in "$@"; do
    start=$(date +%s)
    if ${MAKE:-make} --no-print-directory "$step" THREADS="${THREADS:-4}" > "$log_dir/$step.log" 2>&1; then
      result=PASS
    elif [ -f signoff/pending ] && grep -q "^$step[[:space:]]" signoff/pending; then
      result=LISTED
    else
      result=FAIL
    fi
    echo "$step $result $(( $(date +%s) - start ))" >> "$log_dir/lane_$lane.result"
    [ "$result" = FAIL ] && return 1
  done
  return 0
}

# PHASES AND LANES
steps_all=()
phase=()
lane_count=0
run_phase() {
  local lanes=() current=() pids=() index=0 item
  for item in "${phase[@]}" //; do
    if [ "$item" = // ]; then
      [ ${#current[@]} -gt 0 ] && lanes+=("${current[*]}")
      current=()
    else
      current+=("$item")
    fi
  done
  for item in "${lanes[@]}"; do
    lane_count=$((lane_count + 1))
    # shellcheck disable=SC2086
    run_lane $lane_count $item &
    pids+=($!)
  done
  for item in "${pids[@]}"; do
    wait "$item"
  done
}
for item in "$@" ::; do
  if [ "$item" = :: ]; then
    run_phase
    phase=()
  else
    phase+=("$item")
    [ "$item" != // ] && steps_all+=("$item")
  fi
done

# REPORT in the order given
passed=0
failed=0
listed=""
for step in "${steps_all[@]}"; do
  line=$(cat "$log_dir"/lane_*.result 2>/dev/null | grep "^$step " | tail -1)
  if [ -z "$line" ]; then
    echo "== $step: FAIL, not reached"
    failed=$((failed + 1))
    continue
  fi
  read -r _ result seconds <<< "$line"
  case $result in
    PASS) passed=$((passed + 1)); text=PASS ;;
    LISTED) listed="$listed $step"; text="FAIL, listed in signoff/pending" ;;
    *) failed=$((failed + 1)); text=FAIL ;;
  esac
  echo "== $step: $text ($seconds s)"
  tail -25 "$log_dir/$step.log"
done
if [ -n "$listed" ]; then
  echo "listed misses:$listed"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0
