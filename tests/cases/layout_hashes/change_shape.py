#!/usr/bin/env python3

import struct
import sys

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
position = 0
while position < len(data):
    length, kind = struct.unpack(">HH", data[position:position + 4])
    if length < 4:
        sys.exit(f"no XY record past the middle of {source}")
    if kind == 0x1003 and position > len(data) // 2:
        data[position + 7] ^= 1
        break
    position += length
else:
    sys.exit(f"no XY record past the middle of {source}")
open(target, "wb").write(data)
print(f"changed the XY record at byte {position}")
