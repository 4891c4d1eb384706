#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import os
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def made_at(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--program-targets", default="")
    args = parser.parse_args()
    design, flow = args.design, args.flow

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                            text=True, check=True).stdout.strip()

    # Each hand-off file with the build file it was copied from and the make target that built it
    sources = {
        f"{design}.gds": (f"{flow}/7_final.gds", "gds"),
        f"{design}.def": (f"{flow}/7_final.def", "finish"),
        f"{design}.v": (f"{flow}/7_final.v", "finish"),
        f"{design}.spef": (f"{flow}/7_final.spef", "finish"),
        f"{design}.lef": (f"{flow}/views/{design}.lef", "views"),
        f"{design}_chains.txt": (f"{flow}/scan/{design}.chains", "place"),
    }
    for name in os.listdir(f"{flow}/views"):
        if name.endswith(".lib"):
            sources[name] = (f"{flow}/views/{name}", "views")
    for mode in ("func", "shift", "bist"):
        sources[f"{design}_{mode}.sdc"] = (f"{flow}/7_final_{mode}.sdc", "finish")
    program_target = "+".join(args.program_targets.split()) or "-"

    rows = []
    for root, _, names in os.walk(args.handoff):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.handoff)
            if relative == "MANIFEST":
                continue
            if relative in sources:
                source, target = sources[relative]
            elif relative.startswith("program/"):
                source, target = path, program_target
            else:
                raise SystemExit(f"manifest: no make target known for {relative}")
            rows.append((relative, os.path.getsize(path), sha256(path), commit, target, made_at(source)))

    with open(os.path.join(args.handoff, "MANIFEST"), "w") as manifest:
        manifest.write("# file  bytes  sha256  commit  target  made\n")
        for row in sorted(rows):
            manifest.write("  ".join(str(field) for field in row) + "\n")
    print(f"manifest: {len(rows)} files at {commit}")


if __name__ == "__main__":
    main()
