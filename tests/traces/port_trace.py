#!/usr/bin/env python3
"""Records the port traces of the bench runs for one RTL tree, and compares two trees' traces."""

import argparse
import concurrent.futures
import contextlib
import hashlib
import io
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'tests'))
import bench_config  # noqa: E402

RECORDER = 'tests/traces/port_recorder.sv'
RUN_SECONDS = 600
STATUS_ADDRESS = 0x024
VALUE = r'[0-9a-fxzA-FXZ]+'


class TraceError(Exception):
    pass


# runs of the bench

def bench_runs():
    with open(os.path.join(ROOT, 'design.json')) as stream:
        design = json.load(stream)
    return design, [(bench_config.run_name(args), args) for args in design['bench']['plusargs']]


def rtl_files(tree):
    """The RTL of a tree as its own design.json lists it, with the tree's simulation models."""
    with open(os.path.join(tree, 'design.json')) as stream:
        files = [os.path.join(tree, name) for name in json.load(stream)['files']]
    models = os.path.join(tree, 'models')
    for name in sorted(os.listdir(models)):
        path = os.path.join(models, name)
        if name.endswith(('.sv', '.v')) and path not in files:
            files.append(path)
    return files


def record(args):
    design, runs = bench_runs()
    bench = design['bench']
    build = os.path.join(args.out, 'obj')
    os.makedirs(args.out, exist_ok=True)
    shutil.rmtree(build, ignore_errors=True)
    for name, _ in runs:
        for suffix in ('.trace', '.log'):
            with contextlib.suppress(FileNotFoundError):
                os.remove(os.path.join(args.out, name + suffix))

    # The tree is copied first, because rtl/ may be edited while the runs go on.
    tree = os.path.join(args.out, 'tree')
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    shutil.copy(os.path.join(args.tree, 'design.json'), tree)
    for folder in ('rtl', 'models'):
        shutil.copytree(os.path.join(args.tree, folder), os.path.join(tree, folder))

    # bench with the recorder
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--timescale', '1ns/1ps', '--top', bench['top'], '-Mdir', build, '-j', str(args.jobs),
               '-O2'] + rtl_files(tree) + bench['files'] + [RECORDER]
    print('building the bench with %s' % os.path.join(args.tree, 'rtl'), flush=True)
    describe_tree(args.tree, args.out, args.origin)
    with open(os.path.join(args.out, 'build.log'), 'w') as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(build, 'V' + bench['top'])
    if built != 0 or not os.access(binary, os.X_OK):
        with open(os.path.join(args.out, 'build.log')) as log:
            print(''.join(log.readlines()[-20:]))
        print('record: FAIL, the bench did not build')
        return 1

    # runs, at most args.jobs at a time
    period = design['clocks'][0]['period_ns']

    def run_one(name, plusargs):
        trace = os.path.abspath(os.path.join(args.out, name + '.trace'))
        line = [os.path.abspath(binary)] + plusargs.split() + ['+period_ns=%s' % period, '+port_trace=' + trace]
        with open(os.path.join(args.out, name + '.log'), 'w') as log:
            try:
                subprocess.run(line, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            except subprocess.TimeoutExpired:
                log.write('ERROR: run stopped after %d s\n' % RUN_SECONDS)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda run: run_one(*run), runs))

    for name, _ in runs:
        bench_config.verdict(os.path.join(args.out, name + '.log'))
    return 0


def describe_tree(source, out, origin=None):
    """Writes the digest of each file of the copied tree, and where it came from."""
    tree = os.path.join(out, 'tree')
    lines = []
    for folder, _, names in sorted(os.walk(tree)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            with open(path, 'rb') as stream:
                lines.append('%s %s\n' % (hashlib.sha256(stream.read()).hexdigest(), os.path.relpath(path, tree)))
    with open(os.path.join(out, 'tree.sha256'), 'w') as stream:
        stream.writelines(lines)
    if origin is None:
        origin = 'copied from %s' % source
    if os.path.abspath(source) == ROOT:
        head = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], cwd=ROOT, capture_output=True, text=True)
        edits = subprocess.run(['git', 'status', '--porcelain', '--', 'rtl', 'models', 'design.json'], cwd=ROOT,
                               capture_output=True, text=True)
        changed = ' '.join(line[3:] for line in edits.stdout.splitlines())
        origin = 'of the working tree at %s%s' % (head.stdout.strip(), ', uncommitted: ' + changed if changed else '')
    with open(os.path.join(out, 'tree.txt'), 'w') as stream:
        stream.write(origin + '\n')
    print('RTL %s' % origin)


