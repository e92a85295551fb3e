#!/usr/bin/env bash
set -euo pipefail

MODEL_DIR=$(cd "$(dirname "$0")" && pwd)
REPO=$(cd "$MODEL_DIR/../.." && pwd)
BUILD=${MURPHI_BUILD:-$REPO/build/murphi}
THREADS=4
LIMIT=${MURPHI_LIMIT:-300}

# CONFIGURATIONS
# name | model | constant overrides | liveness kept
# The liveness pass at three keys runs past the time limit, so that size is
# checked for safety only.
CONFIGS=(
  "messages|ptw_messages.m||yes"
  "pipeline_3walks_2keys|ptw_pipeline.m||yes"
  "pipeline_3walks_3keys|ptw_pipeline.m|KEYS=3|no"
)

# VARIANTS
# name | configuration | constant overrides
VARIANTS=(
  "ready_before_load|messages|VARIANT=V_READY_BEFORE_LOAD"
  "hold_walk|messages|VARIANT=V_HOLD_WALK TAGS=4"
  "weak_quiesce|messages|VARIANT=V_WEAK_QUIESCE"
  "in_order|messages|VARIANT=V_IN_ORDER"
  "idle_without_fills|messages|VARIANT=V_IDLE_WITHOUT_FILLS"
  "old_handshake|messages|VARIANT=V_OLD_HANDSHAKE"
  "no_head_forward|pipeline_3walks_2keys|VARIANT=V_NO_HEAD_FORWARD"
  "no_bypass|pipeline_3walks_2keys|VARIANT=V_NO_BYPASS"
  "fill_ignores_key|pipeline_3walks_2keys|VARIANT=V_FILL_IGNORES_KEY"
  "release_same_edge|pipeline_3walks_2keys|RELEASE_DELAY=0"
)

fail() {
  echo "run.sh: $*" >&2
  exit 1
}

variant=""
only=""
extra=""
while [ $# -gt 0 ]; do
  case "$1" in
    --variant) [ $# -ge 2 ] || fail "--variant needs a name"; variant=$2; shift 2 ;;
    --set) [ $# -ge 2 ] || fail "--set needs NAME=VALUE"; extra="$extra $2"; shift 2 ;;
    --only) [ $# -ge 2 ] || fail "--only needs a configuration"; only=$2; shift 2 ;;
    --list)
      printf '%s\n' "${CONFIGS[@]}" "${VARIANTS[@]}" | cut -d'|' -f1
      exit 0 ;;
    *) fail "unknown argument $1 (use --variant NAME, --only CONFIGURATION, --set NAME=VALUE or --list)" ;;
  esac
done

command -v rumur >/dev/null || fail "rumur not found (apt package rumur)"
command -v cc >/dev/null || fail "C compiler cc not found"
command -v timeout >/dev/null || fail "timeout not found"
mkdir -p "$BUILD"

# Write the model with its constants replaced. A constant that is not found
# is an error, so a renamed constant cannot be skipped silently.
prepare() {
  local source=$1 target=$2 overrides=$3 liveness=$4
  cp "$MODEL_DIR/$source" "$target"
  for pair in $overrides; do
    local name=${pair%%=*} value=${pair#*=}
    grep -q "^  $name: " "$target" || fail "constant $name not in $source"
    sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$target"
  done
  if [ "$liveness" = no ]; then
    sed -i '/^liveness /,/;$/d' "$target"
    ! grep -q "^liveness" "$target" || fail "liveness left in $target"
  fi
}

# Pass only on exit status 0 with the verifier's own completion lines. The
# verifier exits 0 after a liveness violation, so the log is read as well.
verdict() {
  local log=$1 status=$2
  [ "$status" -eq 0 ] || return 1
  grep -q "No error found" "$log" || return 1
  grep -q "^State Space Explored:" "$log" || return 1
  ! grep -Eq "violated|error trace|failed|not hit" "$log"
}

check() {
  local name=$1 source=$2 overrides=$3 liveness=$4 threads=$5
  local base=$BUILD/$name
  prepare "$source" "$base.m" "$overrides" "$liveness"

  rumur --threads "$threads" --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1 \
    || { cat "$base.rumur.log" >&2; fail "$name: rumur failed"; }
  cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1 \
    || { cat "$base.cc.log" >&2; fail "$name: compile failed"; }

  local start end status=0
  start=$(date +%s)
  timeout "$LIMIT" "$base" > "$base.log" 2>&1 || status=$?
  end=$(date +%s)

  local states
  states=$(grep -A2 "^State Space Explored:" "$base.log" | grep -o "[0-9]* states" || true)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within ${LIMIT} s" >&2
    return 1
  fi
  if verdict "$base.log" "$status"; then
    printf 'PASS %-24s %-40s %s in %d s\n' "$name" "$overrides" "$states" "$((end - start))"
    return 0
  fi
  printf 'FAIL %-24s %-40s %s in %d s, log %s\n' "$name" "$overrides" "$states" "$((end - start))" "$base.log" >&2
  grep -E "failed|violated|not hit|deadlock|read of undefined" "$base.log" | grep -v "states explored" | head -5 >&2 || true
  sed -n '/error trace/,/End of the error trace/p' "$base.log" | grep "fired" >&2 || true
  return 1
}

config_of() {
  local wanted=$1
  for entry in "${CONFIGS[@]}"; do
    [ "${entry%%|*}" = "$wanted" ] && { echo "$entry"; return 0; }
  done
  fail "no configuration $wanted"
}

if [ -n "$variant" ]; then
  for entry in "${VARIANTS[@]}"; do
    IFS='|' read -r name config overrides <<< "$entry"
    [ "$name" = "$variant" ] || continue
    IFS='|' read -r _ source sizes liveness <<< "$(config_of "$config")"
    # one thread gives the shortest counterexample, except where the hang
    # needs the larger state space
    threads=1
    [ "$name" = hold_walk ] && threads=$THREADS
    if check "variant_$name" "$source" "$sizes $overrides $extra" "$liveness" "$threads"; then
      fail "variant $name passed but is expected to fail"
    fi
    exit 1
  done
  fail "no variant $variant"
fi

[ -z "$only" ] || config_of "$only" > /dev/null

failures=0
for entry in "${CONFIGS[@]}"; do
  IFS='|' read -r name source sizes liveness <<< "$entry"
  [ -z "$only" ] || [ "$name" = "$only" ] || continue
  check "$name" "$source" "$sizes $extra" "$liveness" "$THREADS" || failures=$((failures + 1))
done
[ "$failures" -eq 0 ] || fail "$failures configuration(s) failed"
echo "all model checks completed"
