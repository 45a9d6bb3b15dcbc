#!/usr/bin/env python3
"""Write the input beats, expected words and step lists of the bench runs."""

import argparse
import math
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE_DIR = ROOT / "tests" / "cases"
MODEL_DIR = ROOT / "model"

# run data folders, by whether every tile carries an identifier
FOLDERS = {False: "bench", True: "bench_tile_id"}

# step codes, as read by tb/graphcut_tb.sv
STEP_END = 0x00
STEP_SEND = 0x01
STEP_WAIT = 0x02
STEP_DRAIN = 0x03
STEP_RESET = 0x04
STEP_HOLD = 0x05
STEP_LIMIT = 0x06
STEP_PENDING = 0x07
STEP_STALL = 0x08

# bench array sizes, by folder
BEAT_DEPTH = {False: 16384, True: 32768}
WORD_DEPTH = 2048
STEP_DEPTH = 512

# registers
SWEEP_BUDGET = 0x00
RELABEL_INTERVAL = 0x01

KIND_PIXEL = 0x01
KIND_FIRST_PIXEL = 0x02
TAG_STATUS = 0x80
TAG_RESPONSE = 0x81

# stale pixels that must follow a reset with the source still sending
KEPT_PIXELS = 16

PASS_CYCLES = 530

# Cycle costs for the watchdog only. They are set above the plan's figures
# (about 1,080 a sweep, 530 a relabel pass, 700 an unload) so that a slower
# but correct engine still passes.
SWEEP_COST = 1200
PASS_COST = 640
UNLOAD_COST = 1000
RESET_COST = 100
WATCHDOG_MARGIN = 1.5
WATCHDOG_FLOOR = 5000


def strip_columns():
    text = (ROOT / "rtl" / "graphcut_pkg.sv").read_text()
    match = re.search(r"STRIP_COLUMNS\s*=\s*(\d+)", text)
    if not match:
        sys.exit("gen_bench: STRIP_COLUMNS not found in graphcut_pkg")
    return int(match.group(1))


C = strip_columns()
COLUMNS = 4 * C
ROWS = 512 // C
PIXELS = ROWS * COLUMNS
LABEL_WORDS = (PIXELS + 63) // 64

sys.path.insert(0, str(MODEL_DIR))
import graphcut_model as model  # noqa: E402


def step(code, a=0, b=0, keep=False, test=False):
    assert 0 <= a < 1 << 24 and 0 <= b < 1 << 24
    return code << 56 | int(test) << 49 | int(keep) << 48 | a << 24 | b


def clamp(value, low=0, high=255):
    return max(low, min(high, int(value)))


class Tile:
    """Capacities of one tile, pixel[row][column] = [n, e, s, w, source, sink]."""

    def __init__(self, name):
        self.name = name
        self.pixel = [[[0] * 6 for _ in range(COLUMNS)] for _ in range(ROWS)]

    def terminal(self, row, column, source, sink):
        self.pixel[row][column][4] = source
        self.pixel[row][column][5] = sink

    def beats(self, tile_id=0, reserved=False):
        out = []
        for row in range(ROWS):
            for column in range(COLUMNS):
                north, east, south, west, source, sink = self.pixel[row][column]
                first = row == 0 and column == 0
                field = tile_id if first else reserved_bits(tile_id, len(out)) if reserved else 0
                out.append(model.pixel_beat(north, east, south, west, source, sink,
                                            first=first, tile_id=field))
        return out


def reserved_bits(tile_id, index):
    """Bits [55:48] of a pixel beat, which the engine ignores. They never equal the tile identifier."""
    value = (0x35 + 0x9D * index) & 0xFF
    return value ^ 0x80 if value == tile_id else value


def tile_ids(seed, taken=()):
    """Distinct non-zero identifiers from seed, most in pairs that differ in every bit."""
    rng = random.Random(seed)
    values = [value for value in range(1, 0xFF) if value not in taken]
    rng.shuffle(values)
    given = set(taken)
    for value in values:
        for tile_id in (value, value ^ 0xFF):
            if tile_id not in given:
                given.add(tile_id)
                yield tile_id


def status_positions(words):
    """Indices of the status words, framed by label count as the testbench frames them."""
    labels = 0
    for index, word in enumerate(words):
        if labels:
            labels -= 1
        elif word >> 56 == TAG_STATUS:
            yield index
            if not word >> 33 & 1:
                labels = LABEL_WORDS


