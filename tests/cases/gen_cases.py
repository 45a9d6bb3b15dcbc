#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import graphcut_model as gm  # noqa: E402

CASE_DIR = Path(__file__).resolve().parent


class Canvas:
    def __init__(self, g):
        self.g = g
        self.values = [[0] * 6 for _ in range(g.pixels)]

    def index(self, row, column):
        return self.g.index(row, column)

    def terminal(self, row, column, src=0, snk=0):
        pixel = self.values[self.index(row, column)]
        pixel[4], pixel[5] = src, snk

    def link(self, a, b, forward, backward=0):
        for direction in range(4):
            if self.g.neighbor(*a, direction) == b:
                self.values[self.index(*a)][direction] = forward
                self.values[self.index(*b)][gm.OPPOSITE[direction]] = backward
                return
        raise ValueError(f"{a} and {b} are not neighbors")

    def fill(self, function):
        for row in range(self.g.rows):
            for column in range(self.g.columns):
                self.values[self.index(row, column)] = list(function(row, column))

    def pixels(self):
        return [tuple(pixel) for pixel in self.values]

    def indices(self, positions):
        return frozenset(self.index(*position) for position in positions)

    def all_but(self, positions):
        return frozenset(range(self.g.pixels)) - self.indices(positions)


@dataclass
class Case:
    name: str
    purpose: str
    pixels: list
    sweep_budget: int = gm.SWEEP_BUDGET_RESET
    relabel_interval: int = gm.RELABEL_INTERVAL_RESET
    defects: frozenset = None
    beats: list = None

    def stimulus(self):
        if self.beats is not None:
            return self.beats
        return register_beats(self.sweep_budget, self.relabel_interval) + gm.tile_beats(self.pixels)


def register_beats(sweep_budget, relabel_interval):
    return [gm.config_write(gm.REG_SWEEP_BUDGET, sweep_budget),
            gm.config_write(gm.REG_RELABEL_INTERVAL, relabel_interval)]


# directed cases

def case_clamp(g):
    canvas = Canvas(g)
    c = g.strip_columns
    pairs = [((2, 2), (2, 3)), ((5, c - 1), (5, c)), ((8, 2 * c), (8, 2 * c - 1)),
             ((11, 3 * c + 4), (12, 3 * c + 4))]
    for a, b in pairs:
        canvas.terminal(*a, src=150)
        canvas.terminal(*b, snk=255)
        canvas.link(a, b, 200, 200)
    return Case("clamp", "pushes of 150 over capacity 200 need the ninth residual bit",
                canvas.pixels(), defects=canvas.all_but(p for pair in pairs for p in pair))


def case_strip_edge(g):
    canvas = Canvas(g)
    c = g.strip_columns
    background = []

    # sink at strip column 0 or C - 1, fed from the south and across the strip edge
    edges = [(c, c - 1, 0), (2 * c, 2 * c - 1, 1), (3 * c - 1, 3 * c, 0)]
    for column, across, color in edges:
        for row in range(g.rows):
            if g.color(row, column) != color:
                continue
            south_amount = 20 + (7 * row) % 80
            across_amount = 10 + (13 * row) % 90
            canvas.terminal(row, column, snk=255)
            background.append((row, column))
            if row + 1 < g.rows:
                canvas.terminal(row + 1, column, src=south_amount)
                canvas.link((row + 1, column), (row, column), south_amount + 50)
                background.append((row + 1, column))
            canvas.terminal(row, across, src=across_amount)
            canvas.link((row, across), (row, column), across_amount + 50)
            background.append((row, across))
    return Case("strip_edge", "pushes from the south and across a strip edge meet in one phase",
                canvas.pixels(), defects=canvas.all_but(background))


def rim_positions(g):
    c, last_row, last_column = g.strip_columns, g.rows - 1, g.columns - 1
    return [
        ((0, 0), (1, 0), (0, 1)),
        ((0, 5), (1, 5), (0, 6)),
        ((10, 0), (10, 1), (11, 0)),
        ((0, c - 1), (1, c - 1), (0, c)),
        ((0, 2 * c), (1, 2 * c), (0, 2 * c - 1)),
        ((last_row, 9), (last_row - 1, 9), (last_row, 10)),
        ((last_row, last_column), (last_row - 1, last_column), (last_row, last_column - 1)),
        ((0, 3 * c + 3), None, (0, 3 * c + 4)),
    ]


