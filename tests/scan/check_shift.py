#!/usr/bin/env python3
"""Scan shift check on a simulation trace"""

import argparse
import csv
import os
import sys

MIN_WINDOW = 128


def say(message):
    print(f"scan check: {message}", flush=True)


def read_trace(path, chain_count):
    """Per chain, the input and output streams of the load and unload shifts."""
    if not os.path.isfile(path):
        raise ValueError(f"missing trace {path}")
    phases = [[]]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "C":
                phases.append([])
                continue
            if fields[0] != "S" or len(fields) != 3 or len(fields[1]) != chain_count or len(fields[2]) != chain_count:
                raise ValueError(f"{path}:{number}: unreadable line")
            if set(fields[1]) - {"0", "1"}:
                raise ValueError(f"{path}:{number}: scan_in is not 0 or 1")
            phases[-1].append((fields[1], fields[2]))
    return phases


def pack(bits, wanted):
    """Bit t of the result is set where bits[t] is in wanted."""
    return int("".join("1" if bit in wanted else "0" for bit in reversed(bits)) or "0", 2)


def measure(inputs, outputs):
    """Smallest lag at which the output follows the input, or the inverted input, with no X."""
    count = len(inputs)
    sent = pack(inputs, "1")
    ones = pack(outputs, "1")
    known = pack(outputs, "01")
    full = (1 << count) - 1
    for lag in range(count - MIN_WINDOW + 1):
        window = full ^ ((1 << lag) - 1)
        if known & window != window:
            continue
        difference = (ones ^ (sent << lag)) & window
        if difference == 0:
            return lag, 0
        if difference == window:
            return lag, 1
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--issues", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []

    def report(message):
        lines.append(message)
        say(message)

    try:
        # Read the expectation, the structural issues and the trace
        with open(args.expect, newline="") as handle:
            expected = {int(row["chain"]): row for row in csv.DictReader(handle, delimiter="\t")
                        if row["module"] == args.top}
        with open(args.issues) as handle:
            issues = [line.rstrip("\n") for line in handle if line.strip()]
        chain_count = len(expected)
        if chain_count == 0 or sorted(expected) != list(range(chain_count)):
            raise ValueError(f"{args.expect} has no full set of chains for {args.top}")
        phases = read_trace(args.trace, chain_count)
        load = phases[0]
        unload = phases[1] if len(phases) > 1 else None
        longest = max(int(row["length"]) for row in expected.values())
        if len(load) < 2 * longest + 1:
            raise ValueError(f"the trace holds {len(load)} shift cycles, fewer than twice the longest chain")
        if unload is not None and len(unload) < 2 * longest + 1:
            raise ValueError(f"the trace holds {len(unload)} unload cycles, fewer than twice the longest chain")
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1

    report(f"{args.top}: {chain_count} chains, {len(load)} shift cycles"
           + (f", one capture, {len(unload)} unload cycles" if unload else ""))
    report("chain  flops  latches  blocks  expected  measured  inverted  result")
    failures = 0
    for chain in range(chain_count):
        # Measure the lag and polarity of the load shift
        column = chain_count - 1 - chain
        inputs = [row[0][column] for row in load]
        outputs = [row[1][column] for row in load]
        length = int(expected[chain]["length"])
        inverted = int(expected[chain]["inverted"])
        measured, polarity = measure(inputs, outputs)
        problems = []
        if measured is None:
            unknown = sum(bit not in "01" for bit in outputs[length:])
            problems.append(f"no lag matches ({unknown} X or Z after cycle {length})")
        elif measured != length:
            problems.append(f"measured length {measured}, expected {length}")
        elif polarity != inverted:
            problems.append(f"polarity {'inverted' if polarity else 'true'}, expected "
                            f"{'inverted' if inverted else 'true'}")

        # After the capture, check the unload is X-free and the chain still shifts at its length
        changed = ""
        if unload is not None and measured == length:
            before = inputs + [row[0][column] for row in unload]
            after = [row[1][column] for row in unload]
            captured = after[:length]
            unknown = sum(bit not in "01" for bit in captured)
            if unknown:
                problems.append(f"{unknown} captured bits are X or Z")
            else:
                flips = sum(int(bit) != int(before[len(load) + t - length]) ^ inverted
                            for t, bit in enumerate(captured))
                changed = f", capture changed {flips} of {length}"
            wrong = sum(bit not in "01" or int(bit) != int(before[len(load) + t - length]) ^ inverted
                        for t, bit in enumerate(after) if t >= length)
            if wrong:
                problems.append(f"{wrong} unload bits after the captured frame are wrong")

        status = "FAIL " + "; ".join(problems) if problems else "pass"
        shown = "-" if measured is None else str(measured)
        polarity_text = "-" if polarity is None else ("yes" if polarity else "no")
        row = expected[chain]
        report(f"{chain:5d}  {row['flops']:>5}  {row['latches']:>7}  {row['blocks']:>6}  {length:8d}  {shown:>8}  "
               f"{polarity_text:>8}  {status}{changed}")
        if problems:
            failures += 1
            say(f"chain {chain}: FAIL {'; '.join(problems)}")

    # Structural issues fail the run too
    for issue in issues[:20]:
        report(f"structure: {issue}")
    if len(issues) > 20:
        report(f"structure: {len(issues) - 20} more issues in {args.issues}")
    verdict = "PASS" if failures == 0 and not issues else "FAIL"
    report(f"scan shift {args.top}: {verdict}, {chain_count - failures} of {chain_count} chains shift as "
           f"expected, {len(issues)} structural issues")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
