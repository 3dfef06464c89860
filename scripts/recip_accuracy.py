#!/usr/bin/env python3
"""Exhaustive accuracy of model/recip.py against double precision, and its register widths.

Every 24-bit operand maps to one normalised mantissa m (and, for rsq, one exponent
parity), so running all 2^23 mantissas per function covers every operand. The error
is in units of the last place of mant (2^-shift). Exits 1 when an error exceeds the
bound or a datapath value leaves its register width.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import recip as model  # noqa: E402

# Largest error allowed by the specification, in ulp of mant
BOUND = 0.52

# Width of each datapath value in rtl/recip_unit.sv, and whether it is signed (b is a factor of a
# product there, not a register)
WIDTHS = {
    'b': (18, False),
    'error': (35, True),
    'd0': (24, True),
    'square': (20, False),
    'cube': (21, True),
    'c': (24, True),
    'n2': (41, False),
}

CASES = (('rcp', 0), ('rsq', 0), ('rsq', 1))


def fits(values, width, signed):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
    return int(values.min()) >= low and int(values.max()) <= high


def case_errors(func, odd):
    """Error in ulp of mant for every mantissa, and the datapath values."""
    m = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    values = model.terms(m, odd, func == 'rsq')
    rounded = values['rounded']
    over = rounded >> 23
    result = np.where(over == 1, 1.0, rounded / 2.0 ** 23)
    ulp = np.where(over == 1, 2.0 ** -22, 2.0 ** -23)
    operand = m.astype(np.float64) / 2.0 ** 23 * 2.0 ** odd
    exact = 1.0 / np.sqrt(operand) if func == 'rsq' else 1.0 / operand
    return m, np.abs(result - exact) / ulp, values


def worst_operands(count):
    """Operands at the largest errors of each function, for the bench vectors.

    An operand has at most 23 significant bits, so only mantissas with enough low zero
    bits are operands: m >> 1 has the exponent 22 (even) and m >> 2 the exponent 21 (odd).
    """
    found = []
    for func, odd in CASES:
        m, error, _ = case_errors(func, odd)
        drop = 2 if odd else 1
        reachable = (m & ((1 << drop) - 1)) == 0
        candidates = np.flatnonzero(reachable)
        for position in candidates[np.argsort(error[candidates])[-count:]]:
            found.append((func, int(m[position]) >> drop))
    return found


def seed_bits():
    """Correct bits of the seed table: -log2 of its largest relative error."""
    worst_rcp = 0.0
    for index, seed in enumerate(model.RCP_SEED):
        for end in (0, 1):
            m = 1 + (index + end) / 2 ** model.RCP_INDEX_BITS - end * 2.0 ** -23
            worst_rcp = max(worst_rcp, abs(1 - m * seed / 2 ** model.SEED_BITS))
    worst_rsq = 0.0
    for index, seed in enumerate(model.RSQ_SEED):
        odd = index >> model.RSQ_INDEX_BITS
        entry = index & ((1 << model.RSQ_INDEX_BITS) - 1)
        for end in (0, 1):
            m = (1 + (entry + end) / 2 ** model.RSQ_INDEX_BITS - end * 2.0 ** -23) * 2 ** odd
            worst_rsq = max(worst_rsq, abs(1 - np.sqrt(m) * seed / 2 ** model.SEED_BITS))
    return -np.log2(worst_rcp), -np.log2(worst_rsq)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--bound', type=float, default=BOUND, help='largest error allowed, ulp')
    args = parser.parse_args()

    failed = False
    rcp_bits, rsq_bits = seed_bits()
    print(f'seed table: rcp {rcp_bits:.2f} correct bits, rsq {rsq_bits:.2f} correct bits')
    if min(rcp_bits, rsq_bits) < 8:
        print('FAIL seed table below 8 correct bits')
        failed = True

    print(f'{"function":10} {"parity":>6} {"max error, ulp":>15} {"at m":>10} {"mean, ulp":>10}')
    for func, odd in CASES:
        m, error, values = case_errors(func, odd)
        worst = int(np.argmax(error))
        parity = str(odd) if func == 'rsq' else '-'
        print(f'{func:10} {parity:>6} {error[worst]:15.4f} {int(m[worst]):#10x} {error.mean():10.4f}')
        if error[worst] > args.bound:
            print(f'FAIL {func} error {error[worst]:.4f} ulp above the bound of {args.bound} ulp')
            failed = True
        for name, (width, signed) in WIDTHS.items():
            if not fits(values[name], width, signed):
                print(f'FAIL {func} {name} leaves its {width}-bit register: '
                      f'{int(values[name].min())} to {int(values[name].max())}')
                failed = True

    # The scalar entry point agrees with the array path
    for x in (1, -3, 5, 1000003, -(1 << 23), (1 << 23) - 1):
        for func in ('rcp', 'rsq'):
            mant, shift, _ = model.recip(x, func)
            if not (1 << 22) <= abs(mant) < (1 << 23):
                print(f'FAIL {func}({x}) mant {mant} not normalised')
                failed = True
            value = mant * 2.0 ** -shift
            exact = 1 / x if func == 'rcp' else 1 / np.sqrt(abs(x))
            if abs(value - exact) > args.bound * 2.0 ** -shift:
                print(f'FAIL {func}({x}) = {value} against {exact}')
                failed = True

    print('ACCURACY FAIL' if failed else f'ACCURACY PASS (bound {args.bound} ulp)')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
