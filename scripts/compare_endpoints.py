# ----------------------------------------------------------------------------
# compare_endpoints.py    Endpoint slack of two timing runs, end by end
# ----------------------------------------------------------------------------

import argparse
import sys


def read_ends(path):
    ends = {}
    with open(path) as handle:
        for line in handle:
            name, late, early = line.rstrip("\n").split("\t")
            ends[name] = (float(late), float(early))
    return ends


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description="Compare endpoint slack of two runs (ps).")
    parser.add_argument("test", help="slack table under test (pin, setup, hold)")
    parser.add_argument("reference", help="reference slack table")
    parser.add_argument("--near", type=float, default=50.0,
                        help="only ends whose reference slack is under this (ps)")
    args = parser.parse_args()

    test = read_ends(args.test)
    reference = read_ends(args.reference)
    common = [name for name in test if name in reference]
    print(f"ends: {len(test)} under test, {len(reference)} reference, {len(common)} common")
    print(f"difference = test minus reference, on ends with reference slack under {args.near:g} ps")
    print(f"  {'check':6s} {'ends':>6s} {'p1':>7s} {'p5':>7s} {'median':>7s} {'p95':>7s} {'p99':>7s} "
          f"{'worst test':>10s} {'worst ref':>10s}")
    for index, check in ((0, "setup"), (1, "hold")):
        pairs = [(test[name][index], reference[name][index]) for name in common
                 if abs(reference[name][index]) < 1e20 and abs(test[name][index]) < 1e20
                 and reference[name][index] < args.near]
        if not pairs:
            print(f"  {check:6s} no ends")
            continue
        differences = [mine - theirs for mine, theirs in pairs]
        print(f"  {check:6s} {len(pairs):6d} {percentile(differences, 0.01):7.1f} {percentile(differences, 0.05):7.1f} "
              f"{percentile(differences, 0.5):7.1f} {percentile(differences, 0.95):7.1f} "
              f"{percentile(differences, 0.99):7.1f} {min(mine for mine, _ in pairs):10.1f} "
              f"{min(theirs for _, theirs in pairs):10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
