#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_net_diff.py  Nets that a metal change added, reconnected or rerouted
# ----------------------------------------------------------------------------
#
# Compares the NETS sections of two DEFs of one level, the released layout
# and its metal revision, and sorts every net of the revision into new nets,
# nets whose connections changed and nets whose connections are the same but
# whose wires moved. With --plan, the nets that the patch plan names as new or
# touched are set apart from those that the router moved beside them. This is
# a report: it exits 0 whenever both DEFs parse, and 1 when a file has no
# NETS section or a net cannot be read.

import argparse
import json
import re
import sys


def read_nets(path):
    # Label: NETS section, one statement per net up to its ';'
    with open(path) as handle:
        text = handle.read()
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not section:
        sys.exit(f'{path}: no NETS section')
    nets = {}
    for statement in section.group(1).split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-':
            sys.exit(f'{path}: a net statement does not start with its name: {statement.strip()[:60]!r}')
        head = statement.split('+', 1)[0]
        connections = ' '.join(head.split()[2:])
        routed = statement.find('+ ROUTED')
        wires = frozenset(re.split(r'\s+NEW\s+', statement[routed:].strip())) if routed >= 0 else frozenset()
        nets[words[1].replace('\\', '')] = (connections, wires)
    return nets


def main():
    parser = argparse.ArgumentParser(description='Nets added, reconnected or rerouted by a metal change')
    parser.add_argument('released', help='final DEF of the released level')
    parser.add_argument('revision', help='final DEF of its metal revision')
    parser.add_argument('--plan', help="the patch stage's plan (new_nets, touched_nets)")
    args = parser.parse_args()

    old = read_nets(args.released)
    new = read_nets(args.revision)

    # Label: sort the revision's nets
    added = sorted(name for name in new if name not in old)
    removed = sorted(name for name in old if name not in new)
    reconnected = sorted(name for name in new if name in old and new[name][0] != old[name][0])
    moved = sorted(name for name in new if name in old and new[name][0] == old[name][0]
                   and new[name][1] != old[name][1])

    print(f'released      {args.released}, {len(old)} nets')
    print(f'revision      {args.revision}, {len(new)} nets')
    print(f'new nets      {len(added)}')
    print(f'removed nets  {len(removed)}')
    print(f'reconnected   {len(reconnected)}')
    print(f'wires moved   {len(moved)}, connections unchanged')
    print(f'changed       {len(added) + len(reconnected) + len(moved)} in all')

    # Label: against the patch plan
    if args.plan:
        with open(args.plan) as handle:
            plan = json.load(handle)
        planned = {name.replace('\\', '') for name in plan.get('new_nets', []) + plan.get('touched_nets', [])}
        changed = added + reconnected + moved
        beside = [name for name in changed if name not in planned]
        unchanged = sorted(planned - set(changed))
        print(f'in the plan   {len(planned)}, of them unchanged {len(unchanged)}')
        print(f'beside it     {len(beside)}')
        for name in beside:
            kind = 'new' if name in added else 'reconnected' if name in reconnected else 'wires moved'
            old_wires = old[name][1] if name in old else frozenset()
            print(f'    {name:40s} {kind}, {len(new[name][1] - old_wires)} wire pieces new, '
                  f'{len(old_wires - new[name][1])} gone')
        for name in unchanged:
            print(f'    {name:40s} in the plan, unchanged')


if __name__ == '__main__':
    main()
