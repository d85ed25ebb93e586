#!/usr/bin/env python3
"""Liberty model against the level's own timing"""

import argparse
import csv
import re
import sys

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word[0].isspace() or word.startswith('/*') or word.startswith('\\')):
            yield word, line
        line += word.count('\n')
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError("unexpected end of file")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise ParseError(f"line {line}: expected '{expected}', found '{word}'")
        index += 1
        return word, line

    def body(group):
        while True:
            word, line = take()
            if word == '}':
                return
            if word in '(){}:;,':
                raise ParseError(f"line {line}: unexpected '{word}'")
            following, _ = take()
            if following == ':':
                value = []
                while stream[index][0] != ';':
                    if stream[index][0] in '{}':
                        raise ParseError(f"line {stream[index][1]}: unterminated attribute {word}")
                    value.append(unquote(take()[0]))
                take(';')
                group.attributes[word] = ' '.join(value)
            elif following == '(':
                args = []
                while stream[index][0] != ')':
                    item, _ = take()
                    if item != ',':
                        args.append(unquote(item))
                take(')')
                if index < len(stream) and stream[index][0] == '{':
                    take('{')
                    child = Group(word, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index][0] == ';':
                        take(';')
                    group.attributes[word] = args
            else:
                raise ParseError(f"line {line}: '{word}' is followed by '{following}'")

    word, _ = take()
    if word != 'library':
        raise ParseError(f"the file starts with '{word}', not library")
    take('(')
    name, _ = take()
    take(')')
    take('{')
    library = Group('library', [unquote(name)])
    body(library)
    if index != len(stream):
        raise ParseError(f"line {stream[index][1]}: text after the library")
    return library


def numbers(text, what):
    try:
        return [float(value) for value in text.replace(' ', '').split(',') if value]
    except ValueError:
        raise ParseError(f"{what}: not a list of numbers: {text!r}")


def first_entry(table, templates, pin_capacitance, what):
    """The table's value at zero slew and, for a load, at the pin's own capacitance."""
    values = table.attributes.get('values')
    if not values:
        raise ParseError(f"{what}: table without values")
    template = templates.get(table.args[0] if table.args else '')
    if table.args and table.args[0] != 'scalar':
        if template is None:
            raise ParseError(f"{what}: unknown template {table.args[0]}")
        for number in ('1', '2'):
            variable = template.attributes.get(f'variable_{number}')
            if variable is None:
                continue
            index = table.attributes.get(f'index_{number}') or template.attributes.get(f'index_{number}')
            if not index:
                raise ParseError(f"{what}: no index_{number}")
            start = numbers(index[0], what)[0]
            if variable.endswith('transition') and start != 0:
                raise ParseError(f"{what}: {variable} starts at {start}, not 0")
            if variable == 'total_output_net_capacitance' and abs(start - pin_capacitance) > 1e-3:
                raise ParseError(f"{what}: load starts at {start} fF, not at the pin's {pin_capacitance} fF")
    return numbers(values[0], what)[0]


