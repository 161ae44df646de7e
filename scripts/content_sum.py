#!/usr/bin/env python3
import gzip
import hashlib
import os
import sys
import zlib

# GDSII RECORD TYPES
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT16 = 0x02

# BGNLIB and BGNSTR hold a modification and an access time of six 2-byte fields each.
DATE_BYTES = 24
CLEARED_DATES = bytes(DATE_BYTES)

CHUNK_BYTES = 1 << 20


class StreamError(Exception):
    pass


def is_gds(path):
    return path.endswith(".gds") or path.endswith(".gds.gz")


# A compressed stream is summed after inflation, so the gzip header's own time and name never
# count and the same shapes give the same sum packed or not.
def read_stream(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rb") as stream:
                return stream.read()
        with open(path, "rb") as stream:
            return stream.read()
    except (EOFError, zlib.error, gzip.BadGzipFile) as error:
        raise StreamError(f"bad gzip data ({error})")


def gds_sum(data):
    digest = hashlib.sha256()
    view = memoryview(data)
    size = len(data)
    position = 0
    summed = 0
    count = 0

    # WALK RECORDS
    while True:
        if position + 4 > size:
            raise StreamError(f"stream ends at byte {size} without ENDLIB")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2:
            raise StreamError(f"record length {length} at byte {position}")
        end = position + length
        if end > size:
            raise StreamError(f"record at byte {position} runs past the end at byte {size}")
        if count == 0 and kind != HEADER:
            raise StreamError("first record is not HEADER")
        if count == 1 and kind != BGNLIB:
            raise StreamError("second record is not BGNLIB")

        # CLEAR DATES
        if kind == BGNLIB or kind == BGNSTR:
            if length != 4 + DATE_BYTES or data[position + 3] != INT16:
                raise StreamError(f"malformed date record at byte {position}")
            digest.update(view[summed:position + 4])
            digest.update(CLEARED_DATES)
            summed = end

        count += 1
        position = end
        if kind == ENDLIB:
            break

    # Bytes after ENDLIB (block padding) are summed as they stand.
    digest.update(view[summed:])
    return digest.hexdigest()


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while chunk := stream.read(CHUNK_BYTES):
            digest.update(chunk)
    return digest.hexdigest()


# Names are escaped as sha256sum escapes them, so a listed line matches its output byte for byte.
def listed_name(path):
    if not any(character in path for character in "\\\n\r"):
        return "", path
    escaped = path.replace("\\", "\\\\").replace("\n", "\\n").replace("\r", "\\r")
    return "\\", escaped


def main(paths):
    status = 0
    for path in paths:
        try:
            if is_gds(path):
                value = gds_sum(read_stream(path))
            else:
                value = file_sum(path)
        except StreamError as error:
            print(f"content_sum: {path}: not a GDSII stream: {error}", file=sys.stderr)
            status = 1
            continue
        except OSError as error:
            print(f"content_sum: {path}: {error.strerror or error}", file=sys.stderr)
            status = 1
            continue
        prefix, name = listed_name(path)
        sys.stdout.buffer.write(os.fsencode(f"{prefix}{value}  {name}\n"))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
