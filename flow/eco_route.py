#!/usr/bin/env python3
"""Scratch design for routing a metal-only change, and the splice of its routes.

scratch: every net that the change leaves alone becomes a special net, its wires and
vias turned into special wiring, so that the router treats them as fixed shapes and
moves none of them. New nets and nets that lost a pin keep their connections and lose
their wiring. Nets that only gained a pin keep their wiring, so that the router adds
the branch to it, and so do the neighbours that may move, which the router keeps
where it can and moves only where the change needs the room.

splice: the routed nets of the scratch design replace those of the patched DEF, whose
other nets stay byte for byte as they were.

Nets whose Metal1 or Metal2 wiring crosses a used spare cell may move as well, since
the base's router ran them over the spares' free pins. A net with wiring on a held
layer is never among them.

Where a route left violations on the change's nets, the fixed nets within a radius of
them (5 um, growing while no net is left to release) are routed again in the next try
(RELEASED lists them), unless they have wiring on a held layer.

usage: eco_route.py scratch PATCHED_DEF CHANGES_TSV TECH_LEF CELL_LEF HELD_TSV RELEASED SCRATCH_DEF NETS_TSV
       eco_route.py release PATCHED_DEF DRC_REPORT NETS_TSV TECH_LEF HELD_TSV RELEASED RADIUS_UM
       eco_route.py check DRC_REPORT NETS_TSV
       eco_route.py splice PATCHED_DEF ROUTED_DEF NETS_TSV FINAL_DEF
"""
import re
import sys


def sections(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS') + len('\nEND NETS')
    return text[:start + 1], text[start + 1:end], text[end:]


def net_blocks(nets_section):
    """The NETS section as (name, block) pairs, each block from '- ' to its ';'."""
    lines = nets_section.split('\n')
    body = '\n'.join(lines[1:-1])
    blocks = re.split(r'\n(?=    - )', '\n' + body)
    pairs = []
    for block in blocks:
        if not block.strip():
            continue
        block = block.lstrip('\n')
        pairs.append((block.split()[1], block))
    return pairs


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r'^LAYER (\S+)', line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r'^\s+WIDTH\s+([0-9.]+)\s*;', line)
        if match and layer and layer not in widths:
            widths[layer] = int(round(float(match.group(1)) * 1000))
        if line.startswith('END '):
            layer = None
    return widths


def routing_of(block):
    """Connections and attributes before the routing, and the routing statement."""
    match = re.search(r'\n\s*\+ ROUTED ', block)
    if not match:
        return block.rstrip().rstrip(';').rstrip(), ''
    head = block[:match.start()]
    rest = block[match.start():]
    routing = re.sub(r'\s*;\s*$', '', rest)
    tail = ''
    more = re.search(r'\n\s*\+ (?!ROUTED)', routing)
    if more:
        tail = routing[more.start():]
        routing = routing[:more.start()]
    return (head + tail).rstrip(), routing


