#!/usr/bin/env bash
# =============================================================================
# run_models.sh : check the resize and map-switch Murphi models
# =============================================================================

set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

if ! command -v rumur > /dev/null; then
  echo "FAIL: rumur is not installed (apt package rumur)"
  exit 1
fi
mkdir -p "$build_dir"

# -----------------------------------------------------------------------------
# Build and run one model
# -----------------------------------------------------------------------------
# check NAME FILE DEADLOCK EXPECT, where EXPECT is pass or fail
check() {
  local name=$1 file=$2 deadlock=$3 expect=$4
  local log=$build_dir/$name.log
  local status=0

  rumur --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$build_dir/$name.c" "$file" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$log" 2>&1 || status=$?
  fi
  if [ $status -ne 0 ]; then
    echo "FAIL: $name did not build, see $log"
    return 1
  fi

  local start=$SECONDS
  timeout "$time_limit" "$build_dir/$name" >> "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)

  if [ $status -eq 124 ]; then
    echo "FAIL: $name ran past $time_limit s"
    return 1
  fi
  if [ -z "$states" ]; then
    echo "FAIL: $name gave no state count, see $log"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS: $name, $states, ${seconds} s"
      return 0
    fi
    echo "FAIL: $name, $(grep -m 1 -E 'failed|violated|deadlock|Assertion' "$log" || echo 'no verdict'), see $log"
    return 1
  fi

  if [ $status -ne 0 ] && grep -q 'error(s) found' "$log"; then
    echo "PASS: $name is caught: $(grep -m 1 -E 'failed|violated|deadlock|Assertion' "$log" | sed 's/^[[:space:]]*//')"
    return 0
  fi
  echo "FAIL: $name was not caught, see $log"
  return 1
}

# Copy of a model with one line replaced, which must match exactly once.
mutate() {
  local source=$1 target=$2 old=$3 new=$4
  local count
  count=$(grep -cF -- "$old" "$source" || true)
  if [ "$count" -ne 1 ]; then
    echo "FAIL: mutation of $(basename "$source") matches $count lines: $old"
    return 1
  fi
  OLD=$old NEW=$new perl -pe 's/\Q$ENV{OLD}\E/$ENV{NEW}/' "$source" > "$target"
}

failures=0

# -----------------------------------------------------------------------------
# The two models
# -----------------------------------------------------------------------------
check resize_exchange "$model_dir/resize_exchange.m" stuck pass || failures=$((failures + 1))
check map_switch "$model_dir/map_switch.m" stuttering pass || failures=$((failures + 1))
check channel_switch "$model_dir/channel_switch.m" stuttering pass || failures=$((failures + 1))

# -----------------------------------------------------------------------------
# Faulty copies that the properties must catch
# -----------------------------------------------------------------------------
exchange=$model_dir/resize_exchange.m
pipeline=$model_dir/map_switch.m

mutate "$exchange" "$build_dir/exchange_any_armed.m" \
  "    if all_armed then" "    if true then" &&
  check exchange_any_armed "$build_dir/exchange_any_armed.m" stuck fail || failures=$((failures + 1))

mutate "$exchange" "$build_dir/exchange_add_anywhere.m" \
  "    if !added(c, s) then" "    if false then" &&
  check exchange_add_anywhere "$build_dir/exchange_add_anywhere.m" stuck fail || failures=$((failures + 1))

mutate "$pipeline" "$build_dir/switch_no_old_map.m" \
  "    if r < switch_round then" "    if false then" &&
  check switch_no_old_map "$build_dir/switch_no_old_map.m" stuttering fail || failures=$((failures + 1))

mutate "$pipeline" "$build_dir/switch_early_pmap.m" \
  "    (commit = MAPS | (!outstanding & !pending_ready & !strobe))" \
  "    (commit = MAPS | (!pending_ready & !strobe))" &&
  check switch_early_pmap "$build_dir/switch_early_pmap.m" stuttering fail || failures=$((failures + 1))

channel=$model_dir/channel_switch.m

mutate "$channel" "$build_dir/channel_pending_owner.m" \
  "  if old_in & new_in then" "  if old_in & pending.valid then" &&
  check channel_pending_owner "$build_dir/channel_pending_owner.m" stuttering fail || failures=$((failures + 1))

mutate "$channel" "$build_dir/channel_join_taken.m" \
  "  elsif new_in & !old.valid then" "  elsif new_in then" &&
  check channel_join_taken "$build_dir/channel_join_taken.m" stuttering fail || failures=$((failures + 1))

mutate "$channel" "$build_dir/channel_passed_early.m" \
  "        if lane[l].round >= switch_round then passed[l] := true; endif;" \
  "        if lane[l].round + 1 >= switch_round then passed[l] := true; endif;" &&
  check channel_passed_early "$build_dir/channel_passed_early.m" stuttering fail || failures=$((failures + 1))

mutate "$channel" "$build_dir/channel_rewrite_outstanding.m" \
  "    !(pending_map[s][i].valid & outstanding[pending_map[s][i].chan]) &" "    true &" &&
  check channel_rewrite_outstanding "$build_dir/channel_rewrite_outstanding.m" stuttering fail || failures=$((failures + 1))

mutate "$channel" "$build_dir/channel_bank_reused.m" \
  "  if !at_boundary() | held then return false; endif;" "  if !at_boundary() then return false; endif;" &&
  check channel_bank_reused "$build_dir/channel_bank_reused.m" stuttering fail || failures=$((failures + 1))

mutate "$channel" "$build_dir/channel_idle_lane.m" \
  "        if lane[l].round >= switch_round then passed[l] := true; endif;" \
  "        if lane[l].round >= switch_round & list_length(active_map, l) > 0 then passed[l] := true; endif;" &&
  check channel_idle_lane "$build_dir/channel_idle_lane.m" stuttering fail || failures=$((failures + 1))

mutate "$channel" "$build_dir/channel_outstanding_kept.m" \
  "      if !held & !due[c] then outstanding[c] := false; endif;" "      if false then outstanding[c] := false; endif;" &&
  check channel_outstanding_kept "$build_dir/channel_outstanding_kept.m" stuttering fail || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures model checks failed"
  exit 1
fi
echo "PASS: all model checks"
