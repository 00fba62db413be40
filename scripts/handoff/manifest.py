#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py
# Hand-off manifest and the run that made it
# ----------------------------------------------------------------------------
"""Usage:
  manifest.py source DATABASE GDS SIGNOFF_FOLDER
  manifest.py write HANDOFF DATABASE SIGNOFF_FOLDER --variant NAME --reads NAME...

'source' prints the files of the run, and fails unless the sign-off run in
SIGNOFF_FOLDER read DATABASE and left a SPEF at each corner. 'write' prints each view with its read-back, writes
HANDOFF/MANIFEST.json when every view is there and read, and exits 1
otherwise."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

VIEWS = [
    ("dsu.gds", "GDS", "gds"),
    ("dsu.lef", "abstract LEF", "lef"),
    ("dsu.v", "netlist", "timing_func_ss_100C_1v60"),
    ("dsu.pg.v", "netlist with supplies", "netlist"),
    ("dsu_ss_100C_1v60.lib", "Liberty model", "model_ss_100C_1v60"),
    ("dsu_tt_025C_1v80.lib", "Liberty model", "model_tt_025C_1v80"),
    ("dsu_ff_n40C_1v95.lib", "Liberty model", "model_ff_n40C_1v95"),
    ("dsu_ss_100C_1v60.spef", "SPEF", "timing_func_ss_100C_1v60"),
    ("dsu_tt_025C_1v80.spef", "SPEF", "timing_func_tt_025C_1v80"),
    ("dsu_ff_n40C_1v95.spef", "SPEF", "timing_func_ff_n40C_1v95"),
    ("dsu_func.sdc", "SDC", "timing_func_ss_100C_1v60"),
    ("dsu_shift.sdc", "SDC", "timing_shift_ss_100C_1v60"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def file_facts(path):
    if not os.path.exists(path):
        sys.exit(f"handoff: {path} is missing")
    return {"path": path, "bytes": os.path.getsize(path), "date": stamp(path)}


def record_digest(path):
    file_facts(path)
    return sha256(path)


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

def signoff_run(database, folder, digest=None):
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    digest = digest or sha256(database)
    read = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
    if digest not in read.values():
        sys.exit(f"handoff: the sign-off run in {folder} read {', '.join(read) or 'no database'}, "
                 f"not this {database} (sha256 {digest[:12]})")
    return {
        "folder": folder,
        "verdict": report.get("verdict"),
        "date": stamp(report_path),
        "parasitics": {
            os.path.basename(path)[:-5]: file_facts(os.path.join(folder, "parasitics", path))
            for path in sorted(os.listdir(os.path.join(folder, "parasitics"))) if path.endswith(".spef")
        },
    }


# ----------------------------------------------------------------------------
# Clock insertion of the models
# ----------------------------------------------------------------------------

def insertion(liberty):
    text = open(liberty).read()
    found = {}
    for clock in ("clk_px", "clk_rec"):
        for kind in ("min", "max"):
            match = re.search(r'pin\("%s"\) \{.*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)'
                              % (clock, kind), text, re.S)
            if match:
                found.setdefault(clock, {})[kind] = float(match.group(1))
    return found


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def write(args):
    reads = {}
    for name in args.reads:
        path = os.path.join(args.handoff, "readback", name + ".txt")
        reads[name] = open(path).read().strip() if os.path.exists(path) else None

    failed = 0
    views = []
    for file, kind, read in VIEWS:
        path = os.path.join(args.handoff, file)
        if not os.path.exists(path):
            print(f"handoff: {file:24} MISSING")
            failed += 1
            continue
        views.append({"file": file, "kind": kind, "bytes": os.path.getsize(path), "sha256": sha256(path),
                      "read_back": read})
        print(f"handoff: {file:24} {views[-1]['sha256'][:16]}  {kind}, read back in {read}")
    for name, facts in reads.items():
        if facts is None:
            print(f"handoff: read-back {name:26} FAIL")
            failed += 1
        else:
            print(f"handoff: read-back {name:26} PASS {facts}")

    manifest_path = os.path.join(args.handoff, "MANIFEST.json")
    if failed:
        if os.path.exists(manifest_path):
            os.remove(manifest_path)
        print(f"handoff: {len(views)} of {len(VIEWS)} views, {len(reads) - sum(f is None for f in reads.values())} "
              f"of {len(reads)} read-backs passed; no manifest written")
        return 1

    digest = sha256(args.database)
    models = {}
    for file, kind, read in VIEWS:
        if file.endswith(".lib"):
            models[file[4:-4]] = insertion(os.path.join(args.handoff, file))
    manifest = {
        "design": "dsu",
        "commit": git("rev-parse", "HEAD"),
        "dirty": bool(git("status", "--porcelain", "--untracked-files=no")),
        "run": {
            "variant": args.variant,
            "database": args.database,
            "database_date": stamp(args.database),
            "database_sha256": digest,
            "signoff": signoff_run(args.database, args.signoff, digest),
        },
        "clock_insertion_ns": models,
        "views": views,
        "read_back": reads,
    }
    with open(manifest_path, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    for corner, clocks in models.items():
        print(f"handoff: insertion at {corner}: " + ", ".join(
            f"{clock} {times['min']:.3f} to {times['max']:.3f} ns" for clock, times in clocks.items()))
    print(f"handoff: {len(views)} views, {len(reads)} read-backs passed; {manifest_path} for commit "
          f"{manifest['commit'][:7]}{' (dirty)' if manifest['dirty'] else ''}, {args.variant} database of "
          f"{manifest['run']['database_date']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    source = commands.add_parser("source")
    source.add_argument("database")
    source.add_argument("gds")
    source.add_argument("signoff")
    written = commands.add_parser("write")
    written.add_argument("handoff")
    written.add_argument("database")
    written.add_argument("signoff")
    written.add_argument("--variant", required=True)
    written.add_argument("--reads", nargs="+", required=True)
    args = parser.parse_args()

    if args.command == "source":
        digest = record_digest(args.database)
        record = {"database": dict(file_facts(args.database), sha256=digest), "gds": file_facts(args.gds),
                  "signoff": signoff_run(args.database, args.signoff, digest)}
        for corner in CORNERS:
            record["signoff"]["parasitics"].setdefault(corner, None)
            if record["signoff"]["parasitics"][corner] is None:
                sys.exit(f"handoff: the sign-off run in {args.signoff} left no SPEF at {corner}")
        print(json.dumps(record, indent=2))
        return 0
    return write(args)


if __name__ == "__main__":
    sys.exit(main())
