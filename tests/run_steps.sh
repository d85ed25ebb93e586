#!/usr/bin/env bash
# Step runner for CI and make signoff
# Each argument is "name=command", or "|" between chains of steps. Chains run side by side, and the
# steps of one chain one after another in the order given, so a step may use what an earlier step of
# its chain built. Every step runs, even after a failure, and the summary at the end counts them, in
# the order given. A step whose name stands as a key in tb/pending (a key without a colon, as
# the project's own checks are listed) is a listed miss: it still runs and prints its result, and its
# failure is counted apart without failing the run.
set -u
mkdir -p build/ci

names=()
commands=()
chain_of=()
chain=0
for argument in "$@"; do
    if [ "$argument" = "|" ]; then
        chain=$((chain + 1))
        continue
    fi
    names+=("${argument%%=*}")
    commands+=("${argument#*=}")
    chain_of+=("$chain")
done

# Run step $1 and leave its status and time beside its log
run_step() {
    local name=${names[$1]} command=${commands[$1]} listed=no status start
    if grep -Eq "^$name([[:space:]]|$)" tb/pending 2>/dev/null; then
        listed=yes
    fi
    rm -f "build/ci/$name.status" "build/ci/$name.seconds"
    echo "=== step $name: started"
    start=$(date +%s)
    if bash -c "$command" > "build/ci/$name.log" 2>&1; then
        status=pass
        [ "$listed" = yes ] && status=pass-listed
    elif [ "$listed" = yes ]; then
        status=listed
    else
        status=FAIL
    fi
    echo "$(( $(date +%s) - start ))" > "build/ci/$name.seconds"
    echo "$status" > "build/ci/$name.status"
    echo "=== step $name: finished ($status)"
}

# Run each chain in the background and wait for all of them
for chain_index in $(seq 0 "$chain"); do
    (
        for index in "${!names[@]}"; do
            [ "${chain_of[$index]}" = "$chain_index" ] && run_step "$index"
        done
    ) &
done
wait

# Report every step in the order given
passed=0
failed=0
missed=0
failures=()
for index in "${!names[@]}"; do
    name=${names[$index]}
    echo "=== step $name: ${commands[$index]}"
    tail -n 15 "build/ci/$name.log" 2>/dev/null
    status=$(cat "build/ci/$name.status" 2>/dev/null || echo none)
    case $status in
        pass) passed=$((passed + 1)); text=pass ;;
        pass-listed) passed=$((passed + 1)); text="pass, but tb/pending still lists it as a miss" ;;
        listed) missed=$((missed + 1)); text="listed miss (tb/pending)" ;;
        *) failed=$((failed + 1)); failures+=("$name"); text=FAIL ;;
    esac
    echo "=== step $name: $text in $(cat "build/ci/$name.seconds" 2>/dev/null || echo '?') s"
done
for name in "${failures[@]}"; do
    echo "failed step: $name (log build/ci/$name.log)"
done
echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
