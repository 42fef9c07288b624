#!/bin/bash
# Verilator lint of every unit and of the card
set -u

passed=0
failed=0
common="rtl/common/*.v"

# lint one top module over a set of files
lint() {
    local top=$1
    shift
    echo "lint: $top"
    if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Irtl/engine \
           --top-module "$top" $common "$@" > "build/lint_$top.log" 2>&1; then
        passed=$((passed + 1))
    else
        head -n 30 "build/lint_$top.log"
        echo "lint: $top FAILED"
        failed=$((failed + 1))
    fi
}

mkdir -p build
lint book_engine      rtl/engine/*.v
lint feed_port        rtl/feed/*.v
lint output_port      rtl/output/*.v
lint line_arbiter     rtl/arbiter/*.v
lint snapshot_builder rtl/builder/*.v
lint host_bridge      rtl/bridge/*.v
lint card             rtl/engine/*.v rtl/feed/*.v rtl/output/*.v rtl/arbiter/*.v \
                      rtl/builder/*.v rtl/bridge/*.v rtl/top/card.v $(ls rtl/top/*.v | grep -v -e top.v -e card.v)

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
