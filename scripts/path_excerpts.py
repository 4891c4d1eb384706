#!/usr/bin/env python3
# Worst timing paths of a sign-off run
#
# Usage: path_excerpts.py RUN_DIR [COUNT]
# Reads RUN_DIR/timing/MODE/CORNER/setup.rpt and hold.rpt and prints, for
# each mode, the COUNT worst setup paths at the slow corner and the COUNT
# worst hold paths at the fast corner, with the largest single stage of
# each data path, and in every mode the worst path of each clock domain
# too. Fails when a report is missing or holds no path.
import pathlib
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    path = None
    launched = False
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "stages": []}
            launched = False
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line:
            launched = None
        elif launched is not None:
            match = STAGE.match(line)
            if match:
                pin = match.group(3)
                if pin == path["start"] or pin.startswith(path["start"] + "/"):
                    launched = True
                if launched:
                    path["stages"].append((float(match.group(1)), pin, match.group(4)))
        match = SLACK.match(line)
        if match:
            path["slack"] = float(match.group(1))
            paths.append(path)
            path = None
    return paths


DOMAINS = ["clk", "ring_clk", "tck"]


def show(kind, report, count, group=None):
    if not report.is_file():
        sys.exit(f"path-excerpts: FAIL, {report} is missing")
    paths = read_paths(report)
    if group:
        paths = [path for path in paths if path.get("group") == group]
    if not paths:
        sys.exit(f"path-excerpts: FAIL, no timed path{' of ' + group if group else ''} in {report}")
    paths.sort(key=lambda path: path["slack"])
    print(f"{kind} {report.parent.parent.name} {report.parent.name}{' ' + group if group else ''}")
    for path in paths[:count]:
        stage = max(path["stages"], default=(0.0, "-", "-"))
        data = sum(delay for delay, _, _ in path["stages"])
        print(f"  {path['slack']:8.3f} ns  {path['group']:<10} {path['start']} -> {path['end']}")
        print(f"             {len(path['stages'])} stages, {data:.3f} ns; largest {stage[0]:.3f} ns at {stage[1]} ({stage[2]})")


def main():
    run = pathlib.Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    modes = sorted(path.name for path in (run / "timing").iterdir() if path.is_dir())
    if not modes:
        sys.exit(f"path-excerpts: FAIL, no timing reports under {run}")
    for mode in modes:
        corners = {path.name.split("_")[0]: path for path in (run / "timing" / mode).iterdir()}
        if "slow" not in corners or "fast" not in corners:
            sys.exit(f"path-excerpts: FAIL, mode {mode} lacks the slow or fast corner")
        show("setup", corners["slow"] / "setup.rpt", count)
        show("hold", corners["fast"] / "hold.rpt", count)
        for group in DOMAINS:
            show("setup", corners["slow"] / "setup.rpt", 1, group)
            show("hold", corners["fast"] / "hold.rpt", 1, group)


if __name__ == "__main__":
    main()
