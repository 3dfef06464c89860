"""Pose microprogram on synthetic squares against the double-precision reference."""

import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "scripts"))

import scenes  # noqa: E402
import gen_cases  # noqa: E402
import gen_ucode  # noqa: E402
from model import front, isa, reference  # noqa: E402
from model import params as P  # noqa: E402
from model.engine import Engine, bank_words, microprogram  # noqa: E402
from ucode import pose  # noqa: E402

# Error bounds against double precision on the same contour (side in pixels)
CELL_BOUND = 0.01


def rotation_bound(side):
    return 1.0 / side + 2e-4


def translation_bound(side):
    return 0.2 / side + 2e-4


# Residuals (px^2) closer than this are a tie that rounding may decide either way
TIE = 0.05

# R of every record that is neither degenerate nor saturated, read as Q1.22
ROTATION_DEFECT = 1e-5


def rotation_defect(R):
    """max |R^T R - I| and |det R - 1|."""
    return np.abs(R.T @ R - np.eye(3)).max(), abs(np.linalg.det(R) - 1)


def emitted_rotation(result):
    emits = {tag: words for _, tag, words in result["emits"]}
    return np.array([[emits[P.TAG_POSE_ROW + row][col] / 2 ** 22 for col in range(3)] for row in range(3)])


def record_rotation(beats):
    def word(index):
        value = (beats[1 + index // 2] >> (32 * (index % 2))) & 0xFFFFFFFF
        return value - (1 << 32) if value >> 31 else value
    return np.array([[word(3 * row + col) for col in range(3)] for row in range(3)]) / 2 ** 22


def run_scene(scene, words):
    got = front.intake(words)
    bank = bank_words(front.moment_bank(got["points"], got["corners"]), scene.intrinsics_q())
    rom, consts = microprogram()
    result = isa.run(rom, consts, bank)
    fx, fy, cx, cy = (value / 1024 for value in scene.intrinsics_q())
    ref = reference.solve(words, (fx, fy, cx, cy))
    emits = {tag: words for _, tag, words in result["emits"]}
    cells = np.array([[emits[1 + cell // 4][cell % 4] / 256, emits[10 + cell // 4][cell % 4] / 256]
                      for cell in range(36)])
    R = emitted_rotation(result)
    t = np.array([emits[19 + row][3] / 2 ** 13 for row in range(3)])
    return result, ref, cells, R, t


def corner_cases(seed):
    """Markers touching each image corner, up to x, y = 2047, at two sizes."""
    rng = np.random.default_rng(seed)
    for side in (40.0, 160.0):
        for cx_sign in (0, 1):
            for cy_sign in (0, 1):
                inset = 0.45 * side
                centre = (2047 - inset if cx_sign else inset, 2047 - inset if cy_sign else inset)
                scene = scenes.random_scene(rng, side_px=side, centre=centre, tilt=0.3)
                yield side, scene, scenes.render_contour(scene, start=rng.uniform(0, 4))


def scene_cases(count, seed):
    yield from corner_cases(seed)
    rng = np.random.default_rng(seed)
    for _ in range(count):
        side = math.exp(rng.uniform(math.log(10), math.log(600)))
        centre = None
        if rng.random() < 0.3:
            margin = side * 0.8 + 3
            centre = (rng.choice([margin, 2047 - margin]), rng.choice([margin, 2047 - margin]))
        scene = scenes.random_scene(rng, side_px=side, centre=centre)
        per_side = None if rng.random() < 0.5 else int(rng.choice([8, 16, 32, 64, 127]))
        words = scenes.render_contour(scene, points_per_side=per_side, start=rng.uniform(0, 4))
        yield side, scene, words


def test_budget_and_emit_order():
    rom, consts = microprogram()
    assert len(rom) <= P.UWORDS
    order = isa.sequence(rom)
    assert len(order) <= 1560
    scene = scenes.random_scene(np.random.default_rng(3), side_px=80)
    result, *_ = run_scene(scene, scenes.render_contour(scene))
    assert result["cycles"] == len(order)
    tags = [tag for _, tag, _ in result["emits"]]
    assert sorted(tags) == list(range(1, 23))
    assert tags.index(P.TAG_CELLS_DONE) == max(tags.index(tag) for tag in range(1, 19))
    issue = {tag: cycle for cycle, tag, _ in result["emits"]}
    assert issue[P.TAG_CELLS_DONE] + P.WB_LATENCY <= 560


def test_generated_files_are_current():
    program = pose.build()
    rom, notes = program.assemble()
    table = pose.const_table(program)
    assert (ROOT / "rtl" / "pose_ucode_rom.sv").read_text() == gen_ucode.ucode_rom(rom)
    assert (ROOT / "rtl" / "pose_const_rom.sv").read_text() == gen_ucode.const_rom(table)
    listing = gen_ucode.listing(rom, notes, isa.sequence(rom), program.word_phase)
    assert (ROOT / "ucode" / "pose.lst").read_text() == listing
    pairs = gen_ucode.pairs_package(*gen_ucode.exchange_pairs(rom))
    assert (ROOT / "rtl" / "exchange_pairs_pkg.sv").read_text() == pairs
    assert table[0][0] == 1 << 22


def test_squares_against_reference():
    worst = np.zeros(3)
    saturated = 0
    for side, scene, words in scene_cases(120, 11):
        result, ref, cells, R, t = run_scene(scene, words)
        if result["saturated"]:
            # Only a marker too small to show a projected square may clamp
            assert side < 20
            saturated += 1
            continue
        cell_error = np.abs(cells - ref["cells"]).max()
        chosen = ref["chosen"]
        if abs(ref["residuals"][0] - ref["residuals"][1]) <= TIE + 0.01 * min(ref["residuals"]):
            errors = [np.abs(R - solution).max() for solution in ref["solutions"]]
            chosen = int(np.argmin(errors))
        rotation_error = np.abs(R - ref["solutions"][chosen]).max()
        reference_t = ref["translations"][chosen]
        translation_error = np.abs(t - reference_t).max() / np.linalg.norm(reference_t)
        assert cell_error <= CELL_BOUND
        assert rotation_error <= rotation_bound(side)
        assert translation_error <= translation_bound(side)
        worst = np.maximum(worst, [cell_error, rotation_error * side, translation_error * side])
    assert saturated <= 4
    print(f"cells {worst[0]:.4f} px, rotation {worst[1]:.3f}/side, translation {worst[2]:.3f}/side")


def test_reference_matches_scene_pose():
    rng = np.random.default_rng(7)
    for _ in range(5):
        scene = scenes.random_scene(rng, side_px=300, tilt=0.5)
        ref = reference.solve(scenes.render_contour(scene), (scene.fx, scene.fy, scene.cx, scene.cy))
        assert np.abs(ref["R"] - scene.R).max() < 0.01
        assert np.abs(ref["t"] - scene.t).max() < 0.01 * np.linalg.norm(scene.t)


@pytest.mark.parametrize("quarter", range(4))
def test_record_pose_in_tag_frame(quarter):
    """Column turn by the matched rotation gives the pose in the tag's own frame."""
    rng = np.random.default_rng(20 + quarter)
    codes = [int(rng.integers(0, 1 << 36)) for _ in range(8)]
    scene = scenes.random_scene(rng, side_px=150, tilt=0.4)
    words = scenes.render_contour(scene, start=quarter + 0.4)
    engine = Engine(scene.intrinsics_q(), codes + [0] * (P.CODES - 8), 8, 2)
    beats = engine.candidate(words, scenes.render_tile(scene, codes[5]), seq=quarter)

    def word(beat, high):
        value = (beats[beat] >> (32 * high)) & 0xFFFFFFFF
        return value - (1 << 32) if value >> 31 else value

    match = word(0, 1)
    assert match & 0x3FF == 5 and (match >> 18) & 1
    assert (match >> 10) & 3 == (quarter + 1) % 4
    R = np.array([[word(1, 0), word(1, 1), word(2, 0)],
                  [word(2, 1), word(3, 0), word(3, 1)],
                  [word(4, 0), word(4, 1), word(5, 0)]]) / 2 ** 22
    assert np.abs(R - scene.R).max() < 0.02


def test_degenerate_inputs_run():
    def point(x, y, flag=0, score=0):
        return x | (y << 11) | (flag << 22) | (score << 23)

    engine = Engine((1400 << 10, 1400 << 10, 1024 << 10, 1024 << 10), [0] * P.CODES, 4, 2)
    cases = [
        [point(5, 5)],
        [point(100, 100, 1, 9)] * 20,
        [point(100 + i, 200, int(i % 10 == 0), 50) for i in range(40)],
        [point(0, 0, 1, 1), point(10, 0, 1, 1), point(0, 10, 1, 1)],
        [point(2047, 2047 - i) for i in range(10)] + [point(2047 - i, 2037) for i in range(10)],
        [0] * 512,
    ]
    lengths = set()
    for words in cases:
        _, result = engine.sequence(words)
        lengths.add(result["cycles"])
        assert result["degenerate"]
        assert len(engine.candidate(words, None, 0)) == 8
    assert len(lengths) == 1


def test_small_marker_rotation():
    intrinsics = tuple(gen_cases.q14_10(value) for value in gen_cases.INTRINSICS_C)
    got, result = Engine(intrinsics).sequence(gen_cases.SMALL_MARKER)
    assert got["status"] == 0 and not result["degenerate"] and not result["saturated"]
    R = emitted_rotation(result)
    orthogonality, determinant = rotation_defect(R)
    assert orthogonality <= ROTATION_DEFECT and determinant <= ROTATION_DEFECT, \
        f"max |R^T R - I| {orthogonality:.3g}, |det R - 1| {determinant:.3g}"

    # Either solution of the reference, as their residuals tie within rounding
    ref = reference.solve(gen_cases.SMALL_MARKER, gen_cases.INTRINSICS_C)
    assert min(np.abs(R - solution).max() for solution in ref["solutions"]) <= rotation_bound(14.8)


def test_scene_rotations():
    checked = 0
    bad = []
    for number, (side, scene, words) in enumerate(scene_cases(120, 11)):
        _, result = Engine(scene.intrinsics_q()).sequence(words)
        if result["degenerate"] or result["saturated"]:
            continue
        checked += 1
        orthogonality, determinant = rotation_defect(emitted_rotation(result))
        if max(orthogonality, determinant) > ROTATION_DEFECT:
            bad.append(f"scene {number} ({side:.1f} px): {orthogonality:.3g}, {determinant:.3g}")
    assert checked >= 120
    assert not bad, f"{len(bad)} of {checked} rotations off: " + "; ".join(bad[:5])


def test_case_record_rotations():
    """The expected records of the bench's cases, every variant."""
    lines = (ROOT / "tests" / "cases" / "record.hex").read_text().split("\n")
    beats = [int(line, 16) for line in lines if line and not line.startswith("//")]
    skip = (1 << P.ST_DEGENERATE) | (1 << P.ST_SATURATED)
    checked = 0
    bad = []
    for first in range(0, len(beats), 8):
        record = beats[first:first + 8]
        if (record[0] >> 16) & skip:
            continue
        checked += 1
        orthogonality, determinant = rotation_defect(record_rotation(record))
        if max(orthogonality, determinant) > ROTATION_DEFECT:
            bad.append(f"record {first // 8}: {orthogonality:.3g}, {determinant:.3g}")
    assert checked >= 500
    assert not bad, f"{len(bad)} of {checked} rotations off: " + "; ".join(bad[:5])


@pytest.mark.parametrize("cosine", [-0.82, -0.5, 0.2, 0.6, 0.82])
def test_orthonormalise_skewed_columns(cosine):
    rng = np.random.default_rng(int(100 * cosine) + 200)
    sine = math.sqrt(1 - cosine ** 2)
    for _ in range(40):
        frame = scenes.rotation(rng.normal(size=3), rng.uniform(0, math.pi))
        a = frame[:, 0] * rng.uniform(0.8, 1.25)
        b = (cosine * frame[:, 0] + sine * frame[:, 1]) * rng.uniform(0.8, 1.25)
        e, f, g = reference.orthonormalise(a, b)
        orthogonality, determinant = rotation_defect(np.column_stack([e, f, g]))
        assert orthogonality <= ROTATION_DEFECT and determinant <= ROTATION_DEFECT, \
            f"max |R^T R - I| {orthogonality:.3g}, |det R - 1| {determinant:.3g}"

        # Nearest pair: its bisector lies along the columns' own
        bisector = a / np.linalg.norm(a) + b / np.linalg.norm(b)
        assert np.linalg.norm(np.cross(e + f, bisector)) <= 1e-9 * np.linalg.norm(bisector)
