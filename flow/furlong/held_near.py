#!/usr/bin/env python3
"""Scratch DEF for the mend's last round, in which the held nets near the
listed ones stay ordinary routed nets.

The scratch router of held_routing.py does not check corner spacing between
a net that it routes and special wiring. Here a held net whose wiring comes
within 0.3 um of a listed net's global route guide, on the guide's layer or
one next to it, stays a net with its routing, so that the router checks
every rule against it and may route it again. Such a net loses its
non-default rule in the scratch DEF: the database keeps it, and the wires
that the router leaves alone are not copied back. Clock nets stay special
wiring, since the router would route them again without their rule.

hold DEF NETS GUIDES TECH_LEF OUT: GUIDES is write_guides' file of a
global route of the listed nets with every other net held (held_routing.py
hold and mend_near_route.tcl's first pass). The names of the held nets
kept as routed nets go to NETS.near; the others are held as special wiring
by held_routing.py. Listed nets are unrouted.

changed HELD ROUTED NETS TECH_LEF OUT: OUT lists the nets of NETS, and those
of NETS.near whose routing differs between HELD and ROUTED, to be copied
into the database.
"""

import os
import re
import sys

import held_routing

GRID = 10000  # bucket size of the guide index, DEF units
MARGIN = 300  # round each guide, DEF units


def read_guides(path, names):
    """Boxes (layer, x1, y1, x2, y2) of the listed nets' guides."""
    boxes = []
    seen = set()
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words == ['(']:
                continue
            if words == [')']:
                net = None
            elif net is None and len(words) == 1:
                net = words[0]
                seen.add(net)
            elif net is not None and len(words) == 5:
                if net in names:
                    boxes.append((words[4],) + tuple(int(value) for value in words[:4]))
            else:
                raise SystemExit('held_near: unread guide line in %s: %s' % (path, line.strip()))
    unlisted = seen - names
    if unlisted:
        print('held_near: %d nets of %s that are not listed have guides, first %s' % (len(unlisted), path,
                                                                                    sorted(unlisted)[0]))
    return boxes, seen & names


def index(boxes):
    """Buckets of the guides, each on its own layer and the layers next to it."""
    buckets = {}
    for layer, x1, y1, x2, y2 in boxes:
        number = int(layer[1:])
        for near in range(number - 1, number + 2):
            for bx in range((x1 - MARGIN) // GRID, (x2 + MARGIN) // GRID + 1):
                for by in range((y1 - MARGIN) // GRID, (y2 + MARGIN) // GRID + 1):
                    buckets.setdefault(('M%d' % near, bx, by), []).append(
                        (x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN))
    return buckets


def meets(rect, buckets):
    layer, x1, y1, x2, y2 = rect
    for bx in range(int(x1) // GRID, int(x2) // GRID + 1):
        for by in range(int(y1) // GRID, int(y2) // GRID + 1):
            for cx1, cy1, cx2, cy2 in buckets.get((layer, bx, by), ()):
                if x1 <= cx2 and x2 >= cx1 and y1 <= cy2 and y2 >= cy1:
                    return True
    return False


def hold(def_path, names_path, guides_path, lef_path, out_path):
    text, widths, vias, names = held_routing.read_inputs(def_path, names_path, lef_path)
    boxes, guided = read_guides(guides_path, names)
    buckets = index(boxes)
    section, entries = held_routing.net_entries(text)
    near = []
    bodies = {}
    for name, body in entries:
        if name in names:
            # The first pass unrouted the held nets that cross an edited cell
            if '+ ROUTED' in body:
                bodies[name] = body[:body.index('+ ROUTED')].rstrip() + ' ;'
            continue
        statements = held_routing.routing_statements(body)
        if not statements or re.search(r'\+ USE CLOCK', body):
            continue
        rects, _ = held_routing.shapes(statements, widths, vias)
        if any(meets(rect, buckets) for rect in rects):
            near.append(name)
            bodies[name] = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', body)
    lines = ['    - %s%s' % (name, bodies.get(name, body)) for name, body in entries]
    text = text[:section.start()] + 'NETS %d ;\n%s\nEND NETS' % (len(entries), '\n'.join(lines)) + text[section.end():]
    scratch = out_path + '.in'
    with open(scratch, 'w') as stream:
        stream.write(text)
    kept = names_path + '.kept'
    with open(kept, 'w') as stream:
        stream.write(''.join(name + '\n' for name in sorted(names) + near))
    with open(names_path + '.cells') as source, open(kept + '.cells', 'w') as stream:
        stream.write(source.read())
    held_routing.hold(scratch, kept, lef_path, out_path)
    # The first pass unrouted and listed every held net that crosses an
    # edited cell, so the second finds none.
    with open(kept) as stream:
        crossing = [line.strip() for line in stream][len(names) + len(near):]
    for path in (scratch, kept, kept + '.cells'):
        os.remove(path)
    if crossing:
        raise SystemExit('held_near: %d held nets cross an edited cell after the first pass, first %s'
                         % (len(crossing), crossing[0]))
    with open(names_path + '.near', 'w') as stream:
        for name in near:
            stream.write(name + '\n')
    print('held_near: %d held nets near the %d guided listed nets kept as routed nets' % (len(near), len(guided)))


def changed(held_path, routed_path, names_path, lef_path, out_path):
    widths, vias = held_routing.tech_lef(lef_path)
    with open(names_path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    with open(names_path + '.near') as stream:
        near = {line.strip() for line in stream if line.strip()}
    routing = {}
    for path in (held_path, routed_path):
        with open(path) as stream:
            text = stream.read()
        held_routing.def_vias(text, vias)
        _, entries = held_routing.net_entries(text)
        routing[path] = {name: held_routing.routing_statements(body) for name, body in entries if name in near}
    moved = sorted(name for name in near if routing[held_path].get(name) != routing[routed_path].get(name))
    with open(out_path, 'w') as stream:
        for name in names + moved:
            stream.write(name + '\n')
    print('held_near: %d listed nets and %d of %d near nets routed anew' % (len(names), len(moved), len(near)))


if __name__ == '__main__':
    if len(sys.argv) == 7 and sys.argv[1] == 'hold':
        hold(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == 'changed':
        changed(*sys.argv[2:])
    else:
        raise SystemExit('usage: held_near.py hold DEF NETS GUIDES TECH_LEF OUT | changed HELD ROUTED NETS TECH_LEF OUT')
