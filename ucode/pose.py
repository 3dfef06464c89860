"""Pose microprogram: line fit, corners, homography, cell centres and pose."""

from model import params as P
from ucode.asm import Program, ONE, r, rel, at, inp, k, sign

LANES = P.LANES
UNIT = 1 << 22


def onehot(lane, value=UNIT):
    return [value if index == lane else 0 for index in range(LANES)]


def same(value):
    return [value] * LANES


def cell_of(lane, round_):
    """Payload cell carried by `lane` in emit round `round_` (tags round+1 and round+10)."""
    return 4 * round_ + lane


def cell_centre(cell):
    """Cell centre in the tag frame, tag side 1, 8 x 8 grid with a one-cell border."""
    row, col = divmod(cell, 6)
    return (col - 2.5) / 8, (2.5 - row) / 8


def constants():
    table = {
        "one": same(UNIT),
        "half": same(UNIT >> 1),
        "q20": same(1 << 20),
        "u11": same(1 << 11),
        "u12": same(1 << 12),
        "rh": same(round(UNIT / 2 ** 0.5)),
        "even": [UNIT, 0, UNIT, 0],
        "odd": [0, UNIT, 0, UNIT],
        "cs": [-(UNIT >> 1), UNIT >> 1, -(UNIT >> 1), UNIT >> 1],
    }
    for lane in range(LANES):
        table[f"oh{lane}"] = onehot(lane)
    for round_ in range(9):
        table[f"cx{round_}"] = [round(cell_centre(cell_of(lane, round_))[0] * UNIT) for lane in range(LANES)]
        table[f"cy{round_}"] = [round(cell_centre(cell_of(lane, round_))[1] * UNIT) for lane in range(LANES)]
    return table


def each_lane(p, kind, dst, src):
    """One reciprocal per lane on the lane's own register."""
    for lane in range(LANES):
        getattr(p, kind)(dst, src, lane, 1 << lane)


def line_fit(p):
    p.phase("line fit")
    # Direction from the scatter matrix, normalised by its trace
    p.sete()
    p.chain("trace", [(1, inp(P.IN_CXX), k("one")), (1, inp(P.IN_CYY), k("one"))], 23)
    each_lane(p, "rcp", "inv_trace", "trace")
    p.chain("ca", [(1, inp(P.IN_CXX), r("inv_trace")), (-1, inp(P.IN_CYY), r("inv_trace"))], -21, use_e=True)
    p.chain("cb", [(1, inp(P.IN_CXY), r("inv_trace"))], -22, use_e=True)
    p.chain("cq", [(1, r("ca"), r("ca")), (1, r("cb"), r("cb"))], 22)

    # Centroid
    p.sete()
    p.chain("count", [(1, inp(P.IN_N), k("one"))], 22)
    each_lane(p, "rcp", "inv_count", "count")
    p.chain("px", [(1, inp(P.IN_SX), r("inv_count"))], -11, use_e=True)
    p.chain("py", [(1, inp(P.IN_SY), r("inv_count"))], -11, use_e=True)

    # Double-angle cosine and sine
    p.sete()
    each_lane(p, "rsq", "inv_root", "cq")
    p.chain("c2", [(1, r("ca"), r("inv_root"))], -11, use_e=True)
    p.chain("s2", [(1, r("cb"), r("inv_root"))], -11, use_e=True)

    # Half-angle direction, branch-free on the sign of the cosine
    p.chain("keep", [(1, ONE, k("one")), (1, ONE, sign("c2"))], 23)
    p.chain("swap", [(1, ONE, k("one")), (-1, ONE, sign("c2"))], 23)
    p.chain("dx", [(1, ONE, r("keep")), (1, r("c2"), r("keep")), (1, r("s2"), r("swap"))], 23)
    p.chain("dy", [(1, r("s2"), r("keep")), (1, ONE, r("swap")), (-1, r("c2"), r("swap"))], 23)
    p.chain("moment", [(1, r("px"), r("dy")), (-1, r("py"), r("dx"))], 22)


