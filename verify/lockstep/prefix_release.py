#!/usr/bin/env python3
# Released RTL with prefixed module names

import argparse
import io
import re
import subprocess
import sys
import tarfile
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)


def fail(message):
    print(f"prefix: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_release(repo, commit, folder):
    # Check the commit first, so that a shallow clone gets its own message
    found = subprocess.run(["git", "-C", repo, "cat-file", "-e", f"{commit}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        shallow = subprocess.run(["git", "-C", repo, "rev-parse", "--is-shallow-repository"],
                                 capture_output=True, text=True).stdout.strip()
        hint = " The clone is shallow: fetch the full history or the tag." if shallow == "true" else ""
        fail(f"commit {commit} cannot be read in {Path(repo).resolve()}.{hint}")

    archive = subprocess.run(["git", "-C", repo, "archive", "--format=tar", commit, folder], capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive {commit} {folder} failed: {archive.stderr.decode(errors='replace').strip()}")

    sources = {}
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        for member in tar.getmembers():
            if member.isfile() and member.name.endswith((".sv", ".v", ".svh", ".vh")):
                sources[Path(member.name).name] = tar.extractfile(member).read().decode()
    if not sources:
        fail(f"commit {commit} has no sources in {folder}/")
    return sources


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL of a commit with a prefix on every module name")
    parser.add_argument("--repo", default=".")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--folder", default="rtl")
    parser.add_argument("--prefix", default="rel_")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--list", required=True, type=Path, help="file list to write")
    args = parser.parse_args()

    sources = read_release(args.repo, args.commit, args.folder)

    # Collect every design unit the release declares
    names = sorted({name for text in sources.values() for name in DECLARATION.findall(text)})
    if not names:
        fail(f"no module found in {args.folder}/ of {args.commit}")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")

    # Rename declarations and references alike
    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.iterdir():
        old.unlink()
    written = []
    for name in sorted(sources):
        path = args.out / (args.prefix + name)
        path.write_text(pattern.sub(lambda match: args.prefix + match.group(1), sources[name]))
        written.append(path.resolve())

    # Check that no unit kept its old name
    for path in written:
        left = [name for name in DECLARATION.findall(path.read_text()) if not name.startswith(args.prefix)]
        if left:
            fail(f"{path.name} still declares {', '.join(left)}")

    args.list.parent.mkdir(parents=True, exist_ok=True)
    args.list.write_text("".join(f"{path}\n" for path in written))
    print(f"prefix: {len(written)} files of {args.commit}:{args.folder}, {len(names)} units renamed to {args.prefix}*")


if __name__ == "__main__":
    main()
