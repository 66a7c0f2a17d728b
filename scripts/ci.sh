#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks, one line of verdict each
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
LOG=build/ci
mkdir -p "$LOG"
passed=0
failed=0

step() {
    local name="$1"
    shift
    local started=$SECONDS
    if "$@" >"$LOG/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - started)) s), last lines of $LOG/$name.log:"
        tail -n 30 "$LOG/$name.log" | sed 's/^/      /'
    fi
}

# Locked limits and reference model
step lock           signoff lock
step model          python3 -m pytest -p no:cacheprovider -q tests
step gds-selftest   make check-gds-layers-selftest

# Testbench on the RTL
step bench          signoff run signoff/kirton_rce.toml --only lock,design,bench --out build/signoff/ci_bench
step mutants        signoff run signoff/kirton_rce.toml --only mutants,coverage -j 4 --out build/signoff/ci_mutants

# Flow through placement and its checks
step place          make place THREADS="$THREADS" RUN=ci
step floorplan      make check-floorplan RUN=ci
step floorplan-self make check-floorplan-selftest RUN=ci
step early          make early RUN=ci
step checksums      make stage-checksums-selftest RUN=ci

# Scan chains on the placed database, and the checks that guard them
step stitch         make stitch THREADS="$THREADS" RUN=ci
step stitch-checks  make stitch-checks-selftest RUN=ci
step spares         make check-spares RUN=ci ODB=build/flow/ci/6_stitch.odb
step spares-self    make check-spares-selftest RUN=ci ODB=build/flow/ci/6_stitch.odb
step xprop-selftest make xprop-selftest

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
