#!/usr/bin/env python3
"""Clears the dates of a GDS file's library and structure records in place."""
import argparse
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def clear_dates(data):
    cleared = 0
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"FAIL truncated record header at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"FAIL record of length {length} at byte {position} runs past the file")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                sys.exit(f"FAIL date record of length {length} at byte {position}")
            data[position + 4:position + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            cleared += 1
        if record == ENDLIB:
            return cleared
        position += length
    sys.exit("FAIL no end of library record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    arguments = parser.parse_args()
    with open(arguments.gds, "rb") as stream:
        data = bytearray(stream.read())
    cleared = clear_dates(data)
    with open(arguments.gds, "wb") as stream:
        stream.write(data)
    print(f"GDS dates cleared in {cleared} records of {arguments.gds}")


if __name__ == "__main__":
    main()
