#!/bin/bash
# The project's netlist and document checks on hand-written cases: each must
# fail on its bad case and pass on its good one
set -u

passed=0
failed=0

# expect one exit status from one check on one case
expect() {
    local want=$1 case=$2
    shift 2
    "$@" > /dev/null 2>&1
    local status=$?
    if { [ "$want" = fail ] && [ "$status" -ne 0 ]; } || { [ "$want" = pass ] && [ "$status" -eq 0 ]; }; then
        echo "check-selftest: $case: $want as expected"
        passed=$((passed + 1))
    else
        echo "check-selftest: $case: expected $want, exit status $status"
        failed=$((failed + 1))
    fi
}

# expect exit status 1 and exactly the listed differences
expect_differences() {
    local case=$1 expected=$2
    shift 2
    local report status
    report=$("$@" 2>&1)
    status=$?
    if [ "$status" -eq 1 ] && diff <(grep '^    ' <<< "$report") "$expected" > /dev/null; then
        echo "check-selftest: $case: fails with the listed differences"
        passed=$((passed + 1))
    else
        echo "check-selftest: $case: exit status $status, differences not as listed in $expected"
        diff <(grep '^    ' <<< "$report") "$expected" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# expect exit status 2 with the given reason
expect_error() {
    local case=$1 reason=$2
    shift 2
    local report status
    report=$("$@" 2>&1)
    status=$?
    if [ "$status" -eq 2 ] && grep -q "cannot check: $reason" <<< "$report"; then
        echo "check-selftest: $case: cannot check, as expected"
        passed=$((passed + 1))
    else
        echo "check-selftest: $case: expected 'cannot check: $reason', exit status $status"
        tail -n 3 <<< "$report" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

cases=tests/cases/constant_flops
expect fail "constant flag in a feed port" python3 scripts/check_constant_flops.py $cases/bad.json
expect pass "flag with its set term as data" python3 scripts/check_constant_flops.py $cases/good.json
expect fail "register bit held at zero" python3 scripts/check_constant_flops.py $cases/const_register.json
expect fail "unlisted constant flag outside the ports" python3 scripts/check_constant_flops.py $cases/unlisted.json
expect fail "reset synchronizer stage beyond the first" python3 scripts/check_constant_flops.py $cases/wrong_stage.json
expect fail "missing netlist" python3 scripts/check_constant_flops.py $cases/missing.json

cases=tests/cases/interface_ports
design=build/interface/hier.json
ports="python3 scripts/check_interface_ports.py --units output_port"
expect pass "output port table as documented" $ports $design --document $cases/output_port.rst
expect_differences "output port table with three faults" $cases/wrong_ports.expected \
    $ports $design --document $cases/wrong_ports.rst
expect_error "name across a column margin" "$cases/broken_table.rst does not parse" \
    $ports $design --document $cases/broken_table.rst
expect_error "unknown width" "unknown width expression '4W'" \
    $ports $design --document $cases/unknown_width.rst
expect_error "port table of no known unit" "port table under .* belongs to no unit" \
    $ports $design --document $cases/unknown_section.rst
expect_error "missing document" "no document" $ports $design --document $cases/missing.rst
expect_error "design without the output port" "no module output_port" \
    $ports $cases/no_output_port.json --document $cases/output_port.rst
expect_error "missing design" "no elaborated design" \
    $ports build/interface/missing.json --document $cases/output_port.rst

cases=tests/cases/interface_registers
registers="python3 scripts/check_interface_registers.py --units output"
expect pass "output port registers as documented" $registers $cases/sweep.txt --document $cases/output_port.rst
expect_differences "wrong reset value" $cases/wrong_reset.expected \
    $registers $cases/sweep.txt --document $cases/wrong_reset.rst
expect_differences "wrong access" $cases/wrong_access.expected \
    $registers $cases/sweep.txt --document $cases/wrong_access.rst
expect_differences "register missing from the table" $cases/missing_register.expected \
    $registers $cases/sweep.txt --document $cases/missing_register.rst
expect_differences "live status fields in each other's bits" $cases/swapped_status.expected \
    python3 scripts/check_interface_registers.py --units global $cases/sweep_global.txt \
    --document $cases/swapped_status.rst
expect_error "sweep without an address" "the sweep has no read of 1 documented address: 0x7445 DEST_IP" \
    $registers $cases/sweep_missing.txt --document $cases/output_port.rst
expect_error "sweep line without its data" "$cases/sweep_malformed.txt line 18 is not" \
    $registers $cases/sweep_malformed.txt --document $cases/output_port.rst
expect_error "missing sweep" "no sweep file" $registers $cases/missing.txt --document $cases/output_port.rst
expect_error "register name across a column margin" "$cases/broken_table.rst does not parse" \
    $registers $cases/sweep.txt --document $cases/broken_table.rst
expect_error "unreadable reset value" "cannot read reset value of TTL 'sixty-four'" \
    $registers $cases/sweep.txt --document $cases/bad_reset.rst
expect_error "unknown index in the address map" "cannot read address expression '0x7400 + 0x40 p'" \
    $registers $cases/sweep.txt --document $cases/bad_expression.rst
expect_error "register table of no known unit" "register table under Spare port / Registers" \
    $registers $cases/sweep.txt --document $cases/unknown_table.rst

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
