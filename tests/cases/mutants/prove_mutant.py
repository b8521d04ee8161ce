#!/usr/bin/env python3
"""Equivalence proof of one mutant against the RTL at the ports of its scope.

The mutant is applied to a copy of one RTL file, whose module is renamed
<module>_mutant. The scope's miter (miter_lane.sv or miter_merge.sv) runs the
RTL (gold) and the copy (gate) on the same inputs and asserts in every cycle
that their outputs are equal. This script adds to the flattened miter:

- the start state: each register of gate starts equal to its twin in gold, at
  an arbitrary value (an assumption in the initial cycle);
- one invariant per pair of twin registers outside the mutant's own registers
  (DIFFER below): the twins are equal in every cycle. These are asserted, so
  they are proved too, and they make the outputs' equality inductive;
- a mutant's helpers, if the table gives them: a helper module of asserted
  invariants (helpers_lane.sv), and registers of the mutant's own that must
  equal their twins under a condition; all are proved as well;
- the reset's minimum length, from --reset-cycles, through reset_length.sv.

A bad input (an entry with 'bmc') runs a bounded check instead, with only
the start state and the outputs, so that its fail is an output that differs.

SBY then proves all assertions by k-induction with smtbmc on z3 (--depth). A
PASS is a proof for every input sequence and every start state in which twins
are equal; a FAIL comes with a counterexample trace (engine_0/trace.vcd).

Clock gates: the kit's ICG is modelled in icg_formal.il, and formalff
-declockgate turns each gated register into a register on clk enabled by the
gate's enable, so the proof has a single clock.

Run from the repository root:

    python3 tests/cases/mutants/prove_mutant.py all
    python3 tests/cases/mutants/prove_mutant.py merge_bank_read_enable_reset

The last line is 'PROOF PASS name ...' or 'PROOF FAIL name ...', with the
time; the exit status is 0 when the result is the one the table expects
(pass for a mutant, fail for a bad input), else 1. --expect overrides it.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))

# Reset length at the lane and merge: rst_n must be held for at least 8 clk
# periods at the pin (specification, Resets), and core_rst_n, which both
# receive, is that pin through three flops on clk. 8 periods hold at least 7
# edges, whatever the phase, so the units see at least 7 cycles of reset.
SPEC_RESET_CYCLES = 7

SCOPES = {
    'lane': {
        'module': 'cov_lane',
        'sources': ['rtl/cov_pkg.sv', 'rtl/clock_gate.sv', 'rtl/cov_lane_csa.sv',
                    'rtl/cov_lane_products.sv', 'rtl/cov_lane.sv'],
        'miter': 'miter_lane',
    },
    'merge': {
        'module': 'cov_merge',
        'sources': ['rtl/cov_pkg.sv', 'rtl/clock_gate.sv', 'rtl/cov_merge.sv'],
        'miter': 'miter_merge',
    },
}

# name: scope, file and line of the mutant, the line's text and its mutated
# text, the registers that the mutant may leave different from their twins
# (paths under gold./gate. or gold_/gate_, shell patterns), and the result
# expected at the specification's reset length.
MUTANTS = {
    'lane_s4_edge_valid_reset': {
        'scope': 'lane', 'file': 'rtl/cov_lane.sv', 'line': 301,
        'old': "s4_edge_valid <= 1'b0;",
        'new': "s4_edge_valid <= (k == 2) ? s3_valid : 1'b0;",
        'differ': ['gen_s4[2].s4_edge_valid', 'gen_s5_edge[2].*'],
        'helpers': {
            'file': 'helpers_lane.sv', 'module': 'helpers_lane_edge_valid',
            'ports': {'gold_edge_valid': 'gold.gen_s4[2].s4_edge_valid',
                      'gate_edge_valid': 'gate.gen_s4[2].s4_edge_valid',
                      's4_valid': 'gold.s4_valid', 's5_valid': 'gold.s5_valid',
                      'gold_rows': ('gold', 'gen_s5_edge[2].*'),
                      'gate_rows': ('gate', 'gen_s5_edge[2].*')},
            # each of edge 2's stage-5 registers equals its twin while stage 5 holds a record
            'equal_when': {'gen_s5_edge[2].*': 'gold.s5_valid'},
        },
        'depth': 2,
        'expect': 'pass',
        'what': "sign-off's mutant at rtl/cov_lane.sv:301: rst_n stuck at 1 in "
                "'s4_edge_valid <= 1'b0;' for edge 2, so reset never clears it "
                "(g_slice[4].u_lane.gen_s4[2].s4_edge_valid at the top)",
    },
    'merge_bank_read_enable_reset': {
        'scope': 'merge', 'file': 'rtl/cov_merge.sv', 'line': 311,
        'old': "bank_read_enable <= 1'b0;",
        'new': "bank_read_enable <= read_request & read_hit;",
        'differ': ['bank_read_enable', 'bank_rdata'],
        'expect': 'pass',
        'what': "sign-off's mutant at rtl/cov_merge.sv:309: rst_n stuck at 1 in 'if (!rst_n) "
                "begin' for bank_read_enable, so reset never clears it "
                "(g_slice[6].u_merge.bank_read_enable at the top)",
    },
    # bad inputs: the same places stuck the other way, which change an output, and the
    # merge's mutant under a reset of one cycle, shorter than the specification allows
    'lane_s4_edge_valid_never': {
        'scope': 'lane', 'file': 'rtl/cov_lane.sv', 'line': 303,
        'old': "s4_edge_valid <= s3_valid;",
        'new': "s4_edge_valid <= (k == 2) ? 1'b0 : s3_valid;",
        'differ': ['gen_s4[2].s4_edge_valid', 'gen_s5_edge[2].*'],
        'bmc': 8,
        'expect': 'fail',
        'what': "bad input: s4_edge_valid of edge 2 held in reset, so edge 2's stage-5 rows "
                "never load and the masks go wrong",
    },
    'merge_bank_read_enable_reset_short': {
        'scope': 'merge', 'file': 'rtl/cov_merge.sv', 'line': 311,
        'old': "bank_read_enable <= 1'b0;",
        'new': "bank_read_enable <= read_request & read_hit;",
        'differ': ['bank_read_enable', 'bank_rdata'],
        'reset_cycles': 1,
        'bmc': 8,
        'expect': 'fail',
        'what': "bad input: the merge's mutant with rst_n low for a single cycle, where the "
                "read enable left high by the last reset edge reads the bank and read_data changes",
    },
    'merge_bank_read_enable_never': {
        'scope': 'merge', 'file': 'rtl/cov_merge.sv', 'line': 315,
        'old': "bank_read_enable <= read_request & read_hit;",
        'new': "bank_read_enable <= 1'b0;",
        'differ': ['bank_read_enable', 'bank_rdata'],
        'bmc': 8,
        'expect': 'fail',
        'what': "bad input: if (!rst_n) at rtl/cov_merge.sv:309 stuck at 1 for bank_read_enable, "
                "which then never rises, so the bank is never read and read_data goes stale",
    },
}

FF_TYPES = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$aldff', '$aldffe',
            '$dffsr', '$dffsre', '$ff', '$anyinit'}


def run(command, log, cwd=ROOT):
    with open(log, 'w') as handle:
        status = subprocess.call(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return status


def mutate(mutant, out):
    """Copy of the mutant's file with its line changed and its module renamed."""
    path = os.path.join(ROOT, mutant['file'])
    with open(path) as handle:
        lines = handle.read().split('\n')
    index = mutant['line'] - 1
    if mutant['old'] not in lines[index]:
        sys.exit('%s:%d does not read %r: %r' % (mutant['file'], mutant['line'], mutant['old'],
                                                  lines[index]))
    lines[index] = lines[index].replace(mutant['old'], mutant['new'])
    module = SCOPES[mutant['scope']]['module']
    text = '\n'.join(lines)
    text, count = re.subn(r'^module\s+%s\b' % module, 'module %s_mutant' % module, text, flags=re.M)
    if count != 1:
        sys.exit('module %s not found once in %s' % (module, mutant['file']))
    target = os.path.join(out, 'mutant_' + os.path.basename(mutant['file']))
    with open(target, 'w') as handle:
        handle.write(text)
    return target


