#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

COVER_LINE = re.compile(r"COVER (\w+) (\d+)")
NOT_RUNS = ("build.log", "compile.log")

# One point of each bound checker. A checker missing from every run leaves no gap between runs, so it is looked for
CHECKERS = {"bank_skip_checks": "skip_bank0", "curve_skip_checks": "curve_skip_table0"}


def run_logs(folder):
    logs = sorted(path for path in folder.glob("*.log") if path.name not in NOT_RUNS and not path.name.endswith(".again.log"))
    if not logs:
        raise ValueError(f"{folder} holds no run log")
    return logs


def read_counts(log):
    counts = {}
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("COVER"):
            continue
        match = COVER_LINE.fullmatch(line.strip())
        if not match:
            raise ValueError(f"{log.name}:{number}: cannot read {line.strip()!r}")
        if match[1] in counts:
            raise ValueError(f"{log.name}:{number}: {match[1]} is printed twice")
        counts[match[1]] = int(match[2])
    if not counts:
        raise ValueError(f"{log.name} has no COVER line, so the run failed or the checker was not bound")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Sums the read skip cover points over the bench runs.")
    parser.add_argument("logs", type=pathlib.Path, help="folder with one log per bench run")
    folder = parser.parse_args().logs

    try:
        runs = {log.name.removesuffix(".log"): read_counts(log) for log in run_logs(folder)}
    except (OSError, ValueError) as problem:
        print(f"skip cover: {problem}")
        return 1

    # Every run must print the same points
    names = sorted({name for counts in runs.values() for name in counts})
    gaps = [f"{run} lacks {name}" for run, counts in runs.items() for name in names if name not in counts]
    if gaps:
        print("skip cover: " + "; ".join(gaps))
        return 1

    absent = [f"{checker} ({point})" for checker, point in CHECKERS.items() if point not in names]
    if absent:
        print(f"skip cover: no run printed {', '.join(absent)}, so the checker was not bound")
        return 1

    totals = {name: sum(counts[name] for counts in runs.values()) for name in names}
    labels = [run.removeprefix("run.").removeprefix("test=") for run in runs]
    width = max(map(len, names))
    columns = [max(len(label), 7) for label in labels]
    print(f"{'point':{width}s} " + " ".join(f"{label:>{size}s}" for label, size in zip(labels, columns)) + f" {'total':>9s}")
    for name in names:
        print(f"{name:{width}s} " + " ".join(f"{counts[name]:{size}d}" for counts, size in zip(runs.values(), columns)) + f" {totals[name]:9d}")

    unreached = [name for name in names if totals[name] == 0]
    if unreached:
        print(f"skip cover: never reached in {len(runs)} runs: {', '.join(unreached)}")
        return 1
    print(f"skip cover: all {len(names)} points reached in {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
