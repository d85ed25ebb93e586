#!/usr/bin/env python3
"""Context wrapper for a hardened block"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: context_wrapper.py NETLIST MODULE OUT")
        return 2
    netlist, module, out = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if not start:
        print(f"context_wrapper: FAIL {netlist} defines no module {module}")
        return 1
    body = text[start.end():text.index("endmodule", start.end())]
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        print(f"context_wrapper: FAIL module {module} declares no ports")
        return 1

    # Declare the block's ports again and connect each straight to the block
    lines = [f"module {module}_context ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {module} u_{module} (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"context_wrapper: {len(ports)} ports of {module} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