def corners(p):
    p.phase("corners")
    # Lane k intersects line k-1 with line k
    p.chain("num", [(1, rel("moment", -1), k("one")), (-1, rel("dy", -1), r("px")),
                    (1, rel("dx", -1), r("py"))], 22)
    p.chain("det", [(1, rel("dy", -1), r("dx")), (-1, rel("dx", -1), r("dy"))], 22)
    p.sete()
    each_lane(p, "rcp", "inv_det", "det")
    p.chain("run", [(1, r("num"), r("inv_det"))], -21, use_e=True)
    p.chain("qx", [(1, r("px"), k("half")), (1, r("run"), r("dx"))], 21)
    p.chain("qy", [(1, r("py"), k("half")), (1, r("run"), r("dy"))], 21)


def homography(p):
    p.phase("homography")
    # Side vectors W_k = q_{k+1} - q_{k+2}, scaled by the L1 lengths of W_0 and W_2
    p.chain("wx", [(1, rel("qx", 1), k("one")), (-1, rel("qx", 2), k("one"))], 22)
    p.chain("wy", [(1, rel("qy", 1), k("one")), (-1, rel("qy", 2), k("one"))], 22)
    p.chain("side", [(1, r("wx"), sign("wx")), (1, r("wy"), sign("wy"))], 23)
    p.chain("span", [(1, at("side", 0), k("one")), (1, at("side", 2), k("one"))], 22)
    p.sete()
    p.rcp("inv_span", "span", 0, 0b1111)
    p.chain("ux", [(1, r("wx"), r("inv_span"))], -19, use_e=True)
    p.chain("uy", [(1, r("wy"), r("inv_span"))], -19, use_e=True)

    # Heckbert's determinants: den in lane 0, g numerator in lane 1, h numerator in lane 0
    p.chain("cross1", [(1, rel("ux", 1), r("uy")), (-1, rel("uy", 1), r("ux"))], 20)
    p.chain("cross2", [(1, rel("uy", 2), r("ux")), (-1, rel("ux", 2), r("uy"))], 20)
    p.chain("cross3", [(1, rel("uy", 3), r("ux")), (-1, rel("ux", 3), r("uy")),
                       (1, rel("uy", 1), r("ux")), (-1, rel("ux", 1), r("uy"))], 20)
    p.sete()
    p.rcp("inv_den", "cross1", 0, 0b1111)
    p.chain("g", [(1, at("cross2", 1), r("inv_den"))], -20, use_e=True)
    p.chain("h", [(1, at("cross3", 0), r("inv_den"))], -20, use_e=True)

    # Rows of the tag-to-image homography: x = (X0 + XX x - XY y) / (W0 + g x - h y)
    p.chain("wc", [(1, ONE, k("q20")), (1, r("g"), k("half")), (1, r("h"), k("half"))], 22)
    for axis, origin, corner in (("x", P.IN_X0, "qx"), ("y", P.IN_Y0, "qy")):
        w = "w" + axis
        p.chain("o" + axis, [(1, inp(origin), k("one")), (1, at(corner, 0), k("u11"))], 11)
        p.chain("hx" + axis, [(1, r("o" + axis), r("g")), (-1, at(w, 3), k("q20")), (-1, at(w, 3), r("g"))], 22)
        p.chain("hy" + axis, [(1, r("o" + axis), r("h")), (1, at(w, 2), k("q20")), (1, at(w, 2), r("h"))], 22)
        p.chain("m" + axis, [(1, at(w, 2), k("q20")), (1, at(w, 2), r("h")),
                             (-1, at(w, 3), k("q20")), (-1, at(w, 3), r("g"))], 22)
        p.chain("h0" + axis, [(1, r("o" + axis), r("wc")), (1, r("m" + axis), k("half"))], 22)


def cells(p):
    p.phase("cell centres")
    # One round per emit tag pair; lane k carries cell 4*round + k
    for round_ in range(9):
        cx = k(f"cx{round_}")
        cy = k(f"cy{round_}")
        p.chain("cw", [(1, ONE, r("wc")), (1, r("g"), cx), (-1, r("h"), cy)], 22)
        p.chain("cnx", [(1, r("h0x"), k("one")), (1, r("hxx"), cx), (-1, r("hyx"), cy)], 22)
        p.chain("cny", [(1, r("h0y"), k("one")), (1, r("hxy"), cx), (-1, r("hyy"), cy)], 22)
        p.sete()
        each_lane(p, "rcp", "inv_w", "cw")
        p.chain("cellx", [(1, r("cnx"), r("inv_w"))], -19, use_e=True, tag=P.TAG_CELL_X + round_)
        p.chain("celly", [(1, r("cny"), r("inv_w"))], -19, use_e=True, tag=P.TAG_CELL_Y + round_)


