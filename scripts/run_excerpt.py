#!/usr/bin/env python3
"""Writes a run's sign-off excerpt and worst paths for runs/.

usage: run_excerpt.py RUN BUILD_DIR "HEADER" OUT_PREFIX

The excerpt is the sign-off command's output (BUILD_DIR/flow/logs/signoff/
command.log) with each line cut at 300 characters, and the worst paths are
the first setup path of each mode at ss from the command's timing reports,
with the worst hold path of the run.
"""
import json
import pathlib
import re
import sys

run, build, header, prefix = sys.argv[1:5]
build = pathlib.Path(build)
log = build / "flow/logs/signoff/command.log"
lines = log.read_text().splitlines()
if not any(line.startswith("SIGNOFF ") for line in lines):
    sys.exit(f"no verdict in {log}")
with open(f"{prefix}_signoff_excerpt.txt", "w") as out:
    out.write(f"{header} (the sign-off command's output within make, each line cut at 300 characters)\n\n")
    for line in lines:
        out.write(line[:300] + "\n")

# worst setup path per mode
report = json.loads((build / "signoff/loggerhead_erc/report.json").read_text())
figures = report["figures"]
timing = build / "signoff/loggerhead_erc/timing"
with open(f"{prefix}_worst_paths.txt", "w") as out:
    out.write(f"run {run}: worst setup path of each mode at ss from the sign-off command's "
              f"reports (timing/MODE/ss_100C_1v60/setup.rpt) of make signoff on the final layout; "
              f"setup {figures['setup_slack_ns']:+.3f} ns and hold {figures['hold_slack_ns']:+.3f} ns "
              f"at worst over every mode and corner\n")
    for mode in ("fast", "slow", "shift"):
        text = (timing / mode / "ss_100C_1v60/setup.rpt").read_text()
        paths = re.split(r"\n(?=Startpoint:)", text)
        scored = []
        for path in paths:
            match = re.search(r"^\s*(-?\d+\.\d+)\s+slack", path, re.M)
            if match and path.lstrip().startswith("Startpoint:"):
                scored.append((float(match.group(1)), path.strip()))
        if not scored:
            sys.exit(f"no path in {mode} setup report")
        slack, path = min(scored)
        out.write(f"\n== {mode}, setup, slack {slack:.4f} ns\n{path}\n")
