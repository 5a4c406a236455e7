#!/usr/bin/env python3
"""Usage: unit_counts.py NETLIST

Counts registers and other cells under each instance of a hierarchical
netlist, sums them into the units of the floorplan note, and prints the
table in reStructuredText. Exits 1 if a module, a cell or a unit cannot be
placed."""
import re
import sys

# UNITS
# Instance paths from the top; a unit takes everything below its paths that
# no more specific unit claims.
UNITS = [
    ("receive unit, upstream", ["u_up_rx"]),
    ("  of it, CRC trees (three)", ["u_up_rx/u_crc_low", "u_up_rx/u_crc_middle", "u_up_rx/u_crc_tail"]),
    ("receive unit of the snoop", ["u_dn_snoop/u_rx"]),
    ("  of it, CRC trees (three)", ["u_dn_snoop/u_rx/u_crc_low", "u_dn_snoop/u_rx/u_crc_middle", "u_dn_snoop/u_rx/u_crc_tail"]),
    ("snoop, without its receive unit", ["u_dn_snoop"]),
    ("parse with its early framer", ["u_up_parse"]),
    ("  of it, early framer", ["u_up_parse/u_early_framer"]),
    ("tracker", ["u_up_track"]),
    ("jam engine", ["u_up_jam"]),
    ("transmit unit", ["u_up_tx"]),
    ("  of it, CRC trees (two)", ["u_up_tx/u_crc_main", "u_up_tx/u_crc_tail"]),
    ("downstream and trace pipes", ["u_dn_pipe", "u_trace_pipe"]),
    ("ring node and registers", ["u_ring_node", "u_regs"]),
    ("clocking and top level", ["u_clocking", ""]),
]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MACRO = re.compile(r"^fakeregfile_")

netlist = open(sys.argv[1]).read()
modules = {}
for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", netlist, re.S | re.M):
    name, body = match.group(1), match.group(2)
    instances = []
    for inst in re.finditer(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        kind, label = inst.group(1), inst.group(2).lstrip("\\")
        if kind in ("input", "output", "inout", "wire", "reg", "assign", "module"):
            continue
        instances.append((kind, label))
    modules[name] = instances

tops = [m for m in modules if m == "tisza_ftj"]
if not tops:
    sys.exit("no module tisza_ftj in the netlist")

counts = {}          # instance path -> [registers, other cells, macros]
unknown = set()

def walk(module, path):
    for kind, label in modules[module]:
        if kind in modules:
            walk(kind, f"{path}/{label}" if path else label)
            continue
        if not (kind.endswith("_ASAP7_75t_R") or kind.endswith("_ASAP7_75t_L") or
                kind.endswith("_ASAP7_75t_SL") or MACRO.match(kind)):
            unknown.add(kind)
            continue
        # Flattened names hold their own path below the instance.
        full = f"{path}/{label}" if path else label
        owner = full.rsplit("/", 1)[0] if "/" in full else ""
        entry = counts.setdefault(owner, [0, 0, 0])
        if MACRO.match(kind):
            entry[2] += 1
        elif REGISTER.match(kind):
            entry[0] += 1
        else:
            entry[1] += 1

walk("tisza_ftj", "")
if unknown:
    sys.exit(f"cells of no known library: {sorted(unknown)[:5]}")

def claimed_by(path):
    best, best_len = None, -1
    for index, (_, prefixes) in enumerate(UNITS):
        if UNITS[index][0].startswith("  "):
            continue
        for prefix in prefixes:
            if (prefix == "" or path == prefix or path.startswith(prefix + "/")) and len(prefix) > best_len:
                best, best_len = index, len(prefix)
    return best

def total(prefixes):
    result = [0, 0, 0]
    for path, entry in counts.items():
        if any(path == p or path.startswith(p + "/") for p in prefixes):
            result = [a + b for a, b in zip(result, entry)]
    return result

rows = []
all_cells = [0, 0, 0]
for path, entry in counts.items():
    if claimed_by(path) is None:
        sys.exit(f"no unit takes {path}")
    all_cells = [a + b for a, b in zip(all_cells, entry)]
for index, (label, prefixes) in enumerate(UNITS):
    if label.startswith("  "):
        rows.append((label.strip(), total(prefixes)))
        continue
    result = [0, 0, 0]
    for path, entry in counts.items():
        if claimed_by(path) == index:
            result = [a + b for a, b in zip(result, entry)]
    rows.append((label, result))

width = max(len(label) for label, _ in rows) + 2
rule = "=" * width + " " + "=" * 9 + " " + "=" * 11 + " " + "=" * 9
print(rule)
print(f"{'unit':<{width}} {'registers':>9} {'other cells':>11} {'total':>9}")
print(rule)
for label, (registers, others, _) in rows:
    print(f"{label:<{width}} {registers:>9,} {others:>11,} {registers + others:>9,}")
print(f"{'block':<{width}} {all_cells[0]:>9,} {all_cells[1]:>11,} {all_cells[0] + all_cells[1]:>9,}")
print(rule)
print(f"macros: {all_cells[2]}")
