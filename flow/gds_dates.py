#!/usr/bin/env python3
"""Sets the dates in a GDS file's library and structure headers to zero, in
place, so that one layout always gives the same file."""
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR

for path in sys.argv[1:]:
    data = bytearray(open(path, 'rb').read())
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f'{path}: bad record length {length} at byte {position}')
        if kind in DATED:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x0400:  # ENDLIB
            ended = True
            break
    if not ended:
        sys.exit(f'{path}: no ENDLIB record')
    open(path, 'wb').write(data)
