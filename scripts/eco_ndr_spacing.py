#!/usr/bin/env python3
"""Wire segments of an ECO's changed nets that lie closer to a clock net
with a non-default rule than that rule's spacing.

The ECO routes the changed nets while the clock nets are without their
rule (flow/eco/patch.tcl), so the router keeps only the layer's own
spacing to them. This script measures how often a changed net used that
freedom. It reads the rule's spacing from the DEF's NONDEFAULTRULES, and
compares wire segments only: vias, RECT patches and pins are left out.
The gap is the distance between the two segments' rectangles (each
extended by half its width at the ends): the parallel-run spacing where
they overlap in x or y, else the distance between their nearest corners.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

BIN = 2000  # DEF units (2 um at 1000 a micron)


def read_def(path):
    """NDR spacing by rule and layer, each routed net's rule and its
    segments as (layer, x1, y1, x2, y2) centre lines."""
    rules = defaultdict(dict)
    nets = {}
    net_rule = {}
    section = None
    rule = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if line.startswith('NONDEFAULTRULES'):
                section = 'ndr'
                continue
            if line.startswith('END NONDEFAULTRULES'):
                section = None
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END NETS'):
                break
            if section == 'ndr':
                match = re.match(r'- (\S+)', stripped)
                if match:
                    rule = match.group(1)
                match = re.match(r'\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)', stripped)
                if match:
                    rules[rule][match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == 'nets':
                if stripped.startswith('- '):
                    name = stripped.split()[1]
                    text = [stripped]
                elif name is not None:
                    text.append(stripped)
                if name is not None and stripped.endswith(';'):
                    joined = ' '.join(text)
                    match = re.search(r'\+ NONDEFAULTRULE (\S+)', joined)
                    if match:
                        net_rule[name] = match.group(1)
                    nets[name] = segments(joined)
                    name = None
    if not nets:
        raise SystemExit(f'eco ndr spacing: FAIL no nets read from {path}')
    return rules, net_rule, nets


def segments(text):
    found = []
    for part in re.split(r' (?=ROUTED |NEW )', text):
        match = re.match(r'(?:ROUTED|NEW) (\S+)(?: TAPER)?((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)(.*)', part)
        if not match:
            continue
        layer, points_text, rest = match.groups()
        points = re.findall(r'\( ([-\d*]+) ([-\d*]+)(?: \d+)? \)', points_text)
        if len(points) < 2 or 'RECT' in rest:
            continue
        x, y = int(points[0][0]), int(points[0][1])
        for px, py in points[1:]:
            nx = x if px == '*' else int(px)
            ny = y if py == '*' else int(py)
            found.append((layer, x, y, nx, ny))
            x, y = nx, ny
    return found


def rect(segment, width):
    layer, x1, y1, x2, y2 = segment
    half = width // 2
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--changed', required=True, help='nets the ECO routed, one a line')
    parser.add_argument('--widths', required=True,
                        help='default wire width by layer, as M1=18,M2=18,... in DEF units')
    args = parser.parse_args()

    widths = {}
    for item in args.widths.split(','):
        layer, value = item.split('=')
        widths[layer] = int(value)
    rules, net_rule, nets = read_def(args.def_file)
    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not net_rule:
        raise SystemExit('eco ndr spacing: FAIL no net with a non-default rule in the DEF')

    index = defaultdict(list)
    for name, rule in net_rule.items():
        for segment in nets.get(name, []):
            layer = segment[0]
            if layer not in rules[rule]:
                raise SystemExit(f'eco ndr spacing: FAIL rule {rule} has no layer {layer}')
            width, spacing = rules[rule][layer]
            box = rect(segment, width)
            for bx in range((box[0] - spacing) // BIN, (box[2] + spacing) // BIN + 1):
                for by in range((box[1] - spacing) // BIN, (box[3] + spacing) // BIN + 1):
                    index[(layer, bx, by)].append((name, box, spacing))

    close = defaultdict(set)
    routed = 0
    for name in changed:
        if name not in nets:
            continue
        routed += 1
        for segment in nets[name]:
            layer = segment[0]
            if layer not in widths:
                raise SystemExit(f'eco ndr spacing: FAIL no default width for {layer}')
            box = rect(segment, widths[layer])
            seen = set()
            for bx in range(box[0] // BIN, box[2] // BIN + 1):
                for by in range(box[1] // BIN, box[3] // BIN + 1):
                    for clock, other, spacing in index.get((layer, bx, by), []):
                        key = (clock, other)
                        if key in seen or clock == name:
                            continue
                        seen.add(key)
                        dx = max(other[0] - box[2], box[0] - other[2])
                        dy = max(other[1] - box[3], box[1] - other[3])
                        gap = math.hypot(dx, dy) if dx > 0 and dy > 0 else max(dx, dy)
                        if gap < spacing:
                            close[(name, clock)].add((layer, gap))
    if routed == 0:
        raise SystemExit('eco ndr spacing: FAIL none of the changed nets is routed in the DEF')
    for (name, clock), hits in sorted(close.items()):
        worst = min(gap for _, gap in hits)
        layers = ','.join(sorted({layer for layer, _ in hits}))
        print(f'close {name} {clock} {layers} gap {worst}')
    print(f'eco ndr spacing: {len(close)} pairs of a changed net and a clock net closer than the '
          f'rule\'s spacing, {len({c for _, c in close})} clock nets, {routed} changed nets read')
    return 0


if __name__ == '__main__':
    sys.exit(main())
