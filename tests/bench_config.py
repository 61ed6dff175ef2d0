#!/usr/bin/env python3
"""Reads the bench's sources and runs from design.json, and judges a run's log."""

import json
import os
import re
import shlex
import sys

SIMULATOR_LINE = re.compile(r'^(- |-Info:|\s*$)')


def shell():
    with open(os.environ.get('BENCH_DESIGN', 'design.json')) as stream:
        design = json.load(stream)
    bench = design['bench']
    rtl = list(design['files'])
    models = sorted(os.path.join('models', name) for name in os.listdir('models')
                    if name.endswith('.sv') or name.endswith('.v'))
    rtl += [model for model in models if model not in rtl]
    names = [run_name(args) for args in bench['plusargs']]
    print('BENCH_TOP=%s' % shlex.quote(bench['top']))
    print('PERIOD_NS=%s' % design['clocks'][0]['period_ns'])
    print('RTL_FILES=(%s)' % ' '.join(shlex.quote(name) for name in rtl))
    print('BENCH_FILES=(%s)' % ' '.join(shlex.quote(name) for name in bench['files']))
    print('RUN_ARGS=(%s)' % ' '.join(shlex.quote(args) for args in bench['plusargs']))
    print('RUN_NAMES=(%s)' % ' '.join(shlex.quote(name) for name in names))


def run_name(args):
    words = [word.lstrip('+') for word in args.split() if not word.startswith('+verilator')]
    return ','.join(words)


def verdict(path):
    """Prints one line for the run and returns 0 when its last line is BENCH PASS with no error."""
    name = os.path.basename(path)[:-len('.log')]
    try:
        with open(path, errors='replace') as stream:
            lines = stream.read().splitlines()
    except OSError:
        print('%-34s FAIL  no log' % name)
        return 1
    seconds = ''
    if os.path.exists(path + '.seconds'):
        with open(path + '.seconds') as stream:
            seconds = '%6.2f s' % float(stream.read().strip() or 0)
    own = [line for line in lines if not SIMULATOR_LINE.match(line)]
    last = own[-1] if own else ''
    failures = [line for line in lines if 'BENCH FAIL' in line or re.search(r'%Error|ERROR:', line)]
    figures = ' '.join(line.split(None, 1)[1] for line in lines if line.startswith('FIGURE '))
    passed = last == 'BENCH PASS' and not failures
    print('%-34s %s %s  %s' % (name, 'pass' if passed else 'FAIL', seconds, figures))
    if not passed:
        for line in (failures or own[-3:])[:3]:
            print('    ' + line[:300])
    return 0 if passed else 1


if __name__ == '__main__':
    if sys.argv[1:2] == ['shell']:
        shell()
    elif sys.argv[1:2] == ['verdict']:
        sys.exit(verdict(sys.argv[2]))
    else:
        print('usage: bench_config.py shell | verdict LOG', file=sys.stderr)
        sys.exit(2)