def tree_difference(base_dir, new_dir):
    digests = []
    for folder in (base_dir, new_dir):
        with open(os.path.join(folder, 'tree.sha256')) as stream:
            digests.append(dict(reversed(line.split()) for line in stream))
    return [name for name in sorted(set(digests[0]) | set(digests[1]))
            if digests[0].get(name) != digests[1].get(name)]


# traces

def read_trace(path):
    """Returns {clock: (port names, [(cycle, time_ps, values)])} of a whole trace."""
    if not os.path.exists(path):
        raise TraceError('no trace %s' % path)
    clocks = {}
    ended = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if ended is not None:
                raise TraceError('%s:%d: line after the end line' % (path, number))
            if words[:1] == ['ports'] and len(words) > 2 and words[1] not in clocks:
                clocks[words[1]] = (words[2:], [])
                continue
            if words[:1] == ['end'] and len(words) == 1 + 2 * len(clocks) and clocks:
                ended = dict(zip(words[1::2], words[2::2]))
                continue
            if words and words[0] in clocks:
                names, edges = clocks[words[0]]
                if (len(words) == 3 + len(names) and words[1] == str(len(edges)) and words[2].isdigit()
                        and all(re.fullmatch(VALUE, word) for word in words[3:])):
                    edges.append((len(edges), int(words[2]), tuple(word.lower() for word in words[3:])))
                    continue
            raise TraceError('%s:%d: unparsed line: %s' % (path, number, line.strip()[:120]))
    if ended is None:
        raise TraceError('%s: no end line, the run was cut short' % path)
    for clock, (_, edges) in clocks.items():
        if ended.get(clock) != str(len(edges)):
            raise TraceError('%s: end line gives %s %s edges, the trace holds %d'
                             % (path, ended.get(clock), clock, len(edges)))
    if set(clocks) != {'clk', 'pclk'}:
        raise TraceError('%s: clocks %s, not clk and pclk' % (path, ' '.join(sorted(clocks))))
    return clocks


def write_trace(path, clocks):
    with open(path, 'w') as stream:
        for clock, (names, _) in clocks.items():
            stream.write('ports %s %s\n' % (clock, ' '.join(names)))
        for clock, (_, edges) in clocks.items():
            for cycle, time_ps, values in edges:
                stream.write('%s %d %d %s\n' % (clock, cycle, time_ps, ' '.join(values)))
        stream.write('end %s\n' % ' '.join('%s %d' % (clock, len(edges)) for clock, (_, edges) in clocks.items()))


def first_cycle_difference(base, new):
    """None when every clock has the same edges with the same values, else a description."""
    found = []
    for clock in ('clk', 'pclk'):
        names, old_edges = base[clock]
        new_names, new_edges = new[clock]
        if names != new_names:
            return 'the %s ports differ: %s against %s' % (clock, ' '.join(names), ' '.join(new_names))
        for (cycle, time_ps, old), (_, _, value) in zip(old_edges, new_edges):
            if old != value:
                ports = ', '.join('%s %s to %s' % (name, a, b) for name, a, b in zip(names, old, value) if a != b)
                found.append((time_ps, '%s cycle %d (%d ps): %s' % (clock, cycle, time_ps, ports)))
                break
        else:
            if len(old_edges) != len(new_edges):
                shorter = min(len(old_edges), len(new_edges))
                time_ps = (old_edges if len(old_edges) > shorter else new_edges)[shorter][1]
                found.append((time_ps, '%s edges %d against %d' % (clock, len(old_edges), len(new_edges))))
    return min(found)[1] if found else None


