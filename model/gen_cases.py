#!/usr/bin/env python3
"""Write the testbench's tables, inputs and expected outputs into tests/cases."""

import argparse
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import odc_model as model

CASES_DIR = model.REPO / "tests" / "cases"
WIDTH = 1920


# content

def xorshift32(seed):
    state = seed
    while True:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        yield state


def noise_frames(seed, count, width, height):
    """Every frame new, the generator running on from one frame into the next."""
    source = xorshift32(seed)
    return [[[next(source) & 0xFFFFFF for x in range(width)] for y in range(height)]
            for k in range(count)]


def texture_frames(seed, count, width, height):
    """A random texture that moves one pixel right on each line and seven on each frame,
    with +/-4 of noise per colour, so that the above-left candidate wins by a wide margin."""
    source = xorshift32(seed)
    texture = [next(source) & 0xFFFFFF for _ in range(4096)]
    frames = []
    for k in range(count):
        frame = []
        for y in range(height):
            row = []
            for x in range(width):
                base = texture[(x - y + 7 * k) % 4096]
                noise = next(source)
                pixel = 0
                for lane, shift in enumerate((16, 8, 0)):
                    level = (base >> shift) & 255
                    level += ((noise >> (8 * lane)) % 9) - 4
                    pixel = (pixel << 8) | min(255, max(0, level))
                row.append(pixel)
            frame.append(row)
        frames.append(frame)
    return frames


def triangle(value):
    value %= 512
    return value if value < 256 else 511 - value


