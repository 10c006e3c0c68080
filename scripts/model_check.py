#!/usr/bin/env python3
"""Timing model against the extracted top"""

import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!$]+|[(){}:;,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ')':
            if tokens[position] != ',':
                values.append(tokens[position])
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != '}':
            name = tokens[position]
            position += 1
            if tokens[position] == ':':
                group.attributes[name] = tokens[position + 1]
                position += 3
            elif tokens[position] == '(':
                values = arguments()
                if tokens[position] == '{':
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = values
                    position += 1
        position += 1

    name = tokens[0]
    position = 1
    library = Group(name, arguments())
    position += 1
    body(library)
    return library


def numbers(values):
    return [float(number) for value in values for number in value.split(',')]


def interpolate(axis, point):
    """Index of the lower bracket and the weight of the upper, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, variables):
    """Value of a Liberty table at the given variables, bilinear as a timer reads it."""
    values = numbers(table.attributes['values'])
    name = table.arguments[0]
    if name == 'scalar':
        return values[0]
    template = templates[name]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f'variable_{number}')
        if variable is None:
            continue
        index = table.attributes.get(f'index_{number}', template.attributes.get(f'index_{number}'))
        axes.append((numbers(index), variables[variable]))
    if len(axes) == 1:
        (axis, point), = axes
        index, weight = interpolate(axis, point)
        return values[index] + weight * (values[index + 1] - values[index]) if len(axis) > 1 else values[0]
    (rows, row_point), (columns, column_point) = axes
    row, row_weight = interpolate(rows, row_point)
    column, column_weight = interpolate(columns, column_point)
    width = len(columns)

    def at(i, j):
        return values[(row + i) * width + column + j]

    low = at(0, 0) + column_weight * (at(0, 1) - at(0, 0))
    high = at(1, 0) + column_weight * (at(1, 1) - at(1, 0))
    return low + row_weight * (high - low)


def model_figures(library, load, derates):
    """{(port, check, edge, clock): ns} from the cell's arcs, at ideal slews and the given load."""
    templates = {group.arguments[0]: group for group in library.find('lu_table_template')}
    variables = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0,
                 'input_net_transition': 0.0, 'total_output_net_capacitance': load}
    figures = {}
    others = []
    cell, = library.find('cell')
    pins = cell.find('pin') + [pin for bus in cell.find('bus') for pin in bus.find('pin')]
    for pin in pins:
        port = pin.arguments[0]
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            clock = timing.attributes.get('related_pin')
            if kind in ('setup_rising', 'hold_rising'):
                check = kind.split('_')[0]
                tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
            elif kind == 'rising_edge':
                # The view gives its early figures in the groups with an sdf_cond.
                side = 'early' if 'sdf_cond' in timing.attributes else 'late'
                check = f'clock_to_output_{side}'
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
            else:
                others.append((port, kind))
                continue
            # The timer counts an output's own capacitance into its load and
            # derates a delay arc, not a check, by the constraints' derates.
            scale = 1.0
            if kind == 'rising_edge':
                variables['total_output_net_capacitance'] = load + float(pin.attributes.get('capacitance', 0))
                scale = derates[side]
            for edge, table_name in tables.items():
                for table in timing.find(table_name):
                    figures[(port, check, edge, clock)] = scale * lookup(table, templates, variables)
    return figures, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', required=True, help='timing model of the top at one corner')
    parser.add_argument('--paths', required=True, help='port figures of the extracted top (model_paths.tcl)')
    parser.add_argument('--load', type=float, default=0.020, help='output load of the constraints, pF')
    parser.add_argument('--derates', type=float, nargs=2, default=(0.95, 1.05), metavar=('EARLY', 'LATE'),
                        help='early and late derates of the constraints')
    parser.add_argument('--percent', type=float, default=1.0, help='tolerance, percent of the figure')
    parser.add_argument('--floor-ps', type=float, default=0.5, help='tolerance that a small figure keeps, ps')
    arguments = parser.parse_args()

    print(f'model-check: reading {arguments.lib}')
    library = parse_liberty(open(arguments.lib).read())
    model, others = model_figures(library, arguments.load,
                                  {'early': arguments.derates[0], 'late': arguments.derates[1]})

    timed = {}
    bounded = set()
    with open(arguments.paths) as stream:
        for row in csv.DictReader(stream):
            if row['check'] == 'bound':
                bounded.add(row['port'])
                continue
            timed[(row['port'], row['check'], row['edge'], row['clock'])] = (float(row['value_ns']), row['endpoint'])
    print(f'model-check: {len(model)} figures in the model, {len(timed)} timed on the extracted top')

    failures = []
    worst = (0.0, None)
    compared = 0
    for key in sorted(set(model) | set(timed)):
        port, check, edge, clock = key
        label = f'{port} {check} {edge} ({clock})'
        if key not in timed:
            if port in bounded:
                print(f'model-check: not compared: {label}, the port is bounded by set_max_delay')
            else:
                failures.append(f'{label}: in the model, not timed on the top')
            continue
        if key not in model:
            failures.append(f'{label}: timed on the top, missing from the model')
            continue
        value, endpoint = timed[key]
        difference = model[key] - value
        allowed = max(abs(value) * arguments.percent / 100, arguments.floor_ps / 1000)
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > allowed:
            failures.append(f'{label}: model {model[key]:.5f} ns, top {value:.5f} ns at {endpoint}, '
                            f'{difference * 1000:+.2f} ps, allowed {allowed * 1000:.2f} ps')
    for port, kind in sorted(set(others)):
        print(f'model-check: not compared: {port} {kind}')

    for failure in failures:
        print(f'model-check: FAIL {failure}')
    if worst[1] is not None:
        print(f'model-check: {compared} figures compared, largest difference {worst[0] * 1000:+.2f} ps ({worst[1]})')
    if failures or not compared:
        print(f'model-check: FAIL, {len(failures)} figures outside {arguments.percent:g}% or '
              f'{arguments.floor_ps:g} ps')
        return 1
    print(f'model-check: PASS, every figure within {arguments.percent:g}% or {arguments.floor_ps:g} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