# transactions

def is_high(value):
    return value == '1'


def transactions(clocks):
    """Load beats, result words and APB transfers, each a list of (key, cycle, time_ps)."""
    names, edges = clocks['clk']
    column = {name: index for index, name in enumerate(names)}
    loads = []
    words = []
    for cycle, time_ps, values in edges:
        if is_high(values[column['ld_valid']]) and is_high(values[column['ld_ready']]):
            loads.append((('last', values[column['ld_last']], 'data', values[column['ld_data']]), cycle, time_ps))
        if is_high(values[column['res_valid']]) and is_high(values[column['res_ready']]):
            words.append((('last', values[column['res_last']], 'data', values[column['res_data']]), cycle, time_ps))

    # A run of equal STATUS reads is one transfer, because the bench polls STATUS until a
    # sweep ends and the number of polls follows the latency.
    names, edges = clocks['pclk']
    column = {name: index for index, name in enumerate(names)}
    transfers = []
    for cycle, time_ps, values in edges:
        if not all(is_high(values[column[name]]) for name in ('apb_sel', 'apb_enable', 'apb_ready')):
            continue
        address = values[column['apb_addr']]
        slverr = values[column['apb_slverr']]
        if is_high(values[column['apb_write']]):
            key = ('write', address, 'data', values[column['apb_wdata']], 'slverr', slverr)
        else:
            key = ('read', address, 'data', values[column['apb_rdata']], 'slverr', slverr)
            status = re.fullmatch(r'[0-9a-f]+', address) and int(address, 16) & 0xFFC == STATUS_ADDRESS
            if status and transfers and transfers[-1][0] == key:
                continue
        transfers.append((key, cycle, time_ps))
    return {'load beat': loads, 'result word': words, 'APB transfer': transfers}


def describe(kind, item):
    key, cycle, time_ps = item
    clock = 'pclk' if kind == 'APB transfer' else 'clk'
    return '%s at %s cycle %d (%d ps)' % (' '.join(key), clock, cycle, time_ps)


def first_transaction_difference(base, new):
    found = []
    for kind in base:
        old_items, new_items = base[kind], new[kind]
        for index in range(max(len(old_items), len(new_items))):
            old = old_items[index] if index < len(old_items) else None
            value = new_items[index] if index < len(new_items) else None
            if old is None or value is None or old[0] != value[0]:
                time_ps = min(item[2] for item in (old, value) if item is not None)
                found.append((time_ps, '%s %d: 1.0 %s, 1.1 %s' % (
                    kind, index, describe(kind, old) if old else 'has none',
                    describe(kind, value) if value else 'has none')))
                break
    return min(found)[1] if found else None


# comparison of one run

def figures(log, name):
    with open(log, errors='replace') as stream:
        return [line.split()[2] for line in stream if line.startswith('FIGURE %s ' % name)]


def bench_passed(log):
    captured = io.StringIO()
    with contextlib.redirect_stdout(captured):
        status = bench_config.verdict(log)
    return status == 0, ' '.join(captured.getvalue().split())


