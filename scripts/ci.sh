#!/usr/bin/env bash
# Landing checks; each step passes or fails on its own, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL"
    fi
}

# Flow through global placement, its checks and the early sign-off, beside the bench and mutants
mkdir -p build/ci
make ci-flow NUM_CORES="$jobs" > build/ci/flow.log 2>&1 &
flow_pid=$!

step model /usr/bin/python3 -m pytest -q tests/model
step cases /usr/bin/python3 model/gen_cases.py --check
step function signoff run signoff/rustaq_rc.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j "$jobs"
step bench-num-qp6 make --no-print-directory bench-num-qp6
step respin-tree make --no-print-directory respin-tree
step respin-function signoff run signoff/rustaq_rc_b.toml --only design,bench --out build/ci/respin_function -j "$jobs"

echo "=== waiting for the flow"
if wait "$flow_pid"; then
    flow_ok=true
else
    flow_ok=false
fi
tail -n 40 build/ci/flow.log
step flow "$flow_ok"

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
