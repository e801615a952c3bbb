"""Compares the partition's clock-to-output arcs with the earliest arrival at its outputs, per corner.

write_timing_model gives each clock-to-output arc of hxe_face its latest nominal delay, the same for setup
and hold. The top's SDC scales the early side of these arcs by EARLY (set_timing_derate -early on the
hxe_face cells). For every output with such an arc, the arc at LOAD fF times EARLY must not be later than
the earliest arrival that scripts/view_early.tcl read in the view's own session, or the top's hold checks on
paths from the partitions are optimistic. Prints the ratio of earliest arrival to arc for the worst outputs
and PASS or FAIL.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def interpolate(xs, ys, x):
    if x <= xs[0]:
        return ys[0]
    for i in range(len(xs) - 1):
        if xs[i] <= x <= xs[i + 1]:
            return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])
    return ys[-1]


def arcs(liberty, load):
    """{output: earliest of its rise and fall clock-to-output arcs at load}."""
    found = {}
    for pin in re.finditer(r'\n    pin\("([^"]+)"\)\s*\{(.*?)\n    \}', liberty, re.S):
        name, body = pin.group(1), pin.group(2)
        if "direction : output;" not in body:
            continue
        values = []
        for timing in re.finditer(r'\n      timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            text = timing.group(1)
            if not re.search(r'timing_type : (rising|falling)_edge;', text):
                continue
            for kind in ("cell_rise", "cell_fall"):
                table = re.search(kind + r'\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', text)
                if not table:
                    fail(f"{name}: a clocked arc without a {kind} table")
                xs = [float(v) for v in table.group(1).split(",")]
                ys = [float(v) for v in table.group(2).split(",")]
                values.append(interpolate(xs, ys, load))
        if values:
            found[name] = min(values)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--load", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    model = arcs(Path(arguments.liberty).read_text(), arguments.load)
    if not model:
        fail(f"{arguments.liberty} has no clock-to-output arc")
    arrivals = {}
    for line in Path(arguments.arrivals).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1] == "none":
            continue
        if len(fields) != 3:
            fail(f"unparsed line in {arguments.arrivals}: {line}")
        arrivals[fields[0]] = float(fields[1])
    missing = sorted(set(model) - set(arrivals))
    if missing:
        fail(f"{len(missing)} outputs with an arc but no early arrival, first {missing[:3]}")
    rows = sorted((arrivals[name] / model[name], name, arrivals[name], model[name]) for name in model)
    print(f"{arguments.label}: {len(rows)} clocked outputs, arcs at {arguments.load:g} fF, early derate {arguments.early}")
    for ratio, name, early, arc in rows[:5]:
        print(f"  {name:24s} earliest {early:7.1f} ps, arc {arc:7.1f} ps, ratio {ratio:.3f}, "
              f"arc x {arguments.early} is {arc * arguments.early - early:+.1f} ps against the earliest")
    late = [row for row in rows if row[3] * arguments.early > row[2]]
    if late:
        print(f"FAIL {arguments.label}: {len(late)} outputs where the derated arc is later than the earliest arrival "
              f"(lowest ratio {rows[0][0]:.3f})")
        sys.exit(1)
    print(f"PASS {arguments.label}: lowest ratio {rows[0][0]:.3f} is not below the derate {arguments.early}")


if __name__ == "__main__":
    main()
