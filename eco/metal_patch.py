#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_patch.py  Functional patch onto spare cells, from two netlists
# ----------------------------------------------------------------------------

import argparse
import itertools
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_logic as logic  # noqa: E402

# ============================================================================
# Settings
# ============================================================================

# Spare kinds that the patch maps onto, and the drive kinds for long nets
GATE_KINDS = ['sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_a21oi_1', 'sg13g2_o21ai_1',
              'sg13g2_xor2_1', 'sg13g2_xnor2_1', 'sg13g2_mux2_1', 'sg13g2_inv_1', 'sg13g2_buf_1']
FLOP_KIND = 'sg13g2_sdfrbpq_1'
TIE_KINDS = ('sg13g2_tielo', 'sg13g2_tiehi')
SPARE_RE = re.compile(r'^spare_(\d+)_(.+)_(\d+)$')

# Functional mode as the layout is compared: scan shift off. scan_mode stays a
# variable, so that a reset behind the scan bypass matches its own net.
CONSTANTS = {'scan_en': 0}

# Resubstitution: largest number of existing nets feeding one patch
RESUB_MAX_INPUTS = 3
RESUB_MAX_CANDIDATES = 160
RESUB_MAX_SOLUTIONS = 400
RESUB_WIDE_POOL = 60
PROOF_ROUNDS = 4

NEW_NET_PREFIX = 'm1_patch_net_'
TAP_BUFFER_UM = 150.0


def fail(message):
    print('PATCH FAIL: ' + message)
    sys.exit(1)


# ============================================================================
# Layout places
# ============================================================================

def read_def_places(path):
    """Places of components and pins, in microns, and the DEF's unit."""
    places = {}
    pins = {}
    unit = 1000.0
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('UNITS DISTANCE MICRONS'):
                unit = float(stripped.split()[3])
            elif stripped.startswith('COMPONENTS'):
                section = 'components'
            elif stripped.startswith('PINS'):
                section = 'pins'
            elif stripped.startswith('END '):
                section = None
            elif section == 'components' and stripped.startswith('- '):
                match = re.match(r'^- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)', stripped)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)) / unit, int(match.group(4)) / unit, match.group(2))
            elif section == 'pins':
                if stripped.startswith('- '):
                    current = stripped.split()[1].replace('\\', '')
                match = re.search(r'PLACED \( (-?\d+) (-?\d+) \)|FIXED \( (-?\d+) (-?\d+) \)', stripped)
                if match:
                    values = [value for value in match.groups() if value is not None]
                    pins[current] = (int(values[0]) / unit, int(values[1]) / unit)
    return places, pins, unit


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ============================================================================
# Registers that differ
# ============================================================================

def stub_new_registers(base_path, patched, new_registers, out_path):
    """The base netlist with a free flop for each new register, so that the
    equivalence run pairs every register and reports each differing pin."""
    with open(base_path) as handle:
        text = handle.read()
    end = text.rindex('endmodule')
    lines = []
    for index, name in enumerate(sorted(new_registers)):
        instance = patched.instances[name]
        lines.append('  wire m1_stub_q_%d;' % index)
        lines.append('  %s \\%s  (' % (instance.master, name))
        lines.append('    .Q(m1_stub_q_%d),' % index)
        lines.append('    .CLK(clk),')
        lines.append('    .D(m1_stub_q_%d),' % index)
        lines.append("    .RESET_B(1'b1)")
        lines.append('  );')
    with open(out_path, 'w') as handle:
        handle.write(text[:end] + '\n'.join(lines) + '\n' + text[end:])


PIN_OF_KIND = {'data': 'D', 'clear': 'RESET_B', 'preset': 'SET_B'}


