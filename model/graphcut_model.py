import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "graphcut_pkg.sv"


def read_package(path=PACKAGE):
    text = Path(path).read_text()
    values = {name: int(value)
              for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    for name in ("STRIP_COLUMNS", "SWEEP_CYCLES"):
        if name not in values:
            raise RuntimeError(f"{name} not found in {path}")
    return values


_PACKAGE_VALUES = read_package()
STRIP_COLUMNS = _PACKAGE_VALUES["STRIP_COLUMNS"]
SWEEP_CYCLES = _PACKAGE_VALUES["SWEEP_CYCLES"]

STRIPS = 4
BANK_WORDS = 512
HMAX = 4095
HEIGHT_SENTINEL = 8191
EXCESS_LIMIT = 1275
RESIDUAL_MAX = 510
COUNT_MAX = 65535
TILE_ID_MAX = 255

KIND_PIXEL = 0x01
KIND_FIRST_PIXEL = 0x02
KIND_CONFIG_WRITE = 0x10
KIND_CONFIG_READ = 0x11
TAG_STATUS = 0x80
TAG_RESPONSE = 0x81

REG_SWEEP_BUDGET = 0x00
REG_RELABEL_INTERVAL = 0x01
REGISTER_RESET = {REG_SWEEP_BUDGET: 1024, REG_RELABEL_INTERVAL: 16}
SWEEP_BUDGET_RESET = REGISTER_RESET[REG_SWEEP_BUDGET]
RELABEL_INTERVAL_RESET = REGISTER_RESET[REG_RELABEL_INTERVAL]

NORTH, EAST, SOUTH, WEST = range(4)
OPPOSITE = (SOUTH, WEST, NORTH, EAST)

MASK64 = (1 << 64) - 1

if not 0 < SWEEP_CYCLES < (1 << 12):
    raise RuntimeError(f"SWEEP_CYCLES {SWEEP_CYCLES} does not fit the 12-bit status field")


@dataclass(frozen=True)
class Geometry:
    strip_columns: int

    @property
    def rows(self):
        return BANK_WORDS // self.strip_columns

    @property
    def columns(self):
        return STRIPS * self.strip_columns

    @property
    def strip_words(self):
        return self.rows * self.strip_columns

    @property
    def pixels(self):
        return self.rows * self.columns

    @property
    def label_words(self):
        return (self.pixels + 63) // 64

    def index(self, row, column):
        return row * self.columns + column

    def position(self, index):
        return divmod(index, self.columns)

    def bank_address(self, row, column):
        return column // self.strip_columns, row * self.strip_columns + column % self.strip_columns

    def color(self, row, column):
        return (row + column) % 2

    def strip_parity(self, strip):
        return (strip * self.strip_columns) % 2

    def neighbor(self, row, column, direction):
        if direction == NORTH:
            row -= 1
        elif direction == EAST:
            column += 1
        elif direction == SOUTH:
            row += 1
        else:
            column -= 1
        if 0 <= row < self.rows and 0 <= column < self.columns:
            return row, column
        return None


def geometry(strip_columns=None):
    columns = STRIP_COLUMNS if strip_columns is None else strip_columns
    if not 12 <= columns <= 20:
        raise ValueError(f"strip_columns {columns} outside 12..20")
    return Geometry(columns)


# word formats

def pack_words(excess, height, residuals):
    cap = 0
    state = (excess & 0xFFFF) | (height << 16)
    for direction, residual in enumerate(residuals):
        cap |= (residual & 0xFF) << (8 * direction)
        state |= ((residual >> 8) & 1) << (28 + direction)
    return cap, state


def unpack_words(cap, state):
    excess = state & 0xFFFF
    if excess & 0x8000:
        excess -= 0x10000
    height = (state >> 16) & 0xFFF
    residuals = tuple(((cap >> (8 * d)) & 0xFF) | (((state >> (28 + d)) & 1) << 8) for d in range(4))
    return excess, height, residuals


class Tile:
    """Tile state held exactly as the bank words, cap[bank][address] and state[bank][address]."""

    def __init__(self, strip_columns=None):
        self.geometry = geometry(strip_columns)
        g = self.geometry
        self.cap = np.zeros((STRIPS, g.strip_words), dtype=np.uint32)
        self.state = np.zeros((STRIPS, g.strip_words), dtype=np.uint32)
        self.local_relabels = 0
        self.saturated_relabels = 0

    def _grid(self, words):
        g = self.geometry
        return (words.reshape(STRIPS, g.rows, g.strip_columns)
                .transpose(1, 0, 2).reshape(g.rows, g.columns).astype(np.int64))

    def _banks(self, grid):
        g = self.geometry
        return (grid.reshape(g.rows, STRIPS, g.strip_columns)
                .transpose(1, 0, 2).reshape(STRIPS, g.strip_words).astype(np.uint32))

    def fields(self):
        cap = self._grid(self.cap)
        state = self._grid(self.state)
        excess = state & 0xFFFF
        excess = np.where(excess >= 0x8000, excess - 0x10000, excess)
        height = (state >> 16) & 0xFFF
        residual = np.stack([((cap >> (8 * d)) & 0xFF) | (((state >> (28 + d)) & 1) << 8)
                             for d in range(4)])
        return excess, height, residual

    def store(self, excess, height, residual):
        if excess.min() < -EXCESS_LIMIT or excess.max() > EXCESS_LIMIT:
            raise AssertionError("excess outside -1275..1275")
        if residual.min() < 0 or residual.max() > RESIDUAL_MAX:
            raise AssertionError("residual outside 0..510")
        if height.min() < 0 or height.max() > HMAX:
            raise AssertionError("height outside 0..HMAX")
        cap = np.zeros_like(excess)
        state = (excess & 0xFFFF) | (height << 16)
        for d in range(4):
            cap |= (residual[d] & 0xFF) << (8 * d)
            state |= ((residual[d] >> 8) & 1) << (28 + d)
        self.cap = self._banks(cap)
        self.state = self._banks(state)

    def words(self, row, column):
        bank, address = self.geometry.bank_address(row, column)
        return int(self.cap[bank][address]), int(self.state[bank][address])

    def heights(self):
        return [int(h) for h in self.fields()[1].ravel()]

    def excesses(self):
        return [int(e) for e in self.fields()[0].ravel()]


def _check_pixels(pixels, g):
    if len(pixels) != g.pixels:
        raise ValueError(f"tile needs {g.pixels} pixels, got {len(pixels)}")
    for pixel in pixels:
        if len(pixel) != 6 or any(not 0 <= value <= 255 for value in pixel):
            raise ValueError(f"bad pixel {pixel}")


def load(pixels, strip_columns=None):
    tile = Tile(strip_columns)
    g = tile.geometry
    _check_pixels(pixels, g)
    values = np.array(pixels, dtype=np.int64).reshape(g.rows, g.columns, 6)
    residual = np.stack([values[:, :, d] for d in range(4)]).copy()

    # out-of-tile neighbors
    residual[NORTH, 0, :] = 0
    residual[SOUTH, -1, :] = 0
    residual[EAST, :, -1] = 0
    residual[WEST, :, 0] = 0

    excess = values[:, :, 4] - values[:, :, 5]
    tile.store(excess, np.zeros_like(excess), residual)
    return tile


def _neighbor_values(grid, direction, fill):
    out = np.full_like(grid, fill)
    if direction == NORTH:
        out[1:, :] = grid[:-1, :]
    elif direction == SOUTH:
        out[:-1, :] = grid[1:, :]
    elif direction == EAST:
        out[:, :-1] = grid[:, 1:]
    else:
        out[:, 1:] = grid[:, :-1]
    return out


def _deliver(grid, amount, direction):
    if direction == NORTH:
        grid[:-1, :] += amount[1:, :]
    elif direction == SOUTH:
        grid[1:, :] += amount[:-1, :]
    elif direction == EAST:
        grid[:, 1:] += amount[:, :-1]
    else:
        grid[:, :-1] += amount[:, 1:]


def _colors(g):
    rows, columns = np.indices((g.rows, g.columns))
    return (rows + columns) % 2


def global_relabel(tile):
    excess, height, residual = tile.fields()

    height = np.where(excess < 0, 1, HMAX)
    passes = 1

    level = 1
    while True:
        frontier = height == level
        reached = np.zeros_like(frontier)
        for d in range(4):
            reached |= (residual[d] > 0) & _neighbor_values(frontier, d, False)
        reached &= height == HMAX
        passes += 1
        if not reached.any():
            break
        height = np.where(reached, level + 1, height)
        level += 1

    tile.store(excess, height, residual)
    return passes


def _phase(tile, excess, height, residual, members):
    active = members & (excess > 0) & (height < HMAX)
    count = int(active.sum())
    if count == 0:
        return 0

    neighbor_height = [_neighbor_values(height, d, HMAX) for d in range(4)]

    # pushes in N, E, S, W order
    pushed = np.zeros_like(active)
    for d in range(4):
        admissible = active & (excess > 0) & (residual[d] > 0) & (height == neighbor_height[d] + 1)
        amount = np.where(admissible, np.minimum(excess, residual[d]), 0)
        excess -= amount
        residual[d] -= amount
        _deliver(excess, amount, d)
        _deliver(residual[OPPOSITE[d]], amount, d)
        pushed |= amount > 0

    # relabel in 13 bits, saturating at HMAX
    relabel = active & ~pushed
    if relabel.any():
        candidate = np.full_like(height, HEIGHT_SENTINEL)
        for d in range(4):
            candidate = np.minimum(candidate,
                                   np.where(residual[d] > 0, neighbor_height[d] + 1, HEIGHT_SENTINEL))
        new_height = np.minimum(candidate, HMAX)
        if np.any(new_height[relabel] <= height[relabel]):
            raise AssertionError("relabel did not raise the height")
        tile.local_relabels += int(relabel.sum())
        tile.saturated_relabels += int((relabel & (candidate > HMAX)).sum())
        height[relabel] = new_height[relabel]
    return count


def sweep(tile):
    excess, height, residual = tile.fields()
    colors = _colors(tile.geometry)
    found = 0
    for phase in (0, 1):
        found += _phase(tile, excess, height, residual, colors == phase)
    tile.store(excess, height, residual)
    return found


def sweep_serial(tile, order=None):
    """One sweep processing the active pixels of each phase one at a time in the given order."""
    g = tile.geometry
    excess, height, residual = (a.tolist() for a in tile.fields())
    order = range(g.pixels) if order is None else order
    found = 0
    for phase in (0, 1):
        active = [i for i in range(g.pixels)
                  if g.color(*g.position(i)) == phase
                  and excess[i // g.columns][i % g.columns] > 0
                  and height[i // g.columns][i % g.columns] < HMAX]
        found += len(active)
        active = set(active)
        for index in order:
            if index not in active:
                continue
            row, column = g.position(index)
            neighbors = [g.neighbor(row, column, d) for d in range(4)]
            pushed = False
            for d, u in enumerate(neighbors):
                if u is None or excess[row][column] <= 0:
                    continue
                r = residual[d][row][column]
                if r > 0 and height[row][column] == height[u[0]][u[1]] + 1:
                    amount = min(excess[row][column], r)
                    excess[row][column] -= amount
                    residual[d][row][column] -= amount
                    excess[u[0]][u[1]] += amount
                    residual[OPPOSITE[d]][u[0]][u[1]] += amount
                    pushed = True
            if not pushed:
                candidate = min([height[u[0]][u[1]] + 1 for d, u in enumerate(neighbors)
                                 if u is not None and residual[d][row][column] > 0],
                                default=HEIGHT_SENTINEL)
                new_height = min(candidate, HMAX)
                if new_height <= height[row][column]:
                    raise AssertionError("relabel did not raise the height")
                tile.local_relabels += 1
                tile.saturated_relabels += candidate > HMAX
                height[row][column] = new_height
    tile.store(*(np.array(a, dtype=np.int64) for a in (excess, height, residual)))
    return found


# tile schedule and output words

def check_tile_id(tile_id):
    if not 0 <= tile_id <= TILE_ID_MAX:
        raise ValueError(f"tile identifier {tile_id} outside 0..{TILE_ID_MAX}")
    return tile_id


def status_word(sweeps=0, relabels=0, converged=False, malformed=False, sweep_cycles=None, tile_id=0):
    cycles = SWEEP_CYCLES if sweep_cycles is None else sweep_cycles
    word = min(sweeps, COUNT_MAX)
    word |= min(relabels, COUNT_MAX) << 16
    word |= int(converged) << 32
    word |= int(malformed) << 33
    word |= (cycles if sweeps else 0) << 36
    word |= check_tile_id(tile_id) << 48
    word |= TAG_STATUS << 56
    return word


def malformed_word(tile_id=0):
    return (TAG_STATUS << 56) | (check_tile_id(tile_id) << 48) | (1 << 33)


def label_words(heights, strip_columns=None):
    g = geometry(strip_columns)
    words = [0] * g.label_words
    for index, height in enumerate(heights):
        if height == HMAX:
            words[index // 64] |= 1 << (index % 64)
    return words


@dataclass
class TileResult:
    status: int
    labels: list
    converged: bool
    sweeps: int
    relabels: int
    active_counts: list
    relabel_passes: list
    heights: list
    excesses: list
    local_relabels: int
    saturated_relabels: int
    geometry: Geometry = field(repr=False)
    tile_id: int = 0

    @property
    def defects(self):
        return {i for i, h in enumerate(self.heights) if h == HMAX}

    @property
    def words(self):
        return [self.status] + self.labels


def run_tile(pixels, sweep_budget=SWEEP_BUDGET_RESET, relabel_interval=RELABEL_INTERVAL_RESET,
             strip_columns=None, tile_id=0):
    if not 0 <= sweep_budget <= COUNT_MAX or not 0 <= relabel_interval <= COUNT_MAX:
        raise ValueError("register values are 16 bits")
    check_tile_id(tile_id)
    tile = load(pixels, strip_columns)
    passes = [global_relabel(tile)]
    active_counts = []
    converged = False

    if sweep_budget > 0:
        while True:
            active_counts.append(sweep(tile))
            done = len(active_counts)
            if active_counts[-1] == 0:
                converged = True
                break
            if done == sweep_budget:
                break
            if relabel_interval and done % relabel_interval == 0:
                passes.append(global_relabel(tile))
        passes.append(global_relabel(tile))

    heights = tile.heights()
    sweeps = len(active_counts)
    return TileResult(
        status=status_word(sweeps, len(passes), converged, tile_id=tile_id),
        labels=label_words(heights, tile.geometry.strip_columns),
        converged=converged,
        sweeps=sweeps,
        relabels=len(passes),
        active_counts=active_counts,
        relabel_passes=passes,
        heights=heights,
        excesses=tile.excesses(),
        local_relabels=tile.local_relabels,
        saturated_relabels=tile.saturated_relabels,
        geometry=tile.geometry,
        tile_id=tile_id,
    )


# input beats

def pixel_beat(n, e, s, w, src, snk, first=False, tile_id=0):
    """tile_id goes in bits [55:48], which the engine reads on a first-pixel beat only."""
    values = (n, e, s, w, src, snk)
    if any(not 0 <= value <= 255 for value in values):
        raise ValueError(f"bad pixel {values}")
    beat = (KIND_FIRST_PIXEL if first else KIND_PIXEL) << 56
    beat |= check_tile_id(tile_id) << 48
    for position, value in enumerate(values):
        beat |= value << (8 * position)
    return beat


def config_write(address, value):
    return (KIND_CONFIG_WRITE << 56) | ((address & 0xFF) << 40) | (value & 0xFFFF)


def config_read(address):
    return (KIND_CONFIG_READ << 56) | ((address & 0xFF) << 40)


def tile_beats(pixels, tile_id=0):
    return [pixel_beat(*pixel, first=index == 0, tile_id=tile_id if index == 0 else 0)
            for index, pixel in enumerate(pixels)]


def response_word(address, value, write, error):
    return ((TAG_RESPONSE << 56) | ((address & 0xFF) << 40) | (int(write) << 33)
            | (int(error) << 32) | (value & 0xFFFF))


class Engine:
    """Transaction-level model of the input and output streams."""

    def __init__(self, strip_columns=None):
        self.geometry = geometry(strip_columns)
        self.tile_id = 0
        self.reset()

    # the tile identifier is not reset, because every tile loads its own
    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.pixels = None
        self.results = []

    @property
    def sweep_budget(self):
        return self.registers[REG_SWEEP_BUDGET]

    @property
    def relabel_interval(self):
        return self.registers[REG_RELABEL_INTERVAL]

    @property
    def last_result(self):
        return self.results[-1] if self.results else None

    def input_beat(self, beat):
        beat &= MASK64
        kind = beat >> 56

        if kind == KIND_FIRST_PIXEL:
            words = [malformed_word(self.tile_id)] if self.pixels is not None else []
            self.pixels = []
            self.tile_id = (beat >> 48) & 0xFF
            return words + self._pixel(beat)

        if self.pixels is not None:
            return self._pixel(beat) if kind == KIND_PIXEL else []

        if kind in (KIND_CONFIG_WRITE, KIND_CONFIG_READ):
            return [self._config(beat, kind == KIND_CONFIG_WRITE)]
        return []

    def input_beats(self, beats):
        words = []
        for beat in beats:
            words += self.input_beat(beat)
        return words

    def _pixel(self, beat):
        self.pixels.append(tuple((beat >> (8 * position)) & 0xFF for position in range(6)))
        if len(self.pixels) < self.geometry.pixels:
            return []
        pixels, self.pixels = self.pixels, None
        result = run_tile(pixels, self.sweep_budget, self.relabel_interval,
                          self.geometry.strip_columns, self.tile_id)
        self.results.append(result)
        return result.words

    def _config(self, beat, write):
        address = (beat >> 40) & 0xFF
        if address not in self.registers:
            return response_word(address, 0, write, True)
        if write:
            self.registers[address] = beat & 0xFFFF
        return response_word(address, self.registers[address], write, False)


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Print the output words the engine returns for a file of input beats.")
    parser.add_argument("beats", help="input beats, one 64-bit hex word a line")
    parser.add_argument("--strip-columns", type=int, default=None,
                        help=f"strip width (default {STRIP_COLUMNS}, from graphcut_pkg)")
    args = parser.parse_args(argv)

    engine = Engine(args.strip_columns)
    for word in engine.input_beats(read_hex(args.beats)):
        print(f"{word:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
