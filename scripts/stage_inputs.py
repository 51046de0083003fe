#!/usr/bin/env python3
# a stage restarts from the database of the stage before it, which must have been built
# from the inputs as they are now, compared by content and not by date
import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def input_lines(root, paths, values):
    files = []
    for path in paths:
        if os.path.isdir(path):
            for folder, _, names in os.walk(path):
                files.extend(os.path.join(folder, name) for name in names)
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise SystemExit(f'stage inputs: no file {path}')
    lines = []
    for path in sorted(set(files)):
        name = os.path.relpath(path, root) if os.path.abspath(path).startswith(root + os.sep) else os.path.basename(path)
        lines.append(f'{file_digest(path)}  {name}')
    lines.extend(f'value  {value}' for value in values)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['write', 'check'])
    parser.add_argument('stamp')
    parser.add_argument('paths', nargs='+')
    parser.add_argument('--root', required=True)
    parser.add_argument('--value', action='append', default=[])
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    lines = input_lines(root, args.paths, args.value)

    if args.action == 'write':
        with open(args.stamp, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        return 0

    if not os.path.isfile(args.stamp):
        print(f'stage inputs: {args.stamp} is missing, so the stage before was not built by this flow')
        return 1
    with open(args.stamp) as handle:
        recorded = handle.read().splitlines()
    if recorded == lines:
        return 0
    print(f'stage inputs: the stage before was built from other inputs than the present ones ({args.stamp})')
    for line in sorted(set(recorded) ^ set(lines), key=lambda text: text.split('  ', 1)[-1]):
        print(('  built from ' if line in recorded else '  now       ') + line)
    return 1


if __name__ == '__main__':
    sys.exit(main())