def model_arcs(library, cell_name, ports):
    """{(port, check, data, clock edge): value} from the model, for the ports asked."""
    templates = {group.args[0]: group for group in library.find('lu_table_template')}
    cells = [cell for cell in library.find('cell') if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins[group.args[0]] = group
        elif group.kind == 'bus':
            for pin in group.find('pin'):
                pins[pin.args[0]] = pin
    arcs = {}
    found = set()
    for port in ports:
        pin = pins.get(port)
        if pin is None:
            continue
        found.add(port)
        capacitance = float(pin.attributes.get('capacitance', '0'))
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            related = timing.attributes.get('related_pin', '')
            early = 'sdf_cond' in timing.attributes
            for table in timing.groups:
                what = f"{port} {kind} {table.kind} from {related}"
                if kind in ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling'):
                    check, edge = kind.split('_')
                    data = {'rise_constraint': 'rise', 'fall_constraint': 'fall'}.get(table.kind)
                elif kind in ('rising_edge', 'falling_edge'):
                    check = 'early' if early else 'late'
                    edge = 'rising' if kind == 'rising_edge' else 'falling'
                    data = {'cell_rise': 'rise', 'cell_fall': 'fall'}.get(table.kind)
                else:
                    continue
                if data is None:
                    continue
                key = (port, related, check, data, edge)
                if key in arcs:
                    raise ParseError(f"{what}: given twice")
                arcs[key] = first_entry(table, templates, capacitance, what)
    return arcs, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--timing', required=True, help='port timing table of the level at the same corner')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--clock-pin', required=True)
    parser.add_argument('--tolerance-ps', type=float, default=3.0)
    parser.add_argument('--tolerance-percent', type=float, default=2.0)
    options = parser.parse_args()

    # Read the level's own timing
    print(f"check_liberty: reading {options.timing}", flush=True)
    try:
        with open(options.timing) as file:
            rows = list(csv.DictReader(file, delimiter='\t'))
    except OSError as error:
        print(f"check_liberty: FAIL {error}")
        return 2
    columns = {'port', 'direction', 'check', 'data', 'launch', 'capture', 'value_ps'}
    if not rows or set(rows[0]) != columns:
        print(f"check_liberty: FAIL {options.timing} has no rows with the columns {sorted(columns)}")
        return 2
    ports = list(dict.fromkeys(row['port'] for row in rows))

    # Read the model
    print(f"check_liberty: reading {options.liberty}", flush=True)
    try:
        with open(options.liberty) as file:
            library = parse(file.read())
        arcs, found = model_arcs(library, options.cell, ports)
    except (OSError, ParseError) as error:
        print(f"check_liberty: FAIL cannot read {options.liberty}: {error}")
        return 2
    print(f"check_liberty: {len(ports)} ports, {len(rows)} checks, tolerance {options.tolerance_ps:g} ps "
          f"or {options.tolerance_percent:g}%, whichever is larger", flush=True)

    # Compare each check
    failures = []
    print(f"{'port':<20} {'check':<6} {'data':<5} {'model':>9} {'layout':>9} {'diff':>7} {'limit':>6}  result")
    for port in ports:
        if port not in found:
            failures.append(f"{port}: no such pin in the model")
            print(f"{port:<20} {'-':<6} {'-':<5} {'-':>9} {'-':>9} {'-':>7} {'-':>6}  FAIL no pin")
    for row in rows:
        port, check, data = row['port'], row['check'], row['data']
        if port not in found:
            continue
        label = f"{port:<20} {check:<6} {data:<5}"
        if row['value_ps'] == 'none':
            key = next((key for key in arcs if key[0] == port and key[2:4] == (check, data)), None)
            if key:
                failures.append(f"{port} {check} {data}: the model has an arc that the layout does not time")
                print(f"{label} {arcs[key]:9.2f} {'none':>9} {'-':>7} {'-':>6}  FAIL no path")
            else:
                failures.append(f"{port} {check} {data}: no path in the layout and no arc in the model")
                print(f"{label} {'none':>9} {'none':>9} {'-':>7} {'-':>6}  FAIL no arc")
            continue
        if row['launch'] != 'rise' or row['capture'] != 'rise':
            failures.append(f"{port} {check} {data}: launch {row['launch']}, capture {row['capture']} not handled")
            print(f"{label} {'-':>9} {row['value_ps']:>9} {'-':>7} {'-':>6}  FAIL clock edge")
            continue
        try:
            layout = float(row['value_ps'])
        except ValueError:
            failures.append(f"{port} {check} {data}: cannot read {row['value_ps']!r}")
            print(f"{label} {'-':>9} {row['value_ps']:>9} {'-':>7} {'-':>6}  FAIL unread")
            continue
        key = (port, options.clock_pin, check, data, 'rising')
        if key not in arcs:
            failures.append(f"{port} {check} {data}: missing arc from {options.clock_pin} in the model")
            print(f"{label} {'missing':>9} {layout:9.2f} {'-':>7} {'-':>6}  FAIL missing arc")
            continue
        model = arcs[key]
        difference = model - layout
        limit = max(options.tolerance_ps, abs(layout) * options.tolerance_percent / 100)
        result = 'pass' if abs(difference) <= limit else 'FAIL'
        if result == 'FAIL':
            failures.append(f"{port} {check} {data}: model {model:.2f} ps, layout {layout:.2f} ps, "
                            f"{difference:+.2f} ps over {limit:.2f}")
        print(f"{label} {model:9.2f} {layout:9.2f} {difference:+7.2f} {limit:6.2f}  {result}", flush=True)

    # Give the verdict
    for failure in failures:
        print(f"check_liberty: FAIL {failure}")
    if failures:
        print(f"check_liberty: FAIL {len(failures)} of {len(rows)} checks in {options.liberty}")
        return 1
    print(f"check_liberty: pass, {len(rows)} checks of {len(ports)} ports in {options.liberty}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
