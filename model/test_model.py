import copy
import importlib.util
import random
from pathlib import Path

import networkx as nx
import pytest
from networkx.algorithms.flow import preflow_push

from model import graphcut_model as gm

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
COLUMN_COUNTS = list(range(12, 21))


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_cases", CASE_DIR / "gen_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


gen = load_generator()


# independent max-flow

def flow_graph(pixels, g):
    graph = nx.DiGraph()
    graph.add_nodes_from(["source", "sink"])
    graph.add_nodes_from(range(g.pixels))
    for index, pixel in enumerate(pixels):
        row, column = g.position(index)
        if pixel[4]:
            graph.add_edge("source", index, capacity=pixel[4])
        if pixel[5]:
            graph.add_edge(index, "sink", capacity=pixel[5])
        for direction in range(4):
            neighbor = g.neighbor(row, column, direction)
            if neighbor is not None and pixel[direction]:
                graph.add_edge(index, g.index(*neighbor), capacity=pixel[direction])
    return graph


def max_flow(pixels, g):
    residual = preflow_push(flow_graph(pixels, g), "source", "sink")
    reaches_sink = {"sink"}
    stack = ["sink"]
    while stack:
        node = stack.pop()
        for before in residual.predecessors(node):
            edge = residual[before][node]
            if before not in reaches_sink and edge["capacity"] - edge["flow"] > 0:
                reaches_sink.add(before)
                stack.append(before)
    source_set = {index for index in range(g.pixels) if index not in reaches_sink}
    return residual.graph["flow_value"], source_set


def cut_capacity(pixels, g, source_set):
    total = 0
    for index, pixel in enumerate(pixels):
        if index not in source_set:
            total += pixel[4]
            continue
        total += pixel[5]
        row, column = g.position(index)
        for direction in range(4):
            neighbor = g.neighbor(row, column, direction)
            if neighbor is not None and g.index(*neighbor) not in source_set:
                total += pixel[direction]
    return total


def cut_mismatches(pixels, g, defects, reference=None):
    flow_value, source_set = max_flow(pixels, g) if reference is None else reference
    problems = []
    capacity = cut_capacity(pixels, g, defects)
    if capacity != flow_value:
        problems.append(f"cut capacity {capacity} != max flow {flow_value}")
    if set(defects) != source_set:
        extra = len(set(defects) - source_set)
        missing = len(source_set - set(defects))
        problems.append(f"labels differ from the largest source set ({extra} extra, {missing} missing)")
    return problems


