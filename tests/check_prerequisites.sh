#!/usr/bin/env bash
# Prerequisite check
set -u

checked=0
missing=()
declare -A seen

# Run the check of item $1, the words after it, and report the item as found or missing
check() {
    local item=$1
    shift
    checked=$((checked + 1))
    if "$@" > /dev/null 2>&1; then
        echo "prerequisites: ok $item"
    else
        echo "prerequisites: MISSING $item"
        missing+=("$item")
    fi
}

# Check every item given as --command NAME, --path FILE or --module PYTHON MODULE
# A missing item does not stop the check, so that one run names all that is missing.
while [ $# -gt 0 ]; do
    case $1 in
        --command|--path) [ $# -ge 2 ] || { echo "prerequisites: $1 needs a value" >&2; exit 2; }
            kind=$1; words=("$2"); shift 2 ;;
        --module) [ $# -ge 3 ] || { echo "prerequisites: --module needs a Python and a module" >&2; exit 2; }
            kind=$1; words=("$2" "$3"); shift 3 ;;
        *) echo "prerequisites: unknown argument $1" >&2; exit 2 ;;
    esac

    # Check an item once, though several variables may name it
    key="$kind ${words[*]}"
    [ -n "${seen[$key]:-}" ] && continue
    seen[$key]=1

    case $kind in
        --command) check "command ${words[0]}" command -v "${words[0]}" ;;
        --path) check "path ${words[0]}" test -e "${words[0]}" ;;
        --module) check "python module ${words[1]} in ${words[0]}" "${words[0]}" -c "import ${words[1]}" ;;
    esac
done

# Name every missing item in the summary
if [ "${#missing[@]}" -gt 0 ]; then
    list=$(printf ', %s' "${missing[@]}")
    echo "prerequisites: FAIL ${#missing[@]} of $checked missing (${list#, })"
    exit 1
fi
echo "prerequisites: PASS all $checked found"
