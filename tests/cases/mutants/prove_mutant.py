#!/usr/bin/env python3
"""Equivalence proof of one mutant against the RTL at the ports of its scope.

The mutant is applied to a copy of one RTL file, whose module is renamed
<module>_mutant. The scope's miter (miter_lane.sv, miter_merge.sv or
miter_drain.sv) runs the RTL (gold) and the copy (gate) on the same inputs and
asserts in every cycle that their outputs are equal. This script adds to the
flattened miter:

- the start state: each register of gate starts equal to its twin in gold, at
  an arbitrary value (an assumption in the initial cycle);
- one invariant per pair of twin registers outside the mutant's own registers
  (DIFFER below): the twins are equal in every cycle. These are asserted, so
  they are proved too, and they make the outputs' equality inductive;
- a mutant's helpers, if the table gives them: a helper module of asserted
  invariants (helpers_lane.sv), and registers of the mutant's own that must
  equal their twins under a condition; all are proved as well. A helper
  module may instead hold assumptions, on wires that 'cut' leaves free in
  both copies; these are the proof's environment and are not proved;
- the reset's minimum length, from --reset-cycles, through reset_length.sv,
  and with 'start_in_reset' rst_n low in the first cycle.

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
    python3 tests/cases/mutants/prove_mutant.py all --grade 1250 --rtl FILES...

The entries of the 1.25 GHz grade take the RTL from --rtl, the grade's file
list (make passes ENGINE_RTL of grade_1250.mk), and find the text of their
mutant in the file by content, so that they follow the RTL as it changes. An
entry whose mutant a bench case catches has no proof: --copy DIR writes its
mutated file there under its own module name, for the simulator. all leaves
out an entry marked 'open', a proof that has not been decided, and says so.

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
        'sources': ['cov_pkg.sv', 'clock_gate.sv', 'cov_lane_csa.sv', 'cov_lane_products.sv', 'cov_lane.sv'],
        'miter': 'miter_lane',
    },
    'merge': {
        'module': 'cov_merge',
        'sources': ['cov_pkg.sv', 'clock_gate.sv', 'cov_merge.sv'],
        'miter': 'miter_merge',
    },
    'drain': {
        'module': 'cov_drain',
        'sources': ['cov_pkg.sv', 'clock_gate.sv', 'cov_drain.sv'],
        'miter': 'miter_drain',
    },
    'bin_manager': {
        'module': 'cov_bin_manager',
        'sources': ['cov_bin_manager.sv'],
    },
}

# name: scope, file and line of the mutant, the line's text and its mutated
# text, the registers that the mutant may leave different from their twins
# (paths under gold./gate. or gold_/gate_, shell patterns), and the result
# expected at the specification's reset length. An entry of the grade names
# its file alone and no line: its text must occur exactly once in the file,
# and {next} in the mutated text stands for what 'take' finds there. 'old'
# None leaves the copy as it is.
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

    # 1.25 GHz grade
    'lane_1250_s5_area_zero': {
        'grade': '1250', 'scope': 'lane', 'file': 'cov_lane.sv',
        'old': "if (k == 0 && s5_area_zero) begin",
        'new': "if (k == 0 && 1'b0) begin",
        'differ': ['gen_s6_edge[0].*s6_row_base'],
        'dead': ['s5_area_zero'],
        'helpers': {
            'file': 'helpers_lane.sv', 'module': 'helpers_lane_area_zero',
            'ports': {'gold_quad': 'gold.product_quad', 'gate_quad': 'gate.product_quad',
                      's4_valid': 'gold.s4_valid', 'edge_d': 'gold.s4_edge_d_of'},
            'widths': {'QUAD_WIDTH': 'gold.product_quad'},
            # stage 3's products, free in both copies alike, within the bound at stage 4
            'cut': ['gold.product_quad', 'gate.product_quad'],
        },
        'start_in_reset': True,
        'depth': 7,
        'open': "undecided: z3 had not closed the last step of the induction after 70 minutes",
        'expect': 'pass',
        'what': "sign-off's mutant in the grade's cov_lane.sv: s5_area_zero stuck at 0 where stage 6 "
                "clamps edge 0 of a record of zero area, with stage 3's products free and each D "
                "of stage 4 within +-(2^32 + 2^30)",
    },
    'lane_1250_s5_area_zero_one': {
        'grade': '1250', 'scope': 'lane', 'file': 'cov_lane.sv',
        'old': "if (k == 0 && s5_area_zero) begin",
        'new': "if (k == 0 && 1'b1) begin",
        'differ': ['gen_s6_edge[0].*s6_row_base'],
        'dead': ['gen_s5[0].*', 's5_area_zero'],
        'bmc': 3,
        'open': "the bad input of lane_1250_s5_area_zero, which is undecided",
        'expect': 'fail',
        'what': "bad input: s5_area_zero stuck at 1 there, so edge 0 of every record is clamped "
                "and nothing is covered",
    },
    'merge_1250_bank_read_enable_reset': {
        'grade': '1250', 'scope': 'merge', 'file': 'cov_merge.sv',
        'old': "bank_read_enable <= 1'b0;",
        'new': "bank_read_enable <= {next};",
        'take': r"bank_read_enable <= (?!1'b0;)([^;]+);",
        'differ': ['bank_read_enable', 'bank_read_done', 'read_data', 'bank_rdata'],
        'parameters': {'QUALIFIED_READ': 1},
        'expect': 'pass',
        'what': "sign-off's mutant in the grade's cov_merge.sv: rst_n stuck at 1 in 'if (!rst_n) "
                "begin' for bank_read_enable (g_slice[6].u_merge.bank_read_enable at the top), "
                "read_data compared while read_valid is high",
    },
    'drain_1250_read_data_qualified': {
        'grade': '1250', 'scope': 'drain', 'file': 'cov_drain.sv',
        'old': None,
        'differ': [],
        'expect': 'pass',
        'what': "the grade's drain takes a merge's read_data and read_written only while its "
                "read_valid is high: the copy sees other values at other times",
    },
    # bad inputs: the merge's mutant with read_data compared in every cycle, as at the
    # merge's ports; the bank never read; and a drain that takes a word unqualified
    'merge_1250_bank_read_enable_reset_ports': {
        'grade': '1250', 'scope': 'merge', 'file': 'cov_merge.sv',
        'old': "bank_read_enable <= 1'b0;",
        'new': "bank_read_enable <= {next};",
        'take': r"bank_read_enable <= (?!1'b0;)([^;]+);",
        'differ': ['bank_read_enable', 'bank_read_done', 'read_data', 'bank_rdata'],
        'bmc': 12,
        'expect': 'fail',
        'what': "bad input: the same mutant with read_data compared in every cycle, where the "
                "read that the last reset edge starts lands in read_data while read_valid is low",
    },
    'merge_1250_bank_read_enable_never': {
        'grade': '1250', 'scope': 'merge', 'file': 'cov_merge.sv',
        'old': "bank_read_enable <= {next};",
        'new': "bank_read_enable <= 1'b0;",
        'take': r"bank_read_enable <= (?!1'b0;)([^;]+);",
        'differ': ['bank_read_enable', 'bank_read_done', 'read_data', 'bank_rdata'],
        'parameters': {'QUALIFIED_READ': 1},
        'bmc': 8,
        'expect': 'fail',
        'what': "bad input: bank_read_enable never rises, so read_data is stale while read_valid is high",
    },
    'drain_1250_word_from_wrong_lane': {
        'grade': '1250', 'scope': 'drain', 'file': 'cov_drain.sv',
        'old': "word_next[p] = read_written[lane_of(p) + 4] ? read_data[lane_of(p) + 4] : '1;",
        'new': "word_next[p] = read_written[lane_of(p)] ? read_data[lane_of(p)] : '1;",
        'differ': [],
        'bmc': 8,
        'expect': 'fail',
        'what': "bad input: a drain that takes the first half's word when only the second half's "
                "merge returned one, so a word without read_valid reaches cov_data",
    },
    # Visible at the engine's ports, so a bench case stands in for a proof
    'bin_manager_1250_fill_count_bit2': {
        'grade': '1250', 'scope': 'bin_manager', 'file': 'cov_bin_manager.sv',
        'old': "at_limit[k] = (fill_count[k] >= bin_limit);",
        'new': "at_limit[k] = ((k == 2 ? fill_count[k] | 9'd4 : fill_count[k]) >= bin_limit);",
        'bench': '+test=workload +case=bin_sets',
        'expect': 'fail',
        'what': "sign-off's mutant in the grade's cov_bin_manager.sv: bit 2 of fill_count[2] stuck "
                "at 1 in 'fill_count[k] >= bin_limit', which closes a set early",
    },
}

FF_TYPES = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$aldff', '$aldffe',
            '$dffsr', '$dffsre', '$ff', '$anyinit'}


def run(command, log, cwd=ROOT):
    with open(log, 'w') as handle:
        status = subprocess.call(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return status


def rtl_files(names, listed, grade):
    """Each file name's path: from the level's file list, else rtl/ for the 1.125 GHz RTL."""
    if not listed:
        if grade:
            sys.exit('the grade %s takes its RTL from --rtl' % grade)
        return [os.path.join(ROOT, 'rtl', name) for name in names]
    paths = []
    for name in names:
        found = [path for path in listed if os.path.basename(path) == name]
        if len(found) != 1:
            sys.exit('%s is in the file list %d times' % (name, len(found)))
        paths.append(found[0] if os.path.isabs(found[0]) else os.path.join(ROOT, found[0]))
    return paths


def mutate(mutant, path, out, rename=True):
    """Copy of the mutant's file with its text changed, and its module renamed for a miter."""
    with open(path) as handle:
        text = handle.read()
    old = mutant['old']
    if old is not None:
        new = mutant['new']
        if 'take' in mutant:
            found = re.findall(mutant['take'], text)
            if len(found) != 1:
                sys.exit('%s: %r matches %d times' % (path, mutant['take'], len(found)))
            old = old.replace('{next}', found[0])
            new = new.replace('{next}', found[0])
        if 'line' in mutant:
            lines = text.split('\n')
            index = mutant['line'] - 1
            if old not in lines[index]:
                sys.exit('%s:%d does not read %r: %r' % (mutant['file'], mutant['line'], old, lines[index]))
            lines[index] = lines[index].replace(old, new)
            text = '\n'.join(lines)
        else:
            if text.count(old) != 1:
                sys.exit('%s holds %r %d times' % (path, old, text.count(old)))
            text = text.replace(old, new)
    name = os.path.basename(path)
    if rename:
        module = SCOPES[mutant['scope']]['module']
        text, count = re.subn(r'^module\s+%s\b' % module, 'module %s_mutant' % module, text, flags=re.M)
        if count != 1:
            sys.exit('module %s not found once in %s' % (module, path))
        name = 'mutant_' + name
    target = os.path.join(out, name)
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