def scene_tile(name, seed, blobs, strength, spread, sink_level, edge_scale=40.0, islands=0):
    """A background with bright blobs, weighted like a segmentation graph."""
    rng = random.Random(seed)
    image = [[60 + rng.randint(-12, 12) for _ in range(COLUMNS)] for _ in range(ROWS)]
    for _ in range(blobs):
        center_row = rng.uniform(3, ROWS - 4)
        center_column = rng.uniform(3, COLUMNS - 4)
        radius_row = rng.uniform(1.5, 5)
        radius_column = rng.uniform(1.5, 7)
        for row in range(ROWS):
            for column in range(COLUMNS):
                distance = ((row - center_row) / radius_row) ** 2 + ((column - center_column) / radius_column) ** 2
                if distance <= 1.0:
                    image[row][column] = 200 + rng.randint(-20, 20)

    tile = Tile(name)
    for row in range(ROWS):
        for column in range(COLUMNS):
            level = image[row][column]
            tile.terminal(row, column,
                          clamp((level - 128) * strength / 16),
                          clamp((128 - level) * sink_level / 64))
            for index, (row_step, column_step) in enumerate(((-1, 0), (0, 1), (1, 0), (0, -1))):
                other_row, other_column = row + row_step, column + column_step
                if 0 <= other_row < ROWS and 0 <= other_column < COLUMNS:
                    difference = level - image[other_row][other_column]
                    weight = spread * math.exp(-(difference / edge_scale) ** 2)
                    tile.pixel[row][column][index] = clamp(weight + rng.randint(0, 3))
                else:
                    # capacities across the tile rim must be ignored
                    tile.pixel[row][column][index] = rng.randint(1, 255)

    # pixels with no capacity of their own cannot reach the sink
    for _ in range(islands):
        tile.pixel[rng.randrange(ROWS)][rng.randrange(COLUMNS)] = [0] * 6
    return tile


def budget_tile(name, row=5, column=C - 2):
    """Pixels A, B, T in one row: flow from A reaches T through B only in part."""
    tile = Tile(name)
    a, b, t = column, column + 1, column + 2
    tile.terminal(row, a, 10, 0)
    tile.terminal(row, t, 0, 100)
    tile.pixel[row][a][1] = 20
    tile.pixel[row][b][3] = 20
    tile.pixel[row][b][1] = 5
    return tile


def ramp_tile(name, depth, seed):
    """Sinks along the west edge only, so the relabel needs many passes."""
    rng = random.Random(seed)
    tile = Tile(name)
    for row in range(ROWS):
        for column in range(COLUMNS):
            for index in range(4):
                tile.pixel[row][column][index] = rng.randint(20, 60)
            if column == 0:
                tile.terminal(row, column, 0, 200)
            elif column < depth:
                tile.terminal(row, column, rng.randint(0, 6), 0)
    return tile


def band_tile(name, width, seed):
    """Sinks along the west edge and links only in the first columns, so every relabel takes about width passes."""
    rng = random.Random(seed)
    tile = Tile(name)
    for row in range(ROWS):
        for column in range(width):
            for index in range(4):
                tile.pixel[row][column][index] = rng.randint(20, 60)
            if column == 0:
                tile.terminal(row, column, 0, 200)
            else:
                tile.terminal(row, column, rng.randint(0, 30), 0)
    return tile


def random_tile(name, seed, skew):
    """Random capacities over the whole tile, the neighbor links mostly weak."""
    rng = random.Random(seed)
    tile = Tile(name)
    for row in range(ROWS):
        for column in range(COLUMNS):
            links = [int(256 * rng.random() ** skew) for _ in range(4)]
            tile.pixel[row][column] = links + [rng.randrange(256), rng.randrange(256)]
    return tile


