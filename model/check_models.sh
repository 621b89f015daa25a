#!/bin/bash
# Protocol model runs

set -u

mode=${1:?usage: check_models.sh runs|faults}
model_dir=${MODEL_DIR:-model}
build_dir=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}
rumur=${RUMUR:-rumur}
compiler=${MODEL_CC:-cc}

# Check the tools
if ! command -v "$rumur" >/dev/null 2>&1; then
    echo "model: rumur not found, install it with: apt-get install rumur" >&2
    exit 1
fi
if ! command -v "$compiler" >/dev/null 2>&1; then
    echo "model: C compiler '$compiler' not found" >&2
    exit 1
fi

mkdir -p "$build_dir"
passed=0
failed=0

# Name the model file of a run
source_of() {
    case $1 in
        join_*) echo flow_join.m ;;
        pipeline_*) echo update_pipeline.m ;;
        *) return 1 ;;
    esac
}

# Generate, compile and run one configuration, leaving the verifier's exit status in status
check() {
    local name=$1 source=$2 settings=$3 work=$4
    local base="$work/$name"
    status=99

    sed -f "$settings" "$source" > "$base.m" || return

    # Every setting must have hit its constant
    local expected
    while IFS= read -r expected; do
        if ! grep -qxF "$expected" "$base.m"; then
            echo "model: $name: setting '$expected' matched no constant"
            return
        fi
    done < <(sed -n 's|^s/\^\(.*\)/\(.*\)/$|\2|p' "$settings" | sed 's/\\//g')

    "$rumur" --quiet --colour off --threads "$threads" --value-type int32_t \
        --output "$base.c" "$base.m" || return
    "$compiler" -std=gnu11 -O2 -mcx16 -o "$base" "$base.c" -lpthread || return

    local start=$SECONDS
    timeout "$time_limit" "$base" > "$base.log" 2>&1
    status=$?
    elapsed=$((SECONDS - start))
    if [ "$status" -eq 124 ]; then
        echo "model: $name: no result within $time_limit s"
    fi
}

# Print the verifier's closing lines
summary() {
    grep -E 'states, .* rules fired' "$1" | tail -n 1 | sed 's/^[[:space:]]*//'
}

case $mode in
runs)
    for settings in "$model_dir"/runs/*.sed; do
        name=$(basename "$settings" .sed)
        source=$(source_of "$name") || { echo "model: $name: no model for this run"; failed=$((failed + 1)); continue; }
        echo "model: $name ($source) checking"
        elapsed=0
        check "$name" "$model_dir/$source" "$settings" "$build_dir"
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$build_dir/$name.log"; then
            echo "model: $name passed in $elapsed s: $(summary "$build_dir/$name.log")"
            passed=$((passed + 1))
        else
            echo "model: $name FAILED (status $status), see $build_dir/$name.log"
            grep -E 'Assertion failed|error:|deadlock' "$build_dir/$name.log" 2>/dev/null | head -n 3
            failed=$((failed + 1))
        fi
    done
    ;;

faults)
    for patch in "$model_dir"/faults/*.patch; do
        fault=$(basename "$patch" .patch)
        run=$(sed -n 's/^Run: //p' "$patch" | head -n 1)
        work="$build_dir/faults/$fault"

        # Take every counterexample that the fault can give; the threads decide which comes first
        expects=()
        while IFS= read -r line; do
            expects+=("$line")
        done < <(sed -n 's/^Expect: //p' "$patch")
        if [ ${#expects[@]} -eq 0 ]; then
            echo "model: fault $fault: no Expect line"
            failed=$((failed + 1))
            continue
        fi
        echo "model: fault $fault on $run, expecting '${expects[0]}'$(printf " or '%s'" "${expects[@]:1}" | sed "s/ or ''$//")"

        # Patch a copy, never the models themselves
        rm -rf "$work"
        mkdir -p "$work"
        cp -r "$model_dir" "$work/model"
        if ! patch -s -p1 -d "$work" < "$patch"; then
            echo "model: fault $fault: patch does not apply"
            failed=$((failed + 1))
            continue
        fi

        source=$(source_of "$run") || { echo "model: fault $fault: unknown run '$run'"; failed=$((failed + 1)); continue; }
        elapsed=0
        check "$run" "$work/model/$source" "$work/model/runs/$run.sed" "$work"
        caught=""
        for expect in "${expects[@]}"; do
            if grep -qF "$expect" "$work/$run.log" 2>/dev/null; then
                caught=$expect
                break
            fi
        done
        if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ -n "$caught" ]; then
            echo "model: fault $fault caught in $elapsed s by '$caught': $(summary "$work/$run.log")"
            passed=$((passed + 1))
        else
            echo "model: fault $fault MISSED (status $status), see $work/$run.log"
            failed=$((failed + 1))
        fi
    done
    ;;

*)
    echo "usage: check_models.sh runs|faults" >&2
    exit 2
    ;;
esac

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
