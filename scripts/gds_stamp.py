#!/usr/bin/env python3
"""Set the library and structure dates of a GDS file to one fixed time.

The stream writer stamps the time of writing, so two streams of the same layout
differ. The dates are set, in place, to the time given in seconds (by default the
commit time of the checkout), and the rest of the file is left byte for byte.
"""
import argparse
import struct
import subprocess
import sys
import time

DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def commit_time():
    result = subprocess.run(["git", "log", "-1", "--format=%ct"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit("gds_stamp: no commit time, give --time")
    return int(result.stdout.strip())


def stamp(path, seconds):
    moment = time.gmtime(seconds)
    fields = struct.pack(">6h", moment.tm_year, moment.tm_mon, moment.tm_mday,
                         moment.tm_hour, moment.tm_min, moment.tm_sec) * 2
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        count = 0
        while offset < len(data):
            if offset + 4 > len(data):
                sys.exit("gds_stamp: %s: record header cut off at byte %d" % (path, offset))
            length, kind = struct.unpack(">HB", data[offset:offset + 3])
            if length < 4 or offset + length > len(data):
                sys.exit("gds_stamp: %s: bad record length %d at byte %d" % (path, length, offset))
            if kind in DATED_RECORDS:
                if length != 28:
                    sys.exit("gds_stamp: %s: %s of %d bytes at byte %d" % (path, DATED_RECORDS[kind], length, offset))
                data[offset + 4:offset + 28] = fields
                count += 1
            offset += length
            if kind == 0x04:
                break
        else:
            sys.exit("gds_stamp: %s: no ENDLIB record" % path)
        stream.seek(0)
        stream.write(data)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--time", type=int, help="seconds since 1970, UTC")
    args = parser.parse_args()
    seconds = args.time if args.time is not None else commit_time()
    for path in args.gds:
        count = stamp(path, seconds)
        print("gds_stamp: %s: %d dates set to %s UTC" % (path, count,
              time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(seconds))))


if __name__ == "__main__":
    main()
