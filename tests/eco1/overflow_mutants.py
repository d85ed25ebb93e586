#!/usr/bin/env python3
"""First-fail overflow mutants against the quadrant bench"""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

CSR_FILE = "ecc_csr.sv"

SET_LINE = "end else if (csr_err_valid && first_fail_valid) begin\n      first_fail_overflow <= 1'b1;"
CLEAR_LINE = "if (!rst_n || clear_first_fail) begin\n      first_fail_overflow <= 1'b0;"
READ_LINE = "read_value[2:0] = {first_fail_overflow, first_fail_uncorrectable, first_fail_valid};"


def set_with(condition):
    return f"end else if ({condition}) begin\n      first_fail_overflow <= 1'b1;"


def clear_with(condition):
    return f"if ({condition}) begin\n      first_fail_overflow <= 1'b0;"


def read_with(fields):
    return f"read_value[2:0] = {{{fields}}};"


MUTATIONS = [
    ("set never", SET_LINE, set_with("1'b0")),
    ("set on every report", SET_LINE, set_with("csr_err_valid")),
    ("set with valid inverted", SET_LINE, set_with("csr_err_valid && !first_fail_valid")),
    ("set only when a count moves", SET_LINE,
     set_with("(count_corrected || count_uncorrectable) && first_fail_valid")),
    ("clear ignored", CLEAR_LINE, clear_with("!rst_n")),
    ("reset lost", CLEAR_LINE, clear_with("clear_first_fail")),
    ("clear through FIRST_FAIL_STATUS only", CLEAR_LINE,
     clear_with("!rst_n || (clear_first_fail && request_register == REG_FIRST_FAIL_STATUS)")),
    ("clear through FIRST_FAIL_ADDRESS only", CLEAR_LINE,
     clear_with("!rst_n || (clear_first_fail && request_register == REG_FIRST_FAIL_ADDRESS)")),
    ("cleared by a count clear", CLEAR_LINE, clear_with("!rst_n || clear_first_fail || clear_corrected")),
    ("read bit 2 stuck at 0", READ_LINE, read_with("1'b0, first_fail_uncorrectable, first_fail_valid")),
    ("read bit 2 stuck at 1", READ_LINE, read_with("1'b1, first_fail_uncorrectable, first_fail_valid")),
    ("read bits 2 and 1 swapped", READ_LINE, read_with("first_fail_uncorrectable, first_fail_overflow, first_fail_valid")),
]


def say(message):
    print(f"eco mutants: {message}", flush=True)


def read_list(path):
    """Mutations from a file, one a line: name, original text and replacement, split by tabs,
    with \\n for a line break."""
    mutations = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected three fields split by tabs")
            mutations.append(tuple(field.replace("\\n", "\n") for field in fields))
    return mutations


def simulate(template, files, top, seed, plusargs, work, limit):
    """Run one bench run. Returns 'pass', 'fail' or 'hang'."""
    os.makedirs(work, exist_ok=True)
    command = template.format(files=shlex.quote(files), top=top, seed=seed, work=shlex.quote(work),
                              plusargs=" ".join(shlex.quote(word) for word in plusargs))
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        log.write(command + "\n")
        log.flush()
        try:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return "hang", log_path
    with open(log_path) as log:
        lines = log.read().splitlines()
    passed = status == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    return ("pass" if passed else "fail"), log_path


def write_sources(rtl_files, bench_files, source_rtl, work, mutation):
    """Copy the RTL into the work folder, change the register file and write the file list."""
    os.makedirs(work, exist_ok=True)
    listed = []
    for path in rtl_files:
        name = os.path.basename(path)
        target = os.path.join(work, name)
        shutil.copyfile(os.path.join(source_rtl, name), target)
        listed.append(target)
    if mutation is not None:
        _, original, replacement = mutation
        target = os.path.join(work, CSR_FILE)
        with open(target) as handle:
            text = handle.read()
        found = text.count(original)
        if found != 1:
            raise ValueError(f"the original text is in {CSR_FILE} {found} times, not once:\n{original}")
        with open(target, "w") as handle:
            handle.write(text.replace(original, replacement))
    listed.extend(os.path.abspath(path) for path in bench_files)
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(listed) + "\n")
    return files


def run_all(template, rtl_files, bench, source_rtl, work, mutation, runs, period, seed, limit):
    """Run the listed runs until one fails. Returns the verdict and the run that decided it."""
    files = write_sources(rtl_files, bench["files"], source_rtl, work, mutation)
    for run in runs:
        plusargs = run.split() + [f"+period_ns={period}"]
        verdict, log_path = simulate(template, files, bench["top"], seed, plusargs,
                                     os.path.join(work, run.replace("+", "").replace(" ", "_").replace("=", "-")),
                                     limit)
        if verdict != "pass":
            return verdict, run, log_path
    return "pass", None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command template with {files}, {top}, {seed}, {work} and {plusargs}")
    parser.add_argument("--design", default="signoff/designs/ecc_quadrant_eco1.json")
    parser.add_argument("--rtl", default="build/eco1/src/rtl", help="folder of the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--list", help="mutations from this file instead of the built-in ones")
    parser.add_argument("--run", action="append", dest="runs", help="bench plusargs; default +test=overflow")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=600, help="seconds before a run counts as hung")
    arguments = parser.parse_args()

    # Read the design and the mutations
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        mutations = read_list(arguments.list) if arguments.list else MUTATIONS
    except (OSError, ValueError) as error:
        say(f"FAIL cannot read the inputs: {error}")
        return 2
    runs = arguments.runs or ["+test=overflow"]
    period = design["clocks"][0]["period_ns"]
    if not mutations:
        say("FAIL no mutations to try")
        return 2
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(path):
            say(f"FAIL missing {path}; make eco-sources writes it")
            return 2
    shutil.rmtree(arguments.work, ignore_errors=True)

    # Require the unchanged design to pass every run first
    say(f"unchanged RTL, runs {', '.join(runs)}")
    try:
        verdict, run, log_path = run_all(arguments.simulator, design["files"], design["bench"], arguments.rtl,
                                         os.path.join(arguments.work, "unchanged"), None, runs, period,
                                         arguments.seed, arguments.limit)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot prepare the unchanged RTL: {error}")
        return 2
    if verdict != "pass":
        say(f"FAIL the unchanged RTL does not pass {run} ({verdict}), log {log_path}")
        return 2

    # Try each mutation in its own folder
    survivors = []
    for number, mutation in enumerate(mutations, 1):
        name = mutation[0]
        work = os.path.join(arguments.work, f"mutant{number:02d}")
        try:
            verdict, run, log_path = run_all(arguments.simulator, design["files"], design["bench"], arguments.rtl,
                                             work, mutation, runs, period, arguments.seed, arguments.limit)
        except (OSError, ValueError) as error:
            say(f"FAIL mutant {number} ({name}) cannot be applied: {error}")
            return 2
        if verdict == "pass":
            survivors.append(name)
            say(f"mutant {number} ({name}): SURVIVED every run")
        else:
            say(f"mutant {number} ({name}): caught by {run} ({verdict}), log {log_path}")

    caught = len(mutations) - len(survivors)
    if survivors:
        say(f"FAIL {len(survivors)} of {len(mutations)} mutants survived: {'; '.join(survivors)}")
        return 1
    say(f"PASS {caught} of {len(mutations)} mutants caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
