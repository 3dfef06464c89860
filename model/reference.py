"""Double-precision pose pipeline on the same inputs as the microprogram.

It follows the microprogram's algorithm step by step, without fixed-point formats, so the
difference between the two is the arithmetic error of the engine.
"""

import math

import numpy as np

from . import front

TAG_CORNERS = np.array([[-0.5, 0.5], [0.5, 0.5], [0.5, -0.5], [-0.5, -0.5]])


def cell_centre(cell):
    row, col = divmod(cell, 6)
    return (col - 2.5) / 8, (2.5 - row) / 8


def side_points(points, corners):
    sides = [[] for _ in range(4)]
    for index, (x, y) in enumerate(points):
        sides[front.side_of(index, corners)].append((x, y))
    return sides


def fit_line(points, origin):
    """Centroid and unnormalised direction of the total least-squares line."""
    pts = np.asarray(points, dtype=float) - origin
    centroid = pts.mean(axis=0)
    d = pts - centroid
    cxx, cyy, cxy = (d[:, 0] ** 2).sum(), (d[:, 1] ** 2).sum(), (d[:, 0] * d[:, 1]).sum()
    a = (cxx - cyy) / 2
    b = cxy
    r = math.hypot(a, b)
    if r == 0:
        raise ZeroDivisionError("isotropic side")
    c2, s2 = a / r, b / r
    direction = np.array([1 + c2, s2]) if c2 >= 0 else np.array([s2, 1 - c2])
    return centroid, direction


def intersect(line_a, line_b):
    (ca, da), (cb, db) = line_a, line_b
    det = db[0] * da[1] - db[1] * da[0]
    num = (ca[0] * da[1] - ca[1] * da[0]) - (cb[0] * da[1] - cb[1] * da[0])
    return cb + num / det * db


def heckbert(corners):
    """Tag-frame homography (x, y, 1) -> image, relative to corner 0's origin, in the
    microprogram's form: rows (X0, XX, -XY) etc. returned as a 3x3 matrix on (x, y, 1)."""
    q = np.asarray(corners, dtype=float)
    w = [q[(k + 1) % 4] - q[(k + 2) % 4] for k in range(4)]

    def cross(u, v):
        return u[0] * v[1] - u[1] * v[0]

    den = cross(w[1], w[0])
    g = cross(w[1], w[3]) / den
    h = (cross(w[0], w[3]) + cross(w[0], w[1])) / den
    e1 = -w[3]
    e3 = w[2]
    a = (1 + g) * e1
    b = (1 + h) * e3
    wc = 1 + (g + h) / 2
    H = np.zeros((3, 3))
    H[:2, 0] = a
    H[:2, 1] = -b
    H[:2, 2] = (a + b) / 2
    H[2] = [g, -h, wc]
    # Translate from corner-0-relative to the lines' origin
    T = np.array([[1, 0, q[0][0]], [0, 1, q[0][1]], [0, 0, 1.0]])
    return T @ H


def project(H, x, y):
    p = H @ np.array([x, y, 1.0])
    return p[:2] / p[2]


DAMPING = 2.0 ** -8
DAMPING_DEPTH = 128.0
STEPS = 3


def orthonormalise(a, b):
    """The orthonormal pair nearest to the columns a and b, and its cross product.

    With a and b at unit length, their half sum and half difference are orthogonal; brought to unit
    length, they give a = (sum + difference) / sqrt 2 and b = (sum - difference) / sqrt 2."""
    a = a / np.linalg.norm(a)
    b = b / np.linalg.norm(b)
    s = (a + b) / np.linalg.norm(a + b)
    d = (a - b) / np.linalg.norm(a - b)
    e = (s + d) / np.sqrt(2)
    f = (s - d) / np.sqrt(2)
    return e, f, np.cross(e, f)


def seed_solutions(Hn):
    """Solution A from the homography columns, solution B mirrored about the ray to the centre."""
    h1, h2, h3 = Hn[:, 0], Hn[:, 1], Hn[:, 2]
    a, b, c = orthonormalise(h1 / np.linalg.norm(h1), h2 / np.linalg.norm(h2))
    t = h3 / np.linalg.norm(h1)
    ray = h3 / np.linalg.norm(h3)
    a2 = a - 2 * (ray @ a) * ray
    b2 = b - 2 * (ray @ b) * ray
    return [[a, b, c], [a2, b2, np.cross(a2, b2)]], t