def case_hmax_rim(g):
    canvas = Canvas(g)
    sinks = []
    for source, dead, sink in rim_positions(g):
        canvas.terminal(*source, src=50)
        canvas.terminal(*sink, snk=30)
        canvas.link(source, sink, 10)
        if dead is not None:
            canvas.link(source, dead, 40)
        sinks.append(sink)
    return Case("hmax_rim", "rim pixels relabel to HMAX once their last path is saturated",
                canvas.pixels(), defects=canvas.all_but(sinks))


def strip_hmax_positions(g):
    c = g.strip_columns
    triples = []
    for edge in range(1, 4):
        west, east = edge * c - 1, edge * c
        row = 8 * edge - 7
        triples.append(((row, west), (row + 1, west), (row, east)))
        triples.append(((row + 4, east), (row + 5, east), (row + 4, west)))
    return triples


def case_strip_hmax(g):
    canvas = Canvas(g)

    # a fills t, then its only residual neighbor is b across the strip edge, which is at HMAX
    for a, t, b in strip_hmax_positions(g):
        canvas.terminal(*a, src=20)
        canvas.terminal(*t, snk=5)
        canvas.terminal(*b, src=20)
        canvas.link(a, t, 5)
        canvas.link(a, b, 10)
    return Case("strip_hmax", "a strip-edge pixel relabels to HMAX from its neighbor across the edge",
                canvas.pixels(), defects=canvas.all_but([]))


def case_uniform(g):
    canvas = Canvas(g)
    canvas.fill(lambda row, column: (35, 35, 35, 35, 90, 90))
    return Case("uniform", "s = t everywhere comes back all defect",
                canvas.pixels(), defects=canvas.all_but([]))


def case_full(g):
    canvas = Canvas(g)
    canvas.fill(lambda row, column: (255,) * 6)
    return Case("full", "every capacity 255", canvas.pixels(), defects=canvas.all_but([]))


def case_full_split(g):
    canvas = Canvas(g)
    half = g.columns // 2
    canvas.fill(lambda row, column: (255,) * 4 + ((255, 0) if column < half else (0, 255)))
    east = [(row, column) for row in range(g.rows) for column in range(half, g.columns)]
    return Case("full_split", "neighbor capacities 255, source west and sink east",
                canvas.pixels(), defects=canvas.all_but(east))


def case_zero(g):
    canvas = Canvas(g)
    return Case("zero", "every capacity 0", canvas.pixels(), defects=canvas.all_but([]))


def blob_positions(g):
    c = g.strip_columns
    blob = set()
    for row in range(3, 11):
        for column in range(c - 4, c + 6):
            blob.add((row, column))
    center_row, center_column = 2 * g.rows // 3, 2 * c + c // 2
    for row in range(center_row - 5, center_row + 6):
        for column in range(center_column - 5, center_column + 6):
            if (row - center_row) ** 2 + (column - center_column) ** 2 <= 25:
                blob.add((row, column))
    for row in range(g.rows - 8, g.rows - 2):
        for column in range(3 * c + 2, 3 * c + 9):
            blob.add((row, column))
    return blob


