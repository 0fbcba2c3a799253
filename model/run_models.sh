#!/usr/bin/env bash
# Protocol model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
cpu=${MODEL_CPU:-8}

usage() {
    echo "usage: $0 [--negative]"
    echo "  --negative  also run each broken variant and expect it to fail"
}

negative=0
case "${1:-}" in
    "") ;;
    --negative) negative=1 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
esac

# Check the tools
for tool in rumur cc taskset timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (the model checker is Debian's rumur package)" >&2
        exit 1
    fi
done
mkdir -p "$out" || exit 1

passed=0
failed=0

# Build one verifier from a model file
build() {
    local source=$1 name=$2
    echo "  generate $name.c"
    if ! rumur --quiet --threads 1 --deadlock-detection off --pack-state off \
            --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
        cat "$out/$name.rumur.log"
        return 1
    fi
    echo "  compile $name"
    cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
        > "$out/$name.cc.log" 2>&1 || { cat "$out/$name.cc.log"; return 1; }
}

# Run one verifier, leaving its exit code in status
verify() {
    local name=$1 start
    echo "  check $name (limit ${limit} s, cpu $cpu)"
    start=$(date +%s)
    timeout "$limit" taskset -c "$cpu" "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' \
        "$out/$name.log" | tail -n 1)
}

report() {
    local verdict=$1 name=$2 detail=$3
    echo "$verdict: $name ${states:-no state count}, ${seconds} s${detail:+, $detail}"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# Check the models
for model in barrier bank_arbiter; do
    echo "model $model"
    if ! build "$root/model/$model.m" "$model"; then
        states=""; seconds=0
        report FAIL "$model" "did not build"
        continue
    fi
    verify "$model"
    if [ "$status" -eq 124 ]; then
        report FAIL "$model" "timed out, see $out/$model.log"
    elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$model.log"; then
        grep -E "failed|violated|not hit|error" "$out/$model.log" | head -n 5
        report FAIL "$model" "see $out/$model.log"
    else
        report PASS "$model" ""
    fi
done

# Run the broken variants, each of which must fail for the stated reason
if [ "$negative" -eq 1 ]; then
    while IFS='|' read -r model setting expect; do
        constant=${setting%%:*}
        value=${setting#*: }
        name=${model}_$(echo "$constant" | tr 'A-Z' 'a-z')
        [ "$value" = true ] || name=$name$value
        echo "variant $name ($setting)"
        sed "s/^  $constant: .*;/  $setting;/" "$root/model/$model.m" > "$out/$name.m"
        states=""; seconds=0
        if ! grep -q "^  $setting;" "$out/$name.m"; then
            report FAIL "$name" "constant $constant not found"
            continue
        fi
        if ! build "$out/$name.m" "$name"; then
            report FAIL "$name" "did not build"
            continue
        fi
        verify "$name"
        if [ "$status" -eq 124 ]; then
            report FAIL "$name" "timed out"
        elif [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
            report PASS "$name" "failed as expected: $expect"
        else
            report FAIL "$name" "expected a failure on: $expect"
        fi
    done <<'EOF'
barrier|FAULT: 1|only a second ARM meets an armed barrier
barrier|FAULT: 2|invariant "no tile waits for a third flip" failed
barrier|FAULT: 3|only a second ARM meets an armed barrier
barrier|FAULT: 4|invariant "no tile waits for a third flip" failed
bank_arbiter|FAULT: 1|invariant "B loses at most one collision in a row" failed
bank_arbiter|FAULT: 2|slices grant differently
bank_arbiter|FILL_BOUND: true|invariant "fill denied at most four times in a row" failed
EOF
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
