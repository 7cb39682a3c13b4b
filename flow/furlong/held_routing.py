#!/usr/bin/env python3
"""Routing of a few nets on a routed top, with every other wire held.

hold DEF NETS OUT: every routed net of DEF that NETS does not list becomes a
special net whose wiring is the same shapes as rectangles and vias, so that
the router in a scratch session routes only the listed nets around them.
A net whose wires on M1 to M3 cross a cell listed in NETS.cells (one
"name x1 y1 x2 y2" line in DEF units each, the cells that the edits placed)
is unrouted too and added to NETS, since the router could not reach the
cell's pins past a held wire.

wires DEF NETS OUT: the listed nets' routing in DEF, as dbWireEncoder calls
in Tcl, to be sourced into the database that the DEF came from.
"""

import re
import sys


def tech_lef(path):
    """Default widths of the routing layers, in um, and the layers of each via."""
    widths = {}
    vias = {}
    layer = None
    via = None
    kind = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2 and via is None:
                layer = words[1]
                kind = None
            elif words[0] == 'TYPE' and layer is not None:
                kind = words[1]
            elif words[0] == 'WIDTH' and layer is not None and kind == 'ROUTING' and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == 'END' and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == 'VIA' and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == 'LAYER':
                vias[via].append(words[1])
            elif via is not None and words[0] == 'END' and len(words) == 2 and words[1] == via:
                via = None
    return widths, vias


def def_vias(text, vias):
    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if not section:
        return
    for entry in re.finditer(r'^\s*- (\S+)(.*?);', section.group(1), re.S | re.M):
        layers = re.search(r'\+ LAYERS (\S+) \S+ (\S+)', entry.group(2))
        if layers:
            vias[entry.group(1)] = [layers.group(1), 'cut', layers.group(2)]


def routing_statements(body):
    """The routing of one NETS entry as (layer, items) statements, where each
    item is ('point', x, y, ext), ('via', name) or ('rect', dx1, dy1, dx2, dy2)."""
    start = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\s', body)
    if not start:
        return []
    statements = []
    for part in re.split(r'\s(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s', ' ' + body[start.start():]):
        tokens = part.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens or tokens[0] == '+':
            continue
        layer = tokens[0]
        index = 1
        items = []
        last_x = last_y = None
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                if items and items[-1][0] == 'rectnext':
                    items[-1] = ('rect',) + tuple(int(value) for value in values)
                else:
                    x = last_x if values[0] == '*' else int(values[0])
                    y = last_y if values[1] == '*' else int(values[1])
                    ext = int(values[2]) if len(values) > 2 else None
                    items.append(('point', x, y, ext))
                    last_x, last_y = x, y
                index = close + 1
            elif token == 'RECT':
                items.append(('rectnext',))
                index += 1
            elif token in ('+', ';'):
                break
            elif token == 'TAPER':
                # The clock rules keep the default widths, so a taper changes no shape.
                index += 1
            elif token in ('TAPERRULE', 'STYLE', 'MASK', 'VIRTUAL'):
                raise SystemExit('held_routing: unsupported routing token %s in: %s' % (token, part.strip()[:200]))
            else:
                items.append(('via', token))
                index += 1
        statements.append((layer, items))
    return statements


def shapes(statements, widths, vias):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of a net."""
    rects = []
    placed = []
    for layer, items in statements:
        current = layer
        previous = None
        for item in items:
            if item[0] == 'point':
                _, x, y, ext = item
                if previous is not None and previous[0] == current:
                    _, px, py, pext = previous
                    half = widths[current] / 2.0 * 1000
                    first = half if pext is None else pext
                    second = half if ext is None else ext
                    if py == y:
                        low, high = (px - first, x + second) if px <= x else (x - second, px + first)
                        rects.append((current, low, y - half, high, y + half))
                    else:
                        low, high = (py - first, y + second) if py <= y else (y - second, py + first)
                        rects.append((current, x - half, low, x + half, high))
                previous = (current, x, y, ext)
            elif item[0] == 'via':
                name = item[1]
                _, x, y, _ = previous
                placed.append((name, x, y))
                layers = [layer_name for layer_name in vias[name] if layer_name in widths]
                if current == layers[0]:
                    current = layers[-1]
                else:
                    current = layers[0]
                previous = (current, x, y, None)
            elif item[0] == 'rect':
                _, dx1, dy1, dx2, dy2 = item
                _, x, y, _ = previous
                rects.append((current, x + dx1, y + dy1, x + dx2, y + dy2))
    return rects, placed


def net_entries(text):
    section = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS', text, re.S | re.M)
    if not section:
        raise SystemExit('held_routing: no NETS section')
    entries = re.findall(r'^\s*- (\S+)(.*?;)\s*$', section.group(2), re.S | re.M)
    return section, entries


def read_inputs(def_path, names_path, lef_path):
    """The DEF's text, the layer widths and vias, and the listed net names."""
    widths, vias = tech_lef(lef_path)
    with open(def_path) as stream:
        text = stream.read()
    def_vias(text, vias)
    with open(names_path) as stream:
        names = {line.strip() for line in stream if line.strip()}
    return text, widths, vias, names