def case_blobs(g):
    rng = random.Random(11)
    canvas = Canvas(g)
    blob = blob_positions(g)

    def pixel(row, column):
        links = tuple(rng.randint(20, 30) for _ in range(4))
        if (row, column) in blob:
            return links + (rng.randint(150, 200), rng.randint(0, 20))
        return links + (rng.randint(0, 20), rng.randint(100, 140))

    canvas.fill(pixel)

    # isolated noise is smoothed away by the neighbor edges
    canvas.terminal(6, g.strip_columns, snk=60)
    canvas.terminal(2 * g.rows // 3, 2 * g.strip_columns + g.strip_columns // 2, snk=60)
    for position in [(1, 1), (g.rows - 2, 2), (g.rows // 2, 2), (1, 3 * g.strip_columns)]:
        canvas.terminal(*position, src=60)

    return Case("blobs", "defect regions with noise on a noisy background",
                canvas.pixels(), defects=canvas.indices(blob))


def scratch_positions(g):
    line = set()
    for row in range(g.rows):
        for column in range(2 * row + 1, 2 * row + 4):
            if column < g.columns:
                line.add((row, column))
        line.add((row, 3 * g.strip_columns))
    return line


def case_scratch(g):
    rng = random.Random(12)
    canvas = Canvas(g)
    line = scratch_positions(g)

    def pixel(row, column):
        links = tuple(rng.randint(15, 25) for _ in range(4))
        if (row, column) in line:
            return links + (220, 0)
        return links + (rng.randint(0, 10), rng.randint(60, 90))

    canvas.fill(pixel)
    return Case("scratch", "thin lines crossing strip edges",
                canvas.pixels(), defects=canvas.indices(line))


def budget_positions(g):
    row, c = g.rows // 2, g.strip_columns
    return (row, c - 2), (row, c - 1), (row, c)


def budget_canvas(g):
    canvas = Canvas(g)
    a, b, t = budget_positions(g)
    canvas.terminal(*a, src=10)
    canvas.terminal(*t, snk=100)
    canvas.link(a, b, 20, 20)
    canvas.link(b, t, 5)
    return canvas, t


def case_budget_stop(g):
    canvas, t = budget_canvas(g)
    return Case("budget_stop", "stops unconverged on its budget and still labels A and B defect",
                canvas.pixels(), sweep_budget=100, relabel_interval=0,
                defects=canvas.all_but([t]))


def pair_canvas(g):
    canvas = Canvas(g)
    source, sink = (3, 3), (3, 4)
    canvas.terminal(*source, src=200)
    canvas.terminal(*sink, snk=100)
    canvas.link(source, sink, 50, 50)
    return canvas, source, sink


def case_budget_zero(g):
    canvas, source, sink = pair_canvas(g)
    return Case("budget_zero", "no sweep, labels from the initial relabel",
                canvas.pixels(), sweep_budget=0, relabel_interval=16,
                defects=canvas.all_but([source, sink]))


def case_budget_max(g):
    canvas, source, sink = pair_canvas(g)
    return Case("budget_max", "largest budget without periodic relabels",
                canvas.pixels(), sweep_budget=gm.COUNT_MAX, relabel_interval=0,
                defects=canvas.all_but([sink]))


def case_framing(g):
    canvas, source, sink = pair_canvas(g)
    pixels = canvas.pixels()
    tile = gm.tile_beats(pixels)
    stray = [gm.pixel_beat(1, 2, 3, 4, 5, 6), gm.pixel_beat(255, 0, 255, 0, 255, 0)]
    unknown = [0x00_00_0000_0000_0000, 0xff_12_3456_789a_bcde, 0x03_00_0000_0000_0001]
    beats = register_beats(3, 1)
    beats += [gm.config_read(gm.REG_SWEEP_BUDGET), gm.config_read(gm.REG_RELABEL_INTERVAL)]
    beats += [gm.config_write(0x05, 7), gm.config_read(0x7F), gm.config_write(0xFF, 0xFFFF)]
    beats += unknown + stray

    # partial tile cut short by the next first-pixel beat
    beats += tile[:40] + [gm.config_write(gm.REG_SWEEP_BUDGET, 0)] + unknown[1:2] + tile[40:100]

    # complete tile with configuration and unknown beats inside it
    beats += tile[:7] + [gm.config_write(gm.REG_SWEEP_BUDGET, 0), gm.config_read(0x01)]
    beats += tile[7:500] + unknown[:2] + tile[500:]
    beats += stray + [gm.config_read(gm.REG_SWEEP_BUDGET)]
    return Case("framing", "drops, error responses and a malformed tile around one good tile",
                pixels, sweep_budget=3, relabel_interval=1,
                defects=canvas.all_but([sink]), beats=beats)


def deep_path(g, depth=512):
    """Serpentine over the rows from the sink, ending with one whole row deeper than depth."""
    deep_row = -(-depth // g.columns)
    start = deep_row * g.columns - depth
    order = []
    for row in range(deep_row + 1):
        columns = range(g.columns) if row % 2 == 0 else reversed(range(g.columns))
        order.extend((row, column) for column in columns)
    return order[start:]


def case_deep_relabel(g):
    canvas = Canvas(g)
    path = deep_path(g)
    canvas.terminal(*path[0], snk=40)
    for a, b in zip(path, path[1:]):
        canvas.link(b, a, 7, 7)
    return Case("deep_relabel", "a winding path takes the initial relabel past height 512 in every strip",
                canvas.pixels(), sweep_budget=0, relabel_interval=16, defects=canvas.all_but(path))


CASES = [case_clamp, case_strip_edge, case_hmax_rim, case_strip_hmax, case_uniform, case_full,
         case_full_split, case_zero, case_blobs, case_scratch, case_budget_stop, case_budget_zero,
         case_budget_max, case_framing, case_deep_relabel]


# tile identifier cases

def marked_tile(pixels, tile_id, reserved):
    """Tile beats with tile_id in the first-pixel beat and reserved in bits [55:48] of the others."""
    beats = gm.tile_beats(pixels, tile_id)
    return beats[:1] + [beat | reserved << 48 for beat in beats[1:]]


def case_tile_id_framing(g):
    canvas, source, sink = pair_canvas(g)
    pixels = canvas.pixels()
    beats = register_beats(3, 1)
    beats += [gm.pixel_beat(1, 2, 3, 4, 5, 6, tile_id=0x3C)]

    # the first partial tile's first-pixel beat waits behind the read's response
    beats += [gm.config_read(gm.REG_SWEEP_BUDGET) | 0x96 << 48]
    beats += marked_tile(pixels, 0x5A, 0xA5)[:40]

    # a one-beat tile, cut short by the first-pixel beat right behind it
    beats += marked_tile(pixels, 0xA5, 0x5A)[:1]
    beats += marked_tile(pixels, 0x01, 0xFE)[:100]

    # the complete tile, with a dropped write inside it
    tile = marked_tile(pixels, 0x80, 0x7F)
    beats += tile[:9] + [gm.config_write(gm.REG_SWEEP_BUDGET, 0) | 0x80 << 48] + tile[9:]
    beats += [gm.config_read(gm.REG_SWEEP_BUDGET) | 0x01 << 48]
    return Case("tile_id_framing", "malformed tiles 0x5A, 0xA5 and 0x01 ahead of converged tile 0x80",
                pixels, sweep_budget=3, relabel_interval=1,
                defects=canvas.all_but([sink]), beats=beats)


def case_tile_id_unconverged(g):
    canvas, t = budget_canvas(g)
    pixels = canvas.pixels()
    beats = register_beats(7, 0) + marked_tile(pixels, 0xFF, 0x00)
    return Case("tile_id_unconverged", "tile 0xFF stops unconverged on a budget of 7 sweeps",
                pixels, sweep_budget=7, relabel_interval=0,
                defects=canvas.all_but([t]), beats=beats)


def case_tile_id_budget_zero(g):
    canvas, source, sink = pair_canvas(g)
    pixels = canvas.pixels()
    beats = register_beats(0, 16) + marked_tile(pixels, 0x66, 0x99)
    return Case("tile_id_budget_zero", "tile 0x66 runs no sweep",
                pixels, sweep_budget=0, relabel_interval=16,
                defects=canvas.all_but([source, sink]), beats=beats)


TILE_ID_CASES = [case_tile_id_framing, case_tile_id_unconverged, case_tile_id_budget_zero]


# files

@dataclass
class Record:
    case: Case
    beats: list
    words: list
    result: gm.TileResult


def run_case(case, strip_columns=None):
    engine = gm.Engine(strip_columns)
    beats = case.stimulus()
    words = engine.input_beats(beats)
    if engine.pixels is not None:
        raise RuntimeError(f"{case.name}: stimulus ends inside a tile")
    if len(engine.results) != 1:
        raise RuntimeError(f"{case.name}: expected one complete tile, got {len(engine.results)}")
    result = engine.last_result
    if case.defects is not None and result.defects != set(case.defects):
        raise RuntimeError(f"{case.name}: model labels differ from the expected labels")
    return Record(case, beats, words, result)


def build_cases(strip_columns=None, functions=CASES):
    g = gm.geometry(strip_columns)
    return [function(g) for function in functions]


def hex_text(words):
    return "".join(f"{word:016x}\n" for word in words)


README = """\
Directed case tiles
===================

The files in this folder are generated by ``gen_cases.py`` from the
reference model and are committed together with it. Run
``python3 tests/cases/gen_cases.py`` from the repository root to rewrite
them, and ``python3 tests/cases/gen_cases.py --check`` to confirm that they
match the model and the package constants. The files must be regenerated
whenever ``STRIP_COLUMNS`` or ``SWEEP_CYCLES`` in ``graphcut_pkg`` changes.

Every case ``NAME`` has two files in ``$readmemh`` format with one 64-bit
word a line as 16 hex digits and no comments.

=============== ==============================================================
File            Contents
=============== ==============================================================
NAME.in.hex     input beats in the order they are sent
NAME.out.hex    output words in the order the engine returns them
=============== ==============================================================

A case starts with configuration writes of ``SWEEP_BUDGET`` and
``RELABEL_INTERVAL``, so it does not depend on the cases run before it or on
the reset values, and its first two output words are the write responses.
The tile follows as one first-pixel beat and the remaining pixel beats in
raster order, at the package's ``STRIP_COLUMNS`` ({strip_columns} columns,
{pixels} pixels a tile). The expected output ends with the tile's status
word and its {label_words} label words. The ``framing`` case adds reads, error
responses, dropped beats and a malformed partial tile around its tile.

The sweep, relabel and pass counts below belong to each case's complete
tile. Passes counts the passes of all global relabels of the tile.

{table}
"""


def readme_table(records):
    header = ("Case", "Purpose", "Budget", "Interval", "Beats", "Words",
              "Converged", "Sweeps", "Relabels", "Passes")
    rows = [header]
    for record in records:
        case, result = record.case, record.result
        rows.append((case.name, case.purpose, str(case.sweep_budget), str(case.relabel_interval),
                     str(len(record.beats)), str(len(record.words)),
                     "yes" if result.converged else "no", str(result.sweeps),
                     str(result.relabels), str(sum(result.relabel_passes))))
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows[1:]] + [rule])


def render(strip_columns=None):
    g = gm.geometry(strip_columns)
    records = [run_case(case, strip_columns) for case in build_cases(strip_columns)]
    tile_id_records = [run_case(case, strip_columns) for case in build_cases(strip_columns, TILE_ID_CASES)]
    files = {}
    for record in records + tile_id_records:
        files[f"{record.case.name}.in.hex"] = hex_text(record.beats)
        files[f"{record.case.name}.out.hex"] = hex_text(record.words)

    # the tile identifier cases are listed with the bench runs that use them
    files["README.rst"] = README.format(strip_columns=g.strip_columns, pixels=g.pixels,
                                        label_words=g.label_words, table=readme_table(records))
    return files, records + tile_id_records


def write(directory, files):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (directory / name).write_text(text)


def check(directory, files):
    directory = Path(directory)
    problems = []
    for name, text in files.items():
        path = directory / name
        if not path.exists():
            problems.append(f"{name}: missing")
        elif path.read_text() != text:
            problems.append(f"{name}: differs from the generator")
    for path in sorted(directory.glob("*.hex")):
        if path.name not in files:
            problems.append(f"{path.name}: not written by the generator")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the directed case tiles and their expected words.")
    parser.add_argument("--check", action="store_true",
                        help="compare the files with the generator instead of writing them")
    parser.add_argument("--out", default=str(CASE_DIR), help="output folder")
    args = parser.parse_args(argv)

    files, records = render()
    if args.check:
        problems = check(args.out, files)
        for problem in problems:
            print(problem)
        print(f"{len(files) - len(problems)} files current, {len(problems)} stale")
        return 1 if problems else 0

    write(args.out, files)
    for record in records:
        result = record.result
        print(f"{record.case.name:12} converged={int(result.converged)} sweeps={result.sweeps} "
              f"relabels={result.relabels} passes={sum(result.relabel_passes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