def differing_points(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    diagnosis = report.get('diagnosis') or {}
    if diagnosis.get('undecided'):
        fail('the netlist comparison left %d points undecided' % diagnosis['undecided'])
    points = []
    for item in diagnosis.get('failing', []):
        register, kind = item['candidate'].rsplit(':', 1)
        if kind not in PIN_OF_KIND:
            fail('differing point of an unsupported kind: ' + item['candidate'])
        points.append((register, PIN_OF_KIND[kind], item.get('leaves', {})))
    if report.get('comparison', {}).get('differences_truncated'):
        fail('the netlist comparison truncated its list of differences')
    return points


# ============================================================================
# Patterns
# ============================================================================

def pattern_words(leaves_list, seed_text):
    """Uniform patterns for a quarter of the word and patterns near each
    difference's witness for the rest, so that rarely true nets (an address
    decode, say) still toggle."""
    width = logic.WIDTH
    cache = {}

    def word(name, salt=''):
        if name in cache:
            return cache[name]
        generator = random.Random(seed_text + '|' + name)
        kind, _, body = name.partition(':')
        key = body.rsplit('/', 1)[0] + ':q' if kind == 'state' else body
        value = 0
        uniform = width // 4
        for bit in range(width):
            if bit >= uniform and leaves_list:
                leaves = leaves_list[(bit - uniform) * len(leaves_list) // (width - uniform)]
                if key in leaves and generator.random() < 0.85:
                    value |= (int(leaves[key]) & 1) << bit
                    continue
            if generator.random() < 0.5:
                value |= 1 << bit
        cache[name] = value
        return value

    return word


# ============================================================================
# Cones
# ============================================================================

def forward_closure(netlist, model, cells, variables):
    """Layout nets whose whole fan-in cone lies on the given variables."""
    closure = {"1'b0", "1'b1"}
    for net in list(netlist.drivers) + list(netlist.inputs):
        variable = model.variable_of(net)
        if variable is not None and variable[1] in variables:
            closure.add(net)
    for port in netlist.inputs:
        if port in CONSTANTS:
            closure.add(port)
    frontier = set(closure)
    while frontier:
        grown = set()
        for net in frontier:
            for name, pin in netlist.loads.get(net, []):
                if name == 'port':
                    continue
                instance = netlist.instances[name]
                cell = cells.get(instance.master)
                if cell is None or cell.sequential or instance.master in TIE_KINDS:
                    continue
                if SPARE_RE.match(name):
                    continue
                for output, function in cell.outputs.items():
                    if function is None or output not in instance.pins:
                        continue
                    tree = model.tree(instance.master, output)
                    inputs = [instance.pins.get(input_pin, "1'b0") for input_pin in logic.function_pins(tree)]
                    target = instance.pins[output]
                    if target not in closure and all(source in closure for source in inputs):
                        grown.add(target)
        closure |= grown
        frontier = grown
    return closure


def depends_only_on(target, words, mask):
    """True if the target word is a function of the given words."""
    classes = [(mask, True)]
    for word in words:
        split = []
        for region, _ in classes:
            for part in (region & word, region & ~word & mask):
                if part:
                    split.append((part, True))
        classes = split
        if len(classes) > 4096:
            return False
    for region, _ in classes:
        if region & target and region & ~target & mask:
            return False
    return True


def truth_table(target, words, mask):
    """Rows of the target over the given words: 1, 0 or None (never seen)."""
    rows = []
    for minterm in range(1 << len(words)):
        region = mask
        for index, word in enumerate(words):
            region &= word if (minterm >> index) & 1 else ~word & mask
        if not region:
            rows.append(None)
        elif region & target == region:
            rows.append(1)
        elif region & target == 0:
            rows.append(0)
        else:
            return None
    return rows


# ============================================================================
# Mapping and proof commands
# ============================================================================

def run_command(template, environment, log_path):
    env = dict(os.environ)
    env.update(environment)
    with open(log_path, 'w') as log:
        return subprocess.run(['bash', '-c', template], env=env, stdout=log, stderr=subprocess.STDOUT).returncode


def map_function(name, inputs, rows, work, cells):
    """Spare-kind gates of one function, from the mapping command."""
    os.makedirs(work, exist_ok=True)
    cone_file = os.path.join(work, name + '_cone.v')
    mapped_file = os.path.join(work, name + '_mapped.v')
    ports = ['in_%d' % index for index in range(len(inputs))]
    lines = ['module %s (%s, out);' % (name, ', '.join(ports))]
    for port in ports:
        lines.append('  input %s;' % port)
    lines.append('  output out;')
    # Rows that no pattern reached are left to the mapper as don't-cares. The
    # proof of the whole patch decides whether that choice holds.
    lines.append('  reg out;')
    lines.append('  always @(*) begin')
    lines.append('    case ({%s})' % ', '.join(reversed(ports)))
    for minterm, value in enumerate(rows):
        if value is not None:
            lines.append("      %d'd%d: out = 1'b%d;" % (len(ports), minterm, value))
    lines.append("      default: out = 1'bx;")
    lines.append('    endcase')
    lines.append('  end')
    lines.append('endmodule')
    with open(cone_file, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    status = run_command(os.environ['PATCH_MAP_RUN'],
                         {'PATCH_MAP_TOP': name, 'PATCH_MAP_INPUT': cone_file, 'PATCH_MAP_OUTPUT': mapped_file,
                          'PATCH_MAP_CELLS': ' '.join(GATE_KINDS)},
                         os.path.join(work, name + '_map.log'))
    if status != 0 or not os.path.exists(mapped_file):
        fail('mapping of %s failed, see %s' % (name, os.path.join(work, name + '_map.log')))
    mapped = logic.read_verilog(mapped_file, cells)
    for instance in mapped.instances.values():
        if instance.master not in GATE_KINDS:
            fail('mapping of %s used %s, which no spare group holds' % (name, instance.master))
    return mapped




def fits_group(mapped, group_mix):
    needed = {}
    for instance in mapped.instances.values():
        needed[instance.master] = needed.get(instance.master, 0) + 1
    return all(group_mix.get(kind, 0) >= count for kind, count in needed.items())


def map_to_group(name, inputs, rows, work, cells, group_mix):
    """The mapping with every kind, or, where that needs more of a kind than a
    group holds, the smallest one without that kind that fits one group."""
    global GATE_KINDS
    mapped = map_function(name, inputs, rows, work, cells)
    if fits_group(mapped, group_mix):
        return mapped
    all_kinds = list(GATE_KINDS)
    best = mapped
    try:
        for kind in all_kinds:
            if kind in ('sg13g2_inv_1', 'sg13g2_buf_1', 'sg13g2_nand2_1'):
                continue
            GATE_KINDS = [other for other in all_kinds if other != kind]
            variant = map_function('%s_no_%s' % (name, kind.replace('sg13g2_', '')), inputs, rows, work, cells)
            if fits_group(variant, group_mix) and (not fits_group(best, group_mix) or
                                                   len(variant.instances) < len(best.instances)):
                best = variant
    finally:
        GATE_KINDS = all_kinds
    return best

# ============================================================================
# Proof
# ============================================================================

def cone_lines(model, netlist, roots, net_name, variable_port, prefix):
    """Instances of the roots' fan-in cones, with variables as input ports."""
    lines = []
    for net, variable in model.cone(roots):
        if variable is not None:
            kind, name = variable
            if kind == 'port' and name in model.constants:
                lines.append("  assign %s = 1'b%d;" % (net_name(net), model.constants[name]))
            elif kind == 'state_not':
                lines.append('  assign %s = ~%s;' % (net_name(net), variable_port(name)))
            else:
                lines.append('  assign %s = %s;' % (net_name(net), variable_port(name)))
            continue
        instance_name, output = netlist.drivers[net]
        instance = netlist.instances[instance_name]
        pins = sorted(logic.function_pins(model.tree(instance.master, output)))
        connections = ['.%s(%s)' % (output, net_name(net))]
        for input_pin in pins:
            source = instance.pins.get(input_pin, "1'b0")
            connections.append('.%s(%s)' % (input_pin, source if source in ("1'b0", "1'b1") else net_name(source)))
        lines.append('  %s %s_%d (%s);' % (instance.master, prefix, len(lines), ', '.join(connections)))
    return lines


def prove_point(point_index, register, pin, target, patched, patched_model, layout, layout_model,
                inputs, mapped, variables, work):
    """The patch on the layout's nets against the patched netlist's cone."""
    proof_dir = os.path.join(work, 'proof_%d' % point_index)
    os.makedirs(os.path.join(proof_dir, 'inputs'), exist_ok=True)
    ports = {name: 'var_%d' % index for index, name in enumerate(sorted(variables))}
    header = ['module patch_proof (%s, out);' % ', '.join(sorted(ports.values()))]
    header += ['  input %s;' % port for port in sorted(ports.values())]
    header += ['  output out;']

    # Golden: the patched netlist's cone
    golden_names = {}

    def golden_name(net):
        return golden_names.setdefault(net, 'golden_net_%d' % len(golden_names))

    body = cone_lines(patched_model, patched, [target], golden_name, lambda name: ports[name], 'golden')
    wires = ['  wire %s;' % name for name in sorted(golden_names.values())]
    with open(os.path.join(proof_dir, 'inputs', 'golden.v'), 'w') as handle:
        handle.write('\n'.join(header + wires + body + ['  assign out = %s;' % golden_name(target), 'endmodule']) + '\n')

    # Candidate: the layout's cones of the patch inputs, and the patch
    layout_names = {}

    def layout_name(net):
        return layout_names.setdefault(net, 'layout_net_%d' % len(layout_names))

    existing = [net for net in inputs if net not in variables]
    body = cone_lines(layout_model, layout, existing, layout_name, lambda name: ports[name], 'layout')
    port_of_input = {}
    for index, net in enumerate(inputs):
        port_of_input['in_%d' % index] = ports[net] if net in variables else layout_name(net)
    if mapped is None:
        result = port_of_input['in_0']
    else:
        patch_names = {}

        def patch_name(net):
            if net in port_of_input:
                return port_of_input[net]
            return patch_names.setdefault(net, 'patch_net_%d' % len(patch_names))

        for gate in mapped.instances.values():
            connections = ', '.join('.%s(%s)' % (gate_pin, patch_name(net)) for gate_pin, net in sorted(gate.pins.items()))
            body.append('  %s patch_%s (%s);' % (gate.master, re.sub(r'\W', '_', gate.name), connections))
        for alias, source in mapped.aliases.items():
            body.append('  assign %s = %s;' % (patch_name(alias), patch_name(source)))
        result = patch_name('out')
    wires = ['  wire %s;' % name for name in sorted(layout_names.values())]
    if mapped is not None:
        wires += ['  wire %s;' % name for name in sorted(patch_names.values())]
    with open(os.path.join(proof_dir, 'inputs', 'candidate.v'), 'w') as handle:
        handle.write('\n'.join(header + wires + body + ['  assign out = %s;' % result, 'endmodule']) + '\n')
    report_path = os.path.join(proof_dir, 'report.json')
    if os.path.exists(report_path):
        os.remove(report_path)
    status = run_command(os.environ['PATCH_PROVE_RUN'], {'PATCH_PROVE_DIR': os.path.realpath(proof_dir)},
                         os.path.join(proof_dir, 'run.log'))
    return status, proof_dir


def counterexample(report_path, variables):
    """Variable values of the first difference that the proof reports."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        witness = report['comparison']['differences'][0]['witness']
    except (OSError, ValueError, KeyError, IndexError):
        return None
    ports = {'var_%d' % index: name for index, name in enumerate(sorted(variables))}
    return {ports[port]: value for port, value in witness.items() if port in ports}


def row_at(witness, target, inputs, patched, layout, cells):
    """Truth-table row of the patch inputs, and the target's value, at one
    assignment of the variables (unassigned ones at 0)."""
    saved = logic.random_word
    logic.random_word = lambda name, salt='': logic.MASK if witness.get(name.split(':', 1)[1], 0) else 0
    try:
        patched_model = logic.Logic(patched, cells, CONSTANTS)
        layout_model = logic.Logic(layout, cells, CONSTANTS)
        value = patched_model.value(target) & 1
        row = 0
        for index, net in enumerate(inputs):
            if net in witness or layout.drivers.get(net) is None and net not in layout.inputs:
                bit = witness.get(net, 0)
            else:
                bit = layout_model.value(net) & 1
            row |= bit << index
    finally:
        logic.random_word = saved
    return row, value

# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Metal-only functional patch onto spare cells')
    parser.add_argument('--base-netlist', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--patched-netlist', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout-netlist', required=True, help='netlist of the frozen final layout')
    parser.add_argument('--layout-def', required=True, help='DEF of the frozen final layout')
    parser.add_argument('--chains', required=True, help='scan chain list of the frozen layout')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--work', required=True, help='folder for the stage work files')
    parser.add_argument('--edits', required=True, help='Tcl edit list to write')
    parser.add_argument('--chains-out', required=True, help='scan chain list of the patched layout')
    parser.add_argument('--plan', required=True, help='patch plan (JSON) to write')
    parser.add_argument('--chain-length', type=int, default=720,
                        help='length of the chains that may take a new flop')
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Libraries and netlists
    cells = {}
    for path in args.liberty:
        logic.read_liberty(path, cells)
    base = logic.read_verilog(args.base_netlist, cells)
    patched = logic.read_verilog(args.patched_netlist, cells)
    layout = logic.read_verilog(args.layout_netlist, cells)
    places, port_places, _ = read_def_places(args.layout_def)

    # New and changed registers
    registers = {name for name, instance in patched.instances.items()
                 if instance.master in cells and cells[instance.master].sequential}
    new_registers = sorted(name for name in registers if name not in base.instances)
    diff_dir = os.path.join(args.work, 'diff')
    os.makedirs(os.path.join(diff_dir, 'inputs'), exist_ok=True)
    stub_new_registers(args.base_netlist, patched, new_registers, os.path.join(diff_dir, 'inputs', 'base.v'))
    with open(args.patched_netlist) as source, open(os.path.join(diff_dir, 'inputs', 'patched.v'), 'w') as copy:
        copy.write(source.read())
    report_path = os.path.join(diff_dir, 'report.json')
    if os.path.exists(report_path):
        os.remove(report_path)
    status = run_command(os.environ['PATCH_DIFF_RUN'],
                         {'PATCH_DIFF_DIR': os.path.realpath(diff_dir)}, os.path.join(diff_dir, 'run.log'))
    if status not in (0, 1) or not os.path.exists(report_path):
        fail('the netlist comparison did not run to a verdict (exit %d), see %s' % (status, diff_dir))
    points = differing_points(report_path)
    if not points:
        fail('the two netlists do not differ')
    print('registers new: %s' % ', '.join(new_registers))
    for register, pin, _ in points:
        print('differing point: %s/%s' % (register, pin))

    # Values of both netlists on shared patterns
    word = pattern_words([leaves for _, _, leaves in points], 'metal patch')
    logic.random_word = word
    patched_model = logic.Logic(patched, cells, CONSTANTS)
    layout_model = logic.Logic(layout, cells, CONSTANTS)
    mask = logic.MASK
    new_variables = {register + '/Q' for register in new_registers}

    def place_of_net(net):
        driver = layout.drivers.get(net)
        if driver is None:
            return port_places.get(net)
        place = places.get(driver[0])
        return None if place is None else place[:2]

    def spread(inputs, register):
        anchor = places.get(register)
        anchor = anchor[:2] if anchor else centroid([place_of_net(net) for net in inputs if net in layout.drivers])
        if anchor is None:
            return 0.0
        return sum(distance(place_of_net(net), anchor) for net in inputs
                   if net in layout.drivers and place_of_net(net) is not None)

    # Cells of one spare group, from the layout's first group
    group_mix = {}
    for name, instance in layout.instances.items():
        match = SPARE_RE.match(name)
        if match and int(match.group(1)) == 0:
            group_mix[instance.master] = group_mix.get(instance.master, 0) + 1

    # Each differing point: its cut on existing nets and its function
    plan = {'points': [], 'new_registers': new_registers}
    for register, pin, _ in points:
        target = patched.instances[register].pins[pin]
        variables, patched_gates = patched_model.support(target)
        names = {variable[1] for variable in variables}
        existing = names - new_variables
        closure = forward_closure(layout, layout_model, cells, existing)
        signature = {}
        for net in sorted(closure):
            value = layout_model.value(net)
            signature.setdefault(value, []).append((net, False))
            signature.setdefault(value ^ mask, []).append((net, True))
        target_word = patched_model.value(target)
        new_words = {name: word('state:' + name) for name in sorted(names & new_variables)}

        # Candidates: layout nets equal to a net of the patched cone, the old
        # pin's own net and its cone, and the new registers
        candidates = []
        seen = set()
        for net in [target] + patched_gates:
            for layout_net, inverted in signature.get(patched_model.value(net), []):
                if layout_net not in seen and layout_net not in ("1'b0", "1'b1"):
                    seen.add(layout_net)
                    candidates.append(layout_net)
        if register in layout.instances:
            old_net = layout.instances[register].pins.get(pin)
            _, old_gates = layout_model.support(old_net, limit=40)
            for net in [old_net] + old_gates:
                if net in closure and net not in seen:
                    seen.add(net)
                    candidates.append(net)
        for name in sorted(existing):
            for net in sorted(closure):
                variable = layout_model.variable_of(net)
                if variable is not None and variable[1] == name and net not in seen:
                    seen.add(net)
                    candidates.append(net)
        candidates = candidates[:RESUB_MAX_CANDIDATES]

        # Smallest set of existing nets that, with the new registers,
        # determines the target. A changed register first keeps its old
        # pin's net and looks for the fewest nets to add to it; a new one
        # takes its nets from those equal to nets of the patched cone.
        new_list = [new_words[name] for name in sorted(new_words)]
        searches = []
        if register in layout.instances and layout.instances[register].pins.get(pin) in closure:
            old_net = layout.instances[register].pins[pin]
            pool = sorted(closure - {old_net, "1'b0", "1'b1"})
            searches.append(([old_net], pool, RESUB_MAX_INPUTS - 1))
        searches.append(([], candidates, RESUB_MAX_INPUTS if len(candidates) > RESUB_WIDE_POOL else RESUB_MAX_INPUTS + 1))
        print('point %s/%s: %d variables, %d layout nets on them, %d candidates' %
              (register, pin, len(names), len(closure), len(candidates)))
        choice = None
        for forced, pool, most in searches:
            forced_words = [layout_model.value(net) for net in forced]
            pool_words = {net: layout_model.value(net) for net in pool}
            for size in range(0, most + 1):
                found = []
                for subset in itertools.combinations(pool, size):
                    words = forced_words + [pool_words[net] for net in subset] + new_list
                    if len(set(words)) < len(words):
                        continue
                    if depends_only_on(target_word, words, mask):
                        found.append(tuple(forced) + subset)
                        if len(found) >= RESUB_MAX_SOLUTIONS:
                            break
                if found:
                    choice = found
                    break
            if choice:
                break
        if choice is None:
            # The patched cone cut at its first nets that the layout has
            cut = []
            stack = [target]
            visited = set()
            while stack:
                net = stack.pop()
                if net in visited:
                    continue
                visited.add(net)
                variable = patched_model.variable_of(net)
                if variable is not None and variable[1] in new_variables:
                    continue
                matches = [layout_net for layout_net, inverted in signature.get(patched_model.value(net), [])
                           if layout_net not in ("1'b0", "1'b1")]
                if matches and net != target:
                    if matches[0] not in cut:
                        cut.append(matches[0])
                    continue
                if variable is not None:
                    fail('%s of the cone of %s/%s has no net in the layout' % (net, register, pin))
                name, output = patched.drivers[net]
                instance = patched.instances[name]
                for input_pin in sorted(logic.function_pins(patched_model.tree(instance.master, output))):
                    stack.append(instance.pins.get(input_pin, "1'b0"))
            words = [layout_model.value(net) for net in cut] + new_list
            if not depends_only_on(target_word, words, mask):
                fail('the cut of the patched cone does not determine %s/%s' % (register, pin))
            print('point %s/%s: no set of %d existing nets, cone cut at %d nets' %
                  (register, pin, RESUB_MAX_INPUTS, len(cut)))
            choice = [tuple(cut)]
        candidate_words = {net: layout_model.value(net) for subset in choice for net in subset}

        # The cheapest mapping among the sets found
        best = None
        mapped_tables = {}
        for index, subset in enumerate(choice):
            inputs = list(subset) + sorted(new_words)
            words = [candidate_words[net] for net in subset] + [new_words[name] for name in sorted(new_words)]
            rows = truth_table(target_word, words, mask)
            if rows is None:
                continue
            if len(inputs) == 1 and rows in ([0, 1], [None, 1], [0, None]):
                cost = (0, 0, 0.0, spread(inputs, register))
                best = best if best is not None and best[0] <= cost else (cost, inputs, rows, None)
                continue
            table = tuple(rows)
            if table not in mapped_tables:
                name = 'patch_%d_%s_%d' % (len(plan['points']), pin.lower(), len(mapped_tables))
                mapped_tables[table] = map_to_group(name, inputs, list(table), os.path.join(args.work, 'map'),
                                                    cells, group_mix)
            mapped = mapped_tables[table]
            area = sum(cells[instance.master].area for instance in mapped.instances.values())
            cost = (0 if fits_group(mapped, group_mix) else 1, len(mapped.instances), area, spread(inputs, register))
            if best is None or cost < best[0]:
                best = (cost, inputs, rows, mapped)
        if best is None:
            fail('no mapping for %s/%s' % (register, pin))
        cost, inputs, rows, mapped = best
        # Proof, and each counterexample settling one row left open
        for proof_round in range(PROOF_ROUNDS + 1):
            status, proof_dir = prove_point(len(plan['points']), register, pin, target, patched, patched_model,
                                            layout, layout_model, inputs, mapped, names, args.work)
            if status == 0:
                break
            witness = counterexample(os.path.join(proof_dir, 'report.json'), names)
            if status != 1 or witness is None or proof_round == PROOF_ROUNDS:
                fail('the patch of %s/%s is not proved equal to the patched netlist (exit %d), see %s' %
                     (register, pin, status, proof_dir))
            row, value = row_at(witness, target, inputs, patched, layout, cells)
            if rows[row] is not None:
                fail('the inputs chosen for %s/%s do not determine it (row %d), see %s' %
                     (register, pin, row, proof_dir))
            rows[row] = value
            print('point %s/%s: row %d settled to %d by a counterexample' % (register, pin, row, value))
            name = 'patch_%d_%s_round%d' % (len(plan['points']), pin.lower(), proof_round + 1)
            mapped = map_to_group(name, inputs, rows, os.path.join(args.work, 'map'), cells, group_mix)
        print('point %s/%s: proved, see %s' % (register, pin, proof_dir))
        print('point %s/%s: %d existing nets and %d new registers, %d gates' %
              (register, pin, len(inputs) - len(new_words), len(new_words),
               0 if mapped is None else len(mapped.instances)))
        plan['points'].append({'register': register, 'pin': pin, 'inputs': inputs, 'rows': rows,
                               'gates': [] if mapped is None else
                               [{'name': instance.name, 'master': instance.master, 'pins': instance.pins}
                                for instance in mapped.instances.values()],
                               'aliases': {} if mapped is None else mapped.aliases,
                               'outputs': [] if mapped is None else mapped.outputs,
                               'support': sorted(names)})


    # ------------------------------------------------------------------------
    # Spare cells free for use
    # ------------------------------------------------------------------------

    def tie_net(net):
        driver = layout.drivers.get(net)
        return driver is not None and layout.instances[driver[0]].master in TIE_KINDS

    free = {}
    for name, instance in layout.instances.items():
        match = SPARE_RE.match(name)
        if not match or instance.master in TIE_KINDS or name not in places:
            continue
        cell = cells[instance.master]
        inputs_tied = all(tie_net(instance.pins.get(input_pin, '')) for input_pin in cell.inputs
                          if input_pin not in cell.clocks)
        outputs_open = all(not layout.loads.get(instance.pins.get(output)) for output in cell.outputs
                           if instance.pins.get(output))
        if inputs_tied and outputs_open:
            free.setdefault(instance.master, []).append(name)
    groups = {}
    for kind, names in free.items():
        for name in names:
            groups.setdefault(int(SPARE_RE.match(name).group(1)), []).append(name)
    group_places = {group: centroid([places[name][:2] for name in names]) for group, names in groups.items()}

    def take_spare(kind, anchor, group=None):
        choices = [name for name in free.get(kind, []) if group is None or SPARE_RE.match(name).group(1) ==
                   '%02d' % group]
        if not choices:
            return None
        name = min(choices, key=lambda item: (distance(places[item][:2], anchor), item))
        free[kind].remove(name)
        return name

    def buffer_copies(net):
        """Every net of the plain-buffer tree that the net belongs to."""
        while True:
            driver = layout.drivers.get(net)
            if driver is None:
                break
            instance = layout.instances[driver[0]]
            if not re.match(r'^sg13g2_buf_\d+$', instance.master) or SPARE_RE.match(driver[0]):
                break
            net = instance.pins.get('A')
        copies = [net]
        index = 0
        while index < len(copies):
            for name, load_pin in layout.loads.get(copies[index], []):
                if name == 'port':
                    continue
                instance = layout.instances[name]
                if re.match(r'^sg13g2_buf_\d+$', instance.master) and not SPARE_RE.match(name):
                    output = instance.pins.get('X')
                    if output and output not in copies:
                        copies.append(output)
            index += 1
        return copies

    fanout_limit = 8

    def nearest_copy(net, anchor):
        """Of a net's buffered copies, the nearest one with room for a load."""
        copies = [copy for copy in buffer_copies(net) if len(layout.loads.get(copy, [])) < fanout_limit]
        if not copies:
            copies = [net]
        return min(copies, key=lambda copy: (distance(place_of_net(copy) or anchor, anchor), copy))

    # ------------------------------------------------------------------------
    # New registers on spare flops
    # ------------------------------------------------------------------------

    edits = []
    new_nets = []
    touched = set()
    used = []

    def new_net():
        name = '%s%d' % (NEW_NET_PREFIX, len(new_nets))
        new_nets.append(name)
        return name

    def connect(instance, pin, net):
        old = layout.instances[instance].pins.get(pin) if instance in layout.instances else None
        if old:
            touched.add(old)
        touched.add(net)
        edits.append((instance, pin, net))

    # A far existing net is tapped through a spare buffer next to its driver,
    # so that the patch's branch does not load the net's own wire.
    taps = {}

    def tap(net, place, role):
        source_place = place_of_net(net)
        if net not in layout.drivers or source_place is None or distance(source_place, place) <= TAP_BUFFER_UM:
            return net
        if net in taps:
            return taps[net]
        buffer = take_spare('sg13g2_buf_4', source_place) or take_spare('sg13g2_buf_1', source_place)
        if buffer is None:
            fail('no free spare buffer to tap %s' % net)
        used.append((buffer, '%s, tap of %s' % (role, net)))
        branch = new_net()
        connect(buffer, 'A', net)
        connect(buffer, 'X', branch)
        taps[net] = branch
        return branch

    flop_of = {}
    q_net_of = {}
    for register in new_registers:
        anchors = []
        for point in plan['points']:
            if point['register'] == register:
                anchors += [place_of_net(net) for net in point['inputs'] if net in layout.drivers]
            elif register + '/Q' in point['inputs']:
                anchors.append(places[point['register']][:2] if point['register'] in places else None)
        anchor = centroid(anchors)
        spare = take_spare(FLOP_KIND, anchor)
        if spare is None:
            fail('no free spare flop for %s' % register)
        flop_of[register] = spare
        q_net_of[register + '/Q'] = new_net()
        connect(spare, 'Q', q_net_of[register + '/Q'])
        used.append((spare, 'register %s' % register))
        print('register %s on %s at (%.1f, %.1f)' % ((register, spare) + places[spare][:2]))

    # ------------------------------------------------------------------------
    # Gates of each point on the nearest group with the kinds
    # ------------------------------------------------------------------------

    for point in plan['points']:
        register = point['register']
        instance_name = flop_of.get(register, register)
        anchor = places[instance_name][:2]
        inputs = point['inputs']
        sources = {}
        for index, net in enumerate(inputs):
            if net in q_net_of:
                sources['in_%d' % index] = q_net_of[net]
            else:
                sources['in_%d' % index] = nearest_copy(net, anchor)
        if not point['gates']:
            connect(instance_name, point['pin'], sources['in_0'])
            continue
        needed = {}
        for gate in point['gates']:
            needed[gate['master']] = needed.get(gate['master'], 0) + 1
        ranked = sorted(group_places, key=lambda group: (distance(group_places[group], anchor), group))
        home = next((group for group in ranked
                     if all(sum(1 for name in free.get(kind, []) if SPARE_RE.match(name).group(1) == '%02d' % group)
                            >= count for kind, count in needed.items())), None)
        local = {}
        for gate in point['gates']:
            spare = take_spare(gate['master'], anchor, home) if home is not None else None
            spare = spare or take_spare(gate['master'], anchor)
            if spare is None:
                fail('no free spare %s for %s/%s' % (gate['master'], register, point['pin']))
            used.append((spare, '%s/%s' % (register, point['pin'])))
            for gate_pin, net in gate['pins'].items():
                net = point['aliases'].get(net, net)
                if net in sources:
                    target_net = tap(sources[net], places[spare][:2], '%s/%s' % (register, point['pin']))
                else:
                    if net not in local:
                        local[net] = new_net()
                    target_net = local[net]
                connect(spare, gate_pin, target_net)
        connect(instance_name, point['pin'], local['out'])

    # ------------------------------------------------------------------------
    # Scan: enable and chain
    # ------------------------------------------------------------------------

    scan_enable_port = 'scan_en'
    chains = []
    with open(args.chains) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        for line in handle:
            fields = dict(zip(header, line.rstrip('\n').split('\t')))
            chains.append(fields)
    lengths = {}
    for row in chains:
        lengths[row['chain']] = lengths.get(row['chain'], 0) + 1
    inserted = []
    for register, spare in flop_of.items():
        anchor = places[spare][:2]
        connect(spare, 'SCE', nearest_copy(scan_enable_port, anchor))
        best = None
        for index in range(len(chains) - 1):
            first, second = chains[index], chains[index + 1]
            if first['chain'] != second['chain'] or first['clock'] != 'clk':
                continue
            if lengths[first['chain']] != args.chain_length:
                continue
            first_place = places[first['instance']][:2]
            second_place = places[second['instance']][:2]
            detour = distance(first_place, anchor) + distance(anchor, second_place) - distance(first_place, second_place)
            if best is None or detour < best[0]:
                best = (detour, index)
        if best is None:
            fail('no clk chain of %d flops to take %s' % (args.chain_length, spare))
        detour, index = best
        first, second = chains[index], chains[index + 1]
        link_net = layout.instances[second['instance']].pins['SCD']
        connect(spare, 'SCD', link_net)
        connect(second['instance'], 'SCD', q_net_of[register + '/Q'])
        lengths[first['chain']] += 1
        chains.insert(index + 1, {'chain': first['chain'], 'clock': first['clock'], 'instance': spare})
        inserted.append((spare, first['chain'], first['instance'], second['instance'], detour))
        print('scan: %s into chain %s between %s and %s (%.1f um detour)' %
              (spare, first['chain'], first['instance'], second['instance'], detour))
    with open(args.chains_out, 'w') as handle:
        handle.write('\t'.join(header) + '\n')
        position = {}
        for row in chains:
            row = dict(row)
            row['position'] = str(position.get(row['chain'], 0))
            position[row['chain']] = position.get(row['chain'], 0) + 1
            handle.write('\t'.join(row[key] for key in header) + '\n')

    # ------------------------------------------------------------------------
    # Edit list and plan
    # ------------------------------------------------------------------------

    def tcl_word(text):
        return '{%s}' % text

    with open(args.edits, 'w') as handle:
        handle.write('# Generated by eco/metal_patch.py from the frozen and the patched netlist\n')
        for net in new_nets:
            handle.write('patch_new_net %s\n' % tcl_word(net))
        for instance, pin, net in edits:
            handle.write('patch_connect %s %s %s\n' % (tcl_word(instance), pin, tcl_word(net)))
        for net in sorted(touched):
            if net not in ("1'b0", "1'b1"):
                handle.write('patch_touched %s\n' % tcl_word(net))
    plan['spares_used'] = [{'instance': name, 'group': int(SPARE_RE.match(name).group(1)),
                            'kind': layout.instances[name].master, 'role': role} for name, role in used]
    plan['new_nets'] = new_nets
    plan['touched_nets'] = sorted(net for net in touched if net not in ("1'b0", "1'b1"))
    plan['edits'] = edits
    plan['scan'] = [{'instance': spare, 'chain': chain, 'after': first, 'before': second, 'detour_um': detour}
                    for spare, chain, first, second, detour in inserted]
    print('spares used: %d, nets touched: %d (%d new)' % (len(used), len(plan['touched_nets']), len(new_nets)))

    with open(args.plan, 'w') as handle:
        json.dump(plan, handle, indent=1)
    print('plan written: %s' % args.plan)


if __name__ == '__main__':
    main()