def decompose(p):
    p.phase("decomposition")
    # 1/fx in lanes 0 and 1, 1/fy in lanes 2 and 3
    p.copy("fxr", inp(P.IN_FX))
    p.copy("fyr", inp(P.IN_FY))
    p.sete()
    p.rcp("inv_f", "fxr", 0, 0b0011)
    p.rcp("inv_f", "fyr", 2, 0b1100)
    p.chain("focal", [(1, ONE, r("inv_f"))], -18, use_e=True)

    # Lanes 0 and 3 take the X column, lane 1 the Y column, lane 2 the centre column
    p.chain("sw", [(1, r("g"), k("oh0")), (1, r("g"), k("oh3")), (-1, r("h"), k("oh1")), (1, r("wc"), k("oh2"))], 22)
    for axis, centre, lane in (("x", P.IN_CX, 0), ("y", P.IN_CY, 2)):
        p.chain("sk" + axis, [(1, r("hx" + axis), k("oh0")), (1, r("hx" + axis), k("oh3")),
                              (-1, r("hy" + axis), k("oh1")), (1, r("h0" + axis), k("oh2"))], 22)
        p.chain("sc" + axis, [(1, r("sk" + axis), k("half")), (-1, inp(centre), r("sw"))], 21)
        p.chain("n" + axis, [(1, at("focal", lane), r("sc" + axis))], 19)

    # Lanes 0 and 1 scale by their column's L1 length, lanes 2 and 3 by the centre column's
    # third component: lane 2 then holds (tx/tz, ty/tz, 1), lane 3 the X column over tz
    p.chain("l1", [(1, r("nx"), sign("nx")), (1, r("ny"), sign("ny")), (1, r("sw"), sign("sw"))], 22)
    p.sete()
    p.rcp("inv_l1", "l1", 0, 0b0001)
    p.rcp("inv_l1", "l1", 1, 0b0010)
    p.rcp("inv_l1", "sw", 2, 0b1100)
    for axis in ("x", "y", "w"):
        source = "sw" if axis == "w" else "n" + axis
        p.chain("v" + axis, [(1, r(source), r("inv_l1"))], -20, use_e=True)
    p.chain("vq", [(1, r("vx"), r("vx")), (1, r("vy"), r("vy")), (1, r("vw"), r("vw"))], 22)

    # Unit X and Y columns in lanes 0 and 1, the unit ray to the centre in lane 2
    p.sete()
    p.rsq("inv_len", "vq", 0, 0b1001)
    p.rsq("inv_len", "vq", 1, 0b0010)
    p.rsq("inv_len", "vq", 2, 0b0100)
    for axis in ("x", "y", "w"):
        p.chain("u" + axis, [(1, r("v" + axis), r("inv_len"))], -11, use_e=True)

    # The unit X column in every lane for the scale, sigma = |X column| / tz = 1 / tz, and the centre
    # ray (tx/tz, ty/tz)
    for axis in ("x", "y", "w"):
        p.copy("a" + axis, at("u" + axis, 0))
    p.chain("scale", [(1, at("vx", 3), r("ax")), (1, at("vy", 3), r("ay")), (1, at("vw", 3), r("aw"))], 20)
    p.chain("tx", [(1, at("vx", 2), k("one"))], 20)
    p.chain("ty", [(1, at("vy", 2), k("one"))], 20)
    half_sum_difference(p, "hw", "u", 0, 1)
    orthonormalise(p, "hw")


def half_sum_difference(p, name, source, first, second):
    """Half difference (even lanes) and half sum (odd lanes) of the columns in lanes first and second of
    source, into name."""
    for axis in ("x", "y", "w"):
        p.chain(name + axis, [(1, at(source + axis, first), k("half")), (1, at(source + axis, second), k("cs"))], 22)