def bit_names(netlist):
    """Each bit's public names in the flattened miter."""
    names = {}
    for name, net in netlist['netnames'].items():
        if net.get('hide_name'):
            continue
        for offset, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, offset))
    return names


def matches(path, pattern):
    """Shell-like match in which only * is special, since paths hold [index]."""
    return re.fullmatch('.*'.join(re.escape(part) for part in pattern.split('*')), path) is not None


def twin_name(name):
    for own, other in (('gold.', 'gate.'), ('gold_', 'gate_')):
        if name.startswith(own):
            return other + name[len(own):], name[len(own):]
    return None, None


def pair_registers(netlist, differ):
    """Twin register bits of gold and gate, grouped by gold's wire."""
    names = bit_names(netlist)
    net_bits = {name: net['bits'] for name, net in netlist['netnames'].items()}
    register_bits = set()
    for cell in netlist['cells'].values():
        if cell['type'] in FF_TYPES:
            register_bits.update(b for b in cell['connections']['Q'] if isinstance(b, int))
        elif cell['type'] in ('$dlatch', '$adlatch', '$dlatchsr', '$sr'):
            sys.exit('a latch is left after declockgate: %s' % cell['type'])
    groups = {}
    shared = 0
    unpaired = []
    for bit in sorted(register_bits):
        candidates = names.get(bit, [])
        gold = [(n, o) for n, o in candidates if n.startswith(('gold.', 'gold_'))]
        gate = [(n, o) for n, o in candidates if n.startswith(('gate.', 'gate_'))]
        if gold and gate:
            # one register serves both copies, merged by Yosys (prep keeps registers of
            # unknown start apart, so this is rare): only twins may share one
            if not {twin_name(n)[0] for n, _ in gold} & {n for n, _ in gate}:
                unpaired.append(bit)
            shared += 1
            continue
        if not gold:
            if not gate and not any(n.startswith('u_reset_length.') for n, _ in candidates):
                unpaired.append(bit)
            continue
        # a register bit may carry several names (its own, a port or a vector it drives);
        # the longest is taken for the pair, and any can place it among the mutant's own
        name, offset = sorted(gold, key=lambda entry: (-len(entry[0]), entry))[0]
        other, path = twin_name(name)
        if other not in net_bits or net_bits[other][offset] not in register_bits:
            unpaired.append(bit)
            continue
        paths = {twin_name(n)[1] for n, _ in gold}
        exempt = any(matches(path, pattern) for path in paths for pattern in differ)
        group = groups.setdefault((name, exempt), {'name': name, 'other': other, 'offsets': [],
                                                   'exempt': exempt, 'paths': set()})
        group['offsets'].append(offset)
        group['paths'] |= paths
    # every gate register must have a twin as well
    twins = {(g['other'], o) for g in groups.values() for o in g['offsets']}
    for bit in sorted(register_bits):
        gate = [(n, o) for n, o in names.get(bit, []) if n.startswith(('gate.', 'gate_'))]
        gold = [(n, o) for n, o in names.get(bit, []) if n.startswith(('gold.', 'gold_'))]
        if gate and not gold and not any(t in twins for t in gate):
            unpaired.append(bit)
    return groups, shared, unpaired