def pair_registers(netlist, differ, dead=()):
    """Twin register bits of gold and gate, grouped by gold's wire.

    A register of gold that matches a pattern of dead may lack its twin: the
    mutant leaves it unread in gate, so Yosys removes it there.
    """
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
        paths = {twin_name(n)[1] for n, _ in gold}
        if other not in net_bits or net_bits[other][offset] not in register_bits:
            if not any(matches(path, pattern) for path in paths for pattern in dead):
                unpaired.append(bit)
            continue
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
    for parameter, wire in sorted(helpers.get('widths', {}).items()):
        lines.append('    parameter \\%s %d' % (parameter, widths[wire]))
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


def add_pairs(rtlil, top, groups, widths, helpers=None, invariants=True, start_in_reset=False):
    """Start-state assumptions and pair invariants, added to the miter's RTLIL."""
    lines = ['  wire \\pair_initstate',
             '  cell $initstate \\pair_initstate_cell',
             '    connect \\Y \\pair_initstate',
             '  end']
    if start_in_reset:
        # rst_n is low in the first cycle, so the first edge is a reset edge
        lines += ['  wire \\pair_start_reset',
                  '  cell $not \\pair_start_reset_cell',
                  '    parameter \\A_SIGNED 0',
                  '    parameter \\A_WIDTH 1',
                  '    parameter \\Y_WIDTH 1',
                  '    connect \\A \\rst_n',
                  '    connect \\Y \\pair_start_reset',
                  '  end',
                  '  attribute \\keep 1',
                  '  cell $assume \\pair_start_in_reset',
                  '    connect \\A \\pair_start_reset',
                  '    connect \\EN \\pair_initstate',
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
    parser.add_argument('--grade', default='', choices=('', '1250'),
                        help='the speed grade whose entries all runs (default: the 1.125 GHz RTL)')
    parser.add_argument('--rtl', nargs='+', default=[],
                        help='the level\'s RTL files, from its file list (default: rtl/)')
    parser.add_argument('--copy', metavar='DIR',
                        help='write the mutated file into DIR under its own module name, and stop')
    parser.add_argument('--jobs', type=int, default=1,
                        help='entries that all runs at a time, each with two solver processes '
                             '(default %(default)s)')
    args = parser.parse_args()

    if args.mutant == 'all':
        base = os.path.abspath(args.out or os.path.join(ROOT, 'build', 'mutant_proofs'))
        names = []
        for name, entry in MUTANTS.items():
            if entry.get('grade', '') != args.grade or 'bench' in entry:
                continue
            if 'open' in entry:
                print('open %s: %s' % (name, entry['open']))
                continue
            names.append(name)
        os.makedirs(base, exist_ok=True)
        failed = []
        waiting = list(names)
        running = []
        while waiting or running:
            while waiting and len(running) < args.jobs:
                name = waiting.pop(0)
                command = [sys.executable, os.path.abspath(__file__), name,
                           '--out', os.path.join(base, name), '--timeout', str(args.timeout)]
                if args.rtl:
                    command += ['--rtl'] + args.rtl
                log = open(os.path.join(base, name + '.log'), 'w')
                running.append((name, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
            ended = [entry for entry in running if entry[2].poll() is not None]
            if not ended:
                time.sleep(1)
                continue
            # each entry's lines together, in the order the entries end
            for name, log, process in ended:
                running.remove((name, log, process))
                log.close()
                print('==== %s' % name)
                with open(log.name) as handle:
                    sys.stdout.write(handle.read())
                sys.stdout.flush()
                if process.returncode != 0:
                    failed.append(name)
        print('%d passed, %d failed' % (len(names) - len(failed), len(failed)))
        return 1 if failed else 0

    mutant = MUTANTS[args.mutant]
    grade = mutant.get('grade', '')
    scope = SCOPES[mutant['scope']]
    source = rtl_files([os.path.basename(mutant['file'])], args.rtl, grade)[0]
    if args.copy:
        os.makedirs(args.copy, exist_ok=True)
        print('%s: %s' % (args.mutant, mutate(mutant, source, args.copy, rename=False)))
        return 0
    if 'miter' not in scope:
        sys.exit('%s has no proof: its mutant is caught by %s' % (args.mutant, mutant['bench']))
    if args.reset_cycles is None:
        args.reset_cycles = mutant.get('reset_cycles', SPEC_RESET_CYCLES)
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

    mutated = mutate(mutant, source, out)
    top = scope['miter']
    sources = rtl_files(scope['sources'], args.rtl, grade) + [
        mutated, os.path.join(HERE, 'reset_length.sv'), os.path.join(HERE, top + '.sv')]
    for path in sources[:-3]:
        print('reads %s' % os.path.relpath(path, ROOT))
    parameters = dict(mutant.get('parameters', {}), RESET_CYCLES=args.reset_cycles)
    includes = sorted({os.path.dirname(path) for path in sources[:-3]})
    script = os.path.join(out, 'miter.ys')
    with open(script, 'w') as handle:
        # slang reads the RTL as sign-off does, with the clock gate cell as a box that the
        # formal model then replaces
        handle.write('read_rtlil -lib %s\n' % os.path.join(HERE, 'icg_formal.il'))
        handle.write('read_slang --top %s %s --single-unit --ignore-timing %s %s\n' % (
            top, ' '.join('-G %s=%d' % item for item in sorted(parameters.items())),
            ' '.join('-I' + folder for folder in includes), ' '.join(sources)))
        handle.write('read_rtlil -overwrite %s\n' % os.path.join(HERE, 'icg_formal.il'))
        handle.write('prep -top %s\n' % top)
        handle.write('flatten\n')
        handle.write('formalff -declockgate\n')
        if helpers and helpers.get('cut'):
            handle.write('cutpoint %s\n' % ' '.join('w:' + name for name in helpers['cut']))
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
    groups, shared, unpaired = pair_registers(netlist, mutant['differ'], mutant.get('dead', ()))
    if unpaired:
        print('%d register bits without a twin, e.g. %s' % (
            len(unpaired), [bit_names(netlist).get(b) for b in unpaired[:5]]))
        print('PROOF ERROR %s' % args.mutant)
        return 1
    widths = {name: len(net['bits']) for name, net in netlist['netnames'].items()}
    paired = sum(len(g['offsets']) for g in groups.values())
    exempt = sorted(g['name'] for g in groups.values() if g['exempt'])
    if mutant['differ'] and not exempt:
        print('no register matches %s' % mutant['differ'])
        print('PROOF ERROR %s' % args.mutant)
        return 1
    print('%d twin register bits in %d wires, %d shared by Yosys; may differ: %d wires (%s%s)' % (
        paired, len(groups), shared, len(exempt), ', '.join(exempt[:3]),
        ', ...' if len(exempt) > 3 else ''))
    with open(os.path.join(out, 'miter_flat.il')) as handle:
        rtlil = handle.read()
    with open(os.path.join(out, 'miter_pairs.il'), 'w') as handle:
        handle.write(add_pairs(rtlil, top, groups, widths, helpers, invariants=not bmc,
                               start_in_reset=mutant.get('start_in_reset', False)))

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
