#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0 or not head.stdout.strip():
        raise RuntimeError("no git commit: %s" % head.stderr.strip())
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if changed.returncode != 0:
        raise RuntimeError("git status failed: %s" % changed.stderr.strip())
    return head.stdout.strip() + (", with uncommitted changes" if changed.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", default="make handoff", help="the make target that builds the hand-off")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--database", required=True, help="the final database")
    parser.add_argument("--companion", action="append", default=[], help="a file written with the database")
    parser.add_argument("--entry", action="append", default=[], help="FILE=HOW, FILE relative to the folder")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failed = []
    made = {}
    for entry in arguments.entry:
        name, _, how = entry.partition("=")
        if not name or not how.strip():
            failed.append("entry '%s' gives no file or no way it was made" % entry)
        made[name] = how.strip()

    present = set()
    for root, _, files in os.walk(arguments.folder):
        for file in files:
            present.add(os.path.relpath(os.path.join(root, file), arguments.folder))
    present.discard(os.path.relpath(arguments.output, arguments.folder))
    for name in sorted(present - set(made)):
        failed.append("%s is in the hand-off but not listed" % name)
    for name in sorted(set(made) - present):
        failed.append("%s is listed but missing" % name)
    for path in [arguments.database] + arguments.companion:
        if not os.path.isfile(path):
            failed.append("no database file %s" % path)
    try:
        revision = commit()
    except (OSError, RuntimeError) as error:
        failed.append(str(error))
    if failed:
        for miss in failed:
            print("FAIL %s" % miss)
        return 1

    lines = ["Hand-off of pdnp", "",
             "Made by %s at commit %s, from the final database and the files written with it:"
             % (arguments.target, revision), ""]
    width = max(len(os.path.basename(path)) for path in [arguments.database] + arguments.companion)
    for path in [arguments.database] + arguments.companion:
        lines.append("  %-*s %12d  %s" % (width, os.path.basename(path), os.path.getsize(path), digest(path)))
    width = max(len(name) for name in made)
    lines += ["", "%-*s %12s  %-64s  %s" % (width, "file", "bytes", "sha256", "made by")]
    for name in sorted(made):
        path = os.path.join(arguments.folder, name)
        lines.append("%-*s %12d  %s  %s" % (width, name, os.path.getsize(path), digest(path), made[name]))
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("CHECK %d files listed in %s" % (len(made), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