def rtlil_name(name):
    return '\\' + name


def sigspec(name, offsets, width):
    if len(offsets) == width and offsets == list(range(width)):
        return rtlil_name(name)
    return '{ %s }' % ' '.join('%s [%d]' % (rtlil_name(name), o) for o in reversed(offsets))


def helper_cell(helpers, groups, widths):
    """RTLIL instance of a mutant's helper module, its ports tied to the miter's wires."""
    lines = ['  cell \\%s \\pair_helpers' % helpers['module']]
    connects = []
    for port, target in sorted(helpers['ports'].items()):
        if isinstance(target, tuple):
            # the mutant's own register bits that match a pattern, on one side, in pair order
            side, pattern = target
            parts = []
            for _, group in sorted(groups.items()):
                if group['exempt'] and any(matches(path, pattern) for path in group['paths']):
                    name = group['name'] if side == 'gold' else group['other']
                    parts.append((name, sorted(group['offsets'])))
            if not parts:
                sys.exit('helper port %s: no register of the mutant matches %s' % (port, pattern))
            width = sum(len(offsets) for _, offsets in parts)
            signal = '{ %s }' % ' '.join(sigspec(name, offsets, widths[name])
                                         for name, offsets in reversed(parts))
            lines.append('    parameter \\%s_WIDTH %d' % (port.upper(), width))
        else:
            if target not in widths:
                sys.exit('helper port %s: no wire %s' % (port, target))
            signal = rtlil_name(target)
        connects.append('    connect \\%s %s' % (port, signal))
    return lines + connects + ['  end']


