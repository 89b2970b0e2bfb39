#!/usr/bin/env python3
# Usage: fit.py RESULTS_FOLDER
import glob
import os
import sys

# SEARCHES
# SBCOUNTS lists superblocks 63 down to 0, so counts[-1] is superblock 0, the last one searched.
rows = []
for path in sorted(glob.glob(os.path.join(sys.argv[1], "*.txt"))):
    counts = None
    for line in open(path):
        words = line.split()
        if words[0] == "SBCOUNTS":
            counts = [int(x) for x in words[1:]]
        elif words[0] == "RES":
            if counts is None:
                sys.exit(f"{path}: a RES line without SBCOUNTS before it")
            rows.append((words[1], int(words[3]), int(words[5]), counts))
if not rows:
    sys.exit(f"no searches in {sys.argv[1]}")

# CANDIDATE BOUNDS
bounds = {
    "529 + sum max(0,c-7)": lambda counts, C: 529 + sum(max(0, c - 7) for c in counts),
    "528 + sum max(0,c-7) + c_last": lambda counts, C: 528 + sum(max(0, c - 7) for c in counts) + counts[-1],
    "532 + sum max(0,c-7) + max(0,c_last-4)":
        lambda counts, C: 532 + sum(max(0, c - 7) for c in counts) + max(0, counts[-1] - 4),
    "544 + sum max(0,c-7)": lambda counts, C: 544 + sum(max(0, c - 7) for c in counts),
    "534 + sum max(0,c-7) + c_last": lambda counts, C: 534 + sum(max(0, c - 7) for c in counts) + counts[-1],
    "532 + C": lambda counts, C: 532 + C,
    "max(532, C + 81)": lambda counts, C: max(532, C + 81),
    "529 + 9 * n(c>7)": lambda counts, C: 529 + 9 * sum(1 for c in counts if c > 7),
}

# FAILURES AND SLACK
for name, bound in bounds.items():
    failures = [(row[0], row[1], row[2], bound(row[3], row[1])) for row in rows if row[2] > bound(row[3], row[1])]
    slack = min(bound(row[3], row[1]) - row[2] for row in rows)
    print(f"{name:45s} failures {len(failures):3d} of {len(rows)}, least slack {slack}", failures[:4])
