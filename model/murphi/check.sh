#!/bin/sh
# ============================================================================
# check.sh : generate, compile and run one Murphi check
# ============================================================================
# usage: check.sh MODEL RUN EXPECT [CONSTANT=VALUE ...]

set -u

model=$1
run=$2
expect=$3
shift 3

source_dir=${MODEL_DIR:-model/murphi}
build_dir=${MODEL_BUILD:-build/murphi}
threads=${MODEL_THREADS:-4}
limit=300

fail() {
  printf '%-34s FAIL     %s\n' "$run" "$1"
  exit 1
}

# tools
command -v rumur >/dev/null 2>&1 || fail "rumur not found (Debian package rumur)"
command -v cc    >/dev/null 2>&1 || fail "cc not found"
mkdir -p "$build_dir" || fail "cannot create $build_dir"

# run configuration
cp "$source_dir/$model.m" "$build_dir/$run.m" || fail "no model $model.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $name  *:\) [^;]*;/\1 $value;/" "$build_dir/$run.m"
  grep -q "^  $name  *: $value;" "$build_dir/$run.m" \
    || fail "constant $name not found in $model.m"
done

# generate and compile
rumur --threads "$threads" --deadlock-detection off \
  --output "$build_dir/$run.c" "$build_dir/$run.m" \
  > "$build_dir/$run.rumur.log" 2>&1 \
  || fail "rumur rejected the model, see $build_dir/$run.rumur.log"
cc -std=c11 -O2 -mcx16 -o "$build_dir/$run" "$build_dir/$run.c" -lpthread \
  > "$build_dir/$run.cc.log" 2>&1 \
  || fail "compile failed, see $build_dir/$run.cc.log"

# check
timeout "$limit" "$build_dir/$run" > "$build_dir/$run.log" 2>&1
status=$?
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' \
            "$build_dir/$run.log" | tail -n 1)
states=$(echo "$summary" | awk '{ print $1 }')
seconds=$(echo "$summary" | sed -n 's/.* in \([0-9]*\)s\..*/\1/p')

# A time-out, a crash or a missing summary is never a pass
[ "$status" -eq 124 ] && fail "no verdict within $limit s"
[ -n "$summary" ] || fail "no state count in $build_dir/$run.log (exit $status)"

# EXPECT is pass, or the text of the error that the checker must report
if [ "$expect" = pass ]; then
  [ "$status" -eq 0 ] || fail "checker reported an error, see $build_dir/$run.log"
  grep -q 'No error found' "$build_dir/$run.log" \
    || fail "no verdict in $build_dir/$run.log"
  printf '%-34s PASS     %10s states %5s s\n' "$run" "$states" "$seconds"
else
  [ "$status" -eq 1 ] || fail "checker exit $status, see $build_dir/$run.log"
  grep -qF "$expect" "$build_dir/$run.log" \
    || fail "counterexample missing or of another kind, see $build_dir/$run.log"
  printf '%-34s FOUND    %10s states %5s s  %s\n' "$run" "$states" "$seconds" \
    "$expect"
fi