def orthonormalise(p, hw):
    """The orthonormal pair nearest to two unit columns into a and b, and their cross product into r3, in
    every lane. hw holds the columns' half difference in the even lanes and half sum in the odd lanes.

    The two are orthogonal; each is brought to unit length by RSQ, and a = (sum + difference) / sqrt 2,
    b = (sum - difference) / sqrt 2."""
    p.chain("hq", [(1, r(hw + "x"), r(hw + "x")), (1, r(hw + "y"), r(hw + "y")), (1, r(hw + "w"), r(hw + "w"))], 22)
    p.sete()
    p.rsq("inv_h", "hq", 0, 0b0101)
    p.rsq("inv_h", "hq", 1, 0b1010)
    for axis in ("x", "y", "w"):
        p.chain("hu" + axis, [(1, r(hw + axis), r("inv_h"))], -11, use_e=True)
    for axis in ("x", "y", "w"):
        p.chain("a" + axis, [(1, at("hu" + axis, 1), k("rh")), (1, at("hu" + axis, 0), k("rh"))], 22)
        p.chain("b" + axis, [(1, at("hu" + axis, 1), k("rh")), (-1, at("hu" + axis, 0), k("rh"))], 22)
    p.chain("r3x", [(1, r("ay"), r("bw")), (-1, r("aw"), r("by"))], 22)
    p.chain("r3y", [(1, r("aw"), r("bx")), (-1, r("ax"), r("bw"))], 22)
    p.chain("r3w", [(1, r("ax"), r("by")), (-1, r("ay"), r("bx"))], 22)


def unit_columns(p):
    """Columns a and b of each solution brought to unit length: lanes 0 and 1 hold solution A's, lanes 2
    and 3 solution B's, a in the even lane and b in the odd one."""
    for axis in ("x", "y", "w"):
        p.chain("nv" + axis, [(1, r("a" + axis), k("even")), (1, r("b" + axis), k("odd"))], 22)
    # A quarter of the squared length: the refinement's first-order turns lengthen the columns
    p.chain("nq", [(1, r("nvx"), r("nvx")), (1, r("nvy"), r("nvy")), (1, r("nvw"), r("nvw"))], 24)
    p.sete()
    each_lane(p, "rsq", "inv_n", "nq")
    for axis in ("x", "y", "w"):
        p.chain("nu" + axis, [(1, r("nv" + axis), r("inv_n"))], -10, use_e=True)


def pair_sum(name):
    """Terms of a sum over the lane pair: own value plus the partner's (lane k xor 1)."""
    return [(1, r(name), k("even")), (1, rel(name, 1), k("even")),
            (1, rel(name, 3), k("odd")), (1, r(name), k("odd"))]


def seed_solutions(p):
    p.phase("two solutions")
    # Corner offsets sigma*cs and the distance tz = 1/sigma for the step lengths
    p.chain("vc", [(1, r("scale"), k("cs"))], 22)
    p.sete()
    p.rcp("inv_scale", "scale", 0, 0b1111)
    p.chain("depth", [(1, ONE, r("inv_scale"))], -13, use_e=True)

    # Observed corners in normalised image coordinates; lanes 0 and 2 hold corners 0
    # and 1, lanes 1 and 3 corners 2 and 3
    for name, corner_even, corner_odd in (("o1", 0, 2), ("o2", 1, 3)):
        for axis, origin, centre, lane in (("x", P.IN_X0, P.IN_CX, 0), ("y", P.IN_Y0, P.IN_CY, 2)):
            q = "q" + axis
            p.chain("os", [(1, at(q, corner_even), k("even")), (1, at(q, corner_odd), k("odd"))], 22)
            p.chain("od", [(1, inp(origin), k("one")), (1, r("os"), k("u11")), (-1, inp(centre), k("u12"))], 12)
            p.chain(name + axis, [(1, at("focal", lane), r("od"))], 20)

    # Solution B: the first two columns mirrored about the ray to the centre (lanes 2, 3)
    for axis in ("x", "y", "w"):
        p.chain("ray" + axis, [(1, at("u" + axis, 2), k("oh2")), (1, at("u" + axis, 2), k("oh3"))], 22)
    for column in ("a", "b"):
        p.chain("dot", [(1, at("ux", 2), r(column + "x")), (1, at("uy", 2), r(column + "y")),
                        (1, at("uw", 2), r(column + "w"))], 21)
        for axis in ("x", "y", "w"):
            p.chain(column + axis, [(1, r(column + axis), k("one")), (-1, r("dot"), r("ray" + axis))], 22)
    p.chain("r3x", [(1, r("ay"), r("bw")), (-1, r("aw"), r("by"))], 22)
    p.chain("r3y", [(1, r("aw"), r("bx")), (-1, r("ax"), r("bw"))], 22)
    p.chain("r3w", [(1, r("ax"), r("by")), (-1, r("ay"), r("bx"))], 22)


