#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--entry", nargs=3, action="append", required=True, metavar=("FILE", "TARGET", "SOURCE"),
                    help="a hand-off file, the make target that builds it and the file it was made from")
arguments = parser.parse_args()

# Name the commit, marked dirty when the work tree differs from it
try:
    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain"):
        commit += "-dirty"
except (OSError, subprocess.CalledProcessError) as problem:
    print(f"manifest: ERROR no commit: {problem}")
    sys.exit(1)

# Check that the folder holds exactly the listed files
manifest = "MANIFEST.tsv"
listed = [entry[0] for entry in arguments.entry]
present = sorted(name for name in os.listdir(arguments.folder) if name != manifest)
missing = sorted(set(listed) - set(present))
unlisted = sorted(set(present) - set(listed))
for name in missing:
    print(f"manifest: ERROR {name} is missing from {arguments.folder}")
for name in unlisted:
    print(f"manifest: ERROR {name} in {arguments.folder} is no hand-off file")
if missing or unlisted:
    sys.exit(1)

# Write one row a file
path = os.path.join(arguments.folder, manifest)
with open(path + ".new", "w") as table:
    table.write("file\tbytes\tsha256\tcommit\ttarget\tsource\n")
    for name, target, source in sorted(arguments.entry):
        file_path = os.path.join(arguments.folder, name)
        table.write(f"{name}\t{os.path.getsize(file_path)}\t{sha256(file_path)}\t{commit}\t{target}\t{source}\n")
os.replace(path + ".new", path)
print(f"manifest: {len(listed)} files at {commit} in {path}")
