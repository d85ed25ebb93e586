#!/usr/bin/env python3
"""Table of the new flip-flops' hops from the ECO timing log"""

import re
import sys


def main():
    if len(sys.argv) < 2:
        print("usage: eco_timing_summary.py LOG [LOG ...]")
        return 2
    status = 0
    print("run\tflip-flop\thop\tcheck\tlaunch_latency_ps\tcapture_latency_ps\tslack_ps")
    for path in sys.argv[1:]:
        run = path.rsplit("/", 1)[-1].replace(".log", "")
        flop = section = None
        latencies = []
        rows = 0
        with open(path) as handle:
            for line in handle:
                found = re.match(r"eco_timing: flip-flop (\S+)", line)
                if found:
                    flop = found.group(1).replace("\\", "")
                    continue
                found = re.match(r"eco_timing: (hop_in|hop_out|data_in) (min|max)$", line.strip())
                if found:
                    section = found.groups()
                    latencies = []
                    continue
                if line.startswith("eco_timing: changed registers"):
                    section = None
                    continue
                found = re.match(r"\s*([-\d.]+)\s+[-\d.]+\s+clock network delay", line)
                if found and section:
                    latencies.append(found.group(1))
                    continue
                found = re.match(r"\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", line)
                if found and section and flop:
                    launch = latencies[0] if latencies else "-"
                    capture = latencies[1] if len(latencies) > 1 else "-"
                    print(f"{run}\t{flop}\t{section[0]}\t{'hold' if section[1] == 'min' else 'setup'}\t{launch}\t{capture}\t{found.group(1)}")
                    rows += 1
                    if found.group(2) == "VIOLATED":
                        status = 1
                    section = None
        if rows != 48:
            print(f"eco_timing_summary: FAIL {path} holds {rows} of the 48 hop and data readings of eight flip-flops")
            status = 1
        if "eco_timing: done" not in open(path).read():
            print(f"eco_timing_summary: FAIL {path} did not finish")
            status = 1
    print("eco_timing_summary: " + ("FAIL a reading misses or is absent" if status else "PASS every hop and data input meets"))
    return status


if __name__ == "__main__":
    sys.exit(main())
