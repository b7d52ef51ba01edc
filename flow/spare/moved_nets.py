#!/usr/bin/env python3
# ==============================================================================
# moved_nets.py : nets whose wires differ between two DEF files
# ==============================================================================

import argparse
import fnmatch
import re
import sys


def read_nets(path):
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    sys.exit("moved_nets: cannot read %s: %s" % (path, text[:80]))
                name = match.group(1)
                routed = text.find("+ ROUTED")
                wires = text[routed:] if routed >= 0 else ""
                nets[(section, name)] = (text[: routed if routed >= 0 else len(text)], wires)
    if section is not None or statement:
        sys.exit("moved_nets: %s ends inside its %s section" % (path, section))
    if not nets:
        sys.exit("moved_nets: no nets in %s" % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose pins or wires changed.")
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--new", default="", help="pattern of the nets that the change adds")
    parser.add_argument("--out", required=True, help="table of changed nets")
    parser.add_argument("--max-moved", type=int, help="most start nets whose wires may change")
    parser.add_argument("--layers", nargs="*", default=[], help="the only layers and vias that added nets may use")
    parser.add_argument("--rerouted", help="file of the start nets that may change, one a line; any other fails, "
                        "and --layers holds for them too")
    args = parser.parse_args()
    rerouted = None
    if args.rerouted:
        with open(args.rerouted) as handle:
            rerouted = {line.strip() for line in handle if line.strip()}

    start = read_nets(args.start)
    final = read_nets(args.final)
    rows = []
    for key in sorted(set(start) | set(final)):
        section, name = key
        if key not in final:
            rows.append((section, name, "removed"))
        elif key not in start:
            kind = "added" if args.new and fnmatch.fnmatchcase(name, args.new) else "unexpected"
            rows.append((section, name, kind))
        elif start[key][0] != final[key][0]:
            rows.append((section, name, "pins"))
        elif start[key][1] != final[key][1]:
            rows.append((section, name, "wires"))

    with open(args.out, "w") as handle:
        handle.write("section\tnet\tchange\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    counts = {}
    for row in rows:
        counts[row[2]] = counts.get(row[2], 0) + 1
    print("moved nets: %d nets in the start, %s" % (len(start), ", ".join(
        "%d %s" % (counts.get(kind, 0), kind) for kind in ("added", "wires", "pins", "removed", "unexpected"))))
    status = 1 if counts.get("removed") or counts.get("unexpected") else 0
    moved = counts.get("wires", 0) + counts.get("pins", 0)
    if rerouted is not None:
        changed = {name for _, name, kind in rows if kind in ("wires", "pins")}
        others = sorted(changed - rerouted)
        unchanged = sorted(rerouted - changed - {name for _, name, kind in rows if kind == "added"})
        print("moved nets: rerouted %s" % ", ".join(sorted(changed)))
        if others:
            print("moved nets: %d nets changed that the change does not name: %s" % (len(others), ", ".join(others[:20])))
            status = 1
        if unchanged:
            print("moved nets: named but unchanged: %s" % ", ".join(unchanged))
            status = 1
    if args.max_moved is not None and moved > args.max_moved:
        print("moved nets: %d start nets changed, more than %d" % (moved, args.max_moved))
        status = 1

    # Layers of the added nets
    if args.layers:
        used = {}
        for (section, name), (_, wires) in final.items():
            listed = rerouted is not None and name in rerouted
            if not listed and ((section, name) in start or not fnmatch.fnmatchcase(name, args.new)):
                continue
            for word in re.findall(r"(?:ROUTED|NEW)\s+(\S+)|\b(VIA\w+)", wires):
                shape = word[0] or word[1]
                used[shape] = used.get(shape, 0) + 1
        outside = sorted(shape for shape in used if shape not in args.layers)
        print("%s wires: %s" % ("changed nets'" if rerouted is not None else "added nets'",
                                ", ".join("%s %d" % item for item in sorted(used.items()))))
        if outside:
            print("moved nets: added nets use %s, outside %s" % (", ".join(outside), " ".join(args.layers)))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
