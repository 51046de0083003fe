#!/usr/bin/env python3
# the README of the lane's drop folder: where the views came from, the block's size, pins and supply straps, and
# the clock insertion delay at each corner
import argparse
import collections
import pathlib
import re
import subprocess
import sys


def fail(message):
    print(f'error: {message}', file=sys.stderr)
    sys.exit(2)


def read_lef(path):
    text = path.read_text()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    if not size:
        fail(f'no SIZE in {path}')
    layers = collections.defaultdict(collections.Counter)
    straps = collections.defaultdict(list)
    for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        direction = re.search(r'DIRECTION\s+(\S+)', body).group(1)
        use = re.search(r'USE\s+(\S+)', body).group(1)
        layer = None
        for line in body.splitlines():
            found = re.match(r'\s*LAYER\s+(\S+)', line)
            if found:
                layer = found.group(1)
            rect = re.match(r'\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', line)
            if rect and use in ('POWER', 'GROUND'):
                straps[(name, layer)].append(tuple(float(value) for value in rect.groups()))
        if use not in ('POWER', 'GROUND'):
            layers[direction.lower()][layer] += 1
    return (float(size.group(1)), float(size.group(2))), layers, straps


def commit(root):
    result = subprocess.run(['git', '-C', str(root), 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True)
    if result.returncode:
        fail('git rev-parse failed')
    dirty = subprocess.run(['git', '-C', str(root), 'status', '--porcelain', '--untracked-files=no'],
                           capture_output=True, text=True).stdout.strip()
    return result.stdout.strip() + (' with uncommitted changes' if dirty else '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True, type=pathlib.Path)
    parser.add_argument('--root', required=True, type=pathlib.Path)
    parser.add_argument('--clock', action='append', default=[], type=pathlib.Path)
    parser.add_argument('--note', default='')
    args = parser.parse_args()

    lefs = list(args.views.glob('*.lef'))
    if len(lefs) != 1:
        fail(f'{len(lefs)} LEF files in {args.views}')
    (width, height), layers, straps = read_lef(lefs[0])
    header = lefs[0].read_text().splitlines()[0]
    stage = re.search(r'from (\S+)\.odb', header)
    if not stage:
        fail(f'{lefs[0]} names no stage in its first line')

    lines = [f'tess_lane views from {stage.group(1)} at commit {commit(args.root)}', '']
    if args.note:
        lines += [args.note, '']
    lines.append(f'block: {width:g} x {height:g} um, to be placed in R0 with its origin on multiples of 0.192 um in y')
    for direction in sorted(layers):
        counts = ', '.join(f'{count} on {layer}' for layer, count in sorted(layers[direction].items()))
        lines.append(f'{direction} pins: {counts}')
    for (name, layer), rects in sorted(straps.items()):
        ys = sorted((y0 + y1) / 2 for _, y0, _, y1 in rects)
        widths = sorted({round(y1 - y0, 3) for _, y0, _, y1 in rects})
        spans = sorted({(x0, x1) for x0, _, x1, _ in rects})
        pitches = sorted({round(b - a, 3) for a, b in zip(ys, ys[1:])})
        course = 'east-west' if all(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in rects) else 'not all east-west'
        lines.append(f'{name} straps on {layer}, {course}: {len(rects)}, {"/".join(f"{w:g}" for w in widths)} um wide, '
                     f'centres at y = {", ".join(f"{y:g}" for y in ys)} um (pitch {"/".join(f"{p:g}" for p in pitches)}), '
                     f'x from {spans[0][0]:g} to {spans[-1][1]:g} um')
    for path in args.clock:
        if not path.exists():
            fail(f'{path} is missing')
        found = [line for line in path.read_text().splitlines() if line.startswith(('clock ', 'ports '))]
        if not found:
            fail(f'no clock line in {path}')
        lines += found
    lines += ['', 'files:']
    lines += [f'  {path.name}' for path in sorted(args.views.iterdir())]
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
