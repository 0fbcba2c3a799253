#!/usr/bin/env python3
# Fixed dates in a GDS file

import argparse
import sys
from pathlib import Path

# The library's and each structure's record carry the times of the write, so
# every merge of the same layout gave a file of another hash. Sign-off matches
# a level's report to the level above by that hash.
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_LENGTH = 24


class BadInput(Exception):
    pass


def fix_dates(data):
    position = 0
    changed = 0
    while position < len(data):
        if position + 4 > len(data):
            raise BadInput(f'record header cut short at byte {position}')
        length = int.from_bytes(data[position:position + 2], 'big')
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise BadInput(f'record of length {length} at byte {position} runs past the file')
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_LENGTH:
                raise BadInput(f'date record of length {length} at byte {position}')
            if any(data[position + 4:position + length]):
                data[position + 4:position + length] = bytes(DATE_LENGTH)
                changed += 1
        position += length
        if kind == ENDLIB:
            return changed
    raise BadInput('no end of library record')


def main():
    parser = argparse.ArgumentParser(description='Set every date of a GDS file to zero, in place')
    parser.add_argument('gds', type=Path)
    args = parser.parse_args()

    data = bytearray(args.gds.read_bytes())
    try:
        changed = fix_dates(data)
    except BadInput as problem:
        print(f'gds_dates: FAIL {args.gds}: {problem}', file=sys.stderr)
        return 1
    args.gds.write_bytes(data)
    print(f'gds_dates: {args.gds}: {changed} date records set to zero')
    return 0


if __name__ == '__main__':
    sys.exit(main())
