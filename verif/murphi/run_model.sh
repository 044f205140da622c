#!/bin/sh
# =============================================================================
# run_model.sh : build and run one rumur model check
# =============================================================================
#
# run_model.sh MODEL OUTDIR NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text that a planted fault must produce.

set -eu

model=$1
outdir=$2
name=$3
expect=$4
shift 4

command -v rumur > /dev/null || { echo "$name: rumur not found" >&2; exit 1; }
mkdir -p "$outdir"
source="$outdir/$name.m"
log="$outdir/$name.log"
cp "$model" "$source"

# constant overrides
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant *: \)[0-9]*;/\1$value;/" "$source"
    grep -q "^  $constant *: $value;" "$source" ||
        { echo "$name: cannot set $constant in $model" >&2; exit 1; }
done

# one thread for planted faults, so the first error found is repeatable
threads=2
[ "$expect" = pass ] || threads=1

rumur --threads $threads --output "$outdir/$name.c" "$source"
${CC:-cc} -std=c11 -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

status=0
timeout 300 "$outdir/$name" > "$log" 2>&1 || status=$?
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 |
          sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
    echo "$name: FAIL, ran past five minutes" >&2
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$log" || grep -q 'not hit' "$log"; then
        grep -E 'Assertion failed|violated|not hit|error' "$log" | head -n 5 >&2
        echo "$name: FAIL, see $log" >&2
        exit 1
    fi
    echo "$name: pass, $summary"
else
    if [ $status -ne 1 ] || ! grep -qF -- "$expect" "$log"; then
        grep -E 'Assertion failed|violated|error' "$log" | head -n 5 >&2
        echo "$name: FAIL, planted fault not caught as \"$expect\", see $log" >&2
        exit 1
    fi
    echo "$name: fault caught ($expect), $summary"
fi
