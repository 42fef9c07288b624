#!/bin/bash
# Zero wait proof
set -u

out=${OUT:-build/zero_wait_proof}
rtl=${RTL_DIR:-rtl}
jobs=${JOBS:-3}
address_bits=${ADDR_BITS:-2}
limit=${TIMEOUT:-2400}
tasks=${TASKS:-feed_writer feed_reader output_writer output_reader feed_cover output_cover}
rm -rf "$out"
mkdir -p "$out/broken/rtl" "$out/handshake_only/rtl"
passed=0
failed=0

# take the FIFO from RTL_DIR and the synchronizer from this checkout
job() {
    sed -e "s#^rtl/common/frame_fifo.v\$#$2#" -e "s/-set ADDR_BITS [0-9]*/-set ADDR_BITS $address_bits/" \
        -e "s/^timeout [0-9]*\$/timeout $limit/" formal/zero_wait/zero_wait.sby > "$out/$1.sby"
}

job zero_wait "$rtl/common/frame_fifo.v"

# Remove the zero wait from the handshake and the hold for the self-test,
# and in a second copy the hold on the registered copy alone.
fifo="$rtl/common/frame_fifo.v"
sed -e 's/ && read_gray_at_wr == 0 && / \&\& /' -e 's/ && publish_gray_at_rd == 0 && / \&\& /' \
    -e "s/(wr_hold_last & wr_copy_left)/1'b0/" -e "s/(rd_held & rd_copy_left)/1'b0/" \
    "$fifo" > "$out/broken/rtl/frame_fifo.v"
sed -e "s/(wr_hold_last & wr_copy_left)/1'b0/" -e "s/(rd_held & rd_copy_left)/1'b0/" \
    "$fifo" > "$out/handshake_only/rtl/frame_fifo.v"
for copy in broken:4 handshake_only:2; do
    lines=$(diff "$fifo" "$out/${copy%:*}/rtl/frame_fifo.v" | grep -c '^>')
    if [ "$lines" -ne "${copy#*:}" ]; then
        echo "zero-wait-proof: ${copy%:*} changes $lines lines of $fifo, expected ${copy#*:}"
        failed=$((failed + 1))
    fi
done
job broken "$out/broken/rtl/frame_fifo.v"
job handshake_only "$out/handshake_only/rtl/frame_fifo.v"

# run every job side by side, at most JOBS at once
runs="$(for task in $tasks; do echo "zero_wait $task PASS"; done)
broken feed_writer_bmc FAIL writer_copy_current
broken feed_reader_bmc FAIL reader_copy_current
broken output_writer_bmc FAIL writer_copy_current
broken output_reader_bmc FAIL reader_copy_current
handshake_only feed_writer_bmc FAIL writer_copy_current
handshake_only feed_reader_bmc FAIL reader_copy_current"

echo "zero-wait-proof: ADDR_BITS $address_bits, $jobs jobs at once, $limit s per task"
while read -r name task expect assertion; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    echo "zero-wait-proof: start $name $task"
    sby -f -d "$out/${name}_$task" "$out/$name.sby" "$task" > "$out/${name}_$task.log" 2>&1 &
done <<< "$runs"
wait

# A proof must pass, and the broken copies must fail on their own assertion
while read -r name task expect assertion; do
    log="$out/${name}_$task.log"
    grep -E 'summary: (Elapsed clock|.*failed assertion|.*unreached)|DONE' "$log" | sed 's/^SBY *[0-9:]* *//'
    status=$(cut -d' ' -f1 "$out/${name}_$task/status" 2>/dev/null)
    if [ "$status" = "$expect" ] && { [ -z "$assertion" ] || grep -q "failed assertion frame_fifo.$assertion " "$log"; }; then
        echo "zero-wait-proof: $name $task ${status:-no status}, as expected"
        passed=$((passed + 1))
    else
        echo "zero-wait-proof: $name $task ${status:-no status}, expected $expect ${assertion}"
        failed=$((failed + 1))
    fi
done <<< "$runs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
