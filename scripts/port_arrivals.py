"""Sums up the port registers' clock arrivals that scripts/port_arrivals.tcl
wrote: count, mean, range and worst distance from the mean, by clock and
corner, and the leaves furthest from the mean. Exits 1 on an unknown or
missing arrival."""
import collections
import statistics
import sys


def main(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if not line.startswith("#")]
    bad = [r[0] for r in rows if r[5] == "unknown" or not r[6] or not r[7]]
    if bad or not rows:
        print(f"port_arrivals: {len(bad)} registers without an arrival, {len(rows)} rows")
        return 1
    for clock in sorted({r[5] for r in rows}):
        group = [r for r in rows if r[5] == clock]
        for corner, col in (("slow", 6), ("fast", 7)):
            times = [float(r[col]) for r in group]
            mean = statistics.mean(times)
            print(f"{clock} {corner}: {len(times)} port registers, {min(times):.1f} to {max(times):.1f} ps, "
                  f"mean {mean:.1f}, range {max(times) - min(times):.1f}, "
                  f"worst from the mean {max(max(times) - mean, mean - min(times)):.1f}")
        leaves = collections.defaultdict(list)
        for r in group:
            leaves[r[8]].append(float(r[6]))
        mean = statistics.mean(float(r[6]) for r in group)
        ranked = sorted((statistics.mean(v) - mean, len(v), k) for k, v in leaves.items())
        print(f"  {len(leaves)} leaves; earliest and latest at slow, from the mean:")
        for offset, count, name in ranked[:3] + ranked[-3:]:
            print(f"  {offset:+6.1f} ps  {count:3d} registers  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