def hold(def_path, names_path, lef_path, out_path):
    text, widths, vias, names = read_inputs(def_path, names_path, lef_path)
    cells = []
    with open(names_path + '.cells') as stream:
        for line in stream:
            words = line.split()
            if words:
                cells.append(tuple(int(value) for value in words[1:5]))
    section, entries = net_entries(text)
    kept = []
    held = []
    crossing = []
    for name, body in entries:
        statements = routing_statements(body)
        if name in names or not statements:
            kept.append('    - %s%s' % (name, body))
            continue
        rects, placed = shapes(statements, widths, vias)
        if any(layer in ('M1', 'M2', 'M3') and x1 < cx2 and x2 > cx1 and y1 < cy2 and y2 > cy1
               for layer, x1, y1, x2, y2 in rects for cx1, cy1, cx2, cy2 in cells):
            body = body[:body.index('+ ROUTED')].rstrip() + ' ;' if '+ ROUTED' in body else body
            kept.append('    - %s%s' % (name, body))
            crossing.append(name)
            continue
        connections = body.split('+')[0].strip()
        use = re.search(r'\+ USE (\w+)', body)
        lines = ['    - %s %s' % (name, connections)]
        for layer, x1, y1, x2, y2 in rects:
            lines.append('      + RECT %s ( %d %d ) ( %d %d )' % (layer, round(x1), round(y1), round(x2), round(y2)))
        for index, (via, x, y) in enumerate(placed):
            lead = '+ ROUTED' if index == 0 else '  NEW'
            layer = vias[via][0]
            lines.append('      %s %s 0 ( %d %d ) %s' % (lead, layer, x, y, via))
        if use:
            lines.append('      + USE %s' % use.group(1))
        lines.append('      ;')
        held.append('\n'.join(lines))
    missing = names - {name for name, _ in entries}
    if missing:
        raise SystemExit('held_routing: %d listed nets are not in %s, first %s' % (len(missing), def_path,
                                                                                  sorted(missing)[0]))
    nets = 'NETS %d ;\n%s\nEND NETS' % (len(kept), '\n'.join(kept))
    text = text[:section.start()] + nets + text[section.end():]
    special = re.search(r'^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS', text, re.S | re.M)
    count = int(special.group(1)) + len(held)
    text = (text[:special.start()] + 'SPECIALNETS %d ;\n' % count + special.group(2) + '\n'.join(held) + '\n'
            + text[special.end() - len('END SPECIALNETS'):])
    with open(out_path, 'w') as stream:
        stream.write(text)
    with open(names_path, 'a') as stream:
        for name in crossing:
            stream.write(name + '\n')
    print('held_routing: %d nets held as special wiring, %d left as nets, %d of them because they cross an edited cell'
          % (len(held), len(kept), len(crossing)))


def wires(def_path, names_path, lef_path, out_path):
    text, widths, vias, names = read_inputs(def_path, names_path, lef_path)
    _, entries = net_entries(text)
    found = 0
    lines = ['set tech [ord::get_db_tech]', 'set block [ord::get_db_block]']
    for name, body in entries:
        if name not in names:
            continue
        statements = routing_statements(body)
        if not statements:
            raise SystemExit('held_routing: %s has no routing in %s' % (name, def_path))
        found += 1
        tcl_name = name.replace('\\', '\\\\').replace('[', '\\[').replace(']', '\\]').replace('$', '\\$')
        lines.append('set net [$block findNet "%s"]' % tcl_name)
        lines.append('if {$net eq "NULL"} { error "no net %s" }' % tcl_name)
        lines.append('if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }')
        lines.append('set encoder [odb::dbWireEncoder]')
        lines.append('$encoder begin [odb::dbWire_create $net]')
        for layer, items in statements:
            lines.append('$encoder newPath [$tech findLayer %s] ROUTED' % layer)
            for item in items:
                if item[0] == 'point':
                    _, x, y, ext = item
                    lines.append('$encoder addPoint %d %d%s' % (x, y, '' if ext is None else ' %d' % ext))
                elif item[0] == 'via':
                    via = item[1]
                    lines.append('set via [$tech findVia %s]' % via)
                    lines.append('if {$via eq "NULL"} { $encoder addVia [$block findVia %s] } else { $encoder addTechVia $via }'
                                 % via)
                elif item[0] == 'rect':
                    lines.append('$encoder addRect %d %d %d %d' % item[1:])
        lines.append('$encoder end')
    if found != len(names):
        raise SystemExit('held_routing: %d of %d listed nets found in %s' % (found, len(names), def_path))
    with open(out_path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('held_routing: wiring of %d nets written' % found)


if __name__ == '__main__':
    if len(sys.argv) != 6 or sys.argv[1] not in ('hold', 'wires'):
        raise SystemExit('usage: held_routing.py hold|wires DEF NETS TECH_LEF OUT')
    {'hold': hold, 'wires': wires}[sys.argv[1]](*sys.argv[2:])
