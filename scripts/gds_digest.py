#!/usr/bin/env python3
# ============================================================================
# gds_digest.py : compare GDS streams apart from their date stamps
# ============================================================================
"""Compare two or more GDS streams record by record, leaving out the dates.

The flow stamps the date of writing into the BGNLIB record and into every
BGNSTR record, so two equal builds give different file checksums. This
script takes an MD5 digest of each stream with those two records' date
fields left out (their record header is kept) and reports whether the
digests are equal. A stream that does not parse to its ENDLIB record is
an error, never a match.

Usage: gds_digest.py A.gds B.gds [...]
Exit 0 when every digest equals the first, 1 when one differs, 2 on an
unreadable stream.
"""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = (BGNLIB, BGNSTR)


class StreamError(Exception):
    pass


def digest(path):
    """Return (digest, records, dated records) of one GDS stream."""
    with open(path, "rb") as handle:
        data = handle.read()
    md5 = hashlib.md5()
    records = dated = 0
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise StreamError(f"{path}: truncated record header at byte {offset}")
        length, record_type = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise StreamError(f"{path}: record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        records += 1
        if record_type in DATED:
            md5.update(record[:4])
            dated += 1
        else:
            md5.update(record)
        offset += length
        if record_type == ENDLIB:
            ended = True
            break
    if not ended:
        raise StreamError(f"{path}: no ENDLIB record")
    # Some writers pad the stream after ENDLIB with zero bytes only
    if data[offset:].strip(b"\0"):
        raise StreamError(f"{path}: data after ENDLIB at byte {offset}")
    return md5.hexdigest(), records, dated


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    results = []
    for path in argv:
        try:
            results.append((path, *digest(path)))
        except (OSError, StreamError) as error:
            print(f"gds_digest: ERROR: {error}")
            return 2
    for path, value, records, dated in results:
        print(f"{value}  {records} records, {dated} dated  {path}")
    first = results[0][1]
    differ = [path for path, value, _, _ in results[1:] if value != first]
    if differ:
        print(f"gds_digest: DIFFER: {', '.join(differ)} against {argv[0]}")
        return 1
    print(f"gds_digest: EQUAL: {len(results)} streams, date stamps left out")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
