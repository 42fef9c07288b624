#!/bin/bash
# Release run: every full-size result from committed files
set -u

logs=build/release
mkdir -p "$logs"
started=$SECONDS

# The Murphi models need Debian's rumur, which the other targets do not use:
# install it on a fresh machine, as .ci/run does for the tools of the test command.
if ! command -v rumur > /dev/null; then
    echo "release: installing rumur"
    export DEBIAN_FRONTEND=noninteractive
    { apt-get update -qq && apt-get install -y -qq rumur; } > "$logs/install.log" 2>&1 \
        || echo "release: rumur could not be installed (log $logs/install.log); the model target will fail"
fi

# run one make target into its own log
run() {
    local target=$1
    local begin=$SECONDS
    echo "release: $target started"
    make -s "$target" > "$logs/$target.log" 2>&1
    local status=$?
    echo "$status" > "$logs/$target.status"
    echo "release: $target ended with status $status after $((SECONDS - begin)) s"
}

# start synthesis and the four seeds first, since they take longest
rm -f "$logs"/*.status
run pnr &
run ooc &

# run the checks in three lanes beside them; coverage comes first in its lane,
# so that synthesis has ended before the netlist smoke test reads its netlist
(
    for target in lint docs pins model-test engine-full engine-successor arbiter arbiter-cycles top-full \
            top-tick builder-latency xcheck bridge gray-proof fifo; do
        run "$target"
    done
) &
(
    for target in coverage netlist-smoke; do
        run "$target"
    done
) &
(
    for target in faults-equiv faults model load-study; do
        run "$target"
    done
) &
wait

# collect every target's outcome
passed=0
failed=0
for target in lint docs pins model-test engine-full engine-successor arbiter arbiter-cycles top-full top-tick builder-latency \
        coverage xcheck netlist-smoke bridge gray-proof fifo faults faults-equiv model load-study ooc pnr; do
    status=$(cat "$logs/$target.status" 2>/dev/null || echo missing)
    if [ "$status" = "0" ]; then
        passed=$((passed + 1))
        echo "release: $target passed"
    else
        failed=$((failed + 1))
        echo "release: $target FAILED (status $status, log $logs/$target.log)"
    fi
done

scripts/release_summary.sh
echo "release: $((SECONDS - started)) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
