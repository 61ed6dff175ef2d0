#!/usr/bin/env python3
"""Writes the generated parts of the integration notes from the views, reports and sign-off output."""

import argparse
import csv
import fnmatch
import hashlib
import io
import json
import os
import re
import sys
import tomllib

GENERATOR = 'scripts/integration_figures.py'
PARTS = ('pins', 'bumps', 'clocks', 'budgets', 'power', 'scan')


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def read(path):
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f'{path} is missing or empty')
    with open(path, errors='replace') as stream:
        return stream.read()


def newer(path, than):
    need(os.path.getmtime(path) >= os.path.getmtime(than), f'{path} is older than {than}, so it is not of this layout')


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    """A simple reStructuredText table; a cell may hold several lines."""
    cells = [[str(cell).split('\n') for cell in row] for row in [header] + rows]
    widths = [max(len(line) for row in cells for line in row[column]) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        height = max(len(cell) for cell in row)
        for line in range(height):
            parts = [(cell[line] if line < len(cell) else '').ljust(width) for cell, width in zip(row, widths)]
            lines.append(' '.join(parts).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return '\n'.join(lines) + '\n'


def bus_name(pin):
    match = re.match(r'^(.*)\[(\d+)\]$', pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def bus_label(name, indices):
    if indices == [None]:
        return name
    return f'{name}[{max(indices)}:{min(indices)}]'


# pins

def read_lef(path):
    text = read(path)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
    need(size, f'{path} has no SIZE')
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        direction = re.search(r'DIRECTION\s+(\w+)', body)
        use = re.search(r'USE\s+(\w+)', body)
        shapes = []
        layer = None
        port = -1
        for line in body.splitlines():
            if re.match(r'\s*PORT\s*$', line):
                port += 1
            found = re.match(r'\s*LAYER\s+(\S+)', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', line)
            if found:
                need(layer, f'pin {name} has a shape before any LAYER')
                shapes.append((layer, *map(float, found.groups())))
        need(direction and use and shapes, f'pin {name} lacks a direction, a use or a shape')
        pins.append({'name': name, 'direction': direction.group(1), 'use': use.group(1), 'shapes': shapes,
                     'ports': port + 1})
    need(pins, f'{path} has no pins')
    return width, height, pins


def pin_side(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 <= 0.0:
        return 'west', (y0 + y1) / 2
    if x1 >= width:
        return 'east', (y0 + y1) / 2
    if y0 <= 0.0:
        return 'south', (x0 + x1) / 2
    if y1 >= height:
        return 'north', (x0 + x1) / 2
    raise Missing(f'a {layer} shape at ({x0}, {y0}) lies on no edge of the block')


def runs(positions, step):
    """Groups of positions that follow each other within step."""
    groups = []
    for position in sorted(positions):
        if groups and position - groups[-1][-1] <= step:
            groups[-1].append(position)
        else:
            groups.append([position])
    return groups


def pin_figures(lef, names):
    width, height, pins = read_lef(lef)
    signals = [pin for pin in pins if pin['use'] == 'SIGNAL']
    supplies = [pin for pin in pins if pin['use'] in ('POWER', 'GROUND')]
    need(supplies, f'{lef} has no supply pins')

    rows = []
    buses = {}
    for pin in signals:
        need(len(pin['shapes']) == 1, f'pin {pin["name"]} has {len(pin["shapes"])} shapes')
        shape = pin['shapes'][0]
        side, position = pin_side(shape, width, height)
        name, index = bus_name(pin['name'])
        layer, x0, y0, x1, y1 = shape
        rows.append([pin['name'], pin['direction'].lower(), layer, side, f'{x0:.3f}', f'{y0:.3f}', f'{x1:.3f}', f'{y1:.3f}'])
        buses.setdefault(name, []).append((index, pin['direction'].lower(), layer, side, position, x1 - x0, y1 - y0))

    # buses in the order of the edges, each from its lowest pin
    sides = {'west': 0, 'east': 1, 'south': 2, 'north': 3}
    order = sorted(buses, key=lambda name: (sides[buses[name][0][3]], min(entry[4] for entry in buses[name])))
    bus_rows = []
    sizes = set()
    for name in order:
        entries = buses[name]
        kinds = {(entry[1], entry[2], entry[3]) for entry in entries}
        need(len(kinds) == 1, f'the pins of {name} differ in direction, layer or side')
        direction, layer, side = kinds.pop()
        sizes.update((round(entry[5], 3), round(entry[6], 3)) for entry in entries)
        groups = runs([entry[4] for entry in entries], 1.0)
        spans = []
        for group in groups:
            span = f'{group[0]:.3f} to {group[-1]:.3f}' if len(group) > 1 else f'{group[0]:.3f}'
            spans.append(f'{span} ({len(group)})' if len(groups) > 1 else span)
        bus_rows.append([f'``{bus_label(name, [entry[0] for entry in entries])}``', direction, str(len(entries)),
                         side, layer, '\n'.join(spans)])

    supply_rows = []
    for pin in supplies:
        shapes = pin['shapes']
        widths = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in shapes})
        supply_rows.append([f'``{pin["name"]}``', pin['use'].lower(), ', '.join(sorted({shape[0] for shape in shapes})),
                            str(pin['ports']), str(len(shapes)), ', '.join(f'{value:.3f}' for value in widths),
                            f'{min(shape[1] for shape in shapes):.3f} to {max(shape[3] for shape in shapes):.3f}',
                            f'{min(shape[2] for shape in shapes):.3f} to {max(shape[4] for shape in shapes):.3f}'])

    text = io.StringIO()
    text.write(header_line(lef))
    text.write(f'\nPins of the LEF of layout {names.layout} (commit {names.commit}): a block of '
               f'{width:.3f} x {height:.3f} um with {len(signals)} signal pins and {len(supplies)} supply pins. '
               f'Positions are the pin centres along the edge, in um from the block\'s lower-left corner. '
               f'Signal pins are {" or ".join(sorted(f"{w:.3f} x {h:.3f}" for w, h in sizes))} um rectangles at the '
               f'edge. Where other pins lie between the pins of one bus, the span is given in runs, with the '
               f'number of pins in each. The pin map lists every pin with its shape.\n\n')
    text.write(table(['Bus', 'Dir', 'Pins', 'Edge', 'Layer', 'Span (um)'], bus_rows))
    text.write('\nSupply pins, with the number of their ports and shapes and the box that the shapes cover:\n\n')
    text.write(table(['Net', 'Use', 'Layer', 'Ports', 'Shapes', 'Width (um)', 'x (um)', 'y (um)'], supply_rows))

    listing = io.StringIO()
    listing.write(f'# Generated by {GENERATOR} from the LEF of layout {names.layout} (commit {names.commit}); '
                  'every signal pin with its shape in um\n')
    writer = csv.writer(listing, lineterminator='\n')
    writer.writerow(['pin', 'direction', 'layer', 'edge', 'x0', 'y0', 'x1', 'y1'])
    for row in sorted(rows, key=lambda row: (bus_name(row[0])[0], bus_name(row[0])[1] or 0)):
        writer.writerow(row)
    return text.getvalue(), listing.getvalue(), width, height, pins


# bumps and feed points

def bump_figures(sources_path, map_path, width, height, names):
    text = read(sources_path)
    header = re.search(r'(\d+) x (\d+) bumps at ([\d.]+) um, ([\d.]+) um pads, die ([\d.]+) x ([\d.]+) um', text)
    need(header, f'{sources_path} does not give its bump array in its header')
    columns, rows, pitch, pad = int(header.group(1)), int(header.group(2)), float(header.group(3)), float(header.group(4))
    die = (float(header.group(5)), float(header.group(6)))
    need(abs(die[0] - width) < 0.001 and abs(die[1] - height) < 0.001,
         f'{sources_path} was written for a die of {die[0]} x {die[1]} um, the LEF is {width} x {height} um')
    sources = tomllib.loads(text).get('power', {}).get('sources', {})
    need(set(sources) == {'VDD', 'VSS'}, f'{sources_path} gives feed points for {sorted(sources)}, not VDD and VSS')

    x_first = (width - (columns - 1) * pitch) / 2
    y_first = (height - (rows - 1) * pitch) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            rail = 'VSS' if (row + column) % 2 else 'VDD'
            x = x_first + column * pitch
            y = y_first + row * pitch
            box = (max(0.0, x - pad / 2), max(0.0, y - pad / 2), min(width, x + pad / 2), min(height, y + pad / 2))
            bumps.append({'site': f'{chr(ord("A") + row)}{column + 1}', 'column': column, 'row': row, 'rail': rail,
                          'x': x, 'y': y, 'box': box, 'points': 0, 'straps': set()})
    for rail, points in sources.items():
        for layer, x, y in points:
            homes = [bump for bump in bumps
                     if bump['box'][0] <= x <= bump['box'][2] and bump['box'][1] <= y <= bump['box'][3]]
            need(len(homes) == 1, f'the {rail} feed point ({x}, {y}) lies under {len(homes)} pads')
            need(homes[0]['rail'] == rail, f'the {rail} feed point ({x}, {y}) lies under a {homes[0]["rail"]} pad')
            homes[0]['points'] += 1
            homes[0]['straps'].add((layer, x))
    for bump in bumps:
        need(bump['points'] > 0, f'the {bump["rail"]} bump at ({bump["x"]:.3f}, {bump["y"]:.3f}) feeds no point')

    # The hand-off's bump map must name the same sites.
    listed = {}
    for row in csv.DictReader(line for line in read(map_path).splitlines() if not line.startswith('#')):
        listed[row['site']] = (row['rail'], float(row['centre_x_um']), float(row['centre_y_um']))
    need(len(listed) == len(bumps), f'{map_path} lists {len(listed)} bumps, the feed points give {len(bumps)}')
    for bump in bumps:
        need(bump['site'] in listed, f'{map_path} has no site {bump["site"]}')
        rail, x, y = listed[bump['site']]
        need(rail == bump['rail'] and abs(x - bump['x']) < 0.001 and abs(y - bump['y']) < 0.001,
             f'{map_path} gives site {bump["site"]} as {rail} at ({x}, {y}), the feed points as {bump["rail"]} at '
             f'({bump["x"]:.3f}, {bump["y"]:.3f})')

    table_rows = []
    for bump in sorted(bumps, key=lambda bump: (-bump['row'], bump['column'])):
        x0, y0, x1, y1 = bump['box']
        layers = sorted({layer for layer, _ in bump['straps']})
        table_rows.append([bump['site'], f'{bump["x"]:.3f}', f'{bump["y"]:.3f}', bump['rail'],
                           f'{x0:.3f} to {x1:.3f}', f'{y0:.3f} to {y1:.3f}',
                           f'{len(bump["straps"])} on {", ".join(layers)}', str(bump['points'])])
    counts = {rail: sum(1 for bump in bumps if bump['rail'] == rail) for rail in ('VDD', 'VSS')}
    out = io.StringIO()
    out.write(header_line(sources_path))
    out.write(f'\nBump sites of layout {names.layout} (commit {names.commit}), from the feed points that the grid '
              f'script wrote for it: {columns} columns and {rows} rows at {pitch:.0f} um, {counts["VDD"]} VDD and '
              f'{counts["VSS"]} VSS bumps, with {pad:.0f} um pads clipped at the outline. Rows are lettered from A '
              f'in the south and columns numbered from 1 in the west, as in the hand-off\'s bump map. The pad boxes are in um from the block\'s lower-left corner, and '
              f'each pad feeds the straps of its rail that run under it at points 4 um apart.\n\n')
    out.write(table(['Site', 'x (um)', 'y (um)', 'Rail', 'Pad x (um)', 'Pad y (um)', 'Straps', 'Points'],
                    table_rows))
    return out.getvalue()


# clocks

def clock_figures(report_path, results, report, names):
    text = read(report_path)
    database = os.path.join(results, '6_final.odb')
    first = text.splitlines()[0]
    need(first.startswith('Clock trees of ') and os.path.realpath(first[len('Clock trees of '):].strip())
         == os.path.realpath(database), f'{report_path} is not the report of {database}')
    newer(report_path, database)
    need(re.search(r'^report_clocks: PASS', text, re.M), f'{report_path} does not end in a pass')

    rows = []
    leads = []
    for corner in ('SS', 'TT', 'FF'):
        section = re.search(rf'^Corner {corner}\n(.*?)(?=^Corner |^Hold buffers|\Z)', text, re.M | re.S)
        need(section, f'{report_path} has no section for corner {corner}')
        for clock in ('clk', 'pclk'):
            line = re.search(rf'^\s+{clock}\s+(\d+) registers, insertion ([\d.]+) / ([\d.]+) / ([\d.]+) '
                             rf'\(min / mean / max\), register skew ([\d.]+)', section.group(1), re.M)
            need(line, f'{report_path} has no {clock} line at {corner}')
            figure = f'clock_arrival_{clock}_func_{corner}_ns'
            need(figure in report['figures'], f'the sign-off report has no {figure}')
            reference = report['figures'][figure] * 1000
            rows.append([clock, corner, line.group(1), line.group(2), line.group(3), line.group(4), line.group(5),
                         f'{reference:.1f}'])
        lead = re.search(r'SRAM clock pins (\d+), lead ([\d.]+) to ([\d.]+), median ([\d.]+)', section.group(1))
        need(lead, f'{report_path} has no SRAM clock line at {corner}')
        leads.append(f'{corner} {lead.group(2)} to {lead.group(3)} ps (median {lead.group(4)})')
    out = io.StringIO()
    out.write(header_line(report_path))
    out.write(f'\nClock report of layout {names.layout} (commit {names.commit}), late arrivals from the clock pin to '
              f'the register clock pins in ps, with the constraints\' derates. The budget reference is the mean '
              f'arrival that sign-off run {names.signoff} counted the port budgets from, midway between early and '
              f'late arrival.\n\n')
    out.write(table(['Clock', 'Corner', 'Registers', 'Min', 'Mean', 'Max', 'Skew', 'Budget reference'], rows))
    out.write(f'\nThe 34 SRAM clock pins lead the registers that feed them by {", ".join(leads)}.\n')
    return out.getvalue()


# port budgets

def sdc_values(paths):
    values = {}
    for path in paths:
        for name, value in re.findall(r'^set (\w+) (\S.*)$', read(path), re.M):
            value = value.strip()
            number = re.fullmatch(r'[\d.]+', value)
            scaled = re.fullmatch(r'\[expr \{([\d.]+) \* \$(\w+)\}\]', value)
            if number:
                values[name] = float(value)
            elif scaled and scaled.group(2) in values:
                values[name] = float(scaled.group(1)) * values[scaled.group(2)]
    return values


def budget_figures(limits_path, sdc_dir, report, names):
    limits = tomllib.loads(read(limits_path))
    ports = limits.get('timing', {}).get('port', [])
    need(ports, f'{limits_path} has no [[timing.port]] entries')
    func = sdc_values([os.path.join(sdc_dir, 'ripple_fpe_func.sdc'), os.path.join(sdc_dir, 'ripple_fpe_common.sdc')])
    shift = sdc_values([os.path.join(sdc_dir, 'ripple_fpe_shift.sdc'), os.path.join(sdc_dir, 'ripple_fpe_common.sdc')])
    for values, mode in ((func, 'func'), (shift, 'shift')):
        for name in ('clk_period', 'pclk_period', 'load_budget', 'result_budget', 'apb_budget', 'scan_budget'):
            need(name in values, f'the {mode} constraints set no {name}')

    # Every port's hold budget is one -min value in the common constraints.
    minimums = set(re.findall(r'^set_(?:input|output)_delay .*-min (\S+) ', read(os.path.join(sdc_dir, 'ripple_fpe_common.sdc')), re.M))
    need(len(minimums) == 1, f'the constraints give the ports {len(minimums)} different -min values')
    minimum = minimums.pop()

    groups = [
        ('load port', 'ld_valid, ld_last, ld_data', 'ld_valid', 'in', 'clk', 'load_budget'),
        ('', 'ld_ready', 'ld_ready', 'out', 'clk', 'load_budget'),
        ('result port', 'res_ready', 'res_ready', 'in', 'clk', 'result_budget'),
        ('', 'res_valid, res_last, res_data', 'res_valid', 'out', 'clk', 'result_budget'),
        ('APB', 'apb_sel, apb_enable, apb_write,\napb_addr, apb_wdata', 'apb_sel', 'in', 'pclk', 'apb_budget'),
        ('', 'apb_rdata, apb_ready, apb_slverr,\napb_irq', 'apb_rdata', 'out', 'pclk', 'apb_budget'),
        ('scan chains 0 to 14', 'scan_in[14:0]', 'scan_in', 'in', 'clk', 'scan_budget'),
        ('', 'scan_out[14:0]', 'scan_out', 'out', 'clk', 'scan_budget'),
        ('scan chain 15', 'scan_in[15]', 'scan_in', 'in', 'pclk', 'apb_budget'),
        ('', 'scan_out[15]', 'scan_out', 'out', 'pclk', 'apb_budget'),
        ('scan enable', 'scan_en', 'scan_en', 'in', 'clk', 'scan_budget'),
    ]
    rows = []
    for group, pins, sample, direction, clock, variable in groups:
        limit = ''
        for entry in ports:
            if 'func' not in entry.get('modes', ['func']):
                continue
            if not any(fnmatch.fnmatch(sample, pattern) for pattern in entry['name']):
                continue
            key = 'input' if direction == 'in' else 'output'
            if f'{key}_ns' in entry:
                limit = f'{entry[f"{key}_ns"][1] * 1000:.0f} ps'
                break
            if f'{key}_pct' in entry:
                limit = f'{entry[f"{key}_pct"][1]:.0f}% of {clock}'
                break
        need(limit, f'{limits_path} gives no {direction}put budget for {sample}')
        budget = func[variable]
        period = func[f'{clock}_period']
        if direction == 'in':
            meaning = f'valid by {budget:.1f} ps'
        else:
            meaning = f'valid by {period - budget:.1f} ps'
        rows.append([group, pins, direction, clock, f'{budget:.1f}', minimum, limit, meaning])

    common = [entry for entry in ports if entry.get('name') == ['*'] and 'driver' in entry]
    need(common, f'{limits_path} names no driver and load for the ports')
    shift_entry = [entry for entry in ports if 'shift' in entry.get('modes', [])]
    need(shift_entry, f'{limits_path} gives no budget for the shift mode')
    skew = {}
    for item in report['checks'].get('clocks', {}).get('items', []):
        found = re.match(r'port_skew/func/(\w+)/(\w+)$', item['name'])
        value = re.match(r'([\d.]+) ns \(at most ([\d.]+)\)', item['text'])
        if found and value:
            skew[(found.group(2), found.group(1))] = (float(value.group(1)) * 1000, float(value.group(2)) * 1000)
    need(('clk', 'SS') in skew and ('pclk', 'SS') in skew, 'the sign-off report has no port skew at SS')

    out = io.StringIO()
    out.write(header_line(limits_path))
    out.write(f'\nExternal delays of the functional mode in ps, as the constraints set them, beside the '
              f'specification\'s limits. Each counts from the clock edge as it reaches the block\'s registers (the '
              f'budget reference of the clock table), and the last column gives the time after that edge at '
              f'which a signal must be, or will be, valid at the pin. Every input is driven by {common[0]["driver"]} and every output drives '
              f'{common[0]["load_ff"]:.0f} fF. In the shift mode both clocks run at {shift["clk_period"] / 1000:.0f} '
              f'ns and every port has {shift_entry[0]["input_pct"][1]:.0f}% of the period '
              f'({shift["load_budget"]:.0f} ps).\n\n')
    out.write(table(['Group', 'Ports', 'Dir', 'Clock', 'Max', 'Min', 'Limit', 'At the pin'], rows))
    out.write(f'\nIn sign-off run {names.signoff} the registers at the ports lay within '
              f'{skew[("clk", "SS")][0]:.1f} ps of the clk reference (at most {skew[("clk", "SS")][1]:.1f}) and '
              f'{skew[("pclk", "SS")][0]:.1f} ps of the pclk reference at SS.\n')
    return out.getvalue()


# power and drop

def power_figures(report, idle_path, results, names):
    figures = report['figures']
    for name in ('power_mw', 'macro_power_mw', 'clock_power_mw', 'leakage_power_mw', 'bench_peak_start_ns',
                 'bench_peak_end_ns', 'ir_drop_pct'):
        need(name in figures, f'the sign-off report has no {name}')
    corner = ''
    for item in report['checks'].get('power', {}).get('items', []):
        found = re.search(r'corner (\w+)', item.get('text', ''))
        if item['name'] == 'total' and found:
            corner = found.group(1)
    need(corner, 'the sign-off report does not name the power corner')
    drops = []
    for item in report['checks'].get('ir', {}).get('items', []):
        found = re.match(r'([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)', item['text'])
        if item['name'].startswith('drop/') and found:
            drops.append([item['name'][5:], f'{float(found.group(1)):.2f}%', f'{found.group(3)} mV',
                          f'{found.group(2)}%', f'({found.group(5)}, {found.group(6)})'])
    need(len(drops) == 2, f'the sign-off report gives the drop of {len(drops)} nets, not 2')

    idle = {}
    for line in read(idle_path).splitlines():
        key, _, value = line.partition(' ')
        idle[key] = value
    for key in ('power_mw', 'clock_mw', 'leakage_mw', 'window_from_ns', 'window_to_ns', 'corner', 'netlist',
                'unknown_nets', 'bench'):
        need(key in idle, f'{idle_path} has no {key}')
    netlist = os.path.join(results, '6_final.v')
    need(os.path.realpath(idle['netlist']) == os.path.realpath(netlist), f'{idle_path} is not of {netlist}')
    newer(idle_path, netlist)

    rows = [
        ['peak workload', f'{figures["bench_peak_start_ns"]:.0f} to {figures["bench_peak_end_ns"]:.0f} ns',
         corner, f'{figures["power_mw"]:.1f}', f'{figures["macro_power_mw"]:.1f}',
         f'{figures["clock_power_mw"]:.1f}', f'{figures["leakage_power_mw"]:.2f}',
         f'{16 * figures["power_mw"]:.0f}', f'sign-off run {names.signoff}'],
        ['idle, both clocks running', f'{float(idle["window_from_ns"]):.0f} to {float(idle["window_to_ns"]):.0f} ns',
         idle['corner'], f'{float(idle["power_mw"]):.2f}', 'not modelled', f'{float(idle["clock_mw"]):.2f}',
         f'{float(idle["leakage_mw"]):.2f}', f'{16 * float(idle["power_mw"]):.0f}', f'make idle-power,\nbench of {idle["bench"]}'],
    ]
    out = io.StringIO()
    out.write(header_line(idle_path))
    out.write(f'\nPower of layout {names.layout} (commit {names.commit}) in mW, over windows of the testbench\'s '
              f'workload run. The peak figure counts the specification\'s SRAM power and the idle figure none, so '
              f'both are estimates.\n\n')
    out.write(table(['Window', 'Time', 'Corner', 'Total', 'SRAMs', 'Clock', 'Leakage', '16 engines', 'From'], rows))
    out.write(f'\nIn the idle run {idle["unknown_nets"]} nets stayed unknown through the window, in a four-state '
              f'simulation from power-up, and count as not toggling.\n')
    out.write(f'\nStatic drop at the peak power, sign-off run {names.signoff}, with ideal supplies at the bumps\' '
              f'feed points (coordinates in um):\n\n')
    out.write(table(['Net', 'Drop', 'Drop (mV)', 'Limit', 'Worst cell at'], drops))
    return out.getvalue()


# scan

def scan_figures(log_path, chains_path, results, lef_pins, names):
    log = read(log_path)
    chains = read(chains_path)
    netlist = os.path.join(results, '6_final.v')
    source = re.match(r'^// Generated by \S+ from (\S+)', chains)
    need(source and os.path.realpath(source.group(1)) == os.path.realpath(netlist),
         f'{chains_path} was not traced on {netlist}')
    newer(log_path, netlist)
    need(re.search(r'^SCAN SHIFT PASS', log, re.M), f'{log_path} does not end in a pass')
    positions = {}
    for pin in lef_pins:
        if pin['name'].startswith('scan_'):
            layer, x0, y0, x1, y1 = pin['shapes'][0]
            positions[pin['name']] = (y0 + y1) / 2
    rows = []
    for chain, flops, kind in re.findall(r'^chain\s+(\d+):\s+(\d+) flops, (inverting|not inverting)', log, re.M):
        chain = int(chain)
        need(f'scan_in[{chain}]' in positions and f'scan_out[{chain}]' in positions,
             f'the LEF has no scan pins of chain {chain}')
        rows.append([str(chain), 'pclk' if chain == 15 else 'clk', flops,
                     'yes' if kind == 'inverting' else 'no',
                     f'{positions[f"scan_in[{chain}]"]:.3f}', f'{positions[f"scan_out[{chain}]"]:.3f}'])
    need(len(rows) == 16, f'{log_path} gives {len(rows)} chains, not 16')
    out = io.StringIO()
    out.write(header_line(log_path))
    out.write(f'\nScan chains of layout {names.layout} (commit {names.commit}), as the scan shift simulation of its '
              f'routed netlist traced and shifted them. ``scan_in`` pins are on the west edge and ``scan_out`` pins '
              f'on the east edge, at the y given in um.\n\n')
    out.write(table(['Chain', 'Clock', 'Flops', 'Inverts', 'scan_in y', 'scan_out y'], rows))
    return out.getvalue()


def header_line(source):
    return f'.. Generated by {GENERATOR} from {source} and the files it names; rerun make integration-notes\n'


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', required=True, help='name of the layout run, as in the runs table')
    parser.add_argument('--commit', required=True, help='commit the layout was built from')
    parser.add_argument('--signoff', help='name of the sign-off run of that layout')
    parser.add_argument('--results', default='build/flow/results/asap7/ripple_fpe/base')
    parser.add_argument('--lef', default='build/views/ripple_fpe.lef')
    parser.add_argument('--report', default='build/signoff/ripple_fpe/report.json')
    parser.add_argument('--clocks', default='build/reports/clocks.rpt')
    parser.add_argument('--idle', default='build/docs/idle/idle_power.txt')
    parser.add_argument('--scan-log', default='build/sim/scan/scan_shift.log')
    parser.add_argument('--scan-chains', default='build/sim/scan/chains.txt')
    parser.add_argument('--sources', default='signoff/ripple_fpe.sources.toml')
    parser.add_argument('--bump-map', default='views/ripple_fpe_bumps.csv')
    parser.add_argument('--limits', default='signoff/ripple_fpe.limits.toml')
    parser.add_argument('--constraints', default='constraints')
    parser.add_argument('--out', default='doc/generated')
    parser.add_argument('--pin-map', default='views/ripple_fpe_pins.csv')
    parser.add_argument('--parts', nargs='+', choices=PARTS, default=list(PARTS),
                        help='parts to write; pins and bumps read no sign-off report')
    names = parser.parse_args(argv)

    try:
        definition = os.path.join(names.results, '6_final.def')
        report = None
        if set(names.parts) - {'pins', 'bumps'}:
            need(names.signoff, 'the parts from a sign-off run need --signoff')
            report = json.loads(read(names.report))
            need('figures' in report and 'checks' in report and 'inputs' in report,
                 f'{names.report} is not a sign-off report')
            need(report.get('verdict'), f'{names.report} has no verdict')
            recorded = [digest for path, digest in report['inputs'].items() if path.endswith('/6_final.def')]
            need(recorded, f'{names.report} does not record the DEF it read')
            need(recorded[0] == sha256(definition), f'{names.report} was made on another DEF than {definition}')
        newer(names.lef, definition)

        pins, listing, width, height, lef_pins = pin_figures(names.lef, names)
        makers = {
            'pins': lambda: pins,
            'bumps': lambda: bump_figures(names.sources, names.bump_map, width, height, names),
            'clocks': lambda: clock_figures(names.clocks, names.results, report, names),
            'budgets': lambda: budget_figures(names.limits, names.constraints, report, names),
            'power': lambda: power_figures(report, names.idle, names.results, names),
            'scan': lambda: scan_figures(names.scan_log, names.scan_chains, names.results, lef_pins, names),
        }
        parts = {f'{part}.rst': makers[part]() for part in PARTS if part in names.parts}
    except (Missing, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as problem:
        print(f'integration_figures: FAIL, {problem}')
        return 1

    os.makedirs(names.out, exist_ok=True)
    paths = {os.path.join(names.out, name): text for name, text in parts.items()}
    if 'pins' in names.parts:
        paths[names.pin_map] = listing
    for path, text in paths.items():
        with open(path + '.new', 'w') as stream:
            stream.write(text)
        os.replace(path + '.new', path)
        print(f'integration_figures: wrote {path}')
    run = f', sign-off run {names.signoff} ({report["verdict"]})' if report else ''
    print(f'integration_figures: PASS, layout {names.layout} of {names.commit}{run}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
