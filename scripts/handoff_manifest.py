#!/usr/bin/env python3
"""Write the manifest of the hand-off set: every file with its size, sha256,
level and stage, the stamp and log of the run that made it where the build
still has them, the commit of the checkout and the results of the checks."""
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def producer(log):
    """The first 'generated-by:' line of a log names the tool and its build."""
    with open(log, errors="replace") as handle:
        for number, line in enumerate(handle):
            if line.startswith("generated-by:"):
                return line.split(":", 1)[1].strip()
            if number > 20:
                break
    return None


def run_of(stamp, log):
    run = {}
    if stamp and os.path.isfile(stamp):
        with open(stamp) as handle:
            run["stamp"] = {"path": stamp, "inputs_sha256": handle.read().strip(), "written": modified(stamp)}
    if log and os.path.isfile(log):
        run["log"] = {"path": log, "written": modified(log), "tool": producer(log)}
    return run or None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff")
    parser.add_argument("--entry", action="append", required=True,
                        help="DEST|SOURCE|LEVEL|STAGE|STAMP|LOG, DEST relative to the set; STAMP and LOG may be empty")
    parser.add_argument("--check", action="append", default=[], help="a report whose last line is PASS or FAIL")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    files = []
    for entry in args.entry:
        fields = entry.split("|")
        if len(fields) != 6:
            sys.exit(f"FAIL handoff_manifest: cannot read entry '{entry}'")
        dest, source, level, stage, stamp, log = fields
        path = os.path.join(args.handoff, dest)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"FAIL handoff_manifest: {path} is missing or empty")
        files.append({
            "file": dest,
            "bytes": os.path.getsize(path),
            "sha256": sha256(path),
            "level": level,
            "stage": stage,
            "from": source,
            "run": run_of(stamp, log),
        })

    checks = []
    for report in args.check:
        with open(report) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        verdict = lines[-1] if lines else ""
        if not verdict.startswith(("PASS ", "FAIL ")):
            sys.exit(f"FAIL handoff_manifest: {report} ends without a result line")
        checks.append({"report": report, "result": verdict})

    changes = git("status", "--porcelain", "--untracked-files=no").splitlines()
    manifest = {
        "design": "rast_top",
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "commit": {"head": git("rev-parse", "HEAD"), "clean": not changes, "changed": changes},
        "files": files,
        "checks": checks,
    }
    with open(args.output, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")

    failed = [check for check in checks if check["result"].startswith("FAIL")]
    state = "clean" if not changes else f"{len(changes)} changed files"
    print(f"{'FAIL' if failed else 'PASS'} handoff_manifest: {len(files)} files, {len(checks)} checks, "
          f"{len(failed)} failed, commit {manifest['commit']['head'][:7]} ({state})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