def decode_labels(words, g):
    return {index for index in range(g.pixels) if (words[index // 64] >> (index % 64)) & 1}


# random tiles

def random_tile(g, rng, kind):
    pixels = []
    for _ in range(g.pixels):
        if kind == "full":
            pixel = tuple(rng.randint(0, 255) for _ in range(6))
        elif kind == "sparse":
            pixel = tuple(rng.randint(0, 255) if rng.random() < 0.3 else 0 for _ in range(6))
        elif kind == "small":
            pixel = tuple(rng.randint(0, 15) for _ in range(6))
        else:
            source = rng.random() < 0.4
            links = tuple(rng.randint(0, 60) for _ in range(4))
            pixel = links + ((rng.randint(60, 255), rng.randint(0, 60)) if source
                             else (rng.randint(0, 60), rng.randint(60, 255)))
        pixels.append(pixel)
    return pixels


def check_converged_tile(pixels, g, result):
    assert result.converged
    assert result.status >> 56 == gm.TAG_STATUS
    assert sum(result.excesses) == sum(p[4] - p[5] for p in pixels)
    for excess, height in zip(result.excesses, result.heights):
        assert not (excess > 0 and height < gm.HMAX)
    assert decode_labels(result.labels, g) == result.defects
    assert cut_mismatches(pixels, g, result.defects) == []


@pytest.mark.parametrize("columns", COLUMN_COUNTS)
def test_random_tiles_match_max_flow(columns):
    g = gm.geometry(columns)
    rng = random.Random(1000 + columns)
    for kind in ("full", "full", "sparse", "small", "biased"):
        pixels = random_tile(g, rng, kind)
        result = gm.run_tile(pixels, gm.COUNT_MAX, 16, columns)
        check_converged_tile(pixels, g, result)


@pytest.mark.parametrize("columns", [12, 13, 16, 20])
def test_phase_result_is_order_independent(columns):
    g = gm.geometry(columns)
    rng = random.Random(columns)
    tile = gm.load(random_tile(g, rng, "full"), columns)
    gm.global_relabel(tile)
    orders = [None, list(reversed(range(g.pixels))), rng.sample(range(g.pixels), g.pixels)]
    for _ in range(6):
        reference = copy.deepcopy(tile)
        found = gm.sweep(reference)
        for order in orders:
            serial = copy.deepcopy(tile)
            assert gm.sweep_serial(serial, order) == found
            assert (serial.cap == reference.cap).all()
            assert (serial.state == reference.state).all()
        tile = reference


# directed cases

def case(name, columns):
    g = gm.geometry(columns)
    (function,) = [f for f in gen.CASES if f.__name__ == f"case_{name}"]
    return g, function(g)


@pytest.mark.parametrize("columns", COLUMN_COUNTS)
@pytest.mark.parametrize("function", gen.CASES, ids=lambda f: f.__name__[5:])
def test_directed_case(function, columns):
    g = gm.geometry(columns)
    directed = function(g)
    result = gm.run_tile(directed.pixels, directed.sweep_budget, directed.relabel_interval, columns)
    assert result.defects == set(directed.defects)
    if result.converged:
        assert cut_mismatches(directed.pixels, g, result.defects) == []


@pytest.mark.parametrize("columns", COLUMN_COUNTS)
def test_clamp_uses_ninth_bit(columns):
    g, directed = case("clamp", columns)
    tile = gm.load(directed.pixels, columns)
    gm.global_relabel(tile)
    gm.sweep(tile)
    ninth_bits = 0
    for index, pixel in enumerate(directed.pixels):
        if pixel[5] == 255:
            excess, _, residuals = gm.unpack_words(*tile.words(*g.position(index)))
            assert excess == -105
            assert sorted(residuals)[-1] == 350
            ninth_bits += 1
    assert ninth_bits == 4
    result = gm.run_tile(directed.pixels, strip_columns=columns)
    assert result.converged
    assert result.relabels == 2


@pytest.mark.parametrize("columns", COLUMN_COUNTS)
def test_strip_edge_pushes_meet(columns):
    g, directed = case("strip_edge", columns)
    tile = gm.load(directed.pixels, columns)
    gm.global_relabel(tile)
    gm.sweep(tile)
    excesses = tile.excesses()
    assert sum(excesses) == sum(p[4] - p[5] for p in directed.pixels)

    # every sink has both inflows after the first sweep
    meetings = 0
    for index, pixel in enumerate(directed.pixels):
        if pixel[5] != 255:
            continue
        row, column = g.position(index)
        inflow = 0
        for direction in range(4):
            neighbor = g.neighbor(row, column, direction)
            if neighbor is not None:
                sender = directed.pixels[g.index(*neighbor)]
                inflow += sender[4] if sender[gm.OPPOSITE[direction]] else 0
        assert excesses[index] == inflow - 255
        meetings += inflow > 0 and row + 1 < g.rows
    assert meetings >= 3 * (g.rows // 2 - 1)

    result = gm.run_tile(directed.pixels, strip_columns=columns)
    check_converged_tile(directed.pixels, g, result)


@pytest.mark.parametrize("columns", COLUMN_COUNTS)
def test_hmax_rim_saturates(columns):
    g, directed = case("hmax_rim", columns)
    result = gm.run_tile(directed.pixels, strip_columns=columns)
    positions = gen.rim_positions(g)
    assert result.converged
    assert result.sweeps == 3
    assert result.saturated_relabels == len(positions)
    for source, dead, sink in positions:
        assert result.heights[g.index(*source)] == gm.HMAX
        assert result.heights[g.index(*sink)] == 1
    assert min(result.heights) >= 1
    check_converged_tile(directed.pixels, g, result)


@pytest.mark.parametrize("name", ["uniform", "full", "zero"])
def test_no_sink_capacity_left_is_all_defect(name):
    g, directed = case(name, None)
    result = gm.run_tile(directed.pixels)
    assert result.converged
    assert result.sweeps == 1
    assert result.defects == set(range(g.pixels))
    assert result.labels == gm.label_words([gm.HMAX] * g.pixels)
    assert cut_mismatches(directed.pixels, g, result.defects) == []


@pytest.mark.parametrize("columns", COLUMN_COUNTS)
def test_budget_stop_labels_after_final_relabel(columns):
    g, directed = case("budget_stop", columns)
    result = gm.run_tile(directed.pixels, 100, 0, columns)
    a, b, t = gen.budget_positions(g)
    assert not result.converged
    assert result.sweeps == 100
    assert all(count > 0 for count in result.active_counts)
    assert result.relabels == 2
    assert {g.index(*a), g.index(*b)} <= result.defects
    assert g.index(*t) not in result.defects
    assert result.excesses[g.index(*t)] == -95
    assert result.status == (gm.TAG_STATUS << 56) | (gm.SWEEP_CYCLES << 36) | (2 << 16) | 100


def test_budget_zero_runs_initial_relabel_only():
    g, directed = case("budget_zero", None)
    result = gm.run_tile(directed.pixels, 0, 16)
    assert result.sweeps == 0 and result.relabels == 1 and not result.converged
    assert result.active_counts == []
    assert result.status == (gm.TAG_STATUS << 56) | (1 << 16)


def test_odd_strip_width_keeps_checkerboard():
    g = gm.geometry(13)
    assert [g.strip_parity(strip) for strip in range(4)] == [0, 1, 0, 1]
    for row in range(g.rows):
        for strip in range(1, 4):
            west, east = (row, 13 * strip - 1), (row, 13 * strip)
            assert g.color(*west) != g.color(*east)
            assert g.bank_address(*east) == (strip, row * 13)
            assert g.color(*east) == (row + g.strip_parity(strip)) % 2

    # a push across each strip edge lands in the phase after the sender's
    canvas = gen.Canvas(g)
    row = 4
    for strip in range(1, 4):
        sender, receiver = (row, 13 * strip - 1), (row, 13 * strip)
        canvas.terminal(*sender, src=40)
        canvas.terminal(*receiver, snk=40)
        canvas.link(sender, receiver, 60)
    tile = gm.load(canvas.pixels(), 13)
    gm.global_relabel(tile)
    assert gm.sweep(tile) == 3
    assert all(tile.excesses()[g.index(row, 13 * strip)] == 0 for strip in range(1, 4))
    result = gm.run_tile(canvas.pixels(), strip_columns=13)
    check_converged_tile(canvas.pixels(), g, result)


# words and streams

def test_word_formats_round_trip():
    rng = random.Random(5)
    for _ in range(200):
        excess = rng.randint(-1275, 1275)
        height = rng.randint(0, gm.HMAX)
        residuals = tuple(rng.randint(0, 510) for _ in range(4))
        assert gm.unpack_words(*gm.pack_words(excess, height, residuals)) == (excess, height, residuals)
    cap, state = gm.pack_words(-1, 4095, (256, 0, 300, 1))
    assert cap == 0x012C0000
    assert state == 0x5FFFFFFF


def test_load_masks_border_capacities():
    g = gm.geometry(16)
    tile = gm.load([(255, 255, 255, 255, 7, 9)] * g.pixels, 16)
    assert tile.words(0, 0) == (0x00FFFF00, 0x0000FFFE)
    assert tile.words(g.rows - 1, g.columns - 1) == (0xFF0000FF, 0x0000FFFE)
    assert tile.words(5, 16) == (0xFFFFFFFF, 0x0000FFFE)
    assert gm.geometry(16).bank_address(5, 16) == (1, 80)


def test_label_word_bit_order():
    g = gm.geometry(13)
    heights = [0] * g.pixels
    heights[0] = heights[65] = heights[g.pixels - 1] = gm.HMAX
    words = gm.label_words(heights, 13)
    assert len(words) == 32
    assert words[0] == 1 and words[1] == 2
    assert words[31] == 1 << ((g.pixels - 1) % 64)
    assert g.pixels == 2028


def test_status_counts_saturate():
    word = gm.status_word(70000, 70000, True)
    assert word & 0xFFFF == 0xFFFF
    assert (word >> 16) & 0xFFFF == 0xFFFF
    assert (word >> 32) & 0xF == 1
    assert (word >> 36) & 0xFFF == gm.SWEEP_CYCLES
    assert word >> 56 == 0x80


def test_engine_configuration():
    engine = gm.Engine()
    assert engine.input_beat(gm.config_read(0x00)) == [(0x81 << 56) | 1024]
    assert engine.input_beat(gm.config_read(0x01)) == [(0x81 << 56) | (1 << 40) | 16]
    assert engine.input_beat(gm.config_write(0x01, 0)) == [(0x81 << 56) | (1 << 40) | (1 << 33)]
    assert engine.input_beat(gm.config_write(0x42, 9)) == [(0x81 << 56) | (0x42 << 40) | (3 << 32)]
    assert engine.input_beat(gm.config_read(0x42)) == [(0x81 << 56) | (0x42 << 40) | (1 << 32)]
    assert engine.registers == {0: 1024, 1: 0}
    assert engine.input_beat(0x0700_0000_0000_0000) == []
    engine.reset()
    assert engine.registers == {0: 1024, 1: 16}


def test_engine_framing():
    g, directed = case("budget_zero", None)
    beats = gm.tile_beats(directed.pixels)
    engine = gm.Engine()

    assert engine.input_beats(beats[1:5]) == []
    assert engine.input_beat(gm.config_write(0x00, 0)) != []
    partial = engine.input_beats(beats[:300])
    assert partial == []
    assert engine.input_beat(gm.config_write(0x00, 5)) == []
    assert engine.input_beat(0xEE00_0000_0000_0000) == []
    words = engine.input_beats(beats)
    assert words[0] == gm.malformed_word() == (0x80 << 56) | (1 << 33)
    assert len(words) == 1 + 1 + g.label_words
    assert words[1] == (0x80 << 56) | (1 << 16)
    assert engine.input_beat(gm.config_read(0x00)) == [(0x81 << 56)]

    # registers apply from the next tile
    engine.input_beat(gm.config_write(0x00, 2))
    words = engine.input_beats(beats)
    assert words[0] & 0xFFFF == 2
    assert engine.last_result.sweeps == 2

    engine.input_beats(beats[:10])
    engine.reset()
    assert engine.pixels is None
    assert engine.input_beats(beats[10:20]) == []
    assert engine.sweep_budget == 1024


# tile identifier

def test_status_word_carries_tile_id():
    word = gm.status_word(3, 2, True, tile_id=0xA5)
    assert word >> 48 & 0xFF == 0xA5
    assert word & ~(0xFF << 48) == gm.status_word(3, 2, True)
    assert gm.malformed_word(0x3C) == (0x80 << 56) | (0x3C << 48) | (1 << 33)
    assert gm.pixel_beat(1, 2, 3, 4, 5, 6, first=True, tile_id=0x81) == 0x0281_0605_0403_0201
    with pytest.raises(ValueError):
        gm.status_word(tile_id=256)
    with pytest.raises(ValueError):
        gm.pixel_beat(0, 0, 0, 0, 0, 0, tile_id=-1)


def test_engine_reports_tile_id():
    g, directed = case("budget_zero", None)
    engine = gm.Engine()
    engine.input_beat(gm.config_write(0x00, 0))

    # bits [55:48] of pixel and configuration beats are ignored
    beats = gm.tile_beats(directed.pixels, 0x5A)
    beats = beats[:1] + [beat | 0xC3 << 48 for beat in beats[1:]]
    words = engine.input_beats(beats)
    assert words[0] == (0x80 << 56) | (0x5A << 48) | (1 << 16)
    assert words[1:] == gm.label_words(engine.last_result.heights)
    assert engine.last_result.tile_id == 0x5A
    assert engine.input_beat(gm.config_read(0x00) | 0x77 << 48) == [0x81 << 56]

    # unconverged on its budget
    g, directed = case("budget_stop", None)
    engine.input_beat(gm.config_write(0x00, 5))
    engine.input_beat(gm.config_write(0x01, 0))
    words = engine.input_beats(gm.tile_beats(directed.pixels, 0xFF))
    assert not engine.last_result.converged
    assert words[0] == gm.status_word(5, 2, tile_id=0xFF)


def test_malformed_word_carries_cut_short_tile_id():
    g, directed = case("budget_zero", None)
    pixels = directed.pixels
    engine = gm.Engine()
    engine.input_beat(gm.config_write(0x00, 0))
    assert engine.input_beats(gm.tile_beats(pixels, 0x11)[:50]) == []
    assert engine.input_beats(gm.tile_beats(pixels, 0x22)[:1]) == [gm.malformed_word(0x11)]
    words = engine.input_beats(gm.tile_beats(pixels, 0x33))
    assert words[0] == gm.malformed_word(0x22)
    assert words[1] == gm.status_word(0, 1, tile_id=0x33)
    assert len(words) == 2 + g.label_words


def test_tile_id_after_reset():
    g, directed = case("budget_zero", None)
    pixels = directed.pixels
    engine = gm.Engine()
    engine.input_beats(gm.tile_beats(pixels, 0x44)[:10])
    engine.reset()
    assert engine.input_beats(gm.tile_beats(pixels, 0x55)[10:20]) == []
    words = engine.input_beats(gm.tile_beats(pixels, 0x66))
    assert words[0] >> 48 & 0xFF == 0x66


def test_tile_id_changes_only_status_bits():
    g, directed = case("framing", None)
    plain = directed.stimulus()
    tile_ids = iter(range(0x90, 0x100))
    marked = []
    for beat in plain:
        if beat >> 56 == gm.KIND_FIRST_PIXEL:
            beat |= next(tile_ids) << 48
        elif beat >> 56 == gm.KIND_PIXEL:
            beat |= 0x0F << 48
        marked.append(beat)
    before = gm.Engine().input_beats(plain)
    after = gm.Engine().input_beats(marked)
    changed = [(index, (a ^ b) >> 48) for index, (a, b) in enumerate(zip(before, after)) if a != b]
    assert len(before) == len(after)
    assert [index for index, _ in changed] == [7, 8]
    assert [difference for _, difference in changed] == [0x90, 0x91]
    assert before[7] == gm.malformed_word() and before[8] >> 56 == gm.TAG_STATUS


def test_tile_id_cases():
    records = {record.case.name: record
               for record in (gen.run_case(c) for c in gen.build_cases(None, gen.TILE_ID_CASES))}
    framing = records["tile_id_framing"]
    assert framing.words[3:6] == [gm.malformed_word(0x5A), gm.malformed_word(0xA5), gm.malformed_word(0x01)]
    assert framing.words[6] == framing.result.status
    assert framing.result.converged and framing.result.tile_id == 0x80
    unconverged = records["tile_id_unconverged"].result
    assert not unconverged.converged and unconverged.sweeps == 7 and unconverged.tile_id == 0xFF
    budget_zero = records["tile_id_budget_zero"].result
    assert budget_zero.status == gm.status_word(0, 1, tile_id=0x66)


def test_model_command_line(tmp_path, capsys):
    g, directed = case("zero", None)
    path = tmp_path / "beats.hex"
    path.write_text(gen.hex_text([gm.config_read(0x01)] + gm.tile_beats(directed.pixels)))
    assert gm.main([str(path)]) == 0
    lines = capsys.readouterr().out.split()
    assert len(lines) == 2 + g.label_words
    assert lines[0] == f"{(0x81 << 56) | (1 << 40) | 16:016x}"
    assert lines[2:] == [f"{word:016x}" for word in gm.label_words([gm.HMAX] * g.pixels)]


# the checks themselves

def test_cut_check_flags_wrong_labels():
    g = gm.geometry(16)
    rng = random.Random(77)
    pixels = random_tile(g, rng, "biased")
    result = gm.run_tile(pixels, strip_columns=16)
    reference = max_flow(pixels, g)
    assert cut_mismatches(pixels, g, result.defects, reference) == []

    flipped = set(result.defects) ^ {0}
    problems = cut_mismatches(pixels, g, flipped, reference)
    assert any("largest source set" in problem for problem in problems)

    # a smaller minimum cut set has the right capacity but is not the largest source set
    pixels = [(0,) * 6] * g.pixels
    problems = cut_mismatches(pixels, g, set())
    assert problems == ["labels differ from the largest source set (0 extra, 2048 missing)"]

    assert cut_mismatches(pixels, g, set(range(g.pixels)), (1, set(range(g.pixels)))) == [
        "cut capacity 0 != max flow 1"]


def test_model_asserts_on_bad_state():
    tile = gm.load([(0,) * 6] * gm.geometry(16).pixels, 16)
    excess, height, residual = tile.fields()
    excess[0, 0] = 1276
    with pytest.raises(AssertionError):
        tile.store(excess, height, residual)

    excess[0, 0] = 5
    height[0, 0] = 3
    height[0, 1] = 1
    residual[gm.EAST, 0, 0] = 4
    tile.store(excess, height, residual)
    with pytest.raises(AssertionError, match="did not raise"):
        gm.sweep(tile)


def test_package_constants_required(tmp_path):
    values = gm.read_package()
    assert values["STRIP_COLUMNS"] == gm.STRIP_COLUMNS
    assert values["SWEEP_CYCLES"] == gm.SWEEP_CYCLES
    bad = tmp_path / "graphcut_pkg.sv"
    bad.write_text("package graphcut_pkg;\n  localparam int STRIP_COLUMNS = 16;\nendpackage\n")
    with pytest.raises(RuntimeError, match="SWEEP_CYCLES"):
        gm.read_package(bad)


@pytest.fixture(scope="module")
def generated():
    return gen.render()


def test_case_files_current(generated):
    files, records = generated
    assert gen.check(CASE_DIR, files) == []
    for record in records:
        assert len([b for b in record.beats if b >> 56 == gm.KIND_PIXEL]) >= gm.geometry().pixels - 1


def test_case_check_flags_stale_files(generated, tmp_path):
    files, _ = generated
    gen.write(tmp_path, files)
    assert gen.check(tmp_path, files) == []
    path = tmp_path / "clamp.out.hex"
    lines = path.read_text().splitlines()
    lines[2] = "%016x" % (int(lines[2], 16) ^ 1)
    path.write_text("\n".join(lines) + "\n")
    (tmp_path / "extra.in.hex").write_text("0\n")
    (tmp_path / "zero.in.hex").unlink()
    assert gen.check(tmp_path, files) == [
        "clamp.out.hex: differs from the generator",
        "zero.in.hex: missing",
        "extra.in.hex: not written by the generator",
    ]
