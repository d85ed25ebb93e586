#!/usr/bin/env python3
"""Timing view check tables"""

import csv
import gzip
import re
import sys

USAGE = """usage:
  view_arcs.py points LIB POINTS
      list the transitions of every setup and hold table of LIB, the timing model that the layout
      tool's writer made: a line "clock t0 t1 ..." with the clock pin's transitions, then a line
      "PIN t0 t1 ..." for each input with check tables. flow/view_checks.tcl measures at them.
  view_arcs.py write LIB CHECKS OUT
      copy LIB to OUT with every value of every setup and hold table replaced by the value that
      flow/view_checks.tcl measured in CHECKS at the same pin, edge and transitions. The delay arcs,
      pins and everything else stay as the writer made them.

  view_arcs.py swap LIB FROM PIN CHECK OUT
      copy LIB to OUT with PIN's CHECK (setup or hold) tables taken from FROM, such as the writer's
      plain view: a bad view for the comparison's own test.
  view_arcs.py narrow LIB PIN CHECK FASTEST OUT
      copy LIB to OUT with PIN's CHECK tables cut to the data transitions of FASTEST ps and more: a
      view whose arcs hold no edge faster than that, for the comparison's own test.

Exit 0 on success, 1 when the tables and the measurements do not match one to one, 2 on an unreadable
input.
"""

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(setup_rising|hold_rising)\s*;")
TABLE = re.compile(r"^\s*(rise|fall)_constraint\((\w+)\)\s*\{")
TEMPLATE = re.compile(r"^\s*lu_table_template\((\w+)\)\s*\{")


class Mismatch(Exception):
    pass


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().split("\n")


def templates(lines):
    """Each template's clock and data transitions."""
    found = {}
    name = None
    body = {}
    for line in lines:
        if match := TEMPLATE.match(line):
            name, body = match[1], {}
            continue
        if name is None:
            continue
        if match := re.match(r"^\s*variable_(\d)\s*:\s*(\w+)\s*;", line):
            body["variable", match[1]] = match[2]
        elif match := re.match(r'^\s*index_(\d)\s*\("([^"]*)"\)\s*;', line):
            body["index", match[1]] = [float(value) for value in match[2].split(",")]
        elif line.strip() == "}":
            variables = {body.get(("variable", k)): body.get(("index", k)) for k in "12"}
            found[name] = (variables.get("related_pin_transition"), variables.get("constrained_pin_transition"))
            name = None
    return found


def check_tables(lines):
    """Yield (line number, pin, check, edge, template) of every setup and hold table."""
    pin = check = None
    for number, line in enumerate(lines):
        if match := PIN.match(line):
            pin, check = match[1], None
        elif match := TYPE.match(line):
            check = match[1].split("_")[0]
        elif re.match(r"^\s*timing\(\)\s*\{", line):
            check = None
        elif (match := TABLE.match(line)) and check:
            yield number, pin, check, match[1], match[2]


def points(lib, out):
    lines = read_lines(lib)
    shapes = templates(lines)
    clock = None
    data = {}
    for number, pin, check, edge, template in check_tables(lines):
        if template not in shapes or None in shapes[template]:
            raise Mismatch(f"{lib}:{number + 1}: template {template} of {pin} is not indexed by both transitions")
        clock_points, data_points = shapes[template]
        if clock is None:
            clock = clock_points
        elif clock_points != clock:
            raise Mismatch(f"{lib}:{number + 1}: {pin} has clock transitions {clock_points}, others {clock}")
        if data.setdefault(pin, data_points) != data_points:
            raise Mismatch(f"{lib}:{number + 1}: {pin}'s {check} {edge} table has data transitions of its own")
    if not data:
        raise Mismatch(f"{lib}: no setup or hold table")
    with open(out, "w") as handle:
        handle.write("clock " + " ".join(f"{value:g}" for value in clock) + "\n")
        for pin in sorted(data):
            handle.write(pin + " " + " ".join(f"{value:g}" for value in data[pin]) + "\n")
    print(f"view_arcs: {len(data)} inputs with check tables, {len(clock)} by {len(next(iter(data.values())))} points, in {out}")


