"""Layers that an ECO changed, from the DEFs before and after it.

usage: eco_layers.py BEFORE.def AFTER.def ECO.log

The nets are those that the ECO log lists as rerouted. For each, the wire
length on every metal and the vias of every cut layer are summed in both
DEFs; a layer whose figures differ is one that the ECO touched. The names
of the kit's vias (VIA12 for V1) give their cut layer.
"""
import re
import sys
from collections import Counter

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)(\w+)?")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
VIA = re.compile(r"^VIA(\d)(\d)")


def net_name(text):
    return text.replace("\\", "")


def read_nets(path, wanted):
    figures = {}
    with open(path) as lines:
        inside = False
        statement = ""
        for line in lines:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            name = net_name(words[1]) if len(words) > 1 and words[0] == "-" else None
            if name in wanted:
                figures[name] = measure(statement)
            statement = ""
    return figures


def measure(statement):
    length = Counter()
    vias = Counter()
    for layer, points, via in SEGMENT.findall(statement):
        coordinates = POINT.findall(points)
        previous = None
        for x, y in coordinates:
            if previous:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                length[layer] += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
        match = VIA.match(via or "")
        if match:
            vias[f"V{match.group(1)}"] += 1
    return length, vias


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before_path, after_path, log_path = sys.argv[1:]
    with open(log_path) as log:
        nets = {net_name(line.split()[2]) for line in log if line.startswith("eco: rerouted ")}
    if not nets:
        sys.exit("eco_layers: the log lists no rerouted net")
    before = read_nets(before_path, nets)
    after = read_nets(after_path, nets)
    missing = sorted(nets - set(after))
    if missing:
        sys.exit(f"eco_layers: not in {after_path}: {', '.join(missing)}")
    touched = Counter()
    for net in nets:
        old_length, old_vias = before.get(net, (Counter(), Counter()))
        new_length, new_vias = after[net]
        for layer in set(old_length) | set(new_length):
            if old_length[layer] != new_length[layer]:
                touched[layer] += 1
        for layer in set(old_vias) | set(new_vias):
            if old_vias[layer] != new_vias[layer]:
                touched[layer] += 1
    order = sorted(touched, key=lambda layer: 2 * int(layer[1:]) + (layer[0] == "V"))
    print(f"eco_layers: {len(nets)} nets rerouted, {len(before)} of them routed before")
    for layer in order:
        print(f"eco_layers: {layer} changed on {touched[layer]} nets")
    print(f"eco_layers: layers touched {' '.join(order)}")


if __name__ == "__main__":
    main()