def special_wiring(routing, widths):
    """Regular wiring as special wiring of the same shapes, each end given explicitly."""
    statements = []
    body = re.sub(r'^\s*\+ ROUTED ', '', routing)
    for element in re.split(r'\bNEW\b', body):
        tokens = element.replace('TAPER', ' ').split()
        if not tokens:
            continue
        layer = tokens[0]
        width = widths[layer]
        points = []
        last = [None, None]
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                x = last[0] if tokens[index + 1] == '*' else int(tokens[index + 1])
                y = last[1] if tokens[index + 2] == '*' else int(tokens[index + 2])
                extension = None
                index += 3
                if tokens[index] != ')':
                    extension = int(tokens[index])
                    index += 1
                index += 1
                last = [x, y]
                points.append((x, y, extension))
            elif token == 'RECT':
                dx1, dy1, dx2, dy2 = (int(tokens[index + k]) for k in (2, 3, 4, 5))
                x, y = last
                x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
                # A special wire's width must be even and its centre on the 5 nm grid, so
                # a patch grows to the next 10 nm.
                if x2 - x1 >= y2 - y1:
                    across = -(-(y2 - y1) // 10) * 10
                    centre = y1 - y1 % 5 + across // 2
                    statements.append('%s %d ( %d %d 0 ) ( %d %d 0 )' % (layer, across, x1, centre, x2, centre))
                else:
                    across = -(-(x2 - x1) // 10) * 10
                    centre = x1 - x1 % 5 + across // 2
                    statements.append('%s %d ( %d %d 0 ) ( %d %d 0 )' % (layer, across, centre, y1, centre, y2))
                index += 7
            elif token == 'MASK':
                index += 2
            else:
                statements.append('%s 0 ( %d %d ) %s' % (layer, last[0], last[1], token))
                index += 1
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            statements.append('%s %d ( %d %d %d ) ( %d %d %d )' % (
                layer, width, x1, y1, half if e1 is None else e1, x2, y2, half if e2 is None else e2))
    return statements


def cell_sizes(cell_lef):
    sizes = {}
    cell = None
    for line in open(cell_lef):
        match = re.match(r'^MACRO (\S+)', line)
        if match:
            cell = match.group(1)
        match = re.match(r'^\s+SIZE ([0-9.]+) BY ([0-9.]+)', line)
        if match and cell:
            sizes[cell] = (int(round(float(match.group(1)) * 1000)), int(round(float(match.group(2)) * 1000)))
    return sizes


def lower_boxes(routing, widths, layers=('Metal1', 'Metal2')):
    """Boxes of the wires and vias of a net on the given layers."""
    boxes = []
    for statement in special_wiring(routing, widths):
        tokens = statement.split()
        layer = tokens[0]
        if layer not in layers:
            continue
        numbers = [int(token) for token in tokens[1:] if re.match(r'^-?\d+$', token)]
        width = numbers[0]
        if len(numbers) >= 7:
            x1, y1, x2, y2 = numbers[1], numbers[2], numbers[4], numbers[5]
        else:
            x1, y1, x2, y2 = numbers[1], numbers[2], numbers[1], numbers[2]
        half = max(width // 2, 200)
        boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return boxes


def wire_length(routing, widths):
    """Length of a net's wires in database units, patches aside."""
    length = 0
    for statement in special_wiring(routing, widths):
        numbers = [int(token) for token in statement.split()[1:] if re.match(r'^-?\d+$', token)]
        if len(numbers) >= 7 and numbers[3] != 0:
            length += abs(numbers[1] - numbers[4]) + abs(numbers[2] - numbers[5])
    return length


def scratch(patched_def, changes_tsv, tech_lef, cell_lef, held_tsv, released, scratch_def, nets_tsv):
    widths = layer_widths(tech_lef)
    sizes = cell_sizes(cell_lef)
    held = set(line.split('\t')[1] for line in open(held_tsv) if line.startswith('held_wiring\t'))
    created, joined, lost = set(), set(), set()
    spares = set()
    for line in open(changes_tsv).read().split('\n')[1:]:
        if not line:
            continue
        action, instance, _, net, _ = line.split('\t')
        if instance.startswith('spare_'):
            spares.add(instance)
        if action == 'create':
            created.add(net)
        elif action == 'join':
            joined.add(net)
        elif action in ('cut', 'leave'):
            lost.add(net)
    text = open(patched_def).read()
    head, nets_section, tail = sections(text)
    kinds = {}
    for name in created | lost:
        kinds[name] = 'full'
    for name in joined - created - lost:
        kinds[name] = 'branch'

    # USED SPARES AND THEIR NEIGHBOURS
    areas = []
    for match in re.finditer(r'^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)', head, re.M):
        name, master, x, y, orient = match.groups()
        if name in spares:
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x, y = int(x), int(y)
            areas.append((x - 1000, y - 1000, x + width + 1000, y + height + 1000))
    neighbours = 0
    for name in open(released).read().split():
        if name not in kinds and name not in held:
            kinds[name] = 'moved'
            neighbours += 1
    for name, block in net_blocks(nets_section):
        if name in kinds or name in held:
            continue
        routing = routing_of(block)[1]
        if not routing:
            continue
        for x1, y1, x2, y2 in lower_boxes(routing, widths):
            if any(x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2 for ax1, ay1, ax2, ay2 in areas):
                kinds[name] = 'moved'
                neighbours += 1
                break
    print('eco_route: %d used spares, %d neighbouring nets may move' % (len(areas), neighbours))

    # LENGTH BOUNDS
    # A net laid anew may be at most 1.3 times its old length and 60 um more, and a new
    # net 1.5 times the half perimeter of its pins and 100 um more, so that the router
    # does not buy a clean route with a detour of a millimetre (runs record 040).
    places = {}
    for match in re.finditer(r'^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)', head, re.M):
        places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    limits = {}

    kept = []
    special = []
    for name, block in net_blocks(nets_section):
        kind = kinds.get(name)
        connections, routing = routing_of(block)
        if kind == 'full':
            if routing:
                limits[name] = 1.3 * wire_length(routing, widths) + 60000
            else:
                points = [places[instance] for instance, _ in re.findall(r'\( (\S+) (\S+) \)', connections)
                          if instance in places]
                if len(points) > 1:
                    span = max(x for x, _ in points) - min(x for x, _ in points) + \
                        max(y for _, y in points) - min(y for _, y in points)
                    limits[name] = 1.5 * span + 100000
            kept.append(connections + ' ;')
        elif kind in ('branch', 'moved'):
            kept.append(block)
        else:
            statements = special_wiring(routing, widths) if routing else []
            connections = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', connections)
            if statements:
                wiring = '\n      + ROUTED ' + '\n      NEW '.join(statements)
            else:
                wiring = ''
            special.append(connections + wiring + ' ;')
    found = set(name for name, _ in net_blocks(nets_section))
    missing = set(kinds) - found - set(name for name in kinds if name.startswith('spare_') and name in lost)
    for name in sorted(missing):
        if kinds[name] == 'branch':
            raise SystemExit('eco_route: joined net %s is not in %s' % (name, patched_def))

    # Special nets follow the grid's, in a section of their own count.
    match = re.search(r'\nSPECIALNETS (\d+) ;\n', head)
    count = int(match.group(1)) + len(special)
    end = head.index('\nEND SPECIALNETS')
    head = head[:match.start()] + '\nSPECIALNETS %d ;\n' % count + head[match.end():end] + \
        '\n' + '\n'.join(special) + head[end:]
    nets = 'NETS %d ;\n' % len(kept) + '\n'.join(kept) + '\nEND NETS'
    with open(scratch_def, 'w') as output:
        output.write(head + nets + tail)
    with open(nets_tsv, 'w') as output:
        for name in sorted(kinds):
            if name in found:
                output.write('%s\t%s\t%.0f\n' % (name, kinds[name], limits.get(name, 0) / 1000))
    print('eco_route: %d nets routed whole, %d gain a branch, %d may move, %d held as special nets' % (
        sum(1 for name in kinds if kinds[name] == 'full' and name in found),
        sum(1 for name in kinds if kinds[name] == 'branch'),
        sum(1 for name in kinds if kinds[name] == 'moved'), len(special)))


def route_violations(drc_report, routed):
    """Violations of the last route that involve a routed net or no net at all."""
    found = []
    for match in re.finditer(r'violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - '
                             r'\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)', open(drc_report).read()):
        kind, sources = match.group(1), match.group(2).split()
        nets = [source[4:] for source in sources if source.startswith('net:')]
        if any(net in routed for net in nets) or not nets:
            box = tuple(int(round(float(match.group(index)) * 1000)) for index in range(3, 7))
            found.append((kind, nets, box, match.group(7)))
    return found


def release(patched_def, drc_report, nets_tsv, tech_lef, held_tsv, released, radius_um='5'):
    """Adds the fixed nets that meet a routed net in a violation, or pass within the
    radius of such a violation, to the released ones."""
    radius = int(float(radius_um) * 1000)
    routed = set(line.split('\t')[0] for line in open(nets_tsv) if line.strip())
    held = set(line.split('\t')[1] for line in open(held_tsv) if line.startswith('held_wiring\t'))
    names = set(open(released).read().split())
    added = set()
    areas = []
    for kind, nets, box, layer in route_violations(drc_report, routed):
        fixed = set(net for net in nets if net not in routed)
        added |= set(net for net in fixed if net not in held and net not in names)
        areas.append((box[0] - radius, box[1] - radius, box[2] + radius, box[3] + radius))
    if areas:
        widths = layer_widths(tech_lef)
        for name, block in net_blocks(sections(open(patched_def).read())[1]):
            if name in routed or name in held or name in names or name in added:
                continue
            routing = routing_of(block)[1]
            if not routing:
                continue
            for x1, y1, x2, y2 in lower_boxes(routing, widths, ('Metal1', 'Metal2', 'Metal3', 'Metal4')):
                if any(x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2 for ax1, ay1, ax2, ay2 in areas):
                    added.add(name)
                    break
    with open(released, 'w') as output:
        output.write('\n'.join(sorted(names | added)) + '\n')
    print('eco_route: %d more nets released' % len(added))


def splice(patched_def, routed_def, nets_tsv, final_def):
    kinds = dict(line.split('\t')[:2] for line in open(nets_tsv).read().split('\n') if line)
    routed = dict(net_blocks(sections(open(routed_def).read())[1]))
    text = open(patched_def).read()
    head, nets_section, tail = sections(text)
    lines = []
    replaced = 0
    for name, block in net_blocks(nets_section):
        if name in kinds:
            if name not in routed:
                raise SystemExit('eco_route: %s is missing from %s' % (name, routed_def))
            old_connections, old_routing = routing_of(block)
            new_connections, new_routing = routing_of(routed[name])
            # A net left with its driver alone, such as an emptied tie net, has nothing to route.
            if not new_routing and len(re.findall(r'\( \S+ \S+ \)', old_connections)) > 1:
                raise SystemExit('eco_route: %s has no routing in %s' % (name, routed_def))
            lines.append(old_connections + new_routing + ' ;')
            replaced += 1
        else:
            lines.append(block)
    nets = nets_section.split('\n')[0] + '\n' + '\n'.join(lines) + '\nEND NETS'
    with open(final_def, 'w') as output:
        output.write(head + nets + tail)
    print('eco_route: %d nets spliced into %s' % (replaced, final_def))


if __name__ == '__main__':
    if sys.argv[1] == 'scratch':
        scratch(*sys.argv[2:10])
    elif sys.argv[1] == 'release':
        release(*sys.argv[2:9])
    elif sys.argv[1] == 'check':
        left = route_violations(sys.argv[2], set(line.split('\t')[0] for line in open(sys.argv[3]) if line.strip()))
        for kind, nets, box, layer in left[:20]:
            print('eco_route: left %s on %s at (%.2f %.2f) (%.2f %.2f): %s' % (
                kind, layer, box[0] / 1000, box[1] / 1000, box[2] / 1000, box[3] / 1000, ' '.join(nets)))
        print('eco_route: %d violations of the routed nets left' % len(left))
        sys.exit(1 if left else 0)
    elif sys.argv[1] == 'splice':
        splice(*sys.argv[2:6])
    else:
        raise SystemExit(__doc__)
