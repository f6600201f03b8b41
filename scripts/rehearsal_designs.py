#!/usr/bin/env python3
import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
tree = "build/rehearsal/src"
levels = ["dsb_partition", "dsb_top"]

# sign-off takes at most 12 bench runs. The revision's own run is left out of the design
# files, because mac_cuts and reset_all already read ID against the patched model.
most_runs = 12
left_out = "+test=rehearsal_revision +seed=1"
covered_by = ["+test=mac_cuts +seed=1", "+test=reset_all +seed=1"]


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{tree}/{path}"
    return path


def runs(runs_file):
    plusargs = []
    for line in runs_file.read_text().splitlines():
        if line.strip():
            plusargs.append(line.split("\t")[0].strip())
    return plusargs


def main():
    runs_file = root / tree / "tb" / "runs.txt"
    if not runs_file.is_file():
        sys.exit(f"rehearsal_designs: {tree}/tb/runs.txt is missing, make the tree with "
                 f"scripts/rehearsal_tree.sh {tree} both first")
    plusargs = runs(runs_file)
    if not any("+test=rehearsal_" in entry for entry in plusargs):
        sys.exit(f"rehearsal_designs: {tree}/tb/runs.txt has no rehearsal run, so the bench patch is not applied")

    dropped = ""
    if len(plusargs) > most_runs:
        missing = [entry for entry in [left_out] + covered_by if entry not in plusargs]
        if missing:
            sys.exit(f"rehearsal_designs: {len(plusargs)} runs and {', '.join(missing)} not among them")
        plusargs.remove(left_out)
        dropped = (f", less {left_out}, since sign-off takes at most {most_runs} runs "
                   f"and mac_cuts and reset_all read ID as well")
    if len(plusargs) > most_runs:
        sys.exit(f"rehearsal_designs: {len(plusargs)} runs, sign-off takes at most {most_runs}")

    for level in levels:
        release = json.loads((root / "designs" / f"{level}.json").read_text())
        design = {"_generated": f"written by scripts/rehearsal_designs.py from designs/{level}.json "
                                f"and {tree}/tb/runs.txt{dropped}"}
        design.update(release)
        design["files"] = [moved(path) for path in release["files"]]
        design["bench"]["files"] = [moved(path) for path in release["bench"]["files"]]
        design["bench"]["plusargs"] = plusargs
        design["model"] = moved(release["model"])

        # the tree's file list must not name a source that the design leaves out
        listed = set(design["files"]) | set(design["bench"]["files"])
        for line in (root / tree / "rtl" / "top.f").read_text().split():
            if moved(line) not in listed:
                sys.exit(f"rehearsal_designs: {tree}/rtl/top.f names {line}, which {level}.json lacks")

        for path in design["files"] + design["bench"]["files"] + [design["model"]]:
            if not (root / path).is_file():
                sys.exit(f"rehearsal_designs: {path} is missing")

        target = root / "designs" / f"{level}_rehearsal.json"
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"wrote {target.relative_to(root)}, {len(plusargs)} runs")


if __name__ == "__main__":
    main()
