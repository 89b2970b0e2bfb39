import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

SETTLED = ("pass", "n/a")

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    result = subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


# SIGN-OFF RUNS
def signoff_run(level, folder, verdicts):
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        fail(f"{level}: no report.json in {folder}")
        return None
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{level}: {report_path} is no JSON ({error})")
        return None
    verdict = report.get("verdict")
    unsettled = {name: check.get("status") for name, check in report.get("checks", {}).items()
                 if check.get("status") not in SETTLED}
    print(f"manifest: {level} sign-off {verdict} ({report_path})"
          + (", not passed: " + ", ".join(f"{name} {status}" for name, status in unsettled.items())
             if unsettled else ""))
    if report.get("name") != level:
        fail(f"{level}: {report_path} is the report of {report.get('name')}")
    if verdict not in verdicts:
        fail(f"{level}: sign-off verdict {verdict} in {report_path}, accepted {' '.join(verdicts)}")
    return {"folder": str(folder), "report": str(report_path), "report_sha256": sha256(report_path),
            "verdict": verdict, "release": report.get("release"), "not_passed": unsettled,
            "inputs": report.get("inputs", {})}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the repository")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--release", help="the release that the hand-off carries")
    parser.add_argument("--commit-file", required=True, help="holds the commit that the constraints came from")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF"))
    parser.add_argument("--verdicts", nargs="+", default=["PASS"])
    parser.add_argument("--input", nargs=3, action="append", default=[], metavar=("LEVEL", "KEY", "FILE"),
                        help="FILE must hash as the level's report lists KEY")
    parser.add_argument("--copies", help="lines of 'copy source' to compare and record")
    parser.add_argument("--area", nargs=2, action="append", default=[], metavar=("FOLDER", "LEVELS"),
                        help="hand-off folder and the comma-separated levels its files come from")
    parser.add_argument("--check", action="store_true", help="check the runs and inputs, and write nothing")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    handoff = Path(args.handoff)
    runs = {name: signoff_run(name, folder, args.verdicts) for name, folder in args.level}

    # INPUTS AGAINST THE SIGN-OFF RECORDS
    inputs = []
    for level, key, path in args.input:
        run = runs.get(level)
        if run is None:
            fail(f"{level}: no sign-off run to hold {key} against")
            continue
        if not Path(path).is_file():
            fail(f"{level}: missing {path}")
            continue
        digest = sha256(path)
        recorded = run["inputs"].get(key)
        if recorded is None:
            fail(f"{level}: {run['report']} lists no input {key}")
        elif recorded != digest:
            fail(f"{level}: {path} differs from the {key} that sign-off read")
        inputs.append({"level": level, "key": key, "file": path, "sha256": digest, "matches": recorded == digest})
    print(f"manifest: {sum(item['matches'] for item in inputs)} of {len(args.input)} inputs as sign-off read them")

    if args.check:
        print(f"manifest: {'PASS' if not failures else 'FAIL'}")
        return 1 if failures else 0

    # COPIES
    copies = {}
    if args.copies:
        for number, line in enumerate(Path(args.copies).read_text().splitlines(), 1):
            words = line.split()
            if len(words) != 2:
                fail(f"{args.copies} line {number}: {line!r}")
                continue
            copy, source = words
            if not Path(source).is_file():
                fail(f"the source of {copy} is gone: {source}")
            elif sha256(source) != sha256(copy):
                fail(f"{source} changed after it was copied to {copy}")
            copies[str(Path(copy).resolve())] = source

    # FILES
    areas = {folder: levels.split(",") for folder, levels in args.area}
    files = []
    manifest_path = handoff / "MANIFEST.json"
    for path in sorted(handoff.rglob("*")):
        if not path.is_file() or path.name in ("MANIFEST.json", "MANIFEST.failed.json"):
            continue
        relative = path.relative_to(handoff)
        levels = areas.get(relative.parts[0])
        if levels is None:
            fail(f"{relative} lies in no known folder of the hand-off")
            continue
        files.append({
            "path": str(relative), "sha256": sha256(path), "bytes": path.stat().st_size,
            "levels": levels, "signoff": [runs[level]["report"] for level in levels if runs.get(level)],
            "copied_from": copies.get(str(path.resolve())),
        })
    missing = sorted(set(copies) - {str((handoff / item["path"]).resolve()) for item in files})
    for copy in missing:
        fail(f"copy {copy} is not in the hand-off")

    # RECORD
    head = git(root, "rev-parse", "HEAD")
    dirty = bool(git(root, "status", "--porcelain"))
    record = {
        "release": args.release,
        "commit": head + (" dirty" if dirty else ""),
        "constraints_commit": Path(args.commit_file).read_text().strip(),
        "signoff": {level: {key: value for key, value in run.items() if key != "inputs"}
                    for level, run in runs.items() if run},
        "inputs": inputs,
        "files": files,
        "failures": failures,
    }
    # A failed hand-off keeps its record under another name, so that no
    # MANIFEST.json stands beside files that did not pass.
    written = manifest_path if not failures else handoff / "MANIFEST.failed.json"
    manifest_path.unlink(missing_ok=True)
    written.write_text(json.dumps(record, indent=1) + "\n")
    print(f"manifest: {len(files)} files, commit {record['commit']}, {written}")
    print(f"manifest: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
