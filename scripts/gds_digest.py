#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structures set to
zero, so that two writes of the same layout give the same digest."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, 'rb').read()
    out = bytearray()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f'{path}: record header cut off at byte {position}')
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f'{path}: bad record length {length} at byte {position}')
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        out += record
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f'{path}: no ENDLIB record')
    return hashlib.sha256(out).hexdigest()


for name in sys.argv[1:]:
    print(f'{digest(name)}  {name}')