def compare_run(name, base_dir, new_dir):
    """Returns (outcome, text), outcome one of equal, shift, different, error."""
    counts = ''
    try:
        for folder in (base_dir, new_dir):
            passed, verdict = bench_passed(os.path.join(folder, name + '.log'))
            if not passed:
                return 'error', 'bench run failed in %s: %s' % (folder, verdict)
        base = read_trace(os.path.join(base_dir, name + '.trace'))
        new = read_trace(os.path.join(new_dir, name + '.trace'))
        base_items = transactions(base)
        new_items = transactions(new)
        counts = ' (%d clk and %d pclk edges, %s)' % (
            len(base['clk'][1]), len(base['pclk'][1]),
            ', '.join('%d %ss' % (len(items), kind) for kind, items in base_items.items()))
        cycle_difference = first_cycle_difference(base, new)
        if cycle_difference is None:
            return 'equal', 'cycle-equal' + counts
        difference = first_transaction_difference(base_items, new_items)
        if difference is not None:
            return 'different', 'DIFFERENT at %s; first cycle difference %s' % (difference, cycle_difference)
    except (OSError, KeyError, TraceError) as problem:
        return 'error', 'not compared: %s' % problem

    words = list(zip(base_items['result word'], new_items['result word']))
    if words:
        offsets = 'result word offsets %+d first, %+d last (clk cycles)' % (
            words[0][1][1] - words[0][0][1], words[-1][1][1] - words[-1][0][1])
    else:
        offsets = 'no result words'
    sweeps = 'sweep_cycles 1.0 [%s], 1.1 [%s]' % (
        ' '.join(figures(os.path.join(base_dir, name + '.log'), 'sweep_cycles')),
        ' '.join(figures(os.path.join(new_dir, name + '.log'), 'sweep_cycles')))
    return 'shift', 'transaction-equal with a shift: %s; %s; first cycle difference %s%s' % (
        offsets, sweeps, cycle_difference, counts)


def compare(args):
    _, runs = bench_runs()
    names = args.runs or [name for name, _ in runs]
    tally = {'equal': 0, 'shift': 0, 'different': 0, 'error': 0}
    try:
        for label, folder in (('1.0', args.base), ('1.1', args.new)):
            with open(os.path.join(folder, 'tree.txt')) as stream:
                print('%s: %s, RTL %s' % (label, folder, stream.read().strip()))
        changed = tree_difference(args.base, args.new)
        print('files that differ: %s' % (' '.join(changed) if changed else 'none'))
    except OSError as problem:
        print('no record of the RTL tree: %s' % problem)
        tally['error'] += 1
    for name in names:
        outcome, text = compare_run(name, args.base, args.new)
        tally[outcome] += 1
        print('%-30s %s' % (name, text))
    print('%d runs: %d cycle-equal, %d transaction-equal with a shift, %d DIFFERENT, %d not compared'
          % (len(names), tally['equal'], tally['shift'], tally['different'], tally['error']))
    return 1 if tally['different'] or tally['error'] else 0


# negative cases

def shifted(clocks):
    """Every clock's values one edge later, the first edge's values repeated."""
    copy = {}
    for clock, (names, edges) in clocks.items():
        step = edges[-1][1] - edges[-2][1]
        times = [time_ps for _, time_ps, _ in edges] + [edges[-1][1] + step]
        values = [edges[0][2]] + [value for _, _, value in edges]
        copy[clock] = (names, [(cycle, times[cycle], values[cycle]) for cycle in range(len(values))])
    return copy


def changed_word(clocks, index):
    names, edges = clocks['clk']
    column = names.index('res_data')
    cycle = transactions(clocks)['result word'][index][1]
    values = list(edges[cycle][2])
    values[column] = values[column][:-1] + '%x' % (int(values[column][-1], 16) ^ 1)
    edges = list(edges)
    edges[cycle] = (cycle, edges[cycle][1], tuple(values))
    return dict(clocks, clk=(names, edges))


def extra_poll(clocks):
    """One more STATUS read where two reads in a row return the same value."""
    names, edges = clocks['pclk']
    column = {name: index for index, name in enumerate(names)}
    reads = []
    for cycle, _, values in edges:
        if all(is_high(values[column[name]]) for name in ('apb_sel', 'apb_enable', 'apb_ready')):
            status = not is_high(values[column['apb_write']]) and int(values[column['apb_addr']], 16) & 0xFFC == STATUS_ADDRESS
            reads.append((cycle, status, values[column['apb_rdata']]))
    for (first, status, data), (second, next_status, next_data) in zip(reads, reads[1:]):
        if status and next_status and data == next_data:
            break
    else:
        raise TraceError('no two equal STATUS reads in a row')
    step = edges[1][1] - edges[0][1]
    values = [value for _, _, value in edges]
    values[second + 1:second + 1] = values[first + 1:second + 1]
    copy = [(cycle, edges[0][1] + cycle * step, value) for cycle, value in enumerate(values)]
    return dict(clocks, pclk=(names, copy))


