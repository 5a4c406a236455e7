#!/usr/bin/env python3
"""Usage: worst_paths.py TIMING_DIR [COUNT]

Lists the COUNT (default 5) worst setup and hold paths of each mode from the
endpoint slacks of a sign-off run (the slack rows of
TIMING_DIR/MODE/CORNER/sta.tsv: setup, recovery and output checks as setup,
hold, removal and output checks as hold), as reStructuredText tables: start,
end, corner and slack in ps. Exits 1 if a corner has no table or a slack row
cannot be read."""
import pathlib
import re
import sys

timing = pathlib.Path(sys.argv[1])
count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
modes = sorted(p.name for p in timing.iterdir() if p.is_dir())
if not modes:
    sys.exit(f"no modes under {timing}")


def slacks(tsv):
    found = {"setup": [], "hold": []}
    with open(tsv) as rows:
        for line in rows:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"{tsv}: unread slack row: {line.strip()}")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"{tsv}: unread slack row: {line.strip()}")
            check = "setup" if fields[1] == "max" else "hold"
            found[check].append((value, fields[6], fields[5]))
    if not found["setup"] or not found["hold"]:
        sys.exit(f"{tsv}: no setup or no hold slack")
    return found


def table(rows):
    header = ("start", "end", "corner", "slack (ps)")
    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) for i in range(4)]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    return "\n".join(lines)


for mode in modes:
    rows = {"setup": [], "hold": []}
    corners = sorted(p.name for p in (timing / mode).iterdir() if p.is_dir())
    if not corners:
        sys.exit(f"no corners under {timing / mode}")
    for corner in corners:
        tsv = timing / mode / corner / "sta.tsv"
        if not tsv.exists():
            sys.exit(f"missing {tsv}")
        for check, found in slacks(tsv).items():
            rows[check] += [(value, start, end, corner) for value, start, end in found]
    for check in ("setup", "hold"):
        rows[check].sort()
        print(f"{mode}, {check}\n")
        print(table([(s, e, c, f"{v:.1f}") for v, s, e, c in rows[check][:count]]))
        print()
