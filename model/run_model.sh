#!/bin/sh
# =============================================================================
# run_model.sh : generate, compile and run one Murphi model
# =============================================================================
# usage: run_model.sh MODEL.m BUILD_DIR [EXPECTED_ERROR]
# With EXPECTED_ERROR the run passes only if the checker stops on an error
# whose text contains it.

set -u

model=$1
build_dir=$2
expected=${3:-}
threads=${THREADS:-2}
rumur=${RUMUR:-rumur}
time_limit=${TIME_LIMIT:-300}
name=$(basename "$model" .m)

report() {
    printf '%-28s %12s states %8s s   %s\n' "$name" "$1" "$2" "$3"
}

# tools
for tool in "$rumur" cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        report - - "FAIL: $tool not found"
        exit 1
    fi
done
if [ ! -f "$model" ]; then
    report - - "FAIL: $model not found"
    exit 1
fi

mkdir -p "$build_dir" || exit 1
source_c=$build_dir/$name.c
checker=$build_dir/$name
log=$build_dir/$name.log

# generate and compile
# Extra rumur options may be given on a line of the model that starts
# with "-- rumur-options:".
options=$(sed -n 's/^-- rumur-options://p' "$model" | tr '\n' ' ')
# shellcheck disable=SC2086
if ! "$rumur" --threads "$threads" --deadlock-detection stuck $options \
        --output "$source_c" "$model" >"$build_dir/$name.rumur.log" 2>&1; then
    report - - "FAIL: rumur rejected the model (see $build_dir/$name.rumur.log)"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$checker" "$source_c" -lpthread >"$build_dir/$name.cc.log" 2>&1; then
    report - - "FAIL: compile error (see $build_dir/$name.cc.log)"
    exit 1
fi

# run
timeout "$time_limit" "$checker" >"$log" 2>&1
status=$?

explored=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired in \([0-9.]*\)s\.$/\1 \2 \3/p' "$log" | tail -n 1)
states=$(echo "$explored" | cut -d' ' -f1)
seconds=$(echo "$explored" | cut -d' ' -f3)
reason=$(awk '/error trace for the error:/ { getline; while ($0 ~ /^[[:space:]]*$/) getline; sub(/^[[:space:]]+/, ""); print; exit }
              /liveness property .* violated/ { sub(/^[[:space:]]+/, ""); print; exit }
              /cover ".*" not hit/ { sub(/^[[:space:]]+/, ""); print; exit }' "$log")

if [ "$status" -eq 124 ]; then
    progress=$(sed -n 's/.*[^0-9]\([0-9][0-9]*\) states explored.*/\1/p' "$log" | sort -n | tail -n 1)
    report ">${progress:-0}" "$time_limit" "FAIL: time-out after $time_limit s"
    exit 1
fi
if [ -z "$explored" ]; then
    report - - "FAIL: no result in $log (exit $status)"
    exit 1
fi

if grep -q '^[[:space:]]*No error found\.' "$log" && [ "$status" -eq 0 ]; then
    if [ -n "$expected" ]; then
        report "$states" "$seconds" "FAIL: expected \"$expected\", no error found"
        exit 1
    fi
    report "$states" "$seconds" "pass"
    exit 0
fi

# An unreached cover property counts as an error but leaves the exit status 0.
if grep -q '^[[:space:]]*[0-9][0-9]* error(s) found\.' "$log"; then
    if [ -n "$expected" ]; then
        case "$reason" in
        *"$expected"*)
            report "$states" "$seconds" "counterexample as expected: $reason"
            exit 0 ;;
        esac
        report "$states" "$seconds" "FAIL: expected \"$expected\", got: $reason"
        exit 1
    fi
    report "$states" "$seconds" "FAIL: $reason"
    exit 1
fi

report "${states:--}" "${seconds:--}" "FAIL: unrecognised result in $log (exit $status)"
exit 1
