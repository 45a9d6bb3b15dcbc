#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_cases  # noqa: E402
from gen_cases import gm  # noqa: E402


# One source and one sink on either side of each strip edge, with the source
# west of the edge in even row pairs and east of it in odd ones, so that every
# one of the six border directions carries pushes.
def border_case(g):
    canvas = gen_cases.Canvas(g)
    c = g.strip_columns
    for edge in range(1, gm.STRIPS):
        west, east = edge * c - 1, edge * c
        for row in range(g.rows):
            amount = 10 + (13 * row + 29 * edge) % 90
            source, sink = ((row, west), (row, east)) if row % 4 < 2 else ((row, east), (row, west))
            canvas.terminal(*source, src=amount)
            canvas.terminal(*sink, snk=255)
            canvas.link(source, sink, amount + 50)
    return gen_cases.Case("border", "pushes across every strip edge in both directions", canvas.pixels())


def main():
    parser = argparse.ArgumentParser(description="Write the border tile's beats and expected words.")
    parser.add_argument("out", type=Path, help="folder for border.in.hex and border.out.hex")
    args = parser.parse_args()

    record = gen_cases.run_case(border_case(gm.geometry()))
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "border.in.hex").write_text(gen_cases.hex_text(record.beats))
    (args.out / "border.out.hex").write_text(gen_cases.hex_text(record.words))
    print(f"border tile: {len(record.beats)} beats, {len(record.words)} words, {record.result.sweeps} sweeps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
