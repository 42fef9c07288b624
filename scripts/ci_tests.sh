#!/bin/bash
# Continuous-integration test sequence
set -u

logs=build/ci
mkdir -p "$logs"
total_passed=0
total_failed=0

# run one step and add its counts
step() {
    local name=$1
    shift
    local log="$logs/$name.log"
    local started=$SECONDS
    echo "== $name: $*"
    "$@" > "$log" 2>&1
    local status=$?
    local counts
    counts=$(grep -E '^([A-Za-z]+: )?[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1 | sed -E 's/^[A-Za-z]+: //')
    local passed=0 failed=0
    if [ -n "$counts" ]; then
        passed=$(echo "$counts" | sed -E 's/^([0-9]+) passed.*/\1/')
        failed=$(echo "$counts" | sed -E 's/.* ([0-9]+) failed.*/\1/')
        if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
            failed=1
        fi
    elif [ "$status" -eq 0 ]; then
        passed=1
    else
        failed=1
    fi
    tail -n 15 "$log" | sed 's/^/   /'
    echo "== $name: $passed passed, $failed failed, exit $status, $((SECONDS - started)) s"
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
}

# start synthesis and packing beside the tests, since they take longest
echo "== synth and pack: started in the background"
(
    echo 1 > "$logs/synth.status"
    echo 1 > "$logs/pack.status"
    make -s synth > "$logs/synth.out" 2>&1
    echo $? > "$logs/synth.status"
    make -s pack > "$logs/pack.out" 2>&1
    echo $? > "$logs/pack.status"
) &
implementation=$!

step lint          make -s lint
step docs          make -s docs
step interface-ports make -s interface-ports
step pins          make -s pins
step check-selftest make -s check-selftest
step model-test    make -s model-test
step engine-short  make -s engine-short
step engine-successor make -s engine-successor
step arbiter       make -s arbiter
step arbiter-cycles make -s arbiter-cycles
step top-short     make -s top-short
step top-tick      make -s top-tick
step builder-latency make -s builder-latency
step interface-registers make -s interface-registers
step xcheck        make -s xcheck
step bridge        make -s bridge
step gray-proof    make -s gray-proof
step fifo          make -s fifo
step faults        make -s faults

# collect synthesis and packing
wait "$implementation"
step synth         bash -c "cat '$logs/synth.out'; exit \$(cat '$logs/synth.status')"
step pack          bash -c "cat '$logs/pack.out'; exit \$(cat '$logs/pack.status')"

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
