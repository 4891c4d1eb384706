#!/usr/bin/env python3
"""Run the planted TAP faults with other seeds of the TAP checks.

Each fault of the sign-off fault list whose command is a TAP check
(``make tap-...``) is applied with ``patch -p1`` to a scratch copy of the
repository's tracked files, and its command is run there with each seed
given. A run counts as caught only when its output holds the fault's
``says`` text. A patch that does not apply, a run that times out and a
run whose output lacks the text are all misses, and any miss makes the
script exit with status 1.

    python3 scripts/tap_fault_seeds.py --seeds 2 3 --jobs 2
"""

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys
import time
import tomllib


def tracked_files(root):
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True,
                             capture_output=True).stdout
    return [name for name in listing.decode().split("\0") if name]


def make_copy(root, files, dest):
    if dest.exists():
        shutil.rmtree(dest)
    for name in files:
        source = root / name
        target = dest / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            target.symlink_to(source.readlink())
        else:
            shutil.copy2(source, target)


def run_one(root, files, work, fault, seed, timeout):
    name = fault["name"]
    dest = work / f"{name}-seed{seed}"
    log = work / f"{name}-seed{seed}.log"
    start = time.monotonic()
    make_copy(root, files, dest)
    with open(log, "w") as out:
        patch = subprocess.run(["patch", "-p1", "-i", str(root / fault["patch"])],
                               cwd=dest, stdout=out, stderr=subprocess.STDOUT)
        if patch.returncode != 0:
            return name, seed, "patch did not apply", time.monotonic() - start
        command = f"{fault['command']} TAP_SEED={seed}"
        out.write(f"$ {command}\n")
        out.flush()
        try:
            subprocess.run(["bash", "-c", command], cwd=dest, stdout=out,
                           stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return name, seed, "timed out", time.monotonic() - start
    text = log.read_text(errors="replace")
    if fault["says"] in text:
        verdict = "caught"
    else:
        verdict = "not caught"
    return name, seed, verdict, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--faults", default="signoff/yardarm_dsb.faults.toml")
    parser.add_argument("--seeds", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", default="build/tap_fault_seeds")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    faults = [fault for fault in tomllib.loads(pathlib.Path(args.faults).read_text())["fault"]
              if fault.get("command", "").startswith("make tap-")]
    if args.only is not None:
        faults = [fault for fault in faults if fault["name"] in args.only]
    if not faults:
        print("tap-fault-seeds: FAIL (no TAP fault found)")
        return 1
    for fault in faults:
        if not fault.get("says") or not fault.get("patch"):
            print(f"tap-fault-seeds: FAIL ({fault['name']} has no says or patch)")
            return 1

    work = (root / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = tracked_files(root)
    runs = [(fault, seed) for seed in args.seeds for fault in faults]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, root, files, work, fault, seed, args.timeout)
                   for fault, seed in runs]
        for future in concurrent.futures.as_completed(futures):
            name, seed, verdict, seconds = future.result()
            print(f"{name:40s} seed {seed}  {verdict:20s} {seconds:7.0f} s", flush=True)
            results.append((name, seed, verdict))
    misses = [result for result in results if result[2] != "caught"]
    print(f"tap-fault-seeds: {'PASS' if not misses else 'FAIL'} "
          f"({len(results) - len(misses)} of {len(results)} caught, seeds "
          f"{' '.join(str(seed) for seed in args.seeds)})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
