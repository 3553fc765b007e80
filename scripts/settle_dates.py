#!/usr/bin/env python3
# Content-based stage dates
import hashlib
import os
import subprocess
import sys

RECORD = "build/bpm/input_dates.tsv"


def inputs():
    # Tracked and untracked files that the flow reads
    listed = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard",
                             "rtl", "constraints", "flow", "Makefile", "design.json"],
                            capture_output=True, text=True, check=True).stdout.split()
    return sorted(path for path in listed if os.path.isfile(path))


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# Give unchanged inputs their recorded dates
# A fresh checkout dates every file now, which would make the flow redo every stage.
def settle():
    if not os.path.exists(RECORD):
        print("settle_dates: no record yet, dates left as they are")
        return
    recorded = {}
    with open(RECORD) as handle:
        for line in handle:
            path, sha, mtime = line.rstrip("\n").split("\t")
            recorded[path] = (sha, int(mtime))
    kept = changed = 0
    for path in inputs():
        entry = recorded.get(path)
        if entry and entry[0] == digest(path):
            os.utime(path, ns=(entry[1], entry[1]))
            kept += 1
        else:
            changed += 1
            print(f"settle_dates: changed {path}")
    print(f"settle_dates: {kept} inputs kept their dates, {changed} changed")


def record():
    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    with open(RECORD + ".tmp", "w") as handle:
        for path in inputs():
            handle.write(f"{path}\t{digest(path)}\t{os.stat(path).st_mtime_ns}\n")
    os.replace(RECORD + ".tmp", RECORD)
    print(f"settle_dates: recorded {RECORD}")


if __name__ == "__main__":
    {"settle": settle, "record": record}[sys.argv[1]]()