class Script:
    """Beats, expected words and bench steps of one run."""

    def __init__(self, name, stalls=False, identified=False, taken=()):
        self.name = name
        self.stalls = stalls
        self.identified = identified
        self.tile_ids = tile_ids(f"tile_id {name}", taken)
        self.engine = model.Engine(strip_columns=C)
        self.engine.reset()
        self.beats = []
        self.words = []
        self.steps = []
        self.open_gate = None
        self.cycles = 0
        self.statuses = []
        self.tile_cost = 0
        self.kept_beats = []
        self.test_mode = False

    def close(self):
        if self.open_gate is not None:
            self.steps.append(step(STEP_SEND, len(self.beats), self.open_gate))
            self.open_gate = None

    def beat(self, word):
        assert not self.test_mode, f"{self.name}: beats sent in test mode"
        if self.open_gate is None:
            self.open_gate = len(self.words)
        self.beats.append(word)
        self.cycles += 3 if self.stalls else 1
        out = self.engine.input_beat(word)
        if out and out[-1] >> 56 != TAG_RESPONSE and len(out) > LABEL_WORDS:
            self.account(self.engine.last_result)
        self.words.extend(out)
        self.cycles += len(out) * (4 if self.stalls else 1)
        if out:
            self.close()
        return out

    def account(self, result):
        self.statuses.append(result.status)
        self.tile_cost = result.sweeps * SWEEP_COST + sum(result.relabel_passes) * PASS_COST + UNLOAD_COST
        self.cycles += self.tile_cost

    def send(self, beats):
        out = []
        for word in beats:
            out.extend(self.beat(word))
        return out

    def tile_beats(self, tile):
        if not self.identified:
            return tile.beats()
        return tile.beats(next(self.tile_ids), reserved=True)

    def mark(self, beats, words):
        """A case's beats and words with a fresh identifier on each of its tiles."""
        if not self.identified:
            return beats, words
        marked, given = [], []
        for beat in beats:
            kind = beat >> 56
            if kind == KIND_FIRST_PIXEL:
                given.append(next(self.tile_ids))
                beat = beat & ~(0xFF << 48) | given[-1] << 48
            elif kind == KIND_PIXEL:
                beat = beat & ~(0xFF << 48) | reserved_bits(given[-1] if given else 0, len(marked)) << 48
            marked.append(beat)
        words = list(words)
        positions = list(status_positions(words))
        assert len(positions) == len(given), f"{self.name}: {len(given)} tiles, {len(positions)} status words"
        for position, tile_id in zip(positions, given):
            words[position] |= tile_id << 48
        return marked, words

    def tile(self, tile):
        out = self.send(self.tile_beats(tile))
        assert out and out[0] >> 56 == TAG_STATUS, f"{self.name}: {tile.name} gave no status"
        return out

    def write(self, address, value):
        return self.beat(model.config_write(address, value))

    def read(self, address):
        return self.beat(model.config_read(address))

    def wait(self, cycles):
        self.close()
        self.steps.append(step(STEP_WAIT, cycles))
        self.cycles += cycles

    def drain(self, count):
        self.close()
        self.steps.append(step(STEP_DRAIN, 0, count))

    def hold(self, cycles):
        self.close()
        self.steps.append(step(STEP_HOLD, cycles))
        self.cycles += cycles

    def stall(self, cycles):
        self.close()
        self.steps.append(step(STEP_STALL, cycles))
        self.cycles += cycles

    def pending(self):
        self.close()
        self.steps.append(step(STEP_PENDING))

    def reset(self, keep=False, test=False):
        self.close()

        # a reset after a wait cuts the last tile short, so it costs only the wait
        if self.steps and self.steps[-1] >> 56 == STEP_WAIT:
            self.cycles -= self.tile_cost
            self.tile_cost = 0
        self.steps.append(step(STEP_RESET, 0, len(self.words), keep=keep, test=test))
        if keep:
            self.kept_beats.append(len(self.beats))
        self.test_mode = test
        self.engine.reset()
        self.cycles += RESET_COST

    def files(self):
        self.close()
        limit = int(self.cycles * WATCHDOG_MARGIN) + WATCHDOG_FLOOR
        steps = [step(STEP_LIMIT, min(limit, (1 << 24) - 1))] + self.steps + [step(STEP_END, 0, len(self.words))]

        # a source kept on through a reset offers only stale pixel beats
        for index, value in enumerate(steps):
            if value >> 56 == STEP_RESET and value >> 48 & 1:
                assert steps[index + 1] >> 56 == STEP_SEND, f"{self.name}: reset with source on needs a send"
        for start in self.kept_beats:
            kinds = {beat >> 56 for beat in self.beats[start:start + KEPT_PIXELS]}
            assert kinds == {KIND_PIXEL}, f"{self.name}: beats after a reset at {start} are not all pixels"
        assert len(self.beats) <= BEAT_DEPTH[self.identified], f"{self.name}: {len(self.beats)} beats"
        assert len(self.words) <= WORD_DEPTH, f"{self.name}: {len(self.words)} words"
        assert len(steps) <= STEP_DEPTH, f"{self.name}: {len(steps)} steps"
        if self.identified:
            self.check_tile_ids()

        files = {}
        for suffix, values in (("in", self.beats), ("out", self.words), ("steps", steps)):
            files[f"{self.name}.{suffix}.hex"] = "".join(f"{value:016x}\n" for value in values)
        return files, limit

    def check_tile_ids(self):
        given = [beat >> 48 & 0xFF for beat in self.beats if beat >> 56 == KIND_FIRST_PIXEL]
        assert 0 not in given, f"{self.name}: a tile has identifier 0"
        assert len(set(given)) == len(given), f"{self.name}: identifiers repeat"

        # a bit stuck at either value must show in some status word
        reported = [self.words[index] >> 48 & 0xFF for index in status_positions(self.words)]
        ones = zeros = 0
        for tile_id in reported:
            ones |= tile_id
            zeros |= ~tile_id & 0xFF
        assert ones == zeros == 0xFF, f"{self.name}: reported identifiers {[hex(v) for v in reported]}"


