"""Six-parameter refinement of the measurement script on exact corners."""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import scenes  # noqa: E402
from model import full_pose, reference  # noqa: E402


def test_converges_to_the_scene_pose():
    rng = np.random.default_rng(5)
    for _ in range(5):
        scene = scenes.random_scene(rng, side_px=200, tilt=0.6)
        corners = scene.corners()
        observed = [((x - scene.cx) / scene.fx, (y - scene.cy) / scene.fy) for x, y in corners]
        start = scene.R @ full_pose.rodrigues(np.array([0.05, -0.04, 0.03]))
        R, t = full_pose.refine(start, scene.t * 1.02, observed, (scene.fx, scene.fy), 8)
        assert np.abs(R - scene.R).max() < 1e-9
        assert np.abs(t - scene.t).max() < 1e-9 * np.linalg.norm(scene.t)
        assert full_pose.residual(R, t, observed, (scene.fx, scene.fy)) < 1e-12


def test_reference_seed_refines_to_the_scene_pose():
    rng = np.random.default_rng(6)
    scene = scenes.random_scene(rng, side_px=300, tilt=0.5)
    ref = reference.solve(scenes.render_contour(scene), (scene.fx, scene.fy, scene.cx, scene.cy))
    origin = ref["origin"]
    observed = [((origin[0] + q[0] - scene.cx) / scene.fx, (origin[1] + q[1] - scene.cy) / scene.fy)
                for q in ref["corners"]]
    R, t = full_pose.refine(ref["seeds"][ref["chosen"]], ref["seed_t"], observed, (scene.fx, scene.fy), 10)
    assert np.abs(R - scene.R).max() < 0.01
    assert np.abs(t - scene.t).max() < 0.01 * np.linalg.norm(scene.t)