def accumulate(p, name, terms, shift, first, scale):
    """A sum over the lane's two corners; the second corner adds the first one's value."""
    if not first:
        terms = [(1, r(name), k(scale))] + terms
    p.chain(name, terms, shift)


def project(p, corner, final=False):
    """Corner 1 or 2 of the lane's solution: residual and, for a step, the Jacobian terms.

    Corner 1 sits at sigma*cs*(a - b), corner 2 at -sigma*cs*(a + b) from the centre ray."""
    c = str(corner)
    s1 = 1 if corner == 1 else -1
    for axis, base in (("x", "tx"), ("y", "ty")):
        p.chain("p" + axis, [(1, r(base), k("one")), (s1, r("vc"), r("a" + axis)), (-1, r("vc"), r("b" + axis))], 24)
    # Depth 1 + ez; corner 2 keeps -ez so that every chain starts with a positive term
    p.chain("ez", [(1, r("vc"), r("aw")), (-s1, r("vc"), r("bw"))], 22)
    p.chain("iz", [(1, ONE, k("one")), (-s1, r("ez"), k("one"))], 23)
    p.chain("e2", [(1, r("ez"), r("ez"))], 22)
    for power in ("e2", "e4", "e8"):
        p.chain("iz", [(1, r("iz"), k("one")), (1, r("iz"), r(power))], 22)
        if power != "e8":
            p.chain("e4" if power == "e2" else "e8", [(1, r(power), r(power))], 22)
    p.chain("rx" + c, [(1, r("px"), r("iz")), (-1, r("o" + c + "x"), k("half"))], 21)
    p.chain("ry" + c, [(1, r("py"), r("iz")), (-1, r("o" + c + "y"), k("half"))], 21)
    if final:
        return

    # Image motion per unit motion along the normal (tilt)
    p.chain("i2", [(1, r("iz"), r("iz"))], 23)
    p.chain("xq", [(1, r("px"), r("i2"))], 18)
    p.chain("yq", [(1, r("py"), r("i2"))], 18)
    p.chain("gx", [(1, r("iz"), r("r3x")), (-1, r("xq"), r("r3w"))], 22)
    p.chain("gy", [(1, r("iz"), r("r3y")), (-1, r("yq"), r("r3w"))], 22)
    p.chain("pg" + c, [(1, r("gx"), r("rx" + c)), (1, r("gy"), r("ry" + c))], 20)
    p.chain("wg" + c, [(1, r("gx"), r("gx")), (1, r("gy"), r("gy"))], 23)

    # Along the offset (scale) and along its quarter turn (spin)
    p.chain("izc", [(1, r("iz"), k("cs"))], 22)
    p.chain("xqc", [(1, r("xq"), k("cs"))], 22)
    p.chain("yqc", [(1, r("yq"), k("cs"))], 22)
    first = corner == 1
    # Offset of corner 1: cs(a - b); of corner 2: -cs(a + b), kept negated in j
    # Turn of corner 1: cs(a + b); of corner 2: cs(a - b)
    minus = lambda m, axis, q: [(1, r(m), r("a" + axis)), (-1, r(m), r("b" + axis)),
                                (-1, r(q), r("aw")), (1, r(q), r("bw"))]
    plus = lambda m, axis, q: [(1, r(m), r("a" + axis)), (1, r(m), r("b" + axis)),
                               (-1, r(q), r("aw")), (-1, r(q), r("bw"))]
    offset, turn = (minus, plus) if first else (plus, minus)
    for name, form in (("j", offset), ("k", turn)):
        p.chain(name + "x", form("izc", "x", "xqc"), 22)
        p.chain(name + "y", form("izc", "y", "yqc"), 22)
        sign_ = 1 if (name == "k" or first) else -1
        accumulate(p, "p" + name, [(sign_, r(name + "x"), r("rx" + c)), (sign_, r(name + "y"), r("ry" + c))],
                   20, first, "q20")
        accumulate(p, "w" + name, [(1, r(name + "x"), r(name + "x")), (1, r(name + "y"), r(name + "y"))],
                   22, first, "one")


