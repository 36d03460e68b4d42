#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        sys.exit("handoff_manifest: the checkout's commit cannot be read")
    return head + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layouts", required=True, help="the release or revision handed off")
    parser.add_argument("folder")
    parser.add_argument("entries", nargs="+", metavar="NAME|SOURCE|RUN")
    arguments = parser.parse_args()
    folder = arguments.folder
    source_commit = commit()
    rows = []
    for entry in arguments.entries:
        fields = entry.split("|")
        if len(fields) != 3:
            sys.exit(f"handoff_manifest: entry '{entry}' is not NAME|SOURCE|RUN")
        name, source, run = fields
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        with open(path, "rb") as channel:
            digest = hashlib.sha256(channel.read()).hexdigest()
        rows.append((name, digest, source, run))

    with open(os.path.join(folder, "SHA256SUMS"), "w") as channel:
        for name, digest, _, _ in rows:
            channel.write(f"{digest}  {name}\n")
    with open(os.path.join(folder, "MANIFEST.tsv"), "w") as channel:
        channel.write(f"# commit\t{source_commit}\n")
        channel.write(f"# layouts\t{arguments.layouts}\n")
        channel.write("file\tsha256\tsource\trun\n")
        for row in rows:
            channel.write("\t".join(row) + "\n")
    print(f"handoff_manifest: {len(rows)} files of {arguments.layouts} in {folder} from commit {source_commit}")


if __name__ == "__main__":
    main()
