#!/usr/bin/env python3
import struct
import sys
import zlib


def add_note(path, text):
    with open(path, "rb") as png:
        data = png.read()
    if not data.startswith(b"\x89PNG") or b"IEND" not in data:
        sys.exit(f"png_note: {path} is not a PNG file")
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = data.rindex(b"IEND") - 4
    with open(path, "wb") as png:
        png.write(data[:end] + chunk + data[end:])


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: png_note.py PNG TEXT")
    add_note(sys.argv[1], sys.argv[2])
