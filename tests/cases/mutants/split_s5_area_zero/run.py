#!/usr/bin/env python3
"""Split proof of the grade's lane mutant s5_area_zero stuck at 0.

Run from the repository root:

    python3 tests/cases/mutants/split_s5_area_zero/run.py
    python3 tests/cases/mutants/split_s5_area_zero/run.py --bad

Each part prints 'part NAME: PASS|FAIL|UNDECIDED after N s'; the last line is
SPLIT PROOF PASS only when every part passed, and the exit status is 0 only
then. A part that runs out of time, or ends without a result, is UNDECIDED.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..', '..'))
MUTANTS = os.path.dirname(HERE)

# the grade's LANE_RTL, in its order
LANE_RTL = ['rtl_1250/cov_pkg.sv', 'rtl/clock_gate.sv', 'rtl/cov_lane_csa.sv',
            'rtl/cov_lane_products.sv', 'rtl_1250/cov_lane.sv']

MUTANT_TEXT = "if (k == 0 && s5_area_zero) begin"
MUTANT_NEW = "if (k == 0 && 1'b0) begin"
# bad input: a record of zero area gets the highest C' on edge 0, so edge 0
# passes every sample test
BAD_TEXT = re.compile(r"(if \(k == 0 && s5_area_zero\) begin\s*c_clamped = )21'h100000;")
BAD_NEW = r"\g<1>21'h0fffff;"

# name: kind, top module, lane under test (the RTL's, the mutated copy, both
# or none), parameters, mode and depth
PARTS = {
    # what the lemma takes of a record in stage 4
    'environment': {'kind': 'sby', 'top': 'split_environment', 'lane': 'rtl',
                    'mode': 'prove', 'depth': 2},
    'exact': {'kind': 'sby', 'top': 'split_exact', 'lane': 'rtl', 'mode': 'prove', 'depth': 3},
    'products': {'kind': 'sby', 'top': 'split_products', 'lane': 'rtl', 'mode': 'bmc', 'depth': 1},
    'bound': {'kind': 'z3', 'file': 'bound.smt2'},
    # the lemma at the stage-5 registers: six properties on the lane or on
    # free values, and their composition
    'columns': {'kind': 'sby', 'top': 'split_lemma', 'lane': 'test',
                'parameters': {'CHECK': 0}, 'mode': 'bmc', 'depth': 3},
    'rows': {'kind': 'sby', 'top': 'split_lemma', 'lane': 'test',
             'parameters': {'CHECK': 1}, 'mode': 'bmc', 'depth': 3},
    'signs': {'kind': 'sby', 'top': 'split_signs', 'lane': None, 'mode': 'bmc', 'depth': 1},
    'hit': {'kind': 'sby', 'top': 'split_lemma', 'lane': 'test',
            'parameters': {'CHECK': 3}, 'mode': 'bmc', 'depth': 3},
    'area': {'kind': 'sby', 'top': 'split_lemma', 'lane': 'test',
             'parameters': {'CHECK': 4}, 'mode': 'bmc', 'depth': 3},
    'fill_rule': {'kind': 'z3', 'file': 'fill_rule.smt2'},
    'no_hit': {'kind': 'sby', 'top': 'split_compose', 'lane': None,
               'parameters': {'CHECK': 6}, 'mode': 'bmc', 'depth': 1},
    # the lemma's statement on the lane itself: the RTL's clamp, and the bad input
    'no_hit_rtl': {'kind': 'sby', 'top': 'split_lemma', 'lane': 'rtl',
                   'parameters': {'CHECK': 6}, 'mode': 'bmc', 'depth': 3},
    'no_hit_direct': {'kind': 'sby', 'top': 'split_lemma', 'lane': 'test',
                      'parameters': {'CHECK': 6}, 'mode': 'bmc', 'depth': 3},
    # registers after stage 5, with the lemma at the cut
    'pipeline': {'kind': 'sby', 'top': 'split_pipeline', 'lane': 'pair',
                 'mode': 'prove', 'depth': 4},
}

# the long parts first, so that --jobs 2 overlaps them
PROOF = ['environment', 'exact', 'pipeline', 'products', 'bound', 'columns', 'rows', 'signs',
         'hit', 'area', 'fill_rule', 'no_hit', 'no_hit_rtl']
BAD = ['columns', 'rows', 'hit', 'area', 'no_hit_direct']


def lane_copy(source, out, bad):
    with open(source) as handle:
        text = handle.read()
    if text.count(MUTANT_TEXT) != 1:
        sys.exit('%s holds %r %d times' % (source, MUTANT_TEXT, text.count(MUTANT_TEXT)))
    if bad:
        text, count = BAD_TEXT.subn(BAD_NEW, text)
        if count != 1:
            sys.exit('%s: the zero-area clamp of edge 0 found %d times' % (source, count))
    else:
        text = text.replace(MUTANT_TEXT, MUTANT_NEW)
    name = 'bad_cov_lane.sv' if bad else 'mutant_cov_lane.sv'
    with open(os.path.join(out, name), 'w') as handle:
        handle.write(text)
    renamed, count = re.subn(r'^module\s+cov_lane\b', 'module cov_lane_mutant', text, flags=re.M)
    if count != 1:
        sys.exit('module cov_lane not found once in %s' % source)
    with open(os.path.join(out, 'renamed_' + name), 'w') as handle:
        handle.write(renamed)
    return os.path.join(out, name), os.path.join(out, 'renamed_' + name)


def sby_file(part, name, rtl, test_lane, renamed_lane, out, timeout):
    lanes = {'rtl': [rtl[-1]], 'test': [test_lane], 'pair': [rtl[-1], renamed_lane]}.get(part['lane'])
    sources = (rtl[:-1] + lanes if lanes else []) + [os.path.join(HERE, 'record.sv')]
    if part['top'] in ('split_lemma', 'split_compose'):
        sources.append(os.path.join(HERE, 'properties.sv'))
    sources.append(os.path.join(HERE, part['top'].replace('split_', '') + '.sv'))
    icg = os.path.join(MUTANTS, 'icg_formal.il')
    parameters = ' '.join('-G %s=%d' % item for item in sorted(part.get('parameters', {}).items()))
    path = os.path.join(out, name + '.sby')
    with open(path, 'w') as handle:
        handle.write('[options]\nmode %s\ndepth %d\ntimeout %d\n\n' % (part['mode'], part['depth'], timeout))
        handle.write('[engines]\nsmtbmc z3\n\n')
        handle.write('[script]\n')
        # slang reads the RTL as sign-off does; the clock gate is a box until the model replaces it
        handle.write('read_rtlil -lib %s\n' % icg)
        handle.write('read_slang --top %s %s --single-unit --ignore-timing %s\n' % (
            part['top'], parameters, ' '.join(sources)))
        handle.write('read_rtlil -overwrite %s\n' % icg)
        handle.write('prep -top %s\nflatten\nformalff -declockgate\nopt_clean\n' % part['top'])
        handle.write('select -assert-none t:$dlatch t:$adlatch\n\n[files]\n')
    return path


def run_part(name, command, log, timeout, cwd):
    """PASS, FAIL or UNDECIDED, and the seconds taken."""
    started = time.time()
    with open(log, 'w') as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout + 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
    seconds = time.time() - started
    with open(log) as handle:
        text = handle.read()
    if command[0] == 'z3':
        first = text.strip().split('\n')[0] if text.strip() else ''
        result = {'unsat': 'PASS', 'sat': 'FAIL'}.get(first, 'UNDECIDED')
    elif 'DONE (PASS' in text:
        result = 'PASS'
    elif 'DONE (FAIL' in text:
        result = 'FAIL'
    else:
        result = 'UNDECIDED'
    return result, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--bad', action='store_true',
                        help='run the lemma on a lane whose edge 0 passes every sample of a '
                             'record of zero area; it must end in FAIL')
    parser.add_argument('--part', action='append', choices=sorted(PARTS),
                        help='run only this part (repeatable)')
    parser.add_argument('--timeout', type=int, default=600,
                        help='seconds per part (default %(default)s)')
    parser.add_argument('--jobs', type=int, default=1,
                        help='parts at a time; a prove part runs two solvers (default %(default)s)')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'split_s5_area_zero'),
                        help='run folder (default %(default)s)')
    parser.add_argument('--rtl', nargs='+', default=LANE_RTL,
                        help="the grade's LANE_RTL, from grade_1250.mk (default: %(default)s)")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    rtl = [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in args.rtl]
    if os.path.basename(rtl[-1]) != 'cov_lane.sv':
        sys.exit('the lane file list must end with cov_lane.sv')
    test_lane, renamed_lane = lane_copy(rtl[-1], out, args.bad)
    for path in rtl:
        print('reads %s' % os.path.relpath(path, ROOT))

    names = args.part or (BAD if args.bad else PROOF)

    def start(name):
        part = PARTS[name]
        log = os.path.join(out, name + '.log')
        if part['kind'] == 'z3':
            command = ['z3', '-T:%d' % args.timeout, os.path.join(HERE, part['file'])]
        else:
            command = ['sby', '-f', '-d', os.path.join(out, name),
                       sby_file(part, name, rtl, test_lane, renamed_lane, out, args.timeout)]
        return run_part(name, command, log, args.timeout, out)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        running = {pool.submit(start, name): name for name in names}
        for done in concurrent.futures.as_completed(running):
            result, seconds = done.result()
            results.append(result)
            print('part %s: %s after %.0f s' % (running[done], result, seconds))
            sys.stdout.flush()

    if all(result == 'PASS' for result in results):
        print('SPLIT PROOF PASS')
        return 0
    print('SPLIT PROOF %s' % ('FAIL' if 'FAIL' in results else 'UNDECIDED'))
    return 1


if __name__ == '__main__':
    sys.exit(main())
