import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
REACH = re.compile(r"^reach\s+(\S+)\s+(\d+) flops over (\d+) um from their clock driver, farthest (\d+) um$")
SHIFT_TOTAL = re.compile(r"^(\d+) chains passed, (\d+) failed$")


class Unreadable(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    return path.read_text().splitlines()


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: no number in {line!r}")


def verdict(path, prefix):
    found = [line for line in read_lines(path) if line.startswith(prefix)]
    if not found or found[-1].split()[-1] not in ("PASS", "FAIL"):
        raise Unreadable(f"{path}: no line '{prefix} PASS' or FAIL")
    return found[-1].split()[-1]


def spread(lengths):
    return f"{min(lengths)} to {max(lengths)} ({100.0 * (max(lengths) - min(lengths)) / max(lengths):.1f} %)"


# FLAT TIMING
def flat_timing(checks):
    figures = {}
    for corner in CORNERS:
        path = checks / "flat_timing" / f"flat_{corner}.slack"
        rows = read_lines(path)
        if not rows:
            raise Unreadable(f"{path}: empty")
        for line in rows:
            words = line.split()
            if len(words) != 3 or words[0] not in ("setup", "hold"):
                raise Unreadable(f"{path}: unparsed line {line!r}")
            check, clock, slack = words
            figures[f"flat {check} {clock} {corner} (ns)"] = f"{number(slack, path, line):+.3f}"
        rpt = checks / "flat_timing" / f"flat_{corner}.rpt"
        figures[f"flat timing {corner}"] = verdict(rpt, f"flat-timing flat {corner}:")
    return figures


# CLOCK TREE
def clock_tree(checks):
    figures = {}
    for corner in CORNERS:
        path = checks / "clock_tree" / f"top_{corner}.rpt"
        seen = set()
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "insertion" and words[2] == "flops":
                if len(words) != 8:
                    raise Unreadable(f"{path}: unparsed line {line!r}")
                clock = words[1]
                low, mean, high, skew = (number(word, path, line) for word in words[4:8])
                figures[f"{clock} {corner} insertion min/mean/max (ns)"] = f"{low:.3f}/{mean:.3f}/{high:.3f}"
                figures[f"{clock} {corner} skew, top flops (ns)"] = f"{skew:.3f}"
                seen.add(("insertion", clock))
            elif words[0] == "combined":
                if len(words) != 6:
                    raise Unreadable(f"{path}: unparsed line {line!r}")
                figures[f"{words[1]} {corner} skew, with slice flops (ns)"] = f"{number(words[5], path, line):.3f}"
            elif words[0] == "reach":
                match = REACH.match(line)
                if not match:
                    raise Unreadable(f"{path}: unparsed line {line!r}")
                clock, over, aim, farthest = match.groups()
                figures[f"{clock} {corner} flops over {aim} um"] = f"{over} (farthest {farthest} um)"
                seen.add(("reach", clock))
        for clock in ("clk_core", "pclk"):
            for kind in ("insertion", "reach"):
                if (kind, clock) not in seen:
                    raise Unreadable(f"{path}: no {kind} line for {clock}")
        figures[f"clock tree {corner}"] = verdict(path, f"clock-tree top {corner}:")
    return figures


# SCAN
def scan(folder):
    path = folder / "top" / "chains.json"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
        groups = {}
        for chain in chains:
            group = f"own {chain['clock']}" if chain["own"] else "slice"
            groups.setdefault(group, []).append(int(chain["length"]))
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: unreadable chains ({error})")
    if not chains:
        raise Unreadable(f"{path}: no chains")
    figures = {"scan chains": str(len(chains))}
    for group in sorted(groups):
        figures[f"scan {group} chains, flops"] = spread(groups[group])
    own = [length for group, lengths in groups.items() if group.startswith("own") for length in lengths]
    figures["scan own chains, flops"] = spread(own)
    figures["scan all chains, flops"] = spread([int(chain["length"]) for chain in chains])
    log = [line for line in read_lines(folder / "top" / "chains.log") if line.strip()]
    if not log or not re.match(r"^(all passed|\d+ failed)$", log[-1]):
        raise Unreadable(f"{folder / 'top' / 'chains.log'}: no closing line 'all passed' or 'N failed'")
    figures["scan chains check"] = "PASS" if log[-1] == "all passed" else "FAIL"
    for seed in (1, 2):
        run = folder / "top" / "shift" / f"run_{seed}.log"
        totals = [SHIFT_TOTAL.match(line) for line in read_lines(run)]
        totals = [match for match in totals if match]
        if not totals:
            raise Unreadable(f"{run}: no line 'N chains passed, N failed'")
        passed, failed = totals[-1].groups()
        figures[f"scan shift seed {seed}"] = f"{passed} passed, {failed} failed"
    return figures


# GRID
def grid(checks):
    path = checks / "grid_margin.txt"
    figures = {}
    worst = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 6 and words[0] in ("VDD", "VSS"):
            figures[f"IR {words[0]} x1.25 (% supply)"] = f"{number(words[4], path, line):.3f}"
        elif len(words) >= 9 and words[0] in ("slice", "top") and words[1] in ("VDD", "VSS"):
            worst[words[0]] = max(worst.get(words[0], 0.0), number(words[7], path, line))
    for rail in ("VDD", "VSS"):
        if f"IR {rail} x1.25 (% supply)" not in figures:
            raise Unreadable(f"{path}: no IR line for {rail}")
    for level in ("slice", "top"):
        if level not in worst:
            raise Unreadable(f"{path}: no electromigration lines for {level}")
        figures[f"EM worst use, {level} (% of DC limit)"] = f"{worst[level]:.2f}"
    figures["grid margin"] = verdict(path, "grid-margin:")
    return figures


def side(checks, scan_folder):
    figures = {}
    for part in (flat_timing(checks), clock_tree(checks), scan(scan_folder), grid(checks)):
        figures.update(part)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--side", nargs=3, action="append", required=True, metavar=("NAME", "CHECKS", "SCAN"),
                        help="a release and its build/checks and build/scan folders")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    names = [name for name, _, _ in args.side]
    try:
        columns = [side(Path(checks), Path(scan_folder)) for _, checks, scan_folder in args.side]
    except Unreadable as error:
        print(f"eco1-compare: {error}")
        return 1
    keys = list(columns[0])
    for name, column in zip(names[1:], columns[1:]):
        for key in column:
            if key not in keys:
                keys.append(key)
    width = max(len(key) for key in keys)
    cells = [[column.get(key, "-") for column in columns] for key in keys]
    column_width = max(len(cell) for row in cells for cell in row + names)
    lines = [f"{'figure':<{width}}  " + "  ".join(f"{name:>{column_width}}" for name in names)]
    for key, row in zip(keys, cells):
        mark = "" if len(set(row)) == 1 else "  *"
        lines.append(f"{key:<{width}}  " + "  ".join(f"{cell:>{column_width}}" for cell in row) + mark)
    lines.append("* differs between the releases")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        sources = ", ".join(f"{name}: {checks} and {scan_folder}" for name, checks, scan_folder in args.side)
        Path(args.out).write_text(f"generated by eco/compare_checks.py from {sources}\n\n" + text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
