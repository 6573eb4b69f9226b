# ============================================================================
# coefficients.py : prints the resampler coefficient table
# ============================================================================

import argparse
import sys

from .resampler import coefficient_rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="Catmull-Rom table, 1.0 = 256.")
    parser.add_argument("--sv", action="store_true", help="print case items")
    args = parser.parse_args(argv)

    if args.sv:
        for mu, row in enumerate(coefficient_rows()):
            taps = ", ".join(f"{'-' if c < 0 else ''}10'sd{abs(c)}" for c in row)
            print(f"4'd{mu:<2} : coefficients = '{{{taps}}};")
        return 0

    print(f"{'mu':>3} {'c0':>5} {'c1':>5} {'c2':>5} {'c3':>5}")
    for mu, row in enumerate(coefficient_rows()):
        print(f"{mu:>3} " + " ".join(f"{c:>5}" for c in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