def natural_pixel(x, y, k, width):
    bar_start = (240 + 420 * k) % (width - 120)

    # moving bar, with a one-pixel dark rim
    if bar_start <= x < bar_start + 120:
        if x in (bar_start, bar_start + 119):
            return 0x202020
        return 0xEBDC28

    # stripes and a thin line
    if 1400 <= x < 1560:
        return 0xFFFFFF if (x - 1400) // 8 % 2 else 0x000000
    if x == 1000:
        return 0xC81E1E

    # gradients, drifting from frame to frame
    r = x * 255 // (width - 1)
    g = triangle(x // 4 + 8 * y + 24 * k)
    b = triangle(x // 2 + 3 * y + 40 * k + 100)

    # flat grey panel and an inverted band
    if 600 <= x < 780:
        r, g, b = 128, 128, 128
    if x >= 1700:
        r, g, b = 255 - r, 255 - g, 255 - b
    return (r << 16) | (g << 8) | b


def natural_frames(count, width, height):
    return [[[natural_pixel(x, y, k, width) for x in range(width)] for y in range(height)]
            for k in range(count)]


# cases

# red, green and blue tables differ, so that a swapped colour shows
TABLE_SETS = {
    "typical": tuple(model.table_words(model.typical_table(gain)) for gain in (35, 25, 45)),
    "identity": (model.table_words(model.identity_table()),) * 3,
}

CASES = [
    ("workload", 4, 8, "noise", 1, ["typical"] * 4),
    ("natural", 3, 6, "natural", None, ["typical"] * 3),
    ("reload", 4, 4, "natural", None, ["typical", "typical", "identity", "identity"]),
    ("frames", 4, 4, "texture", 2, ["typical"] * 4),
]


def case_frames(content, seed, count, height):
    if content == "noise":
        return noise_frames(seed, count, WIDTH, height)
    if content == "texture":
        return texture_frames(seed, count, WIDTH, height)
    return natural_frames(count, WIDTH, height)


def content_text(content, seed):
    if content == "noise":
        return f"full-motion noise, xorshift32 seed {seed}, low 24 bits of successive outputs"
    if content == "texture":
        return f"diagonal texture with noise, xorshift32 seed {seed}"
    return "natural: gradients, a moving bar, stripes and a flat panel"


def histogram_text(histogram):
    return " ".join(f"{qp}:{count}" for qp, count in enumerate(histogram))


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def frame_report(k, encoded, table_name, memwr_line, width, height, bp_vectors):
    pixels = width * height
    modes = sum(1 for record in encoded.groups if record.mode == "BP")
    vectors = [sum(1 for record in encoded.groups if record.mode == "BP" and record.vector == v)
               for v in range(bp_vectors)]
    lines = [
        f"frame {k}",
        f"  region {k % 2}, tag {k % 4}, output {'in bypass' if k == 0 else 'overdriven with ' + table_name}",
        f"  header fullness {encoded.header_fullness} (word {encoded.words[0]:016x})",
        f"  fullness after the frame-end charge {encoded.end_fullness}",
        f"  words {len(encoded.words)} (header included), memwr.hex lines {memwr_line}"
        f" to {memwr_line + len(encoded.words) - 1}",
        f"  bits per pixel {64 * len(encoded.words) / pixels:.3f}",
        f"  groups BP {modes}, MPP {len(encoded.groups) - modes}",
        f"  qp histogram {histogram_text(encoded.qp_histogram())}",
        f"  BP vector histogram {histogram_text(vectors)}",
        "  pointer entries, with the fullness at each line's first group",
        "    line  valid  start_word  entry   address  field  fullness",
    ]
    for line, (valid, start_word) in enumerate(encoded.pointers):
        address = (k % 2) * 256 + line // 3
        fullness = encoded.groups[line * width // 3].fullness
        lines.append(f"    {line:4d}  {int(valid):5d}  {start_word:10d}  {model.pointer_entry(valid, start_word):06x}"
                     f"  {address:7d}  {line % 3:5d}  {fullness:8d}")
    lines.append("  first groups of line 0 (qp mode vector length fullness)")
    for record in encoded.groups[:8]:
        lines.append(f"    g {record.g:3d}  {record.qp}  {record.mode:3s}  {record.vector}"
                     f"  {record.length:2d}  {record.fullness}")
    lines.append("")
    return lines


def generate_case(directory, name, count, height, content, seed, tables, params):
    frames = case_frames(content, seed, count, height)
    sequence = model.encode_sequence(frames, params)
    decoded = [model.decode_frame(encoded.words, WIDTH, height, params, encoded.pointers)
               for encoded in sequence]
    for k, (encoded, frame) in enumerate(zip(sequence, decoded)):
        expected_rgb = [[model.ycocg_to_rgb(pixel) for pixel in row] for row in encoded.recon]
        if frame.rgb != expected_rgb:
            raise RuntimeError(f"{name} frame {k}: decoder disagrees with the encoder")

    output = model.expected_output(frames, decoded, [TABLE_SETS[table] for table in tables])

    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "input.hex",
                [f"{pixel:06x}" for frame in frames for row in frame for pixel in row])
    write_lines(directory / "expected.hex",
                [f"{pixel:06x}" for frame in output for row in frame for pixel in row])
    write_lines(directory / "memwr.hex",
                [f"{word:016x}" for encoded in sequence for word in encoded.words])
    write_lines(directory / "frame_words.hex", [f"{len(encoded.words):05x}" for encoded in sequence])

    words = sum(len(encoded.words) for encoded in sequence)
    histogram = [sum(encoded.qp_histogram()[qp] for encoded in sequence)
                 for qp in range(model.QP_MAX + 1)]
    report = [
        f"case {name}",
        f"width {WIDTH}",
        f"height {height}",
        f"frames {count}",
        f"content {content_text(content, seed)}",
        f"bp_vectors {params.bp_vectors}",
        "tables " + ", ".join(f"frame {k} {table}" for k, table in enumerate(tables)),
        f"words {words}",
        f"bits per pixel {64 * words / (WIDTH * height * count):.3f}",
        f"qp histogram {histogram_text(histogram)}",
        "",
    ]
    memwr_line = 1
    for k, encoded in enumerate(sequence):
        report += frame_report(k, encoded, tables[k], memwr_line, WIDTH, height, params.bp_vectors)
        memwr_line += len(encoded.words)
    write_lines(directory / "frames.txt", report)


def trace_line(name, k, line, params):
    """Print every group of one line: where its code starts, how it was coded, what it rebuilt."""
    for case_name, count, height, content, seed, tables in CASES:
        if case_name == name:
            break
    else:
        raise SystemExit(f"no case {name}")
    sequence = model.encode_sequence(case_frames(content, seed, count, height), params)
    encoded = sequence[k]
    print(f"case {name} frame {k} line {line}: x, word, bit, qp, mode, vector, length,"
          " fullness before the group, reconstructed YCoCg")
    for record in encoded.groups:
        if record.line != line:
            continue
        x = 3 * record.g
        pixels = " ".join(f"{y:3d},{co:4d},{cg:4d}" for y, co, cg in encoded.recon[line][x:x + 3])
        print(f"{x:4d}  {record.position // 64:6d}  {63 - record.position % 64:2d}  {record.qp}"
              f"  {record.mode:3s}  {record.vector}  {record.length:2d}  {record.fullness:5d}  {pixels}")


def write_tables(directory):
    directory.mkdir(parents=True, exist_ok=True)
    for name, table_set in TABLE_SETS.items():
        write_lines(directory / f"tables_{name}.hex", [f"{word:08x}" for words in table_set for word in words])


def generate(directory, params):
    write_tables(directory)
    for name, count, height, content, seed, tables in CASES:
        generate_case(directory / name, name, count, height, content, seed, tables, params)


def differences(reference, candidate):
    changed = []
    for path in sorted(candidate.rglob("*")):
        if path.is_file():
            relative = path.relative_to(candidate)
            committed = reference / relative
            if not committed.is_file() or committed.read_bytes() != path.read_bytes():
                changed.append(str(relative))
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bp-vectors", type=int, help="override BP_VECTORS from rtl/odc_pkg.sv")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and fail if the committed files differ")
    parser.add_argument("--trace", nargs=3, metavar=("CASE", "FRAME", "LINE"),
                        help="print the groups of one line instead of writing files")
    args = parser.parse_args()
    params = model.Params(args.bp_vectors)

    if args.trace:
        trace_line(args.trace[0], int(args.trace[1]), int(args.trace[2]), params)
        return 0

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(Path(scratch), params)
            changed = differences(args.out, Path(scratch))
        for name in changed:
            print(f"out of date: {name}")
        return 1 if changed else 0

    generate(args.out, params)
    return 0


if __name__ == "__main__":
    sys.exit(main())
