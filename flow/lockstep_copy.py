#!/usr/bin/env python3
"""A release's RTL of one level from git, with its modules renamed."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"lockstep: {path} is not in commit {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--design", default="designs/ec_partition.json")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--fix", action="append", default=[],
                        help="a later commit whose change to the level's files the copy takes")
    args = parser.parse_args()

    found = subprocess.run(["git", "cat-file", "-e", f"{args.commit}^{{commit}}"], capture_output=True)
    if found.returncode != 0:
        sys.exit(f"lockstep: commit {args.commit} is not in this clone's history, so its RTL can't be rebuilt")

    # Sources of the release's level
    paths = json.loads(git_show(args.commit, args.design))["files"]
    sources = {path: git_show(args.commit, path) for path in paths}

    # A fix takes the new text of each file that its commit changed, which
    # needs the release's text to be the one that the commit started from
    for fix in args.fix:
        changed = subprocess.run(["git", "diff", "--name-only", f"{fix}^", fix],
                                 capture_output=True, text=True)
        if changed.returncode != 0:
            sys.exit(f"lockstep: fix {fix} is not in this clone's history: {changed.stderr.strip()}")
        taken = []
        for path in changed.stdout.split():
            if path not in sources:
                continue
            if git_show(f"{fix}^", path) != sources[path]:
                sys.exit(f"lockstep: {path} of {args.commit} is not the text that fix {fix} changed")
            sources[path] = git_show(fix, path)
            taken.append(Path(path).name)
        if taken:
            print(f"lockstep: fix {fix} taken in {len(taken)} files: " + " ".join(taken))
        else:
            print(f"lockstep: fix {fix} changes none of these files")

    # Every module and package that they define gets the suffix, and so does
    # every reference to it. Kit cells are defined elsewhere and keep their names.
    declaration = re.compile(r"^\s*(?:module|package)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)
    names = sorted({name for text in sources.values() for name in declaration.findall(text)})
    if not names:
        sys.exit(f"lockstep: no module found in the files of {args.design} at {args.commit}")
    reference = re.compile(r"\b(" + "|".join(names) + r")\b")

    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("*.sv"):
        old.unlink()
    written = []
    for path, text in sources.items():
        target = args.out / Path(path).name
        target.write_text(reference.sub(lambda match: match.group(1) + args.suffix, text))
        written.append(target)
    (args.out / "files.f").write_text("".join(f"{path}\n" for path in written))
    print(f"lockstep: {len(written)} files of {args.commit}, {len(names)} modules renamed with {args.suffix}: "
          + " ".join(names))


if __name__ == "__main__":
    main()