def gauss_newton_step(p):
    p.phase("Gauss-Newton step")
    project(p, 1)
    project(p, 2)

    # Levenberg-Marquardt damping (tz/128)^2, which holds back small and distant markers
    p.chain("dsq", [(1, r("depth"), r("depth"))], 24)

    # Tilt: even lanes the diagonal through corners 0 and 2, odd lanes corners 1 and 3
    p.chain("wd", [(1, r("wg1"), k("even")), (1, rel("wg1", 1), k("even")),
                   (1, rel("wg2", 3), k("odd")), (1, r("wg2"), k("odd")), (1, ONE, k("u11"))], 25)
    p.chain("wd", [(1, r("wd"), k("one")), (1, r("dsq"), k("one"))], 22)
    p.chain("nd", [(1, r("pg1"), k("even")), (-1, rel("pg1", 1), k("even")),
                   (1, rel("pg2", 3), k("odd")), (-1, r("pg2"), k("odd"))], 22)
    p.sete()
    each_lane(p, "rcp", "inv_wd", "wd")
    p.chain("dd", [(1, r("nd"), r("inv_wd"))], -17, use_e=True)

    # Scale in even lanes, spin in odd lanes
    p.chain("ws", [(1, r("wj"), k("even")), (1, rel("wj", 1), k("even")),
                   (1, r("wk"), k("odd")), (1, rel("wk", 3), k("odd"))], 26)
    p.chain("ws", [(1, r("ws"), k("one")), (1, r("dsq"), k("one"))], 22)
    p.chain("ns", [(1, r("pj"), k("even")), (1, rel("pj", 1), k("even")),
                   (1, r("pk"), k("odd")), (1, rel("pk", 3), k("odd"))], 22)
    p.sete()
    each_lane(p, "rcp", "inv_ws", "ws")
    p.chain("ds", [(1, r("ns"), r("inv_ws"))], -17, use_e=True)

    p.chain("dm", [(1, r("dd"), k("even")), (1, rel("dd", 3), k("odd"))], 22)
    p.chain("dp", [(1, rel("dd", 1), k("even")), (1, r("dd"), k("odd"))], 22)
    p.chain("de", [(1, r("ds"), k("even")), (1, rel("ds", 3), k("odd"))], 22)
    p.chain("dg", [(1, rel("ds", 1), k("even")), (1, r("ds"), k("odd"))], 22)
    p.chain("na", [(1, r("depth"), r("dm")), (1, r("depth"), r("dp"))], 13)
    p.chain("nb", [(1, r("depth"), r("dm")), (-1, r("depth"), r("dp"))], 13)
    p.chain("ne", [(1, r("depth"), r("de"))], 13)
    p.chain("ng", [(1, r("depth"), r("dg"))], 13)

    # R <- R exp([w]x), w = (-na, -nb, -ng), first order; sigma <- sigma (1 - ne)
    for axis in ("x", "y", "w"):
        p.chain("n3" + axis, [(1, r("r3" + axis), k("one")), (-1, r("nb"), r("a" + axis)),
                              (1, r("na"), r("b" + axis))], 22)
        p.chain("na" + axis, [(1, r("a" + axis), k("one")), (1, r("nb"), r("r3" + axis)),
                              (-1, r("ng"), r("b" + axis))], 22)
        p.chain("b" + axis, [(1, r("b" + axis), k("one")), (-1, r("na"), r("r3" + axis)),
                             (1, r("ng"), r("a" + axis))], 22)
    for axis in ("x", "y", "w"):
        p.copy("r3" + axis, r("n3" + axis))
        p.copy("a" + axis, r("na" + axis))
    p.chain("vc", [(1, r("vc"), k("one")), (-1, r("vc"), r("ne"))], 22)
    p.chain("depth", [(1, r("depth"), k("one")), (1, r("depth"), r("ne"))], 22)