def status_fields(status):
    return {
        "sweeps": status & 0xFFFF,
        "relabels": status >> 16 & 0xFFFF,
        "converged": status >> 32 & 1,
        "malformed": status >> 33 & 1,
        "sweep_cycles": status >> 36 & 0xFFF,
        "tile_id": status >> 48 & 0xFF,
    }


def expect(condition, message):
    if not condition:
        sys.exit(f"gen_bench: {message}")


def held_cuts(script, seeds):
    """Two one-beat tiles right after a configuration beat, then a whole tile.

    The first one-beat tile waits at the input behind the response and is
    cut short by the second. The whole tile's first-pixel beat waits behind
    that malformed status word and cuts the second tile short.
    """
    first = script.tile_beats(scene_tile("held_first", seeds[0], **DRAIN_SCENE))[0]
    second = script.tile_beats(scene_tile("held_second", seeds[1], **DRAIN_SCENE))[0]
    out = script.send([first, second])
    expect(out == [model.malformed_word(first >> 48 & 0xFF)], f"{script.name}: first one-beat tile {out}")
    out = script.tile(scene_tile("held_whole", seeds[2], **DRAIN_SCENE))
    expect(out[0] == model.malformed_word(second >> 48 & 0xFF), f"{script.name}: second one-beat tile")


# runs

def run_workload(identified=False):
    script = Script("workload", identified=identified)
    script.write(RELABEL_INTERVAL, 4)
    for name, scene, seed in WORKLOAD_TILES:
        out = script.tile(scene_tile(name, seed, **scene))
        fields = status_fields(out[0])
        expect(fields["converged"] and fields["sweeps"] > 4, f"{name} needs more than 4 sweeps, got {fields}")
    return script


def run_stalls(identified=False):
    script = Script("stalls", stalls=True, identified=identified)
    script.write(SWEEP_BUDGET, 200)
    script.write(RELABEL_INTERVAL, 2)
    script.tile(scene_tile("stalls0", STALL_SEEDS[0], **SEGMENT_SCENE))
    if identified:
        # a second tile right behind the first
        script.tile(scene_tile("stalls_next", STALL_TILE_ID_SEEDS[0], **DRAIN_SCENE))
    script.read(SWEEP_BUDGET)
    script.write(RELABEL_INTERVAL, 1)
    script.tile(scene_tile("stalls1", STALL_SEEDS[1], **SEGMENT_SCENE))
    script.read(RELABEL_INTERVAL)
    if identified:
        # tiles cut short under backpressure
        held_cuts(script, STALL_TILE_ID_SEEDS[1:4])
        cut = script.tile_beats(scene_tile("stalls_cut", STALL_TILE_ID_SEEDS[4], **SEGMENT_SCENE))
        script.send(cut[:250])
        script.tile(scene_tile("stalls_after_cut", STALL_TILE_ID_SEEDS[5], **DRAIN_SCENE))
        script.read(SWEEP_BUDGET)
    return script


