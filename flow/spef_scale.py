#!/usr/bin/env python3
# ============================================================================
# spef_scale.py : copies of a SPEF with the coupling capacitance scaled
# ============================================================================
# spef_scale.py SPEF FACTOR COPY [FACTOR COPY ...]
#
# Each copy is the SPEF with every coupling value (a *CAP line of four
# fields) multiplied by its factor; every other line is kept as it is, so
# that a timer grounds the coupling at that factor. OpenROAD 26Q2's
# read_spef -coupling_reduction_factor acts only as yes or no, hence the
# copies. Fails on a SPEF that is cut short or holds no coupling.

import sys


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit("usage: spef_scale.py SPEF FACTOR COPY [FACTOR COPY ...]")
    spef = sys.argv[1]
    pairs = [(float(sys.argv[i]), sys.argv[i + 1]) for i in range(2, len(sys.argv), 2)]
    outputs = [(factor, open(path, "w")) for factor, path in pairs]
    nets = ends = couplings = 0
    section = ""
    last = ""
    with open(spef) as stream:
        for line in stream:
            if line.strip():
                last = line.strip()
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    nets += 1
                elif word == "*END":
                    ends += 1
                section = "cap" if word == "*CAP" else ""
            elif section == "cap":
                words = line.split()
                if len(words) == 4:
                    couplings += 1
                    value = float(words[3])
                    for factor, output in outputs:
                        output.write("%s %s %s %.6g\n" % (words[0], words[1], words[2], factor * value))
                    continue
            for factor, output in outputs:
                output.write(line)
    for factor, output in outputs:
        output.close()
    if nets == 0 or nets != ends or last != "*END":
        sys.exit(f"spef_scale: FAIL {spef} is cut short or malformed ({nets} nets begun, {ends} ended)")
    if couplings == 0:
        sys.exit(f"spef_scale: FAIL {spef} has no coupling capacitance")
    print(f"spef_scale: {nets} nets, {couplings} coupling values scaled by "
          + ", ".join("%g" % factor for factor, _ in pairs))


if __name__ == "__main__":
    main()
