#!/usr/bin/env python3
"""Find the sign-off run's extraction of one corner, for the clock report.

The clock report judges the tree on the parasitics that sign-off extracted
from the database that it reads. This script prints the path of that SPEF,
or prints 'CLOCK FAIL: ...' with the reason and exits 1. The extraction
stands only when all of these hold:

  - the sign-off run's report.json exists and parses;
  - that run read this database: one of its inputs has the database's file
    name and the database's SHA-256;
  - the run's parasitics folder holds one SPEF of the corner, not empty,
    naming the design;
  - the SPEF was written by that run: not older than the database, and not
    newer than the run's report.json, which the run writes last.

A file date alone never decides: the hash ties the run to the database.

usage: extraction_check.py --signoff DIR --database ODB --corner CORNER
"""

import argparse
import glob
import hashlib
import json
import os
import sys

PREFIX = {"slow": "slow", "typical": "typ", "fast": "fast"}


def fail(corner, reason):
    print(f"CLOCK FAIL: {corner}: no sign-off extraction: {reason}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    corner = args.corner
    if corner not in PREFIX:
        fail(corner, "unknown corner")
    if not os.path.isfile(args.database):
        fail(corner, f"database {args.database} is missing")

    report = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report):
        fail(corner, f"{report} is missing (sign-off has not run on this build)")
    try:
        with open(report, encoding="utf-8") as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(corner, f"{report} does not parse ({error})")

    name = os.path.basename(args.database)
    hashes = {value for key, value in inputs.items() if os.path.basename(key) == name}
    if not hashes:
        fail(corner, f"the sign-off run in {args.signoff} did not read a {name}")
    digest = sha256(args.database)
    if digest not in hashes:
        fail(corner, f"the sign-off run in {args.signoff} read another {name} "
                     f"(sha256 {sorted(hashes)[0][:12]}, this one {digest[:12]}): stale")

    spefs = sorted(glob.glob(os.path.join(args.signoff, "parasitics",
                                          f"{PREFIX[corner]}_*.spef")))
    if len(spefs) != 1:
        fail(corner, f"{len(spefs)} SPEF files of the corner in "
                     f"{os.path.join(args.signoff, 'parasitics')}, one wanted")
    spef = spefs[0]
    if os.path.getsize(spef) == 0:
        fail(corner, f"{spef} is empty")
    with open(spef, encoding="utf-8", errors="replace") as handle:
        head = [next(handle, "") for _ in range(40)]
    if not any(line.startswith("*DESIGN") and "eq_bank" in line for line in head):
        fail(corner, f"{spef} names no *DESIGN eq_bank in its header")
    if os.path.getmtime(spef) < os.path.getmtime(args.database):
        fail(corner, f"{spef} is older than {args.database}: stale")
    if os.path.getmtime(spef) > os.path.getmtime(report):
        fail(corner, f"{spef} is newer than {report}: not written by that run")
    print(spef)


if __name__ == "__main__":
    main()