def select_and_emit(p):
    p.phase("selection and pose emits")
    unit_columns(p)
    # Squared corner residuals in pixels, summed over the four corners of each solution
    project(p, 1, final=True)
    project(p, 2, final=True)
    terms = []
    for c in ("1", "2"):
        p.chain("qx" + c, [(1, r("rx" + c), inp(P.IN_FX))], 18)
        p.chain("qy" + c, [(1, r("ry" + c), inp(P.IN_FY))], 18)
        terms += [(1, r("qx" + c), r("qx" + c)), (1, r("qy" + c), r("qy" + c))]
    p.chain("res2", terms, 18)
    p.chain("res", pair_sum("res2"), 22)

    # Lower residual wins, solution A on a tie
    p.chain("diff", [(1, at("res", 2), k("one")), (-1, at("res", 0), k("one"))], 22)
    p.chain("pick_a", [(1, ONE, k("one")), (1, ONE, sign("diff"))], 23)
    p.chain("pick_b", [(1, ONE, k("one")), (-1, ONE, sign("diff"))], 23)

    # Translation t = (tx, ty, 1) / sigma of each solution
    p.sete()
    p.rcp("inv_scale", "vc", 1, 0b0011)
    p.rcp("inv_scale", "vc", 3, 0b1100)
    for axis, base in (("x", "tx"), ("y", "ty")):
        p.chain("t" + axis, [(1, r(base), r("inv_scale"))], -12, use_e=True)
    p.chain("tw", [(1, ONE, r("inv_scale"))], -12, use_e=True)

    for name in ("tx", "ty", "tw"):
        p.chain("s" + name, [(1, at(name, 0), r("pick_a")), (1, at(name, 2), r("pick_b"))], 22)

    # Half difference and half sum of the chosen solution's unit columns, made orthonormal: R = [a b r3]
    p.chain("pah", [(1, r("pick_a"), k("half"))], 22)
    p.chain("pbh", [(1, r("pick_b"), k("half"))], 22)
    p.chain("pac", [(1, r("pick_a"), k("cs"))], 22)
    p.chain("pbc", [(1, r("pick_b"), k("cs"))], 22)
    for axis in ("x", "y", "w"):
        p.chain("cu" + axis, [(1, at("nu" + axis, 0), r("pah")), (1, at("nu" + axis, 2), r("pbh")),
                              (1, at("nu" + axis, 1), r("pac")), (1, at("nu" + axis, 3), r("pbc"))], 22)
    orthonormalise(p, "cu")

    # Rows of [R | t]: lanes 0 to 2 carry R[row][lane], lane 3 t[row]
    for row, axis in enumerate(("x", "y", "w")):
        p.chain("row", [(1, r("a" + axis), k("oh0")), (1, r("b" + axis), k("oh1")),
                        (1, r("r3" + axis), k("oh2")), (1, r("st" + axis), k("oh3"))], 22,
                tag=P.TAG_POSE_ROW + row)
    p.chain("chosen", [(1, at("res", 0), r("pick_a")), (1, at("res", 2), r("pick_b"))], 22)
    p.chain("other", [(1, at("res", 0), r("pick_b")), (1, at("res", 2), r("pick_a"))], 22)
    p.chain("residual", [(1, r("chosen"), k("oh0")), (1, r("other"), k("oh1"))], 22, tag=P.TAG_RESIDUAL)


def build():
    p = Program(constants())
    line_fit(p)
    corners(p)
    homography(p)
    cells(p)
    decompose(p)
    seed_solutions(p)
    with p.loop(3):
        gauss_newton_step(p)
    select_and_emit(p)
    return p


def program():
    """(ROM words, constant table per lane)."""
    p = build()
    rom, _ = p.assemble()
    return rom, const_table(p)


def const_table(p):
    return p.const_table()
