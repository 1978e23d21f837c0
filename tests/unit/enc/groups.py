#!/usr/bin/env python3
"""Writes the model's choice for every group of a case, one hex line per group:
{vector[3:0], mode, qp[2:0], 1'b0, length[6:0]}, mode 1 for block prediction."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import odc_model  # noqa: E402


def main():
    case_dir, height, frames, out = Path(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
    width = 1920
    pixels = [int(line, 16) for line in (case_dir / "input.hex").read_text().split()]
    sequence = []
    for k in range(frames):
        base = k * width * height
        sequence.append([pixels[base + y * width:base + (y + 1) * width] for y in range(height)])
    encoded = odc_model.encode_sequence(sequence, odc_model.Params())
    with open(out, "w") as handle:
        for frame in encoded:
            for record in frame.groups:
                mode = 1 if record.mode == "BP" else 0
                handle.write(f"{record.vector << 12 | mode << 11 | record.qp << 8 | record.length:04x}\n")


if __name__ == "__main__":
    main()