def run_config(identified=False):
    script = Script("config", identified=identified)
    expect(script.read(SWEEP_BUDGET)[0] & 0xFFFF == 1024, "SWEEP_BUDGET reset value")
    expect(script.read(RELABEL_INTERVAL)[0] & 0xFFFF == 16, "RELABEL_INTERVAL reset value")
    script.write(SWEEP_BUDGET, 0x00A5)
    script.write(RELABEL_INTERVAL, 0x5A03)
    script.read(SWEEP_BUDGET)
    script.read(RELABEL_INTERVAL)

    # unknown addresses and ignored bits
    out = script.write(0x02, 0x1234)
    expect(out[0] >> 32 & 1, "write to 0x02 gives an error")
    script.read(0x80)
    script.write(0xFF, 0xFFFF)
    script.beat(model.config_read(SWEEP_BUDGET) | 0x7E << 48)
    script.beat(model.config_write(RELABEL_INTERVAL, 3) | 0x3C << 48)

    # the second read waits for the first response
    script.drain(len(script.words))
    script.hold(60)
    script.read(SWEEP_BUDGET)
    script.read(RELABEL_INTERVAL)

    # with interval 3 this tile would get a periodic relabel
    script.write(RELABEL_INTERVAL, 0)
    out = script.tile(scene_tile("config_interval0", CONFIG_SEEDS[0], **DRAIN_SCENE))
    fields = status_fields(out[0])
    expect(fields["converged"] and fields["relabels"] == 2 and fields["sweeps"] > 3, f"interval 0 tile {fields}")

    script.write(SWEEP_BUDGET, 0)
    out = script.tile(scene_tile("config_budget0", CONFIG_SEEDS[1], **SEGMENT_SCENE))
    fields = status_fields(out[0])
    expect(fields["sweeps"] == 0 and fields["relabels"] == 1 and fields["sweep_cycles"] == 0,
           f"budget 0 tile {fields}")

    # status and label words under backpressure from before they are ready
    script.stall(50)
    script.drain(len(script.words) - LABEL_WORDS + 4)
    script.stall(30)

    script.write(SWEEP_BUDGET, 0xFFFF)
    script.write(RELABEL_INTERVAL, 0xFFFF)
    out = script.tile(scene_tile("config_budget_max", CONFIG_SEEDS[2], **DRAIN_SCENE))
    expect(status_fields(out[0])["converged"], "budget 0xFFFF tile converges")
    script.read(SWEEP_BUDGET)
    script.read(RELABEL_INTERVAL)
    return script


