"""Hold buffers behind each group of input ports of the final netlist.

Usage: input_hold.py NETLIST SDF LEF...

Counts the hold repair cells (instances named hold*) in the buffer cone of
every input port, with their area from the cell LEFs and the longest chain
delay from the SDF (the early delay, rise and fall averaged).
"""
import collections
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: input_hold.py NETLIST SDF LEF...")
netlist_text = open(sys.argv[1]).read()
sdf_text = open(sys.argv[2]).read()

# NETLIST: each instance's master and pins, and the loads of each net on an A pin
cells = {}
loads = collections.defaultdict(list)
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", netlist_text, re.S | re.M):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (master, pins)
    if "A" in pins:
        loads[pins["A"]].append(name)
ports = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", netlist_text, re.M)

# DELAYS AND AREAS
delays = {}
iopath = re.compile(r"\(INSTANCE (hold\d+)\)\s*\(DELAY\s*\(ABSOLUTE\s*"
                    r"\(IOPATH A Y \(([\d.]+)::[\d.]+\) \(([\d.]+)::[\d.]+\)")
for match in iopath.finditer(sdf_text):
    delays[match.group(1)] = (float(match.group(2)) + float(match.group(3))) / 2
areas = {}
for lef in sys.argv[3:]:
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
holds = [name for name in cells if re.fullmatch(r"hold\d+", name)]
if not holds or not delays:
    sys.exit(f"FAIL: {len(holds)} hold cells in the netlist, {len(delays)} with SDF delays")


# The hold cells behind a net, through port and hold buffers, and the
# longest chain delay among them
def cone(net, seen):
    longest = 0.0
    for load in loads.get(net, []):
        master, pins = cells[load]
        if load in seen or not (load.startswith("hold") or load.startswith("input")):
            continue
        seen.add(load)
        chain = cone(pins.get("Y", ""), seen)
        longest = max(longest, delays.get(load, 0.0) + chain)
    return longest


print(f"{'ports':16s} {'bits':>5s} {'hold':>6s} {'area_um2':>9s} {'mean_ps':>8s} {'max_ps':>7s}")
counted = set()
for high, low, name in ports:
    bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
    group = set()
    chains = []
    for bit in bits:
        seen = set()
        chains.append(cone(bit, seen))
        group |= {cell for cell in seen if cell.startswith("hold")}
    if not group:
        continue
    counted |= group
    area = sum(areas.get(cells[cell][0], 0.0) for cell in group)
    print(f"{name:16s} {len(bits):5d} {len(group):6d} {area:9.1f} {sum(chains) / len(chains):8.1f} {max(chains):7.1f}")
print(f"{len(counted)} of {len(holds)} hold cells are behind input ports")
