#!/usr/bin/env python3
"""Sign-off provenance of the hand-off inputs, and the hand-off manifest."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path, root):
    path = os.path.abspath(path)
    if path.startswith(root + os.sep):
        return os.path.relpath(path, root)
    return path


def check(arguments):
    """Every input must be the file that the sign-off run read, by its recorded sha256. An item
    KEY=PATH checks PATH under the name KEY, for a file taken from another tree."""
    root = os.path.abspath(arguments.root)
    with open(arguments.report) as stream:
        report = json.load(stream)
    recorded = report.get("inputs")
    if not isinstance(recorded, dict) or not recorded:
        sys.exit(f"handoff: FAIL {arguments.report} records no inputs")
    run = shown(os.path.dirname(arguments.report), root)
    print(f"sign-off run {run}: verdict {report.get('verdict', 'unknown')}")
    failed = []
    for item in arguments.files:
        name, _, path = item.rpartition("=")
        name = name or shown(path, root)
        if name not in recorded:
            failed.append(f"{name} is not among the inputs of {run}")
            continue
        if not os.path.isfile(path):
            failed.append(f"no file {path}")
            continue
        digest = sha256(path)
        if digest != recorded[name]:
            failed.append(f"{path} is not the {name} that {run} read")
            continue
        print(f"{name} {digest}")
    if failed:
        for line in failed:
            print(f"handoff: FAIL {line}", file=sys.stderr)
        sys.exit(1)


def manifest(arguments):
    root = os.path.abspath(arguments.root)
    out = os.path.abspath(arguments.out)
    levels = {}
    for level, run, commit, database, signoff in arguments.level:
        levels[level] = {
            "run": run,
            "commit": commit,
            "database": shown(database, root),
            "database_sha256": sha256(database),
            "signoff": shown(signoff, root),
        }

    head = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()

    rows = []
    for path in arguments.files:
        name = os.path.relpath(os.path.abspath(path), os.path.dirname(out))
        level = name.split(os.sep)[0]
        if level not in levels:
            sys.exit(f"handoff: FAIL {name} belongs to no level")
        note = os.path.join(arguments.sources, name)
        if not os.path.isfile(note):
            sys.exit(f"handoff: FAIL no source recorded for {name}")
        with open(note) as stream:
            source = stream.read().strip()
        rows.append((name, os.path.getsize(path), sha256(path), levels[level]["run"],
                     levels[level]["commit"], levels[level]["database"], source))

    lines = [
        "Weft-IQR hand-off, written by make handoff (flow/handoff.mk)",
        f"Scripts at commit {head}" + (", with local changes" if changes else ""),
        "",
        "Runs",
    ]
    for level, facts in levels.items():
        lines.append(f"  {level}: {facts['run']} at commit {facts['commit']}, database {facts['database']}"
                     f" (sha256 {facts['database_sha256']}), sign-off run {facts['signoff']}")
    lines += ["", "file\tbytes\tsha256\trun\tcommit\tdatabase\tsource"]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    with open(out + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(out + ".part", out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    checking = commands.add_parser("check", help="files against a sign-off run's recorded inputs")
    checking.add_argument("--root", required=True)
    checking.add_argument("--report", required=True)
    checking.add_argument("files", nargs="+")
    checking.set_defaults(action=check)

    listing = commands.add_parser("manifest", help="size, sha256 and origin of every hand-off file")
    listing.add_argument("--root", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("--sources", required=True)
    listing.add_argument("--level", nargs=5, action="append", required=True,
                         metavar=("LEVEL", "RUN", "COMMIT", "DATABASE", "SIGNOFF"))
    listing.add_argument("files", nargs="+")
    listing.set_defaults(action=manifest)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