def corner_terms(R, scale, centre, observed):
    """Residual and image motions of every corner in depth-scaled camera coordinates:
    along the tag normal (tilt), along the corner offset (scale) and its quarter turn (spin)."""
    a, b, c = R
    rows = []
    for corner, (X, Y) in enumerate(TAG_CORNERS):
        offset = a * X + b * Y
        turn = -Y * a + X * b
        P = scale * offset + np.array([centre[0], centre[1], 1.0])
        x, y = P[0] / P[2], P[1] / P[2]
        r = np.array([x - observed[corner][0], y - observed[corner][1]])

        def motion(v):
            return np.array([v[0] - x * v[2], v[1] - y * v[2]]) / P[2]

        rows.append((r, motion(c), motion(offset), motion(turn)))
    return rows


def gauss_newton(R, t, observed, steps=STEPS):
    """Refinement of rotation and distance with the tag centre kept on its image ray.

    Tilt about the tag diagonals, spin about the normal and scale each take the Gauss-Newton
    step of their own block of the normal equations."""
    a, b, c = [np.array(v, dtype=float) for v in R]
    scale = 1 / t[2]
    depth = t[2]
    centre = (t[0] / t[2], t[1] / t[2])
    for _ in range(steps):
        rows = corner_terms([a, b, c], scale, centre, observed)
        damping = (depth / DAMPING_DEPTH) ** 2
        p = [g @ r for r, g, _, _ in rows]
        w = [g @ g for _, g, _, _ in rows]
        minus = (p[0] - p[2]) / (w[0] + w[2] + DAMPING + damping)
        plus = (p[1] - p[3]) / (w[1] + w[3] + DAMPING + damping)
        na = depth * (minus + plus)
        nb = depth * (minus - plus)
        ne = depth * sum(j @ r for r, _, j, _ in rows) / (sum(j @ j for _, _, j, _ in rows) + damping)
        ng = depth * sum(k @ r for r, _, _, k in rows) / (sum(k @ k for _, _, _, k in rows) + damping)
        a, b, c = a + nb * c - ng * b, b - na * c + ng * a, c - nb * a + na * b
        scale = scale * (1 - ne)
        depth = depth * (1 + ne)
    return [a, b, c], scale, centre


def translation(scale, centre):
    return np.array([centre[0], centre[1], 1.0]) / scale


def residual(R, scale, centre, observed, focal):
    """Sum of squared corner reprojection errors in pixels."""
    return sum((focal[0] * r[0]) ** 2 + (focal[1] * r[1]) ** 2
               for r, *_ in corner_terms(R, scale, centre, observed))


def solve(words, intrinsics):
    """Every intermediate result for one contour. intrinsics (fx, fy, cx, cy) in pixels."""
    got = front.intake(words)
    points = got["points"]
    origin = np.array(points[0], dtype=float)
    lines = [fit_line(side, origin) for side in side_points(points, got["corners"])]
    corners = [intersect(lines[(k - 1) % 4], lines[k]) for k in range(4)]
    H = heckbert(corners)
    H_abs = np.array([[1, 0, origin[0]], [0, 1, origin[1]], [0, 0, 1.0]]) @ H
    cells = [project(H_abs, *cell_centre(cell)) for cell in range(36)]
    fx, fy, cx, cy = intrinsics
    Kinv = np.array([[1 / fx, 0, -cx / fx], [0, 1 / fy, -cy / fy], [0, 0, 1.0]])
    seeds, t = seed_solutions(Kinv @ H_abs)
    observed = [((origin[0] + q[0] - cx) / fx, (origin[1] + q[1] - cy) / fy) for q in corners]
    refined = [gauss_newton(R, t, observed) for R in seeds]
    residuals = [residual(R, scale, centre, observed, (fx, fy)) for R, scale, centre in refined]
    chosen = 0 if residuals[0] <= residuals[1] else 1
    poses = [np.column_stack(orthonormalise(R[0], R[1])) for R, _, _ in refined]
    translations = [translation(scale, centre) for _, scale, centre in refined]
    return {
        "intake": got,
        "origin": origin,
        "lines": lines,
        "corners": np.array(corners),
        "H": H_abs,
        "cells": np.array(cells),
        "seeds": [np.column_stack(R) for R in seeds],
        "solutions": poses,
        "residuals": residuals,
        "chosen": chosen,
        "translations": translations,
        "seed_t": t,
        "R": poses[chosen],
        "t": translations[chosen],
        "residual": (residuals[chosen], residuals[1 - chosen]),
    }