def add_pairs(rtlil, top, groups, widths, helpers=None, invariants=True):
    """Start-state assumptions and pair invariants, added to the miter's RTLIL."""
    lines = ['  wire \\pair_initstate',
             '  cell $initstate \\pair_initstate_cell',
             '    connect \\Y \\pair_initstate',
             '  end']
    for number, (_, group) in enumerate(sorted(groups.items())):
        name = group['name']
        offsets = sorted(group['offsets'])
        width = len(offsets)
        gold = sigspec(name, offsets, widths[name])
        gate = sigspec(group['other'], offsets, widths[group['other']])
        lines += ['  wire \\pair_equal_%d' % number,
                  '  cell $eq \\pair_eq_%d' % number,
                  '    parameter \\A_SIGNED 0',
                  '    parameter \\A_WIDTH %d' % width,
                  '    parameter \\B_SIGNED 0',
                  '    parameter \\B_WIDTH %d' % width,
                  '    parameter \\Y_WIDTH 1',
                  '    connect \\A %s' % gold,
                  '    connect \\B %s' % gate,
                  '    connect \\Y \\pair_equal_%d' % number,
                  '  end',
                  '  attribute \\keep 1',
                  '  cell $assume \\pair_start_%d' % number,
                  '    connect \\A \\pair_equal_%d' % number,
                  '    connect \\EN \\pair_initstate',
                  '  end']
        if invariants and not group['exempt']:
            lines += ['  attribute \\keep 1',
                      '  cell $assert \\pair_invariant_%d' % number,
                      '    connect \\A \\pair_equal_%d' % number,
                      "    connect \\EN 1'1",
                      '  end']
        elif invariants and helpers:
            # a register of the mutant's own that must equal its twin whenever a condition holds
            for pattern, condition in helpers.get('equal_when', {}).items():
                if any(matches(path, pattern) for path in group['paths']):
                    lines += ['  attribute \\keep 1',
                              '  cell $assert \\pair_invariant_%d' % number,
                              '    connect \\A \\pair_equal_%d' % number,
                              '    connect \\EN %s' % rtlil_name(condition),
                              '  end']
                    break
    if invariants and helpers:
        lines += helper_cell(helpers, groups, widths)
    marker = 'module \\%s\n' % top
    start = rtlil.index(marker)
    end = rtlil.index('\nend\n', start)
    return rtlil[:end] + '\n' + '\n'.join(lines) + rtlil[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('mutant', choices=sorted(MUTANTS) + ['all'],
                        help='a name of the table, or all: every entry in turn, each with its '
                             'own folder under --out')
    parser.add_argument('--reset-cycles', type=int, default=None,
                        help='minimum cycles of each rst_n low stretch (default: the table\'s, '
                             'else %d, the specification\'s; 1 allows any)' % SPEC_RESET_CYCLES)
    parser.add_argument('--depth', type=int, help='induction depth (default: the table\'s, else 4)')
    parser.add_argument('--bmc', type=int, default=None,
                        help='a bounded check of N cycles instead: outputs only, from equal start '
                             'states, which finds an output difference (default: the table\'s, '
                             'else 0 for a proof)')
    parser.add_argument('--expect', choices=('pass', 'fail'), help='override the expected result')
    parser.add_argument('--out', default=None, help='run folder (default build/mutant_proofs/NAME)')
    parser.add_argument('--timeout', type=int, default=3600,
                        help='seconds for SBY before it gives up (default %(default)s)')
    args = parser.parse_args()

    if args.mutant == 'all':
        base = os.path.abspath(args.out or os.path.join(ROOT, 'build', 'mutant_proofs'))
        failed = []
        for name in MUTANTS:
            command = [sys.executable, os.path.abspath(__file__), name,
                       '--out', os.path.join(base, name), '--timeout', str(args.timeout)]
            print('==== %s' % name, flush=True)
            if subprocess.call(command) != 0:
                failed.append(name)
        print('%d passed, %d failed' % (len(MUTANTS) - len(failed), len(failed)))
        return 1 if failed else 0

    mutant = MUTANTS[args.mutant]
    if args.reset_cycles is None:
        args.reset_cycles = mutant.get('reset_cycles', SPEC_RESET_CYCLES)
    scope = SCOPES[mutant['scope']]
    expect = args.expect or mutant['expect']
    args.depth = args.depth or mutant.get('depth', 4)
    bmc = args.bmc if args.bmc is not None else mutant.get('bmc', 0)
    helpers = None if bmc else mutant.get('helpers')
    out = os.path.abspath(args.out or os.path.join(ROOT, 'build', 'mutant_proofs', args.mutant))
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    started = time.time()
    print('mutant %s: %s' % (args.mutant, mutant['what']))
    print('scope %s, reset held for at least %d cycles, %s' % (
        mutant['scope'], args.reset_cycles,
        'bounded check of %d cycles on the outputs' % bmc if bmc else 'induction depth %d' % args.depth))

    mutated = mutate(mutant, out)
    top = scope['miter']
    sources = [os.path.join(ROOT, s) for s in scope['sources']] + [
        mutated, os.path.join(HERE, 'reset_length.sv'), os.path.join(HERE, top + '.sv')]
    script = os.path.join(out, 'miter.ys')
    with open(script, 'w') as handle:
        # slang reads the RTL as sign-off does, with the clock gate cell as a box that the
        # formal model then replaces
        handle.write('read_rtlil -lib %s\n' % os.path.join(HERE, 'icg_formal.il'))
        handle.write('read_slang --top %s -G RESET_CYCLES=%d --single-unit --ignore-timing '
                     '-I%s %s\n' % (top, args.reset_cycles, os.path.join(ROOT, 'rtl'), ' '.join(sources)))
        handle.write('read_rtlil -overwrite %s\n' % os.path.join(HERE, 'icg_formal.il'))
        handle.write('prep -top %s\n' % top)
        handle.write('flatten\n')
        handle.write('formalff -declockgate\n')
        handle.write('opt_clean\n')
        handle.write('select -assert-none t:$dlatch t:$adlatch\n')
        handle.write('write_rtlil %s\n' % os.path.join(out, 'miter_flat.il'))
        handle.write('write_json %s\n' % os.path.join(out, 'miter_flat.json'))
    if run(['yosys', '-q', '-l', os.path.join(out, 'miter.log'), '-s', script],
           os.path.join(out, 'miter.out')) != 0:
        print('yosys failed, see %s' % os.path.join(out, 'miter.log'))
        print('PROOF ERROR %s' % args.mutant)
        return 1

    with open(os.path.join(out, 'miter_flat.json')) as handle:
        netlist = json.load(handle)['modules'][top]
    groups, shared, unpaired = pair_registers(netlist, mutant['differ'])
    if unpaired:
        print('%d register bits without a twin, e.g. %s' % (
            len(unpaired), [bit_names(netlist).get(b) for b in unpaired[:5]]))
        print('PROOF ERROR %s' % args.mutant)
        return 1
    widths = {name: len(net['bits']) for name, net in netlist['netnames'].items()}
    paired = sum(len(g['offsets']) for g in groups.values())
    exempt = sorted(g['name'] for g in groups.values() if g['exempt'])
    if not exempt:
        print('no register matches %s' % mutant['differ'])
        print('PROOF ERROR %s' % args.mutant)
        return 1
    print('%d twin register bits in %d wires, %d shared by Yosys; may differ: %d wires (%s%s)' % (
        paired, len(groups), shared, len(exempt), ', '.join(exempt[:3]),
        ', ...' if len(exempt) > 3 else ''))
    with open(os.path.join(out, 'miter_flat.il')) as handle:
        rtlil = handle.read()
    with open(os.path.join(out, 'miter_pairs.il'), 'w') as handle:
        handle.write(add_pairs(rtlil, top, groups, widths, helpers, invariants=not bmc))

    with open(os.path.join(out, 'proof.sby'), 'w') as handle:
        handle.write('[options]\nmode %s\ndepth %d\ntimeout %d\n\n' % (
            'bmc' if bmc else 'prove', bmc or args.depth, args.timeout))
        handle.write('[engines]\nsmtbmc z3\n\n')
        handle.write('[script]\n')
        if helpers:
            handle.write('read_verilog -sv -formal %s\n' % helpers['file'])
        handle.write('read_rtlil miter_pairs.il\nprep -top %s\n\n' % top)
        handle.write('[files]\n%s\n' % os.path.join(out, 'miter_pairs.il'))
        if helpers:
            handle.write('%s\n' % os.path.join(HERE, helpers['file']))
    sby_started = time.time()
    status = run(['sby', '-f', '-d', os.path.join(out, 'proof'), os.path.join(out, 'proof.sby')],
                 os.path.join(out, 'sby.log'), cwd=out)
    with open(os.path.join(out, 'sby.log')) as handle:
        log = handle.read()
    if status == 0 and 'DONE (PASS' in log:
        result = 'pass'
    elif 'DONE (FAIL' in log:
        result = 'fail'     # a counterexample, in proof/engine_0/trace*.vcd
    else:
        result = 'error'    # a time-out or a broken run, which is neither
    for line in log.splitlines():
        if 'summary:' in line or 'Assert failed' in line or 'failed assertion' in line:
            print(line.split('] ', 1)[-1] if '] ' in line else line)
    print('PROOF %s %s: sby %.0f s, all %.0f s, reset %d cycles, %s %d, log %s' % (
        result.upper(), args.mutant, time.time() - sby_started, time.time() - started,
        args.reset_cycles, 'bmc' if bmc else 'depth', bmc or args.depth, os.path.join(out, 'sby.log')))
    if result != expect:
        print('expected %s' % expect.upper())
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
