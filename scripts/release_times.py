import argparse
import csv
import os
import sys

# Folders whose stages feed a configuration under another name
FEEDS = {
    "spu_lp": "spu_slice_lp",
    "spu_slice_lp_base": "spu_slice_lp",
    "lp_equivalence": "spu_slice_lp",
    "spu_compact": "spu_slice_compact",
    "spu_slice_compact_base": "spu_slice_compact",
    "spu_top_compact_base": "spu_top_compact",
}


def seconds_of(stamp):
    hours, minutes, seconds = (int(part) for part in stamp.split(":"))
    return hours * 3600 + minutes * 60 + seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", help="the run's record folder, build/logs")
    arguments = parser.parse_args()

    stages_file = os.path.join(arguments.logs, "stages.tsv")
    signoff_file = os.path.join(arguments.logs, "signoff.tsv")
    if not os.path.isfile(signoff_file):
        sys.exit(f"release times: no {signoff_file}; make signoff writes it")

    # LAYOUT STAGES
    layouts = {}
    rows = []
    if os.path.isfile(stages_file):
        with open(stages_file) as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    else:
        print(f"release times: no {stages_file}, so no stage ran")
    for number, row in enumerate(rows, 1):
        if len(row) != 7:
            sys.exit(f"release times: {stages_file} line {number} has {len(row)} fields, not 7")
        folder, stage, start, end, seconds, memory, status = row
        parts = folder.strip("/").split("/")
        if stage.startswith("handoff_"):
            name = stage
        elif parts[0] == "build" and len(parts) > 1:
            name = FEEDS.get(parts[1], parts[1])
        else:
            name = parts[-1]
        entry = layouts.setdefault(name, {"start": start, "end": end, "seconds": 0, "kb": 0, "failed": 0})
        if seconds_of(start) < seconds_of(entry["start"]):
            entry["start"] = start
        if seconds_of(end) > seconds_of(entry["end"]):
            entry["end"] = end
        entry["seconds"] += int(seconds)
        entry["failed"] += status != "0"
        if memory:
            entry["kb"] = max(entry["kb"], int(memory.split()[0]))

    # SIGN-OFF RUNS
    with open(signoff_file) as stream:
        runs = list(csv.DictReader(stream, delimiter="\t"))

    print(f"{'configuration':24} {'layout':>19} {'stage s':>8} {'stage MB':>9}   {'sign-off':>19} {'s':>6} "
          f"{'wait s':>7} {'tree MB':>8} {'largest MB':>10} {'cores':>6}  exit")
    names = [run["name"] for run in runs] + sorted(name for name in layouts if name not in {run["name"] for run in runs})
    for name in names:
        layout = layouts.get(name)
        run = next((run for run in runs if run["name"] == name), None)
        layout_text = (f"{layout['start']}-{layout['end']} {layout['seconds']:8d} {layout['kb'] // 1024:9d}"
                       if layout else f"{'-':>19} {'-':>8} {'-':>9}")
        if run:
            wait = seconds_of(run["start"]) - seconds_of(run["queued"])
            run_text = (f"{run['start']}-{run['end']} {int(run['seconds']):6d} {wait:7d} {int(run['tree_peak_mb']):8d} "
                        f"{int(run['largest_process_mb']):10d} {run['mean_cores']:>6}  {run['status']}")
        else:
            run_text = f"{'-':>19}"
        print(f"{name:24} {layout_text}   {run_text}")


if __name__ == "__main__":
    main()
