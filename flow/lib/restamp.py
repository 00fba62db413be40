#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# restamp.py
# File dates that follow content, for make and the flow
# ----------------------------------------------------------------------------
"""Give each tracked file back the date it had when make last saw it.

make and the flow compare dates. A fresh checkout dates every file at the
time of the checkout, so every stage would run again although no input
changed. This script keeps a record of each tracked file's content hash and
date in the build folder. A file whose content matches the record takes the
recorded date back; a file that is new or changed keeps its date and is
recorded with it. A stage is then redone when its inputs' content changes,
and not when only their dates do.

In scripts, settings and constraints (Tcl, make, SDC, Python, shell), whole
comment lines and blank lines do not count as content: a file whose code
matches the record takes the recorded date back although its comments
changed. Such an edit changes no result, and each one would otherwise start
the flow again from the stage that reads the file (a comment added to the
global-route hook would have redone global and detailed routing).

Usage: restamp.py RECORD
"""

import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    """The files that git tracks in the working tree, as relative paths."""
    output = subprocess.run(["git", "ls-files", "-z"], check=True,
                            capture_output=True).stdout
    return [name for name in output.decode().split("\0") if name]


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


SCRIPT_SUFFIXES = (".tcl", ".mk", ".sdc", ".py", ".sh")


def code_hash(path):
    """Hash of a script without whole comment lines and blank lines, or None
    for a file that is not a script."""
    name = os.path.basename(path)
    if not (name.endswith(SCRIPT_SUFFIXES) or name == "Makefile"):
        return None
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            text = line.rstrip()
            if text and not text.lstrip().startswith(b"#"):
                digest.update(text + b"\n")
    return digest.hexdigest()


def main(arguments):
    if len(arguments) != 1:
        sys.stderr.write(__doc__)
        return 2
    record_path = arguments[0]
    try:
        files = tracked_files()
    except (OSError, subprocess.CalledProcessError) as error:
        # Without git the dates stay as they are: make then redoes more, but
        # nothing less than it should.
        sys.stderr.write(f"restamp: no tracked files ({error}); dates left as they are\n")
        return 0

    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)

    restored = 0
    recorded = 0
    for name in files:
        if not os.path.isfile(name) or os.path.islink(name):
            continue
        digest = content_hash(name)
        code = code_hash(name)
        seen = record.get(name)
        same = seen is not None and (seen["sha256"] == digest or
                                     (code is not None and seen.get("code") == code))
        if same:
            if os.stat(name).st_mtime_ns != seen["mtime_ns"]:
                os.utime(name, ns=(seen["mtime_ns"], seen["mtime_ns"]))
                restored += 1
            seen["sha256"] = digest
            seen["code"] = code
        else:
            record[name] = {"sha256": digest, "code": code,
                            "mtime_ns": os.stat(name).st_mtime_ns}
            recorded += 1

    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    temporary = record_path + ".tmp"
    with open(temporary, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(temporary, record_path)
    print(f"restamp: {len(files)} tracked files, {restored} dates restored, {recorded} recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
