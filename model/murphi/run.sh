#!/bin/bash
# Builds and checks the Murphi models of the match and retire protocol and their
# covers, then checks that each broken variant is caught. Run from the repository root.
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_BUILD_DIR:-build/model}
threads=4
limit=300

if ! command -v rumur > /dev/null; then
    echo "FAIL rumur not found (apt-get install rumur)"
    exit 1
fi
mkdir -p "$work_dir" || exit 1
work_dir=$(cd "$work_dir" && pwd)

# BUILD AND RUN ONE MODEL
# check NAME FILE: writes NAME.log, returns the verifier's status
check() {
    local name=$1
    local model=$2
    rumur --deadlock-detection stuck --threads $threads --output "$work_dir/$name.c" "$model" \
        > "$work_dir/$name.rumur.log" 2>&1 || { echo "FAIL $name rumur"; return 2; }
    cc -std=gnu11 -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread \
        > "$work_dir/$name.cc.log" 2>&1 || { echo "FAIL $name cc"; return 2; }
    local start=$SECONDS
    timeout $limit "$work_dir/$name" > "$work_dir/$name.log" 2>&1
    local status=$?
    local states
    states=$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' "$work_dir/$name.log" | tail -1 | sed -e 's/^\s*//' -e 's/\.$//')
    echo "$name: ${states:-no summary}, $((SECONDS - start)) s wall"
    if [ $status -eq 124 ]; then
        echo "FAIL $name ran past $limit s"
        return 2
    fi
    # Rumur counts a cover that was never reached as an error, and prints covers
    # only when no assertion failed, so a missed cover is neither pass nor catch.
    if grep -q 'cover .* not hit' "$work_dir/$name.log"; then
        grep 'cover .* not hit' "$work_dir/$name.log" | sed 's/^\s*/  /'
        return 2
    fi
    if [ $status -eq 0 ] && grep -q 'No error found' "$work_dir/$name.log"; then
        return 0
    fi
    if grep -q 'error(s) found' "$work_dir/$name.log"; then
        grep -A2 'error trace for the error' "$work_dir/$name.log" | sed -n 3p | sed 's/^\s*/  /'
        return 1
    fi
    echo "FAIL $name crashed (status $status)"
    return 2
}

failed=0

# INTENDED PROTOCOL
for name in messages bank_pipeline; do
    if check $name "$source_dir/$name.m"; then
        echo "PASS $name"
    else
        echo "FAIL $name (see $work_dir/$name.log)"
        failed=1
    fi
done

# BROKEN VARIANTS
# The tile-end message is put ahead of the bank's queued record writes.
sed 's/^    LinkAppend(b, finish);$/    LinkOvertake(b, finish);/' "$source_dir/messages.m" \
    | sed 's/^-- HELPERS$/-- HELPERS\
procedure LinkOvertake(b: Bank; item: LinkItem);\
begin\
  for i := LINK_DEPTH - 1 to 1 by -1 do\
    if i <= link_count[b] then link[b][i] := link[b][i - 1]; end;\
  end;\
  link[b][0] := item;\
  link_count[b] := link_count[b] + 1;\
end;\
/' > "$work_dir/messages_overtake.m"

# The far part of a split group is not counted, as if the bank counted groups.
sed 's/^        slot.count := slot.count + 1;$/        if !message.second then slot.count := slot.count + 1; end;/' \
    "$source_dir/messages.m" > "$work_dir/messages_part_uncounted.m"

# Retire eligibility ignores the query count.
sed 's/^      eligible := closed\[TileOf(head)\] & count\[head\] = 0;$/      eligible := closed[TileOf(head)];/' \
    "$source_dir/bank_pipeline.m" > "$work_dir/bank_pipeline_early_read.m"

for pair in messages:messages_overtake messages:messages_part_uncounted bank_pipeline:bank_pipeline_early_read; do
    name=${pair#*:}
    if cmp -s "$work_dir/$name.m" "$source_dir/${pair%%:*}.m"; then
        echo "FAIL $name is not broken (sed matched nothing)"
        failed=1
        continue
    fi
    check $name "$work_dir/$name.m"
    status=$?
    if [ $status -eq 1 ]; then
        echo "PASS $name caught"
    else
        echo "FAIL $name not caught"
        failed=1
    fi
done

exit $failed
