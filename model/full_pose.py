"""Full six-parameter Gauss-Newton refinement of a marker pose, in double precision.

The engine refines only tilt, spin and scale (model/reference.py). This one moves the whole pose, rotation
and translation, on the same four corners, so that the two can be compared against the true pose.
"""

import numpy as np

from .reference import TAG_CORNERS


def skew(v):
    return np.array([[0, -v[2], v[1]], [v[2], 0, -v[0]], [-v[1], v[0], 0]])


def rodrigues(w):
    angle = np.linalg.norm(w)
    if angle < 1e-12:
        return np.eye(3) + skew(w)
    k = skew(w / angle)
    return np.eye(3) + np.sin(angle) * k + (1 - np.cos(angle)) * k @ k


def corner_rows(R, t, observed, focal):
    """Residuals in pixels and their Jacobian over (w, dt), with R <- R exp([w]x) and t <- t + dt."""
    residuals = []
    rows = []
    for corner, (X, Y) in enumerate(TAG_CORNERS):
        point = np.array([X, Y, 0.0])
        P = R @ point + t
        u, v = P[0] / P[2], P[1] / P[2]
        projection = np.array([[1 / P[2], 0, -u / P[2]], [0, 1 / P[2], -v / P[2]]])
        scale = np.diag(focal)
        residuals.extend(scale @ np.array([u - observed[corner][0], v - observed[corner][1]]))
        rows.extend(scale @ projection @ np.hstack([-R @ skew(point), np.eye(3)]))
    return np.array(residuals), np.array(rows)


def residual(R, t, observed, focal):
    """Sum of squared corner reprojection errors in pixels."""
    r, _ = corner_rows(R, t, observed, focal)
    return float(r @ r)


def refine(R, t, observed, focal, steps):
    """Gauss-Newton steps on all six parameters. observed holds the corners in normalised image coordinates,
    focal is (fx, fy) for the pixel weights."""
    R = np.array(R, dtype=float)
    t = np.array(t, dtype=float)
    for _ in range(steps):
        r, J = corner_rows(R, t, observed, focal)
        step, *_ = np.linalg.lstsq(J, -r, rcond=None)
        R = R @ rodrigues(step[:3])
        t = t + step[3:]
    return R, t