def negative(args):
    source = os.path.join(args.new, args.run + '.trace')
    clocks = read_trace(source)
    words = transactions(clocks)['result word']
    if len(words) < 2:
        print('negative: FAIL, run %s has %d result words' % (args.run, len(words)))
        return 1
    reference_outcome, reference = compare_run(args.run, args.base, args.new)
    if reference_outcome not in ('equal', 'shift'):
        print('negative: FAIL, run %s itself is %s' % (args.run, reference))
        return 1
    if reference_outcome == 'equal':
        first_offset = last_offset = 0
    else:
        found = re.search(r'offsets ([-+]\d+) first, ([-+]\d+) last', reference)
        first_offset, last_offset = int(found.group(1)), int(found.group(2))
    index = len(words) // 2

    cases = [
        ('shifted by one cycle', lambda path: write_trace(path, shifted(clocks)), 'shift',
         'offsets %+d first, %+d last' % (first_offset + 1, last_offset + 1)),
        ('one more STATUS poll', lambda path: write_trace(path, extra_poll(clocks)), 'shift',
         'offsets %+d first, %+d last' % (first_offset, last_offset)),
        ('result word %d changed' % index, lambda path: write_trace(path, changed_word(clocks, index)),
         'different', 'DIFFERENT at result word %d:' % index),
        ('line cut short', lambda path: cut_line(source, path), 'error', 'unparsed line'),
        ('trace missing', lambda path: None, 'error', 'no trace'),
    ]
    status = 0
    for number, (title, make, expected, text) in enumerate(cases, 1):
        folder = os.path.join(args.work, 'case%d' % number)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for name in (args.run + '.log', 'tree.txt', 'tree.sha256'):
            shutil.copy(os.path.join(args.new, name), folder)
        make(os.path.join(folder, args.run + '.trace'))
        with contextlib.redirect_stdout(io.StringIO()) as captured:
            exit_status = compare(argparse.Namespace(base=args.base, new=folder, runs=[args.run]))
        outcome, line = compare_run(args.run, args.base, folder)
        seen = outcome == expected and text in line and exit_status == (0 if expected == 'shift' else 1)
        if expected == 'shift':
            seen = seen and 'first cycle difference' in line
        print('%s %s: exit %d, %s' % ('as expected' if seen else 'NOT AS EXPECTED', title, exit_status, line))
        if not seen:
            print(captured.getvalue(), end='')
            status = 1
    print('negative cases: %s' % ('all seen as expected' if status == 0 else 'FAIL'))
    return status


def cut_line(source, path):
    with open(source) as stream:
        lines = stream.readlines()
    middle = len(lines) // 2
    lines[middle] = lines[middle].rsplit(' ', 1)[0] + '\n'
    with open(path, 'w') as stream:
        stream.writelines(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    one = commands.add_parser('record', help='build the bench on one RTL tree and record every run')
    one.add_argument('--tree', required=True, help='folder with design.json, rtl/ and models/')
    one.add_argument('--out', required=True)
    one.add_argument('--jobs', type=int, default=3)
    one.add_argument('--origin', help='where the tree comes from, for the reports')
    one = commands.add_parser('compare', help='compare the traces of two recordings')
    one.add_argument('--base', required=True)
    one.add_argument('--new', required=True)
    one.add_argument('--runs', nargs='*')
    one = commands.add_parser('negative', help='compare altered copies of a trace, which must fail')
    one.add_argument('--base', required=True)
    one.add_argument('--new', required=True)
    one.add_argument('--run', required=True)
    one.add_argument('--work', required=True)
    args = parser.parse_args(argv)
    return {'record': record, 'compare': compare, 'negative': negative}[args.command](args)


if __name__ == '__main__':
    sys.exit(main())