def write(lib, checks, out):
    lines = read_lines(lib)
    shapes = templates(lines)
    measured = {}
    with open(checks) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = row["pin"], row["check"], row["edge"], int(row["clock_index"]), int(row["data_index"])
            measured[key] = None if row["value"] == "none" else float(row["value"])
    used = set()
    replaced = 0
    output = list(lines)
    for number, pin, check, edge, template in check_tables(lines):
        clock_points, data_points = shapes[template]
        rows = []
        for i in range(len(clock_points)):
            row = []
            for j in range(len(data_points)):
                key = pin, check, edge, i, j
                if key not in measured:
                    raise Mismatch(f"{checks}: no measurement of {pin} {check} {edge} at point {i},{j}")
                if measured[key] is None:
                    raise Mismatch(f"{checks}: {pin} {check} {edge} reaches no check at point {i},{j}, "
                                   f"where the writer made a table")
                used.add(key)
                row.append(f"{measured[key]:.2f}")
            rows.append(row)
        # The values follow the table's head, one line per clock transition
        start = number + 1
        if not output[start].lstrip().startswith("values("):
            raise Mismatch(f"{lib}:{start + 1}: expected the values of {pin} {check} {edge}")
        end = start
        while not output[end].rstrip().endswith(");"):
            end += 1
        if end - start + 1 != len(clock_points):
            raise Mismatch(f"{lib}:{start + 1}: {pin} {check} {edge} has {end - start + 1} rows, template {len(clock_points)}")
        for k, row in enumerate(rows):
            text = '"' + ",".join(row) + '"'
            prefix = " values(" if k == 0 else " "
            suffix = ");" if k == len(rows) - 1 else ",\\"
            output[start + k] = prefix + text + suffix
        replaced += 1
    extra = [key for key, value in measured.items() if value is not None and key not in used]
    if extra:
        pin, check, edge, i, j = extra[0]
        raise Mismatch(f"{checks}: {len(extra)} measured values have no table in {lib}, the first {pin} {check} {edge}")
    for number, line in enumerate(output):
        if line.startswith("library ("):
            output.insert(number + 1, "  /* Setup and hold tables measured with the level's own derates by flow/view_checks.tcl and "
                                      "written by flow/view_arcs.py; the rest as the layout tool's writer made it. */")
            break
    else:
        raise Mismatch(f"{lib}: no library group")
    with open(out, "w") as handle:
        handle.write("\n".join(output))
    print(f"view_arcs: {replaced} check tables of {lib} written with measured values to {out}")


def table_span(lines, start):
    """The line numbers of a table's values, from the line after its head."""
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    return start, end


def swap(lib, source, pin, check, out):
    lines = read_lines(lib)
    donor = read_lines(source)
    wanted = {(edge, template): number for number, name, kind, edge, template in check_tables(donor)
              if name == pin and kind == check}
    output = list(lines)
    swapped = 0
    # Replace from the last table up, so that earlier line numbers stay valid
    for number, name, kind, edge, template in reversed(list(check_tables(lines))):
        if name != pin or kind != check:
            continue
        if (edge, template) not in wanted:
            raise Mismatch(f"{source}: no {check} {edge} table of {pin} on template {template}")
        start, end = table_span(lines, number + 1)
        donor_start, donor_end = table_span(donor, wanted[edge, template] + 1)
        output[start:end + 1] = donor[donor_start:donor_end + 1]
        swapped += 1
    if swapped != 2:
        raise Mismatch(f"{lib}: {pin} has {swapped} {check} tables, expected 2")
    with open(out, "w") as handle:
        handle.write("\n".join(output))
    print(f"view_arcs: {pin}'s {check} tables taken from {source} into {out}")


def narrow(lib, pin, check, fastest, out):
    lines = read_lines(lib)
    shapes = templates(lines)
    output = list(lines)
    narrowed = None
    for number, name, kind, edge, template in reversed(list(check_tables(lines))):
        if name != pin or kind != check:
            continue
        clock_points, data_points = shapes[template]
        keep = [j for j, value in enumerate(data_points) if value >= fastest]
        if not keep or len(keep) == len(data_points):
            raise Mismatch(f"{lib}: cutting {pin}'s {check} tables at {fastest} ps keeps {len(keep)} of {len(data_points)} points")
        start, end = table_span(lines, number + 1)
        rows = []
        for line in lines[start:end + 1]:
            values = line.split('"')[1].split(",")
            rows.append(",".join(values[j] for j in keep))
        for k, row in enumerate(rows):
            output[start + k] = (" values(" if k == 0 else " ") + '"' + row + '"' + (");" if k == len(rows) - 1 else ",\\")
        output[number] = output[number].replace(f"({template})", "(template_narrowed)")
        narrowed = (clock_points, [data_points[j] for j in keep])
    if narrowed is None:
        raise Mismatch(f"{lib}: {pin} has no {check} tables")
    clock_points, data_points = narrowed
    for number, line in enumerate(output):
        if TEMPLATE.match(line):
            output[number:number] = ["  lu_table_template(template_narrowed) {", "    variable_1 : related_pin_transition;",
                                     "    variable_2 : constrained_pin_transition;",
                                     '    index_1("' + ",".join(f"{value:g}" for value in clock_points) + '");',
                                     '    index_2("' + ",".join(f"{value:g}" for value in data_points) + '");', "  }"]
            break
    with open(out, "w") as handle:
        handle.write("\n".join(output))
    print(f"view_arcs: {pin}'s {check} tables cut to {data_points[0]:g} ps and slower in {out}")


def main():
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "points":
            points(sys.argv[2], sys.argv[3])
        elif len(sys.argv) == 5 and sys.argv[1] == "write":
            write(sys.argv[2], sys.argv[3], sys.argv[4])
        elif len(sys.argv) == 7 and sys.argv[1] == "swap":
            swap(*sys.argv[2:7])
        elif len(sys.argv) == 7 and sys.argv[1] == "narrow":
            narrow(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), sys.argv[6])
        else:
            print(USAGE)
            return 2
    except Mismatch as error:
        print(f"view_arcs: FAIL {error}")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"view_arcs: ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
