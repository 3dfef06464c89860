#!/usr/bin/env python3
"""Pose error against the true scene pose: the engine, and the reduced and full refinements in double precision.

refinement_error.py [COUNT] [SEED] prints one table row per method and marker size.
"""

import math
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import scenes  # noqa: E402
from model import front, full_pose, isa, reference  # noqa: E402
from model.engine import bank_words, microprogram  # noqa: E402

SIZES = [(12, 30), (30, 100), (100, 400)]
LONG_STEPS = 30


def rotation_error(R, truth):
    """Angle in degrees between truth and the nearest rotation to R."""
    u, _, vt = np.linalg.svd(R)
    nearest = u @ vt
    cosine = (np.trace(nearest.T @ truth) - 1) / 2
    return math.degrees(math.acos(min(1.0, max(-1.0, cosine))))


def translation_error(t, truth):
    return float(np.linalg.norm(t - truth) / np.linalg.norm(truth))


def engine_pose(scene, words):
    """R and t of the fixed-point microsequence, or None when it saturated or met a zero operand."""
    got = front.intake(words)
    bank = bank_words(front.moment_bank(got["points"], got["corners"]), scene.intrinsics_q())
    rom, consts = microprogram()
    result = isa.run(rom, consts, bank)
    if result["saturated"] or result["degenerate"]:
        return None
    emits = {tag: words for _, tag, words in result["emits"]}
    R = np.array([[emits[19 + row][col] / 2 ** 22 for col in range(3)] for row in range(3)])
    t = np.array([emits[19 + row][3] / 2 ** 13 for row in range(3)])
    return R, t


def reduced_pose(ref, observed, focal, steps):
    """The engine's refinement in double precision: tilts, spin and scale, centre on its ray."""
    refined = [reference.gauss_newton([seed[:, 0], seed[:, 1], seed[:, 2]], ref["seed_t"], observed, steps)
               for seed in ref["seeds"]]
    residuals = [reference.residual(R, scale, centre, observed, focal) for R, scale, centre in refined]
    R, scale, centre = refined[0 if residuals[0] <= residuals[1] else 1]
    return np.column_stack(reference.orthonormalise(R[0], R[1])), reference.translation(scale, centre)


def full_refined_pose(ref, observed, focal, steps, both=False):
    """Six-parameter Gauss-Newton from the same two seeds, the lower residual kept (first when both)."""
    refined = [full_pose.refine(seed, ref["seed_t"], observed, focal, steps) for seed in ref["seeds"]]
    residuals = [full_pose.residual(R, t, observed, focal) for R, t in refined]
    chosen = 0 if residuals[0] <= residuals[1] else 1
    return (refined[chosen], refined[1 - chosen]) if both else refined[chosen]


METHODS = [
    ("engine, reduced, 3 steps (fixed point)", None),
    ("no refinement (better seed)", lambda ref, obs, focal: reduced_pose(ref, obs, focal, 0)),
    ("reduced, 3 steps", lambda ref, obs, focal: reduced_pose(ref, obs, focal, reference.STEPS)),
    (f"reduced, {LONG_STEPS} steps", lambda ref, obs, focal: reduced_pose(ref, obs, focal, LONG_STEPS)),
    ("full six-parameter, 3 steps", lambda ref, obs, focal: full_refined_pose(ref, obs, focal, 3)),
    (f"full six-parameter, {LONG_STEPS} steps",
     lambda ref, obs, focal: full_refined_pose(ref, obs, focal, LONG_STEPS)),
]


def measure(count, seed):
    rng = np.random.default_rng(seed)
    errors = {name: [[] for _ in SIZES] for name, _ in METHODS}
    # Smallest markers after the long full refinement: off by more than 90 degrees, and of those, with the
    # other solution within 20 degrees of the true pose
    flipped = [0, 0]
    skipped = 0
    for _ in range(count):
        side = math.exp(rng.uniform(math.log(SIZES[0][0]), math.log(SIZES[-1][1])))
        scene = scenes.random_scene(rng, side_px=side)
        words = scenes.render_contour(scene)
        engine = engine_pose(scene, words)
        if engine is None:
            skipped += 1
            continue
        fx, fy, cx, cy = (value / 1024 for value in scene.intrinsics_q())
        ref = reference.solve(words, (fx, fy, cx, cy))
        origin = ref["origin"]
        observed = [((origin[0] + q[0] - cx) / fx, (origin[1] + q[1] - cy) / fy) for q in ref["corners"]]
        size = next(index for index, (low, high) in enumerate(SIZES) if side < high)
        for name, method in METHODS:
            R, t = engine if method is None else method(ref, observed, (fx, fy))
            errors[name][size].append((rotation_error(R, scene.R), translation_error(t, scene.t)))
        if size == 0:
            (R, _), (other, _) = full_refined_pose(ref, observed, (fx, fy), LONG_STEPS, both=True)
            if rotation_error(R, scene.R) > 90:
                flipped[0] += 1
                flipped[1] += rotation_error(other, scene.R) < 20
    return errors, skipped, flipped


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 600
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 2024
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    errors, skipped, flipped = measure(count, seed)
    print(f"{count} scenes from tests/scenes.py, seed {seed}, commit {commit}; "
          f"{skipped} left out (engine saturated or degenerate)")
    print("rotation error in degrees, translation error relative to |t|: median / 95th percentile")
    print()
    header = "".join(f" | {low}-{high} px: rotation, translation" for low, high in SIZES)
    print(f"{'method':42s}{header}")
    for name, _ in METHODS:
        cells = []
        for size in range(len(SIZES)):
            values = np.array(errors[name][size])
            if len(values) == 0:
                cells.append(" | no markers")
                continue
            rotation = np.percentile(values[:, 0], [50, 95])
            translation = np.percentile(values[:, 1], [50, 95])
            cells.append(f" | n={len(values):3d} {rotation[0]:.3f} / {rotation[1]:.2f} deg, "
                         f"{translation[0]:.2e} / {translation[1]:.2e}")
        print(f"{name:42s}{''.join(cells)}")
    low, high = SIZES[0]
    print(f"\nfull six-parameter, {LONG_STEPS} steps, {low}-{high} px: {flipped[0]} off by more than 90 deg, "
          f"{flipped[1]} of them with the other solution within 20 deg")


if __name__ == "__main__":
    main()
