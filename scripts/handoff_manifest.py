#!/usr/bin/env python3
"""Manifest of the hand-off views: one CSV row a file, with the run that made it."""

import argparse
import csv
import datetime
import functools
import hashlib
import os
import subprocess
import sys

COLUMNS = ["file", "level", "kind", "corner", "mode", "md5", "source", "source_md5",
           "script", "copied_from", "built_utc", "commit", "read_back", "note"]

READ_BACK = {
    "gds": "top cell, size and pin labels against the abstract, partitions merged",
    "lef": "placed in a wrapper die at each corner's view",
    "liberty": "placed in a wrapper die with the abstract",
    "netlist": "linked at SS, TT and FF with parasitics and both modes' constraints",
    "netlist_physical": "linked against LEF and the SS views",
    "spef": "read against the logical netlist at SS, TT and FF",
    "sdc": "read against the logical netlist at SS, TT and FF",
    "scan_chains": "every chain shifted through the final netlists in simulation, written from this report",
    "spare_table": "every row found in the physical netlist with its cell and tie net, and every spare of the netlist listed",
}

NOTES = {
    "gds": "copy of the flow's GDS stage",
    "liberty": "written with one corner loaded, from the constraints without set_driving_cell",
    "netlist": "without cells that have no signal pin (fillers, taps, decaps)",
    "netlist_physical": "every cell, with the supply connections",
    "spef": "the kit has one set of extraction rules, which serves every corner",
    "sdc": "as the timer holds the constraints after reading them against the routed layout",
    "scan_chains": "chain, clock, length and flops from scan_in to scan_out; each flop's QN feeds the next SI, so data inverts at every flop",
    "spare_table": "instance, cell, centre in um, cluster and tie net of every spare cell, written by the spare check of the final DEF",
}


@functools.lru_cache(maxsize=None)
def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def abstract_note(path):
    """Layers of the supply pins and of the obstructions, as the LEF has them."""
    supply, blocked, current, use = set(), [], None, None
    in_obstruction = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                current, use = words[1], None
            elif words[0] == "USE" and current:
                use = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                if in_obstruction and words[1] not in blocked:
                    blocked.append(words[1])
                elif use in ("POWER", "GROUND"):
                    supply.add(words[1])
            elif words[0] == "END" and len(words) == 1:
                in_obstruction = False
    return (f"supply pins on {' '.join(sorted(supply)) or 'no layer'}; "
            f"obstructions on {' '.join(blocked) or 'no layer'}")


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                          text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "Makefile", "flow",
                              "constraints", "scripts", "tools"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", required=True, help="corners that one SPEF serves")
    parser.add_argument("--row", action="append", required=True,
                        help="file|level|kind|corner|mode|source|script|copied from")
    args = parser.parse_args()

    revision = commit()
    rows = []
    faults = []
    for row in args.row:
        fields = row.split("|")
        if len(fields) != 8:
            faults.append(f"row with {len(fields)} fields, not 8: {row}")
            continue
        path, level, kind, corner, mode, source, script, copied = fields
        if kind not in READ_BACK:
            faults.append(f"{path}: unknown kind {kind}")
            continue
        for needed in (path, source, script) + ((copied,) if copied else ()):
            if not os.path.isfile(needed) or os.path.getsize(needed) == 0:
                faults.append(f"{path}: {needed} is missing or empty")
        if faults:
            continue
        built = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        note = abstract_note(path) if kind == "lef" else NOTES.get(kind, "")
        if copied and kind != "gds":
            note = "; ".join(filter(None, [note, f"copy of {copied}, made from the source database"]))
        rows.append({
            "file": path,
            "level": level,
            "kind": kind,
            "corner": " ".join(args.corners.split()) if corner == "all" else corner,
            "mode": mode,
            "md5": md5(path),
            "source": source,
            "source_md5": md5(source),
            "script": script,
            "copied_from": copied,
            "built_utc": built.strftime("%Y-%m-%d %H:%M:%S"),
            "commit": revision,
            "read_back": READ_BACK[kind],
            "note": note,
        })
    if faults:
        for fault in faults:
            print(f"handoff manifest: {fault}", file=sys.stderr)
        return 1

    with open(args.out + ".new", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    os.replace(args.out + ".new", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
