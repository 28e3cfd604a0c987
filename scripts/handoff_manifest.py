#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py    Manifest of the handoff folder
# ============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description="Writes manifest.json of a handoff folder")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", default="unrecorded")
    parser.add_argument("entries", nargs="+", metavar="FILE=SOURCE[:SCRIPT[:SETTING]]")
    arguments = parser.parse_args()

    files = []
    listed = set()
    for entry in arguments.entries:
        name, _, origin = entry.partition("=")
        source, _, made = origin.partition(":")
        script, _, setting = made.partition(":")
        path = os.path.join(arguments.folder, name)
        if not name or not source or not os.path.isfile(path) or not os.path.isfile(source):
            sys.exit(f"handoff_manifest: {entry} has no file or no source")
        record = {"file": name, "source": os.path.normpath(source),
                  "bytes": os.path.getsize(path), "sha256": digest(path)}
        if script:
            record["script"] = script
            record["source_sha256"] = digest(source)
        if setting:
            record["setting"] = setting
        files.append(record)
        listed.add(name)

    # Every file in the folder is listed, so a stale one cannot pass unseen
    for root, _, names in os.walk(arguments.folder):
        for each in names:
            name = os.path.relpath(os.path.join(root, each), arguments.folder)
            if name != "manifest.json" and name not in listed:
                sys.exit(f"handoff_manifest: {name} in {arguments.folder} has no manifest entry")

    manifest = {"design": "trf_top", "commit": commit(), "run": arguments.run,
                "files": sorted(files, key=lambda record: record["file"])}
    with open(os.path.join(arguments.folder, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"handoff: manifest.json, {len(files)} files, commit {manifest['commit']}, run {manifest['run']}")


if __name__ == "__main__":
    main()
