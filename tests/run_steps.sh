#!/usr/bin/env bash
# Step runner for CI
# Each argument is "name=command". Every step runs, even after a failure, and the summary line
# at the end counts them. A step whose name stands as a key in signoff/pending (a key without a
# colon, as the project's own checks are listed) is a listed miss: it still runs and prints its
# result, and its failure is counted apart without failing the run.
set -u
passed=0
failed=0
missed=0
failures=()
mkdir -p build/ci
for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    listed=no
    if grep -Eq "^$name([[:space:]]|$)" signoff/pending 2>/dev/null; then
        listed=yes
    fi
    echo "=== step $name: $command"
    start=$(date +%s)
    if bash -c "$command" > "build/ci/$name.log" 2>&1; then
        status=pass
        passed=$((passed + 1))
        [ "$listed" = yes ] && status="pass, but signoff/pending still lists it as a miss"
    elif [ "$listed" = yes ]; then
        status="listed miss (signoff/pending)"
        missed=$((missed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures+=("$name")
    fi
    tail -n 15 "build/ci/$name.log"
    echo "=== step $name: $status in $(( $(date +%s) - start )) s"
done
for name in "${failures[@]}"; do
    echo "failed step: $name (log build/ci/$name.log)"
done
echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
