#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import glob
import json
import os
import re
import sys
from collections import defaultdict

EDGE_TOLERANCE = 0.5


def read_settings(path):
    """Read the plain set lines of a Tcl settings file."""
    settings = {}
    pattern = re.compile(r'^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                value = match.group(2)
                if value.startswith('{'):
                    settings[match.group(1)] = value[1:-1].split()
                else:
                    settings[match.group(1)] = value
    return settings


def read_lef_pins(paths):
    """Return the pin directions, sizes and classes of every LEF macro."""
    directions = {}
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == 'CLASS' and pin is None:
                    classes[macro] = ' '.join(words[1:]).rstrip(' ;')
                elif macro and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION':
                    directions[macro][pin] = words[1]
                elif macro and words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes, classes


def def_sections(path):
    """Split a DEF file into its statements by section."""
    with open(path) as stream:
        text = stream.read()
    header = {}
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    header['dbu'] = int(units.group(1))
    die = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    header['die'] = tuple(int(value) / header['dbu'] for value in die.groups())
    rows = re.findall(r'^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)',
                      text, re.MULTILINE)
    header['rows'] = [tuple(int(value) for value in row) for row in rows]
    sections = {}
    for name in ('VIAS', 'COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'REGIONS', 'GROUPS'):
        match = re.search(r'^%s\s+\d+\s*;(.*?)^END %s' % (name, name), text, re.MULTILINE | re.DOTALL)
        body = match.group(1) if match else ''
        sections[name] = [statement.strip() for statement in body.split(';') if statement.strip().startswith('-')]
    return header, sections


def wire_layers(statement, via_layers):
    """Metal layers of a net's wires and of the upper side of its vias. A via
    from a cell pin on M1 up to M2 leaves M1 out."""
    layers = set()
    for layer, body in re.findall(r'(?:ROUTED|NEW)\s+(M\d+)(.*?)(?=\bNEW\b|$)', statement, re.DOTALL):
        if len(re.findall(r'\(', body)) >= 2:
            layers.add(layer)
        via = re.search(r'\)\s*([A-Za-z]\w*)\s*$', body)
        if not via:
            continue
        levels = re.match(r'VIA(\d)(\d)$', via.group(1))
        if levels:
            metals = {'M' + levels.group(1), 'M' + levels.group(2)}
        else:
            metals = via_layers.get(via.group(1), {layer})
        layers.add(max(metals, key=lambda metal: int(metal[1:])))
    return layers


def read_def(path):
    header, sections = def_sections(path)
    dbu = header['dbu']
    components = {}
    for statement in sections['COMPONENTS']:
        words = statement.split()
        place = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
        location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)) if place else None
        components[words[1]] = {'master': words[2], 'location': location}
    pins = {}
    for statement in sections['PINS']:
        words = statement.split()
        net = re.search(r'\+\s+NET\s+(\S+)', statement)
        layer = re.search(r'\+\s+LAYER\s+(\S+)', statement)
        place = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        use = re.search(r'\+\s+USE\s+(\S+)', statement)
        direction = re.search(r'\+\s+DIRECTION\s+(\S+)', statement)
        pins[words[1]] = {
            'direction': direction.group(1) if direction else 'INPUT',
            'net': net.group(1) if net else None,
            'layer': layer.group(1) if layer else None,
            'location': (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None,
            'use': use.group(1) if use else 'SIGNAL',
        }
    via_layers = {}
    for statement in sections['VIAS']:
        words = statement.split()
        via_layers[words[1]] = set(re.findall(r'\b(M\d+)\b', statement))
    nets = {}
    routed_layers = set()
    for statement in sections['NETS']:
        words = statement.split()
        connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0])
        nets[words[1]] = connections
        routed_layers.update(wire_layers(statement, via_layers))
    special_layers = set()
    for statement in sections['SPECIALNETS']:
        special_layers.update(re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', statement))
    regions = {}
    for statement in sections['REGIONS']:
        words = statement.split()
        boxes = re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        regions[words[1]] = [tuple(int(value) / dbu for value in box) for box in boxes]
    return {
        'header': header, 'components': components, 'pins': pins, 'nets': nets,
        'routed_layers': routed_layers, 'special_layers': special_layers, 'regions': regions,
    }


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print('%s: %s' % ('pass' if passed else 'FAIL', message))
        if not passed:
            self.failures.append(message)

    def note(self, message):
        print('info: %s' % message)


def core_box(design):
    rows = design['header']['rows']
    dbu = design['header']['dbu']
    if not rows:
        return design['header']['die']
    heights = sorted({row[1] for row in rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    row_height = min(steps) if steps else 270
    x0 = min(row[0] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    return (x0 / dbu, heights[0] / dbu, x1 / dbu, (heights[-1] + row_height) / dbu)


def cell_area_in(design, sizes, classes, box, blocks=False, placed=True):
    x0, y0, x1, y1 = box
    area = 0.0
    for component in design['components'].values():
        master = component['master']
        location = component['location']
        if master not in sizes or (location is None and placed):
            continue
        # fill and decap cells of a routed layout take no placement room
        if classes.get(master) == 'CORE SPACER':
            continue
        if location is None:
            area += sizes[master][0] * sizes[master][1]
            continue
        if classes.get(master, '').startswith('BLOCK') != blocks:
            continue
        width, height = sizes[master]
        cx = location[0] + width / 2
        cy = location[1] + height / 2
        if x0 <= cx < x1 and y0 <= cy < y1:
            area += width * height
    return area


def check_utilization(design, settings, sizes, classes, report, stage):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    block_area = cell_area_in(design, sizes, classes, core, blocks=True)
    cells = cell_area_in(design, sizes, classes, core, placed=stage != 'floorplan')
    utilization = cells / (core_area - block_area)
    if stage == 'floorplan':
        target = float(settings['core_utilization'])
        report.check(utilization <= target + 0.005,
                     'floorplan utilization %.1f%% after the scan swap, target %.0f%%' % (100 * utilization, 100 * target))
    elif stage == 'placed':
        limit = float(settings['utilization_limit'])
        report.check(utilization <= limit,
                     'placed utilization %.1f%%, placement limit %.0f%%' % (100 * utilization, 100 * limit))
    else:
        # Clock trees, port buffers and hold buffers are added after placement
        if 'routed_utilization_limit' not in settings:
            report.check(False, 'routed utilization %.1f%%, no routed_utilization_limit in the settings'
                         % (100 * utilization))
        else:
            limit = float(settings['routed_utilization_limit'])
            report.check(utilization <= limit,
                         'routed utilization %.1f%%, routed limit %.0f%%' % (100 * utilization, 100 * limit))

    # lane bands of a partition
    lanes = 0 if stage == 'floorplan' else int(settings.get('lane_count', 0))
    for lane in range(lanes):
        height = (core[3] - core[1]) / lanes
        band = (core[0], core[1] + lane * height, core[2], core[1] + (lane + 1) * height)
        band_cells = cell_area_in(design, sizes, classes, band)
        report.note('lane %d band %.1f%% full' % (lane, 100 * band_cells / ((band[2] - band[0]) * height)))
    return core


def strip_boxes(design, strips, sizes, core):
    """Find the strips between the partition and macro columns, west to east."""
    edges = []
    for column in strips['columns']:
        if column['kind'] == 'strip':
            edges.append(('strip', column))
            continue
        xs = []
        for name, component in design['components'].items():
            if component['master'] == column['master'] and component['location']:
                width = sizes[column['master']][0]
                xs.append((component['location'][0], component['location'][0] + width))
        if not xs:
            raise SystemExit('no %s blocks in the DEF' % column['master'])
        edges.append(('blocks', (min(x[0] for x in xs), max(x[1] for x in xs))))
    boxes = {}
    for index, (kind, value) in enumerate(edges):
        if kind != 'strip':
            continue
        left = edges[index - 1][1][1] if index > 0 else core[0]
        right = edges[index + 1][1][0] if index + 1 < len(edges) else core[2]
        if value['name'] in design['regions']:
            region = design['regions'][value['name']][0]
            left, right = region[0], region[2]
        boxes[value['name']] = (left, core[1], right, core[3])
    return boxes


def check_strips(design, strips, settings, sizes, classes, report, core):
    # The strips are sized at the starting utilization and held, once
    # placed and repaired, to the placement limit of the level
    limit = float(settings['utilization_limit'])
    for name, box in strip_boxes(design, strips, sizes, core).items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        cells = cell_area_in(design, sizes, classes, box)
        report.check(area > 0 and cells / area <= limit,
                     'strip %s %.2f um wide, %.1f%% full, limit %.0f%%' %
                     (name, box[2] - box[0], 100 * cells / area if area else 0, 100 * limit))


def check_blocks(design, strips, sizes, report):
    """Orientation, order, pitch and keep-outs of macros and partitions."""
    for column in strips['columns']:
        if column['kind'] not in ('macros', 'partitions'):
            continue
        master = column['master']
        width, height = sizes[master]
        placed = []
        for name, component in design['components'].items():
            if component['master'] == master:
                index = re.findall(r'(\d+)', name)
                placed.append((int(index[0]) if index else 0, name, component['location']))
        placed.sort()
        wrong = [name for _, name, location in placed if location is None or location[2] != 'N']
        report.check(not wrong, '%d %s blocks in R0' % (len(placed), master) +
                     ('' if not wrong else ', not: %s' % ' '.join(wrong[:4])))
        ys = [location[1] for _, _, location in placed if location]
        report.check(ys == sorted(ys), '%s blocks in lane order from the south' % master)
        gaps = [b - a for a, b in zip(ys, ys[1:])]
        if column['kind'] == 'macros' and gaps:
            report.check(max(gaps) - min(gaps) <= 0.3,
                         '%s pitch %.2f to %.2f um' % (master, min(gaps), max(gaps)))
        if column['kind'] == 'partitions' and gaps:
            channels = [gap - height for gap in gaps]
            report.check(max(channels) <= strips['partition_channel_um'] + 0.01,
                         'partition channels %.2f to %.2f um, at most %.1f' %
                         (min(channels), max(channels), strips['partition_channel_um']))
        halo = strips['macro_halo_um' if column['kind'] == 'macros' else 'partition_halo_um']
        intruders = 0
        for _, _, location in placed:
            x0, y0 = location[0] - halo, location[1] - halo
            x1, y1 = location[0] + width + halo, location[1] + height + halo
            for component in design['components'].values():
                other = component['location']
                if component['master'] in sizes and component['master'] != master and other:
                    if x0 < other[0] < x1 and y0 < other[1] < y1 and component['master'] not in strips_blocks(strips):
                        intruders += 1
        report.check(intruders == 0, '%d cells inside the %.2f um keep-out of %s' % (intruders, halo, master))


def strips_blocks(strips):
    return {column['master'] for column in strips['columns'] if 'master' in column}


def pin_side(location, die):
    x, y = location
    if abs(x - die[0]) < EDGE_TOLERANCE:
        return 'west'
    if abs(x - die[2]) < EDGE_TOLERANCE:
        return 'east'
    if abs(y - die[1]) < EDGE_TOLERANCE:
        return 'south'
    if abs(y - die[3]) < EDGE_TOLERANCE:
        return 'north'
    return 'inside'


def check_pins(design, settings, report, core):
    die = design['header']['die']
    lanes = int(settings.get('lane_count', 0))
    wrong_side = []
    wrong_band = []
    checked = 0
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND') or pin['location'] is None:
            continue
        side = pin_side(pin['location'], die)
        for wanted in ('west', 'east', 'north', 'south'):
            patterns = settings.get('pins_' + wanted, [])
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                checked += 1
                if side != wanted:
                    wrong_side.append('%s on %s' % (name, side))
                lane = re.search(r'_(\d+)(\[\d+\])?$', name)
                if lanes and lane:
                    height = (core[3] - core[1]) / lanes
                    band = int((pin['location'][1] - core[1]) // height)
                    if band != int(lane.group(1)):
                        wrong_band.append(name)
                break
    report.check(checked > 0 and not wrong_side,
                 '%d pins on their edge' % checked + ('' if not wrong_side else ', not: %s' % ' '.join(wrong_side[:5])))
    if lanes:
        report.check(not wrong_band, 'lane pins in their lane band, lane 0 south' +
                     ('' if not wrong_band else ', not: %s' % ' '.join(wrong_band[:5])))


def layer_level(layer):
    match = re.match(r'M(\d+)$', layer or '')
    return int(match.group(1)) if match else None


def check_layers(design, settings, report):
    low = layer_level(settings['min_routing_layer'])
    high = layer_level(settings['max_routing_layer'])
    supply_high = layer_level(settings.get('max_supply_layer', settings['max_routing_layer']))
    pin_layers = {pin['layer'] for pin in design['pins'].values() if pin['use'] not in ('POWER', 'GROUND')}
    bad = [layer for layer in pin_layers | design['routed_layers'] if not low <= (layer_level(layer) or 0) <= high]
    report.check(not bad, 'signal pins and wires on %s to %s (%s)' %
                 (settings['min_routing_layer'], settings['max_routing_layer'],
                  ' '.join(sorted(pin_layers | design['routed_layers']))))
    supply_bad = [layer for layer in design['special_layers'] if (layer_level(layer) or 0) > supply_high]
    report.check(design['special_layers'] and not supply_bad, 'supply grid on %s' % ' '.join(sorted(design['special_layers'])))


class Netlist:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.pin_net = {}
        self.net_drivers = defaultdict(list)
        self.net_loads = defaultdict(list)
        for net, connections in design['nets'].items():
            for owner, pin in connections:
                if owner == 'PIN':
                    self.pin_net[('PIN', pin)] = net
                    if self.is_output_port(pin):
                        self.net_loads[net].append(('PIN', pin))
                    else:
                        self.net_drivers[net].append(('PIN', pin))
                    continue
                self.pin_net[(owner, pin)] = net
                direction = self.direction(owner, pin)
                if direction == 'OUTPUT':
                    self.net_drivers[net].append((owner, pin))
                else:
                    self.net_loads[net].append((owner, pin))

    def master(self, owner):
        return self.design['components'][owner]['master']

    def direction(self, owner, pin):
        return self.directions.get(self.master(owner), {}).get(pin, 'INPUT')

    def is_output_port(self, name):
        return self.design['pins'][name]['direction'] == 'OUTPUT'

    def inputs(self, owner):
        return [pin for pin, direction in self.directions.get(self.master(owner), {}).items()
                if direction == 'INPUT' and (owner, pin) in self.pin_net]

    def outputs(self, owner):
        return [pin for pin, direction in self.directions.get(self.master(owner), {}).items()
                if direction == 'OUTPUT' and (owner, pin) in self.pin_net]


def is_repeater(master):
    return re.match(r'(BUF|INV|HB|CKINV)', master) is not None


def clock_ports(netlist, net, memo, depth=0):
    """Ports that reach a clock net, through clock gates and logic."""
    if net in memo:
        return memo[net]
    memo[net] = set()
    found = set()
    if depth > 64:
        return found
    for owner, pin in netlist.net_drivers.get(net, []):
        if owner == 'PIN':
            found.add(pin)
            continue
        pins = netlist.inputs(owner)
        if 'CLK' in pins:
            pins = ['CLK']
        for input_pin in pins:
            found |= clock_ports(netlist, netlist.pin_net[(owner, input_pin)], memo, depth + 1)
    memo[net] = found
    return found


def next_in_chain(netlist, net, scan_in, scan_out, blocks):
    """Scan inputs, block chain inputs and chain outputs reached from a net
    through repeaters."""
    targets = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in netlist.net_loads.get(current, []):
            if owner == 'PIN':
                if pin.startswith(scan_out + '['):
                    targets.append(('PIN', pin))
                continue
            master = netlist.master(owner)
            if pin == 'SI' and master.startswith('SDF'):
                targets.append((owner, pin))
            elif master in blocks and pin.startswith(scan_in + '['):
                targets.append((owner, pin))
            elif is_repeater(master):
                for output in netlist.outputs(owner):
                    pending.append(netlist.pin_net[(owner, output)])
    return targets


def check_chains(design, settings, directions, classes, report):
    scan_in = settings['scan_in_port']
    scan_out = settings['scan_out_port']
    limit = int(settings['scan_chain_limit'])
    clocks = settings.get('functional_clock_ports', [])
    netlist = Netlist(design, directions)
    blocks = {master for master, kind in classes.items() if kind.startswith('BLOCK')}
    memo = {}
    scan_flops = {name for name, component in design['components'].items() if component['master'].startswith('SDF')}
    report.note('%d scan flops' % len(scan_flops))

    def domain(flop):
        net = netlist.pin_net.get((flop, 'CLK'))
        ports = clock_ports(netlist, net, memo) if net else set()
        return sorted(port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in clocks))

    stitched = set()
    problems = []
    chain_count = 0
    longest = 0
    for pin in sorted(design['pins']):
        match = re.match(re.escape(scan_in) + r'\[(\d+)\]$', pin)
        if not match:
            continue
        index = match.group(1)
        chain_count += 1
        net = netlist.pin_net.get(('PIN', pin))
        flops = []
        through = []
        end = None
        while net is not None:
            targets = next_in_chain(netlist, net, scan_in, scan_out, blocks)
            if len(targets) != 1:
                problems.append('chain %s forks or stops after %d flops (%d next)' % (index, len(flops), len(targets)))
                break
            owner, target_pin = targets[0]
            if owner == 'PIN':
                end = target_pin
                break
            if netlist.master(owner) in blocks:
                # a hardened block's own chain is checked at its own level
                through.append(owner)
                net = netlist.pin_net.get((owner, scan_out + target_pin[len(scan_in):]))
                continue
            if owner in stitched or owner in flops:
                problems.append('chain %s meets %s twice' % (index, owner))
                break
            flops.append(owner)
            net = netlist.pin_net.get((owner, 'QN')) or netlist.pin_net.get((owner, 'Q'))
        stitched.update(flops)
        longest = max(longest, len(flops))
        if end != '%s[%s]' % (scan_out, index):
            problems.append('chain %s ends at %s' % (index, end))
        if len(flops) > limit:
            problems.append('chain %s holds %d flops' % (index, len(flops)))
        if through and flops:
            problems.append('chain %s crosses a level through %s' % (index, ' '.join(through)))
        if through:
            report.note('chain %s: through %s' % (index, ' '.join(through)))
            continue
        if flops and 'stage1_reg' in flops[-1]:
            problems.append('chain %s ends on a synchronizer first stage' % index)
        domains = {tuple(domain(flop)) for flop in flops}
        if len(domains) > 1 or any(len(item) != 1 for item in domains):
            problems.append('chain %s mixes clock domains %s' % (index, ' '.join(sorted('/'.join(item) for item in domains))))
        else:
            report.note('chain %s: %d flops on %s' % (index, len(flops), domains.pop()[0] if domains else 'none'))
    check_bands(design, settings, scan_flops, domain, report)
    missing = scan_flops - stitched
    report.check(chain_count > 0 and not problems,
                 '%d chains, longest %d flops, limit %d' % (chain_count, longest, limit) +
                 ('' if not problems else '; ' + '; '.join(problems[:6])))
    report.check(not missing, '%d of %d scan flops on a chain' % (len(stitched), len(scan_flops)) +
                 ('' if not missing else ', missing: %s' % ' '.join(sorted(missing)[:4])))


def check_bands(design, settings, flops, domain, report):
    """Each lane clock's flops lie in that lane's band, lane 0 south."""
    lanes = int(settings.get('lane_count', 0))
    if not lanes:
        return
    core = core_box(design)
    height = (core[3] - core[1]) / lanes
    inside = defaultdict(int)
    total = defaultdict(int)
    for flop in flops:
        ports = domain(flop)
        lane = re.match(r'rx_clk_(\d+)$', ports[0]) if len(ports) == 1 else None
        if not lane:
            continue
        lane = int(lane.group(1))
        total[lane] += 1
        y = design['components'][flop]['location'][1]
        if core[1] + lane * height <= y < core[1] + (lane + 1) * height:
            inside[lane] += 1
    for lane in range(lanes):
        share = inside[lane] / total[lane] if total[lane] else 0.0
        report.check(share >= 0.95, 'lane %d: %.1f%% of its %d receive flops in its band' % (lane, 100 * share, total[lane]))


def main():
    parser = argparse.ArgumentParser(description='Check a placed DEF against the floorplan and scan settings.')
    parser.add_argument('--def', dest='def_file', required=True, help='placed DEF')
    parser.add_argument('--floorplan-def', help='DEF written after the floorplan and scan swap')
    parser.add_argument('--placed-def', help='DEF written by placement, when --def is routed')
    parser.add_argument('--stage', choices=('placed', 'routed'), default='placed',
                        help='stage of --def, which picks its utilization limit')
    parser.add_argument('--settings', required=True, help='Tcl settings of the level')
    parser.add_argument('--strips', help='strip definitions of the top level (JSON)')
    parser.add_argument('--lef', action='append', default=[], help='extra LEF, such as a macro or abstract')
    parser.add_argument('--no-scan', action='store_true', help='skip the chain check')
    arguments = parser.parse_args()

    platform = os.environ.get('PLATFORM_DIR')
    if not platform:
        raise SystemExit('PLATFORM_DIR is not set')
    lefs = sorted(glob.glob(os.path.join(platform, 'lef', 'asap7sc7p5t_28_*_1x_220121a.lef'))) + arguments.lef
    directions, sizes, classes = read_lef_pins(lefs)
    settings = read_settings(arguments.settings)
    report = Report()

    print('reading %s' % arguments.def_file)
    design = read_def(arguments.def_file)
    missing = {component['master'] for component in design['components'].values()} - set(sizes)
    report.check(not missing, 'every master has a LEF' + ('' if not missing else ', not: %s' % ' '.join(sorted(missing))))

    if arguments.floorplan_def:
        print('reading %s' % arguments.floorplan_def)
        check_utilization(read_def(arguments.floorplan_def), settings, sizes, classes, report, 'floorplan')
    if arguments.placed_def:
        print('reading %s' % arguments.placed_def)
        check_utilization(read_def(arguments.placed_def), settings, sizes, classes, report, 'placed')
    core = check_utilization(design, settings, sizes, classes, report, arguments.stage)
    if arguments.strips:
        with open(arguments.strips) as stream:
            strips = json.load(stream)
        check_strips(design, strips, settings, sizes, classes, report, core)
        check_blocks(design, strips, sizes, report)
    check_pins(design, settings, report, core)
    check_layers(design, settings, report)
    if not arguments.no_scan:
        check_chains(design, settings, directions, classes, report)

    if report.failures:
        print('floorplan check FAILED: %d of its checks' % len(report.failures))
        return 1
    print('floorplan check passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
