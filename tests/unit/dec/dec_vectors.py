#!/usr/bin/env python3
"""Vectors of the decoder unit bench from one case of tests/cases, decoded by the reference model."""

import argparse
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import odc_model as model  # noqa: E402


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_geometry(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[0] in ("width", "height", "frames"):
            fields[parts[0]] = int(parts[1])
    return fields["width"], fields["height"], fields["frames"]


def line_starts(words, width, height, params):
    """Word index of each line's start, found by walking the frame as the decoder does."""
    reader = model.BitReader(words, model.WORD_BITS)
    fullness = words[0] & 0x3FFF
    above = [model.MIDPOINT] * width
    starts = []
    for _ in range(height):
        starts.append(reader.word_index())
        recon_line = []
        for g in range(width // 3):
            length, group = model.decode_group(reader, recon_line, above, g, fullness, params)
            recon_line.extend(group)
            fullness = model.update_fullness(fullness, length)
        fullness = model.charge_padding(fullness, reader.align())
        above = recon_line
    if reader.word_index() != len(words):
        raise ValueError(f"frame ends at word {reader.word_index()}, but holds {len(words)}")
    return starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("out", help="folder for the bench's files")
    args = parser.parse_args()

    case = Path(args.case)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    params = model.Params()
    width, height, frames = read_geometry(case / "frames.txt")
    memwr = read_hex(case / "memwr.hex")
    sizes = read_hex(case / "frame_words.hex")
    if len(sizes) != frames or sum(sizes) != len(memwr):
        raise ValueError("frame_words.hex does not match memwr.hex and frames.txt")

    info = []
    starts = []
    pixels = []
    offset = 0
    for size in sizes:
        words = memwr[offset:offset + size]
        decoded = model.decode_frame(words, width, height, params)
        starts.extend(line_starts(words, width, height, params))
        for row in decoded.rgb:
            pixels.extend(row)
        info.extend([offset, size, width, height])
        offset += size

    (out / "frame_info.hex").write_text("".join(f"{v:05x}\n" for v in [frames] + info))
    (out / "line_start.hex").write_text("".join(f"{v:05x}\n" for v in starts))
    (out / "decoded.hex").write_text("".join(f"{v:06x}\n" for v in pixels))
    (out / "memwr.hex").write_text("".join(f"{v:016x}\n" for v in memwr))
    print(f"{case.name}: {frames} frames of {width}x{height}, {len(memwr)} words")


if __name__ == "__main__":
    main()
