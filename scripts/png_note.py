#!/usr/bin/env python3
"""Copy a PNG and add a tEXt chunk that says how it was made."""
import struct
import sys
import zlib


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: png_note.py INPUT OUTPUT TEXT")
    source, target, text = sys.argv[1:]
    with open(source, "rb") as handle:
        data = handle.read()
    signature = b"\x89PNG\r\n\x1a\n"
    if not data.startswith(signature):
        sys.exit(f"png_note: {source} is not a PNG")
    # the chunk goes right after IHDR, which is 25 bytes past the signature
    header_end = len(signature) + 25
    payload = b"Comment\x00" + text.encode("latin-1")
    chunk = struct.pack(">I", len(payload)) + b"tEXt" + payload
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + payload) & 0xFFFFFFFF)
    with open(target, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    main()
