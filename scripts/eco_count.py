"""Cells an ECO added, removed, moved or resized, and the spare cells it used, run as:
openroad -python -exit -no_splash scripts/eco_count.py BASE_DB ECO_DB [--report FILE] [--metal-only]

A cell that the ECO only renamed (a base cell gone and a new one of the same
master, place, orientation and nets on every pin) counts as renamed in place,
not as removed and added."""

import argparse
import os
import re
import sys

import odb

ADDED_LIMIT = 150
CHANGED_LIMIT = 300
SPARE_NAME = re.compile(r"spare_(.+?)_(tie(lo|hi)_)?\d+")


def connections(inst):
    """Net of each signal pin, with the loads of an output."""
    pins = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None:
            pins[iterm.getMTerm().getName()] = None
        elif iterm.isOutputSignal():
            loads = {(other.getInst().getName(), other.getMTerm().getName()) for other in net.getITerms()
                     if other.isInputSignal()}
            loads |= {("port", bterm.getName()) for bterm in net.getBTerms()}
            pins[iterm.getMTerm().getName()] = (net.getName(), frozenset(loads))
        else:
            pins[iterm.getMTerm().getName()] = (net.getName(), frozenset())
    return pins


def placement(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise RuntimeError(f"cannot read {path}")
    cells = {}
    spares = {}
    nets = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
        nets[inst.getName()] = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else None)
                                            for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")))
        if SPARE_NAME.fullmatch(inst.getName()):
            spares[inst.getName()] = connections(inst)
    return cells, spares, nets


def changed_pins(base, eco, tie):
    """Pins whose connection differs. A tie that only loses loads is not used,
    because its loads leave it whenever a spare beside it is used."""
    found = []
    for pin in sorted(set(base) | set(eco)):
        before, after = base.get(pin), eco.get(pin)
        if before == after:
            continue
        if tie and before and after and before[0] == after[0] and after[1] <= before[1]:
            continue
        found.append(pin)
    return found


def tally(names, key):
    counts = {}
    for name in names:
        counts[key(name)] = counts.get(key(name), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--report")
    parser.add_argument("--added-limit", type=int, default=ADDED_LIMIT)
    parser.add_argument("--changed-limit", type=int, default=CHANGED_LIMIT)
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any cell added, moved, resized or removed")
    args = parser.parse_args()

    base, base_spares, base_nets = placement(args.base)
    eco, eco_spares, eco_nets = placement(args.eco)
    # Renamed in place: among the cells that a name does not pair with an
    # unmoved cell of the same master, a base cell and an ECO cell of the
    # same master, place, orientation and nets on every pin
    astray = {name for name in set(base) & set(eco) if base[name] != eco[name]}
    base_left = (set(base) - set(eco)) | astray
    eco_left = (set(eco) - set(base)) | astray
    spots = {}
    for name in sorted(base_left):
        spots.setdefault((base[name], base_nets[name]), []).append(name)
    renamed = []
    for name in sorted(eco_left):
        others = [other for other in spots.get((eco[name], eco_nets[name]), []) if other != name]
        if others:
            spots[(eco[name], eco_nets[name])].remove(others[0])
            renamed.append((others[0], name))
    base_left -= {old for old, _ in renamed}
    eco_left -= {new for _, new in renamed}
    added = sorted(eco_left - set(base))
    removed = sorted(base_left - set(eco))
    paired = base_left & eco_left
    resized = sorted(name for name in paired if base[name][0] != eco[name][0])
    moved = sorted(name for name in paired if base[name][0] == eco[name][0] and base[name][1:] != eco[name][1:])
    changed = len(resized) + len(moved)
    disturbed = len(added) + changed + len(removed)

    lines = [
        f"base {args.base}: {len(base)} cells without fill",
        f"eco  {args.eco}: {len(eco)} cells without fill",
        "",
        f"{'cells added':<28} {len(added):6d}  limit {args.added_limit:4d}  {'PASS' if len(added) <= args.added_limit else 'FAIL'}",
        f"{'cells moved or resized':<28} {changed:6d}  limit {args.changed_limit:4d}  {'PASS' if changed <= args.changed_limit else 'FAIL'}",
        f"{'  of them resized':<28} {len(resized):6d}",
        f"{'  of them moved':<28} {len(moved):6d}",
        f"{'cells removed':<28} {len(removed):6d}",
        f"{'cells renamed in place':<28} {len(renamed):6d}",
    ]
    if args.metal_only:
        lines.append(f"{'metal-only, cells disturbed':<28} {disturbed:6d}  limit    0  {'FAIL' if disturbed else 'PASS'}")

    # Spare cells used, with the loads' base names for renamed cells
    old_name = {new: old for old, new in renamed}
    for name, pins in eco_spares.items():
        for pin, value in pins.items():
            if value and value[1]:
                pins[pin] = (value[0], frozenset((old_name.get(inst, inst), term) for inst, term in value[1]))
    pool = {name: SPARE_NAME.fullmatch(name).group(1) for name in base_spares}
    used = {}
    for name, pins in base_spares.items():
        if name not in eco_spares:
            continue
        tie = SPARE_NAME.fullmatch(name).group(3) is not None
        pins = changed_pins(pins, eco_spares[name], tie)
        if pins:
            used[name] = pins
    lines.append("")
    if base_spares:
        lines.append(f"{'spare cells used':<28} {len(used):6d}  of {len(base_spares)} in the base"
                     + (f", {len(set(base_spares) - set(eco_spares))} removed" if set(base_spares) - set(eco_spares) else ""))
        for title, key in (("master", lambda name: base[name][0]), ("pool", lambda name: pool[name])):
            totals = tally(base_spares, key)
            counts = tally(used, key)
            lines.append(f"  by {title}: " + (", ".join(f"{item} {counts[item]} of {totals[item]}" for item in sorted(counts))
                                               or "none"))
        lines.extend(f"  {name} {base[name][0]} pool {pool[name]}, pins {' '.join(pins)}" for name, pins in sorted(used.items()))
    else:
        lines.append("spare cells used: the base holds no spare cells")
    spare_end = len(lines)

    lines.append("")
    masters = {}
    for name in added:
        masters[eco[name][0]] = masters.get(eco[name][0], 0) + 1
    lines.append("added by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    lines.append("")
    lines.append("renamed in place:")
    lines.extend(f"  {old} -> {new} {eco[new][0]}" for old, new in sorted(renamed))
    for title, names, side in (("added", added, eco), ("resized", resized, eco), ("moved", moved, eco), ("removed", removed, base)):
        lines.append("")
        lines.append(f"{title}:")
        lines.extend(f"  {name} {side[name][0]}" + (f" (was {base[name][0]})" if title == "resized" else "") for name in names)
    failed = len(added) > args.added_limit or changed > args.changed_limit or (args.metal_only and disturbed > 0)
    lines.append("")
    lines.append(f"eco count {'FAIL' if failed else 'PASS'}")

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    print("\n".join(lines[:spare_end]))
    if args.metal_only and disturbed:
        print("\n".join(f"  {title} {name}" for title, names in (("added", added), ("moved", moved), ("resized", resized),
                                                                 ("removed", removed)) for name in names[:5]))
    print(lines[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"eco count FAIL: {error}")
        sys.exit(2)
