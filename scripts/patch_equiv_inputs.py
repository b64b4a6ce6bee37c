#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_equiv_inputs.py  Netlists for proving a patched layout
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

SPARE_RE = re.compile(r'^spare_\d+_')


def main():
    parser = argparse.ArgumentParser(description='Golden and candidate netlists of a patched layout')
    parser.add_argument('--synth', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help="the patched layout's netlist, scan outputs off")
    parser.add_argument('--plan', required=True, help="the patch stage's plan")
    parser.add_argument('--golden', required=True)
    parser.add_argument('--candidate', required=True)
    parser.add_argument('--remove-port', default='scan_out')
    parser.add_argument('--idle', nargs='+', default=['sg13g2_sdfrbpq_1', 'sg13g2_slgcp_1'],
                        help='masters of idle spares that are taken out')
    # Faulty copy: the two new registers trade names, so that each spare
    # flop is paired with the other register's function
    parser.add_argument('--swap-registers', action='store_true')
    args = parser.parse_args()

    # Golden: the synthesized netlist without the scan output port, which the
    # layout's netlist leaves off too
    text = open(args.synth).read()
    port = args.remove_port
    header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
    if not header or not re.search(r',\s*' + re.escape(port) + r'\b', header.group(1)):
        sys.exit(f'{args.synth}: no port {port} in the module header')
    text = text[:header.start(1)] + re.sub(r',\s*' + re.escape(port) + r'\b', '', header.group(1), count=1) + \
        text[header.end(1):]
    text, count = re.subn(r'^(\s*)output(\s+\[[^\]]+\])?\s+' + re.escape(port) + r'\s*;',
                          lambda match: f'{match.group(1)}wire{match.group(2) or ""} {port};', text, count=1,
                          flags=re.M)
    if count != 1:
        sys.exit(f'{args.synth}: no output declaration of {port}')
    open(args.golden, 'w').write(text)

    # Candidate: each spare flop in use under its register's name, and the
    # idle spare flops and clock gates taken out, since nothing reads them
    plan = json.load(open(args.plan))
    used = {entry['instance'] for entry in plan['spares_used']}
    names = {entry['instance']: entry['role'][len('register '):] for entry in plan['spares_used']
             if entry['role'].startswith('register ')}
    if not names:
        sys.exit(f'{args.plan} names no new register')
    if args.swap_registers:
        if len(names) < 2:
            sys.exit('a swap needs two new registers')
        flops = sorted(names)
        registers = [names[flop] for flop in flops]
        names = dict(zip(flops, registers[1:] + registers[:1]))
    text = open(args.layout).read()
    masters = '|'.join(re.escape(master) for master in args.idle)
    removed = 0
    renamed = 0

    def rewrite(match):
        nonlocal removed, renamed
        master, name = match.group(1), match.group(2)
        if name in names:
            renamed += 1
            return match.group(0).replace(f'{master} {name} ', f'{master} \\{names[name]} ', 1)
        if SPARE_RE.match(name) and name not in used:
            removed += 1
            return ''
        return match.group(0)

    text = re.sub(rf'\n\s*({masters})\s+(\S+)\s*\(.*?\);', rewrite, text, flags=re.S)
    if renamed != len(names):
        sys.exit(f'{args.layout}: {renamed} of {len(names)} spare flops in use found')
    open(args.candidate, 'w').write(text)
    print(f'golden {args.golden}: {port} taken off the ports')
    print(f'candidate {args.candidate}: {renamed} spare flops named as their registers'
          f'{" (names traded)" if args.swap_registers else ""}, {removed} idle spare flops and gates out')
    return 0


if __name__ == '__main__':
    sys.exit(main())
