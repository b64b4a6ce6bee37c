#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_report.py  Report of a metal revision's patch
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import Counter

SLEW_RE = re.compile(r'worst (\S+) ([0-9.]+) ns')


def fail(message):
    print('PATCH REPORT FAIL: ' + message)
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail('%s cannot be read (%s)' % (path, error))


def figure(report, name, path):
    value = report.get('figures', {}).get(name)
    if value is None:
        fail('%s holds no figure %s' % (path, name))
    return value


def worst_slew(report, path):
    """Worst transition of the functional mode at the slow corner."""
    for item in report.get('checks', {}).get('electrical', {}).get('items', []):
        if item.get('name') == 'slew/func/slow_1p08V_125C':
            match = SLEW_RE.search(item.get('text', ''))
            if match:
                return float(match.group(2)), match.group(1)
    fail('%s has no readable slew/func/slow_1p08V_125C item' % path)


def main():
    parser = argparse.ArgumentParser(description='Report of a metal revision patch')
    parser.add_argument('--plan', required=True)
    parser.add_argument('--nets', required=True, help='patch_nets.rpt of the patch stage')
    parser.add_argument('--signoff', required=True, help='report.json of the metal revision')
    parser.add_argument('--release', required=True, help='report.json of the frozen level')
    parser.add_argument('--release-name', default='the revision', help='the frozen level, as the report names it')
    parser.add_argument('--chains', help="the metal revision's scan chain list")
    parser.add_argument('--spares-report', help="the spare check's report on the metal revision")
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    plan = read_json(args.plan)
    patched = read_json(args.signoff)
    release = read_json(args.release)
    lines = []

    # Size
    used = plan.get('spares_used') or fail('%s lists no spare in use' % args.plan)
    kinds = Counter(item['kind'] for item in used)
    lines.append('Patch size')
    for kind in sorted(kinds):
        lines.append('  %-22s %3d' % (kind, kinds[kind]))
    lines.append('  %-22s %3d' % ('spares in all', len(used)))
    lines.append('')
    lines.append('Points (register pin, existing nets used, gates)')
    for point in plan.get('points', []):
        existing = [net for net in point['inputs'] if net.rsplit('/', 1)[0] not in plan.get('new_registers', [])]
        lines.append('  %-44s %-8s %2d nets %2d gates' %
                     (point['register'], point['pin'], len(existing), len(point['gates'])))
    lines.append('')

    # Spares by group and kind
    lines.append('Spares in use, by group and kind')
    for item in sorted(used, key=lambda entry: (entry['group'], entry['kind'], entry['instance'])):
        lines.append('  group %2d  %-18s %-26s %s' % (item['group'], item['kind'], item['instance'], item['role']))
    lines.append('')

    # Nets
    new_nets = set(plan.get('new_nets', []))
    rows = []
    try:
        with open(args.nets) as handle:
            header = handle.readline()
            for line in handle:
                fields = line.split()
                if len(fields) != 3:
                    fail('unparsed line in %s: %s' % (args.nets, line.rstrip()))
                rows.append((fields[0], int(fields[1]), float(fields[2])))
    except OSError as error:
        fail('%s cannot be read (%s)' % (args.nets, error))
    if not header.startswith('net') or not rows:
        fail('%s has no net table' % args.nets)
    lines.append('Nets routed by the patch (new or rerouted), routed length in um')
    for name, pins, length in rows:
        lines.append('  %-30s %-9s %3d pins %9.1f' % (name, 'new' if name in new_nets else 'rerouted', pins, length))
    lines.append('  %-30s %-9s %3s      %9.1f' % ('all', '', '', sum(row[2] for row in rows)))
    lines.append('')

    # Frozen check
    lines.append('Frozen check of the metal revision against %s' % args.release_name)
    for name in ('cells_added', 'cells_removed', 'cells_resized', 'cells_moved', 'nets_rerouted'):
        lines.append('  %-16s %6g' % (name, figure(patched, name, args.signoff)))
    status = patched.get('checks', {}).get('frozen', {}).get('status') or fail('%s has no frozen check' % args.signoff)
    lines.append('  %-16s %6s' % ('status', status))
    lines.append('')

    # Changed instances, chains and reach
    placed = figure(patched, 'placed_cells', args.signoff)
    lines.append('Changed instances: %d spares taken into use of %d placed instances (%.3f%%)' %
                 (len(used), placed, 100.0 * len(used) / placed))
    if args.chains:
        lengths = Counter()
        with open(args.chains) as handle:
            header = handle.readline().rstrip('\n').split('\t')
            for line in handle:
                lengths[dict(zip(header, line.rstrip('\n').split('\t')))['chain']] += 1
        lines.append('Chain lengths: %s' % '/'.join(str(lengths[chain]) for chain in sorted(lengths, key=int)))
    if args.spares_report:
        report = open(args.spares_report).read()
        farthest = re.search(r'^farthest\s+(.*)$', report, re.M) or fail('%s gives no farthest reach' % args.spares_report)
        lines.append('Farthest spare reach after the change: %s' % farthest.group(1))
    lines.append('')

    # Timing against the frozen level
    lines.append('Worst figures, metal revision against %s' % args.release_name)
    lines.append('  %-40s %10s %10s' % ('figure', 'release', 'metal'))
    for name, label in (('setup_slack_func_slow_1p08V_125C_ns', 'setup, func, slow (ns)'),
                        ('hold_slack_func_fast_1p32V_m40C_ns', 'hold, func, fast (ns)'),
                        ('hold_slack_shift_fast_1p32V_m40C_ns', 'hold, shift, fast (ns)'),
                        ('power_mw', 'power (mW)'),
                        ('ir_drop_pct', 'IR drop (%)')):
        lines.append('  %-40s %10.3f %10.3f' % (label, figure(release, name, args.release),
                                                  figure(patched, name, args.signoff)))
    release_slew, release_pin = worst_slew(release, args.release)
    patched_slew, patched_pin = worst_slew(patched, args.signoff)
    lines.append('  %-40s %10.3f %10.3f' % ('transition, func, slow (ns)', release_slew, patched_slew))
    lines.append('  worst transition pin: %s (release), %s (metal)' % (release_pin, patched_pin))
    lines.append('  verdicts: %s (release), %s (metal)' % (release.get('verdict'), patched.get('verdict')))

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
