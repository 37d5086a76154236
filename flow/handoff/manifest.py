import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys


def fail(text):
    print(f"manifest: FAIL {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def signoff_run(level, run, report_path, runs_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"can't read the sign-off report {report_path}: {error}")
    if report.get("top") != level:
        fail(f"{report_path} is the report of {report.get('top')}, not {level}")
    if report.get("verdict") != "PASS":
        fail(f"{report_path} gives the verdict {report.get('verdict')}, not PASS")

    # The report names its configuration, not the run, so the run comes from the command line unless a later
    # report carries it.
    if not run:
        run = report.get("run", "")
    if not run:
        fail(f"{report_path} names no run: give HANDOFF_RUN_{level}=NAME, the run in runs/runs.csv")
    with open(runs_path) as handle:
        rows = [row for row in csv.DictReader(handle) if row["run"] == run]
    if not any(row["level"] == level and row["stage"] == "signoff" for row in rows):
        fail(f"{run} is no sign-off run of {level} in {runs_path}")
    return run, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--package", help="the level's package folder")
    parser.add_argument("--release", help="the release name that the manifest gives")
    parser.add_argument("--run", default="")
    parser.add_argument("--report", required=True, help="the level's sign-off report")
    parser.add_argument("--inputs", nargs="*", default=[], help="sign-off reports whose inputs the package must match")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--file", nargs=5, action="append", default=[],
                        metavar=("NAME", "KIND", "CORNER", "MODE", "SOURCE"))
    parser.add_argument("--checks", nargs="*", default=[], help="files holding the PASS lines of the checks")
    parser.add_argument("--out")
    parser.add_argument("--check-run", action="store_true", help="only check the run name and the report")
    args = parser.parse_args()
    if not args.check_run and not (args.package and args.out and args.release):
        parser.error("--package, --release and --out are needed to write a manifest")

    run, report = signoff_run(args.level, args.run, args.report, args.runs)
    if args.check_run:
        print(f"manifest: {args.level} is packaged from sign-off run {run} ({report['verdict']})")
        return

    # SIGN-OFF INPUTS
    # A layout file that a sign-off run read must be the very file that is packaged.
    read = {}
    for path in dict.fromkeys([args.report] + args.inputs):
        with open(path) as handle:
            for name, digest in json.load(handle).get("inputs", {}).items():
                read.setdefault(name, []).append((path, digest))
    own = report.get("inputs", {})

    files = []
    for name, kind, corner, mode, source in args.file:
        path = os.path.join(args.package, name)
        if not os.path.isfile(path):
            fail(f"missing package file {path}")
        entry = {"file": name, "bytes": os.path.getsize(path), "sha256": sha256(path), "kind": kind,
                 "corner": corner if corner != "-" else "", "mode": mode if mode != "-" else "", "source": source}
        # A report of another layout folder would pass the digest check below on files it never read.
        if kind == "layout" and source not in own:
            fail(f"{source} is not among the files that {args.report} read, so that run did not sign off this layout")
        if source in read:
            source_digest = sha256(source)
            for report_path, digest in read[source]:
                if digest != source_digest:
                    fail(f"{source} is not the file that {report_path} read")
            entry["source_read_by_signoff"] = sorted(report_path for report_path, _ in read[source])
        files.append(entry)

    checks = []
    for path in args.checks:
        with open(path) as handle:
            lines = [line.strip() for line in handle if ": PASS" in line]
        if not lines:
            fail(f"{path} holds no PASS line")
        checks += lines

    # COMMIT
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    untracked = [line[3:] for line in git("status", "--porcelain").splitlines() if line.startswith("??")]

    manifest = {
        "level": args.level,
        "release": args.release,
        "commit": commit,
        "tree": "dirty" if changed or untracked else "clean",
        "changed_files": changed,
        "untracked_files": untracked,
        "signoff_run": run,
        "signoff_report": {"path": args.report, "sha256": sha256(args.report), "verdict": report["verdict"]},
        "generator": "flow/handoff/handoff.mk (make handoff)",
        "units": {"time": "ps", "capacitance": "fF", "voltage": "V", "length": "um"},
        "files": files,
        "checks": checks,
    }
    with open(args.out, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"manifest: {args.out} lists {len(files)} files of {args.level} release {args.release}, "
          f"commit {commit[:12]} ({manifest['tree']}), sign-off run {run}")


if __name__ == "__main__":
    main()
