#!/usr/bin/env python3
# sha256 of each result of a build, for comparing two builds of one commit. A GDS stream records
# the time of writing in its library and structure headers, so those dates are zeroed first
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(data):
    stream = bytearray(data)
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4:
            raise SystemExit(f'layout digest: bad GDS record at byte {position}')
        if kind in DATED_RECORDS:
            stream[position + 4:position + 28] = bytes(24)
        position += length
    return hashlib.sha256(bytes(stream)).hexdigest()


def main(paths):
    for path in paths:
        with open(path, 'rb') as handle:
            data = handle.read()
        digest = gds_digest(data) if path.endswith('.gds') else hashlib.sha256(data).hexdigest()
        print(f'{digest}  {path}')


if __name__ == '__main__':
    if len(sys.argv) < 2:
        raise SystemExit('usage: layout_digest.py FILE...')
    main(sys.argv[1:])