def run_unconverged(identified=False):
    script = Script("unconverged", identified=identified)
    script.write(RELABEL_INTERVAL, 0)
    script.write(SWEEP_BUDGET, 100)
    out = script.tile(budget_tile("budget"))
    fields = status_fields(out[0])
    expect(not fields["converged"] and fields["sweeps"] == 100 and fields["relabels"] == 2, f"budget tile {fields}")
    row, column = 5, C - 2
    for pixel, label in ((column, 1), (column + 1, 1), (column + 2, 0)):
        index = row * COLUMNS + pixel
        expect((out[1 + index // 64] >> (index % 64) & 1) == label, f"budget tile label at column {pixel}")

    # a tile cut short by a first-pixel beat
    cut = script.tile_beats(scene_tile("cut", UNCONVERGED_SEEDS[0], **SEGMENT_SCENE))
    whole = script.tile_beats(scene_tile("whole", UNCONVERGED_SEEDS[1], **DRAIN_SCENE))
    script.send(cut[:300])
    out = script.beat(whole[0])
    expect(len(out) == 1 and out[0] >> 33 & 1, "first-pixel beat in mid-tile ends the tile as malformed")

    # dropped beats in mid-tile
    script.send(whole[1:700])
    script.write(SWEEP_BUDGET, 7)
    script.send(whole[700:1500])
    script.beat(0x5500_0123_4567_89AB)
    script.read(RELABEL_INTERVAL)
    out = script.send(whole[1500:])
    expect(len(out) == LABEL_WORDS + 1 and status_fields(out[0])["converged"], "tile after the cut converges")

    # dropped beats between tiles
    script.send(whole[5:9])
    script.beat(0x3F00_0000_0000_0000)
    expect(script.read(SWEEP_BUDGET)[0] & 0xFFFF == 100, "mid-tile write was dropped")
    if identified:
        held_cuts(script, UNCONVERGED_TILE_ID_SEEDS)
    return script


def directed(name, cases, identified=False, fixed=()):
    """The directed cases, with fresh identifiers when identified. The fixed cases keep their own."""
    def case_files(case):
        return model.read_hex(CASE_DIR / f"{case}.in.hex"), model.read_hex(CASE_DIR / f"{case}.out.hex")

    taken = {beat >> 48 & 0xFF for case in fixed for beat in case_files(case)[0] if beat >> 56 == KIND_FIRST_PIXEL}
    script = Script(name, identified=identified, taken=taken)
    for case in cases:
        beats, expected = script.mark(*case_files(case))
        start = len(script.words)
        script.send(beats)
        expect(script.words[start:] == expected, f"case {case} differs from its own expected words")
    for case in fixed:
        beats, expected = case_files(case)
        start = len(script.words)
        script.send(beats)
        expect(script.words[start:] == expected, f"case {case} differs from its own expected words")
    return script


def run_directed(identified=False):
    return directed("directed", DIRECTED_CASES, identified, TILE_ID_CASES if identified else ())


def run_directed_more(identified=False):
    return directed("directed_more", MORE_CASES, identified)


def run_reset_compute(identified=False):
    script = Script("reset_compute", identified=identified)

    # in mid-load, with the source still sending
    script.write(SWEEP_BUDGET, 50)
    loading = script.tile_beats(scene_tile("reset_load", RESET_SEEDS[0], **SEGMENT_SCENE))
    script.send(loading[:900])
    script.reset(keep=True)
    expect(not script.send(loading[900:]), "pixel beats after reset are dropped")
    script.tile(scene_tile("after_load", RESET_SEEDS[1], **DRAIN_SCENE))
    expect(script.read(SWEEP_BUDGET)[0] & 0xFFFF == 1024, "reset restores SWEEP_BUDGET")

    # in the initial relabel
    script.write(SWEEP_BUDGET, 60)
    out = script.tile(ramp_tile("reset_relabel", 8, RESET_SEEDS[2]))
    expect(script.engine.last_result.relabel_passes[0] * PASS_CYCLES > 2 * RELABEL_WAIT, "relabel tile is deep enough")
    script.wait(RELABEL_WAIT)
    script.reset()
    script.read(SWEEP_BUDGET)
    script.tile(scene_tile("after_relabel", RESET_SEEDS[3], **DRAIN_SCENE))

    # in the sweeps of a tile that cannot converge soon
    script.write(RELABEL_INTERVAL, 0)
    out = script.tile(budget_tile("reset_sweep"))
    expect(status_fields(out[0])["sweeps"] * model.SWEEP_CYCLES > 2 * SWEEP_WAIT, "sweep reset tile needs many sweeps")
    script.wait(SWEEP_WAIT)
    script.reset()
    script.tile(scene_tile("after_sweep", RESET_SEEDS[4], **DRAIN_SCENE))
    script.read(RELABEL_INTERVAL)
    return script


def run_reset_output(identified=False):
    script = Script("reset_output", identified=identified)

    # in mid-unload
    script.write(RELABEL_INTERVAL, 1)
    script.tile(scene_tile("reset_unload", RESET_SEEDS[5], **SEGMENT_SCENE))
    script.drain(len(script.words) - LABEL_WORDS + 9)
    script.reset()
    script.tile(scene_tile("after_unload", RESET_SEEDS[6], **DRAIN_SCENE))

    # with a configuration response waiting
    script.write(RELABEL_INTERVAL, 9)
    script.drain(len(script.words))
    script.hold(400)
    script.read(RELABEL_INTERVAL)
    script.wait(40)
    script.pending()
    script.reset()
    expect(script.read(RELABEL_INTERVAL)[0] & 0xFFFF == 16, "reset restores RELABEL_INTERVAL")
    script.tile(scene_tile("after_response", RESET_SEEDS[7], **DRAIN_SCENE))
    return script


def run_random(identified=False):
    script = Script("random", identified=identified)
    for name, seed, skew, budget, interval in RANDOM_TILES:
        script.write(SWEEP_BUDGET, budget)
        script.write(RELABEL_INTERVAL, interval)
        out = script.tile(random_tile(name, seed, skew))
        fields = status_fields(out[0])
        expect(fields["converged"] or fields["sweeps"] == budget, f"{name} {fields}")
    return script


def run_reset_timing(identified=False):
    script = Script("reset_timing", identified=identified)

    # test mode bypasses the reset synchronizer, and keeps the SRAMs deselected
    script.reset(test=True)
    script.wait(40)
    script.reset()

    # resets as the first sweep of a tile starts, each followed by a checked tile
    for offset, (name, seed, skew) in zip(SWEEP_START_OFFSETS, START_TILES):
        script.write(SWEEP_BUDGET, 3)
        script.write(RELABEL_INTERVAL, 2)
        cut = random_tile(f"{name}_cut", seed, skew)
        script.tile(cut)
        passes = script.engine.last_result.relabel_passes[0]
        script.wait(passes * PASS_CYCLES + offset)
        script.reset()
        script.write(SWEEP_BUDGET, 3)
        script.write(RELABEL_INTERVAL, 2)
        script.tile(random_tile(name, seed + 1, skew))
    return script


def run_reset_random(identified=False):
    script = Script("reset_random", identified=identified)
    rng = random.Random(RANDOM_RESET_SEED)

    # alone, with nothing in flight, and a beat offered as in_ready rises
    script.reset()
    expect(script.read(SWEEP_BUDGET)[0] & 0xFFFF == 1024, "SWEEP_BUDGET after reset")

    # in mid-load with the source paused
    paused = script.tile_beats(scene_tile("reset_paused", RANDOM_RESET_TILES[0], **SEGMENT_SCENE))
    script.send(paused[:rng.randrange(2, len(paused) - 1)])
    script.wait(rng.randint(1, 40))
    script.reset()
    script.tile(scene_tile("after_paused", RANDOM_RESET_TILES[1], **DRAIN_SCENE))

    # in a periodic relabel, then in the final relabel
    for name, budget, interval in (("reset_periodic", 50, 1), ("reset_final", 2, 0)):
        script.write(SWEEP_BUDGET, budget)
        script.write(RELABEL_INTERVAL, interval)
        script.tile(band_tile(name, 12, RANDOM_RESET_TILES[2]))
        result = script.engine.last_result
        expect(result.sweeps >= 2 and result.relabel_passes[1] >= 8, f"{name} {result.relabel_passes}")
        ahead = result.relabel_passes[0] * PASS_CYCLES + (1 if interval else 2) * model.SWEEP_CYCLES
        script.wait(ahead + result.relabel_passes[1] * PASS_CYCLES // 2)
        script.reset()
        expect(script.read(RELABEL_INTERVAL)[0] & 0xFFFF == 16, "RELABEL_INTERVAL after reset")

    # in mid-load at a random beat, with the source still sending
    script.write(SWEEP_BUDGET, 6)
    script.write(RELABEL_INTERVAL, 2)
    beats = script.tile_beats(random_tile("reset_random0", RANDOM_RESET_TILES[3], 3.0))
    cut = rng.randrange(1, len(beats) - KEPT_PIXELS)
    script.send(beats[:cut])
    script.reset(keep=True)
    script.send(beats[cut:])

    # at random points between a tile's last beat and its last label word
    for index, seed in enumerate(RANDOM_RESET_TILES[4:], 1):
        script.write(SWEEP_BUDGET, 6)
        script.write(RELABEL_INTERVAL, 2)
        script.send(script.tile_beats(random_tile(f"reset_random{index}", seed, 3.0)))
        result = script.engine.last_result
        span = sum(result.relabel_passes) * PASS_CYCLES + result.sweeps * model.SWEEP_CYCLES + 2 * LABEL_WORDS
        script.wait(rng.randrange(span))
        script.reset()

    if identified:
        # a tile cut short right after a reset, and a held first-pixel beat dropped by one
        script.write(SWEEP_BUDGET, 6)
        script.write(RELABEL_INTERVAL, 2)
        partial = script.tile_beats(scene_tile("reset_cut", RANDOM_RESET_TILE_ID_TILES[0], **SEGMENT_SCENE))
        script.send(partial[:rng.randrange(2, 600)])
        script.tile(random_tile("reset_after_cut", RANDOM_RESET_TILE_ID_TILES[1], 3.0))
        result = script.engine.last_result
        dropped = script.tile_beats(scene_tile("reset_dropped", RANDOM_RESET_TILE_ID_TILES[2], **DRAIN_SCENE))
        script.send(dropped[:1])
        span = sum(result.relabel_passes) * PASS_CYCLES + result.sweeps * model.SWEEP_CYCLES
        script.wait(rng.randrange(span))
        script.reset()

    # a tile loaded from the first cycle after reset
    script.tile(scene_tile("after_random", RANDOM_RESET_TILES[1], **DRAIN_SCENE))
    return script


# Tile choices. The seeds are fixed so that the files are reproducible.
# Segment tiles keep excess inside their blobs and converge one sweep after
# a global relabel. Drain tiles let all excess reach the sink, so they
# converge without one.
SEGMENT_SCENE = dict(blobs=2, strength=24, spread=30, sink_level=40, islands=20)
WORKLOAD_SCENE = dict(blobs=3, strength=40, spread=60, sink_level=6, islands=20)
DRAIN_SCENE = dict(blobs=1, strength=8, spread=100, sink_level=200, edge_scale=1000, islands=40)
WORKLOAD_TILES = (("workload0", WORKLOAD_SCENE, 11), ("workload1", DRAIN_SCENE, 45), ("workload2", WORKLOAD_SCENE, 12))
STALL_SEEDS = (21, 22)
CONFIG_SEEDS = (37, 25, 39)
UNCONVERGED_SEEDS = (23, 35)
RESET_SEEDS = (24, 39, 53, 48, 35, 27, 39, 48)
RELABEL_WAIT = 600
SWEEP_WAIT = 6000
DIRECTED_CASES = ("clamp", "strip_edge", "hmax_rim", "strip_hmax", "uniform", "full", "zero", "blobs")
MORE_CASES = ("full_split", "scratch", "framing", "budget_zero", "budget_max", "deep_relabel")
RANDOM_RESET_SEED = 61
RANDOM_RESET_TILES = (62, 45, 21, 420, 421, 422)
TILE_ID_CASES = ("tile_id_framing", "tile_id_unconverged", "tile_id_budget_zero")
STALL_TILE_ID_SEEDS = (71, 72, 73, 74, 75, 76)
UNCONVERGED_TILE_ID_SEEDS = (81, 82, 83)
RANDOM_RESET_TILE_ID_TILES = (91, 430, 92)

# Random tiles as (name, seed, skew, SWEEP_BUDGET, RELABEL_INTERVAL). Most
# stop on their budget, which keeps them short, and the last converges.
RANDOM_TILES = (
    ("random0", 400, 3.5, 4, 3),
    ("random1", 411, 2.5, 6, 2),
    ("random2", 424, 3.5, 6, 2),
    ("random3", 408, 3.0, 6, 4),
    ("random4", 437, 2.5, 5, 3),
    ("random5", 206, 5.0, 1024, 3),
)
SWEEP_START_OFFSETS = (0, 12, 40)
START_TILES = (("start0", 301, 4.0), ("start1", 303, 4.0), ("start2", 305, 4.0))

RUNS = {
    "workload": run_workload,
    "stalls": run_stalls,
    "config": run_config,
    "unconverged": run_unconverged,
    "random": run_random,
    "reset_timing": run_reset_timing,
    "directed": run_directed,
    "directed_more": run_directed_more,
    "reset_compute": run_reset_compute,
    "reset_output": run_reset_output,
    "reset_random": run_reset_random,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--check", action="store_true",
                        help="compare the files with the generator instead of writing them")
    parser.add_argument("--out", default=str(CASE_DIR), help="folder that holds the run data folders")
    args = parser.parse_args()
    unknown = [name for name in args.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown runs {unknown}, choose from {list(RUNS)}")

    problems = []
    current = 0
    for identified, folder_name in FOLDERS.items():
        folder = pathlib.Path(args.out) / folder_name
        written = set()
        for name in args.runs or RUNS:
            script = RUNS[name](identified)
            files, limit = script.files()
            written |= files.keys()
            if args.check:
                for file_name, text in files.items():
                    path = folder / file_name
                    if not path.exists():
                        problems.append(f"{folder_name}/{file_name}: missing")
                    elif path.read_text() != text:
                        problems.append(f"{folder_name}/{file_name}: differs from the generator")
                    else:
                        current += 1
                continue
            folder.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (folder / file_name).write_text(text)
            summary = ", ".join(f"{status_fields(s)['sweeps']}/{status_fields(s)['relabels']}" for s in script.statuses)
            print(f"{folder_name}/{name}: {len(script.beats)} beats, {len(script.words)} words, "
                  f"watchdog {limit} cycles, sweeps/relabels {summary}")
        if args.check and not args.runs:
            problems += [f"{folder_name}/{path.name}: not written by the generator"
                         for path in sorted(folder.glob("*.hex")) if path.name not in written]

    if args.check:
        for problem in problems:
            print(problem)
        print(f"{current} files current, {len(problems)} stale")
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
