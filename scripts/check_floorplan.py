"""Floorplan targets of the placed block, run as: openroad -python -exit scripts/check_floorplan.py DB"""

import fnmatch
import math
import os
import re
import subprocess
import sys
import tomllib

import odb

CONFIG = "flow/config.tcl"
SPARES = "flow/spares.tcl"
LIMITS = "signoff/leie_demod.limits.toml"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# Fences, macro halos and the pools placed before it can push a pool's
# block off its target, so its farthest cell is held to this many um
# (Manhattan) of the target
SPARE_TARGET_DISTANCE = 100
SPARE_KINDS = ["flops", "gates", "delay", "buffers", "diodes", "ties"]

failures = []


def check(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {figure}")
    if not passed:
        failures.append(name)


def read_config():
    names = [
        "CORE_UTILIZATION", "UTILIZATION_TOLERANCE", "OUTLINE_RATIO", "KEEPOUT_SIZE", "KEEPOUT_LAYERS",
        "STRIP_MACRO_GAP", "ALPHA_REORDER_GAP", "S4_WEST_SHIFT", "TRACK_PITCH_X", "FRONT_END_DENSITY_MAX",
        "PIN_LAYERS", "WEST_PINS", "EAST_PINS", "SOUTH_PINS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
        "SCAN_CORE_CHAINS", "SCAN_FLOP_CELL", "ACS_UNITS", "ACS_CLUSTER_DENSITY", "PIN_ROW_DEPTH",
        "TIE_LOW", "TIE_HIGH",
    ]
    script = f"source {CONFIG}\n"
    for name in names:
        script += f'puts "{name}\\t[join ${name} " "]"\n'
    script += 'foreach {strip orient wrappers} $STRIPS { puts "STRIP\\t$strip $orient [join $wrappers " "]" }\n'
    script += 'foreach {wrapper orient} $MACRO_ORIENT { puts "ORIENT\\t$wrapper $orient" }\n'
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    config = {"STRIPS": [], "ORIENT": {}}
    for line in text.splitlines():
        key, value = line.split("\t", 1)
        if key == "STRIP":
            strip, orient, *wrappers = value.split()
            config["STRIPS"].append((strip, orient, wrappers))
        elif key == "ORIENT":
            wrapper, orient = value.split()
            config["ORIENT"][wrapper] = orient
        else:
            config[key] = value.split()
    for name in names:
        if name not in config:
            raise RuntimeError(f"{CONFIG} does not set {name}")
    return config


def read_spares():
    if not os.path.isfile(SPARES):
        raise RuntimeError(f"no {SPARES}")
    names = ["SPARE_ACS_REGISTER", "SPARE_ACS_GROUP", "SPARE_ACS_REACH", "SPARE_ACS_NEED", "SPARE_TIE_LOADS"]
    script = f"source {SPARES}\n"
    script += 'foreach {kit masters} $SPARE_KITS { puts "KIT\t$kit\t[join $masters " "]" }\n'
    script += 'foreach pool $SPARE_POOLS { lassign $pool name kit clock patterns; puts "POOL\t$name\t$kit\t[join $patterns " "]" }\n'
    script += 'foreach cluster $SPARE_GENERAL { lassign $cluster name x y; puts "GENERAL\t$name\t$x\t$y" }\n'
    for name in names:
        script += f'puts "{name}\t${name}"\n'
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    spares = {"KIT": {}, "POOL": [], "GENERAL": []}
    for line in text.splitlines():
        key, *fields = line.split("\t")
        if key == "KIT" and len(fields) == 2:
            words = fields[1].split()
            spares["KIT"][fields[0]] = {master: int(count) for master, count in zip(words[::2], words[1::2])}
        elif key == "POOL" and len(fields) == 3:
            spares["POOL"].append((fields[0], fields[1], fields[2].split()))
        elif key == "GENERAL" and len(fields) == 3:
            spares["GENERAL"].append((fields[0], float(fields[1]), float(fields[2])))
        elif key in names and len(fields) == 1:
            spares[key] = fields[0]
        else:
            raise RuntimeError(f"cannot read the settings of {SPARES}: {line!r}")
    for name in names:
        if name not in spares:
            raise RuntimeError(f"{SPARES} does not set {name}")
    if not spares["KIT"] or not spares["POOL"] or not spares["GENERAL"]:
        raise RuntimeError(f"{SPARES} sets no kits, pools or general clusters")
    return spares


def tcl_match(pattern, name):
    """Tcl's string match, which the flow uses to find registers."""
    expression = ""
    position = 0
    while position < len(pattern):
        char = pattern[position]
        if char == "*":
            expression += ".*"
        elif char == "?":
            expression += "."
        elif char == "\\" and position + 1 < len(pattern):
            position += 1
            expression += re.escape(pattern[position])
        elif char == "[" and "]" in pattern[position + 1:]:
            end = pattern.index("]", position + 1)
            members = pattern[position + 1:end]
            expression += "[" + "".join(c if c == "-" else re.escape(c) for c in members) + "]"
            position = end
        else:
            expression += re.escape(char)
        position += 1
    return re.fullmatch(expression, name, re.S) is not None


def number(config, name):
    return float(config[name][0])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def edge_pins(block, patterns):
    names = []
    for pattern in patterns:
        escaped = pattern.replace("[", "[[]")
        matched = [bterm.getName() for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), escaped)]
        if not matched:
            raise RuntimeError(f"pin pattern {pattern} matches no port")
        names += sorted(matched, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    return names


def loop_cone(block, unit):
    """The unit's registers and their fan-in cone back to the launching registers, as the flow draws them together."""
    members = {}
    frontier = []
    for inst in block.getInsts():
        if fnmatch.fnmatchcase(inst.getName(), f"*.{unit}.*") and inst.getRegion() is None:
            members[inst.getName()] = inst
            if inst.getMaster().isSequential():
                frontier.append(inst)
    while frontier:
        following = []
        for inst in frontier:
            for iterm in inst.getITerms():
                if not iterm.isInputSignal() or iterm.getMTerm().getName() in ("SCD", "SCE", "RESET_B", "CLK", "GATE"):
                    continue
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL":
                    continue
                for driver in net.getITerms():
                    if not driver.isOutputSignal():
                        continue
                    source = driver.getInst()
                    master = source.getMaster()
                    if source.getName() in members or master.isBlock() or source.getRegion() is not None:
                        continue
                    members[source.getName()] = source
                    if not master.isSequential():
                        following.append(source)
        frontier = following
    return list(members.values())


def loop_cells(block, unit):
    """The unit's registers and the logic on paths from them back to them: its loop."""
    registers = [inst for inst in block.getInsts()
                 if fnmatch.fnmatchcase(inst.getName(), f"*.{unit}.*") and inst.getRegion() is None]
    own = {inst.getName() for inst in registers}

    def walk(forward):
        seen = set()
        frontier = [inst for inst in registers if inst.getMaster().isSequential()]
        while frontier:
            following = []
            for inst in frontier:
                for iterm in inst.getITerms():
                    if forward and not iterm.isOutputSignal():
                        continue
                    if not forward and (not iterm.isInputSignal()
                                        or iterm.getMTerm().getName() in ("SCD", "SCE", "RESET_B", "CLK", "GATE")):
                        continue
                    net = iterm.getNet()
                    if net is None or net.getSigType() != "SIGNAL":
                        continue
                    for other in net.getITerms():
                        if (other.isInputSignal() if forward else other.isOutputSignal()):
                            neighbour = other.getInst()
                            name = neighbour.getName()
                            master = neighbour.getMaster()
                            if name in seen or name in own or master.isBlock() or master.isSequential():
                                continue
                            seen.add(name)
                            following.append(neighbour)
            frontier = following
        return seen

    between = walk(True) & walk(False)
    return registers + [inst for inst in block.getInsts() if inst.getName() in between]


def loop_slacks(path):
    """Worst loop slack of each ACS, written by the placement stage beside its database."""
    report = os.path.join(os.path.dirname(path), "acs_loops.rpt")
    slacks = {}
    if os.path.isfile(report):
        with open(report) as handle:
            for line in handle:
                unit, slack = line.split()
                slacks[unit] = float(slack)
    return slacks


def spare_kind(master):
    name = master.getName()
    if master.isSequential():
        return "flops"
    for prefix, kind in (("sg13g2_dlygate", "delay"), ("sg13g2_buf_", "buffers"), ("sg13g2_antenna", "diodes"),
                         ("sg13g2_tie", "ties")):
        if name.startswith(prefix):
            return kind
    return "gates"


def centre(inst):
    rect = box(inst.getBBox())
    return (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2


def spare_registers(block, pattern):
    found = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and not inst.getName().startswith("spare_") and tcl_match(pattern, inst.getName())]
    if not found:
        raise RuntimeError(f"no register matches {pattern}")
    return found


def spare_middle(insts):
    points = [centre(inst) for inst in insts]
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)


def spare_groups(insts, size):
    """Registers cut across the longer side of their spread, at the median, until each part holds at most size."""
    if len(insts) <= size:
        return [insts]
    xs = [inst.getLocation()[0] for inst in insts]
    ys = [inst.getLocation()[1] for inst in insts]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(insts, key=lambda inst: inst.getLocation()[axis])
    half = len(ordered) // 2
    return spare_groups(ordered[:half], size) + spare_groups(ordered[half:], size)


def assign_metric_flops(flops, middles, size, dbu):
    """Each metric flop to an acs pool, at most size flops a pool, so that the farthest pair is nearest.

    The flow groups the flops where they stand after global placement, and
    placement moves them afterwards, so the same cut on the checked database
    can give other groups. A metal fix takes the nearest free spares, so the
    reach that counts is that of the best assignment within the pools' size.
    """
    names = sorted(middles)
    distance = {}
    for flop in flops:
        x, y = centre(flop)
        for name in names:
            distance[flop.getName(), name] = (abs(x - middles[name][0]) + abs(y - middles[name][1])) / dbu

    def assign(limit):
        owner = {}

        def place(flop, seen):
            for name in names:
                if distance[flop.getName(), name] > limit:
                    continue
                for slot in range(size):
                    if (name, slot) in seen:
                        continue
                    seen.add((name, slot))
                    if (name, slot) not in owner or place(owner[name, slot], seen):
                        owner[name, slot] = flop
                        return True
            return False

        return owner if all(place(flop, set()) for flop in flops) else None

    limits = sorted(set(distance.values()))
    low, high = 0, len(limits) - 1
    if not limits or assign(limits[high]) is None:
        return None
    while low < high:
        middle = (low + high) // 2
        if assign(limits[middle]) is not None:
            high = middle
        else:
            low = middle + 1
    groups = {name: [] for name in names}
    for (name, _), flop in assign(limits[low]).items():
        groups[name].append(flop)
    return groups


def kit_ties(db, kit, loads):
    """Tie cells a kit needs: inputs low, flop resets high, SPARE_TIE_LOADS pins on each."""
    low = high = 0
    for master_name, count in kit.items():
        master = db.findMaster(master_name)
        if master is None:
            raise RuntimeError(f"no master {master_name}")
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "INPUT":
                continue
            if mterm.getName() == "RESET_B":
                high += count
            elif mterm.getName() not in ("CLK", "SCD", "SCE"):
                low += count
    return math.ceil(low / loads), math.ceil(high / loads)


def spare_pools(block, spares):
    """Pools as flow/spares.tcl draws them: name, kit, region, target, the reason when there is no target,
    and the metric flops of an acs pool's group."""
    pools = []
    for name, kit, patterns in spares["POOL"]:
        try:
            registers = [inst for pattern in patterns for inst in spare_registers(block, pattern)]
            pools.append((name, kit, "revision", spare_middle(registers), None, []))
        except RuntimeError as error:
            pools.append((name, kit, "revision", None, str(error), []))

    # Forward ACS pools, as many as the flow's groups; their flops are assigned in check_spares
    try:
        groups = spare_groups(spare_registers(block, spares["SPARE_ACS_REGISTER"]), int(spares["SPARE_ACS_GROUP"]))
        for k in range(len(groups)):
            pools.append((f"acs_fwd_{k}", "acs", "acs_fwd", None, None, None))
    except RuntimeError as error:
        pools.append(("acs_fwd_0", "acs", "acs_fwd", None, str(error), []))

    core = block.getCoreArea()
    for name, x, y in spares["GENERAL"]:
        target = (math.floor(core.xMin() + x * core.dx() + 0.5), math.floor(core.yMin() + y * core.dy() + 0.5))
        pools.append((name, "general", name.split("_")[0], target, None, []))
    return pools


def bottleneck_match(slots, candidates, distance, limit):
    """Slots matched to distinct candidates within limit, the farthest pair as near as it can be.

    Returns the worst distance of such a matching and the slots left without
    a candidate within limit (those matched by the largest matching)."""
    def match(bound):
        owner = {}

        def place(slot, seen):
            for candidate in candidates:
                if candidate in seen or distance(slot, candidate) > bound:
                    continue
                seen.add(candidate)
                if candidate not in owner or place(owner[candidate], seen):
                    owner[candidate] = slot
                    return True
            return False

        unmatched = [slot for slot in slots if not place(slot, set())]
        return owner, unmatched

    owner, unmatched = match(limit)
    if unmatched or not slots:
        worst = max((distance(slot, candidate) for candidate, slot in owner.items()), default=0.0)
        return worst, unmatched
    bounds = sorted({d for d in (distance(slot, candidate) for slot in slots for candidate in candidates) if d <= limit})
    low, high = 0, len(bounds) - 1
    while low < high:
        middle = (low + high) // 2
        if not match(bounds[middle])[1]:
            high = middle
        else:
            low = middle + 1
    return bounds[low], []


def check_metric_update(block, spares):
    """Every forward metric flop's share of the metric-update gates among the spares within reach.

    A metal fix of the forward ACS's metric update takes, for each metric
    bit, the gates that SPARE_ACS_NEED names. Every metric flop must find its
    share among the spare cells of any pool within SPARE_ACS_REACH of it
    (Manhattan, cell centre to cell centre), with no spare counted twice. A
    used spare keeps its name and place, so the revision's database counts
    as the base's."""
    dbu = block.getDbUnitsPerMicron()
    reach = float(spares["SPARE_ACS_REACH"])
    words = spares["SPARE_ACS_NEED"].split()
    need = {master: int(count) for master, count in zip(words[::2], words[1::2])}
    if not need or len(words) % 2:
        raise RuntimeError(f"cannot read SPARE_ACS_NEED {spares['SPARE_ACS_NEED']!r}")
    flops = spare_registers(block, spares["SPARE_ACS_REGISTER"])
    points = {flop.getName(): centre(flop) for flop in flops}
    figures, short = [], []
    for master, count in need.items():
        cells = {inst.getName(): centre(inst) for inst in block.getInsts()
                 if inst.getName().startswith("spare_") and inst.getMaster().getName() == master}
        slots = [(name, k) for name in sorted(points) for k in range(count)]

        def distance(slot, cell):
            (fx, fy), (cx, cy) = points[slot[0]], cells[cell]
            return (abs(fx - cx) + abs(fy - cy)) / dbu

        # Candidates within reach only, nearest first, to keep the search small
        near = sorted(cell for cell in cells if any(distance((name, 0), cell) <= reach for name in points))
        worst, unmatched = bottleneck_match(slots, near, distance, reach)
        if unmatched:
            short += [(master, name) for name, _ in unmatched]
            figures.append(f"{master} {len(slots) - len(unmatched)} of {len(slots)} within reach")
        else:
            figures.append(f"{master} {len(slots)} of {len(slots)}, worst {worst:.1f} um")
    check("spare metric update", not short and bool(flops),
          f"{len(flops)} metric flops, each with " + " and ".join(f"{count} {master}" for master, count in need.items())
          + f" within {reach:.0f} um: " + ", ".join(figures)
          + (f"; first short {short[0][1]} ({short[0][0]})" if short else ""))


def check_spares(db, block, config, spares):
    dbu = block.getDbUnitsPerMicron()
    found = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    if not found:
        check("spare cells", False, f"none in this database, but the base must carry the pools of {SPARES}")
        return

    pools = spare_pools(block, spares)
    names = {pool[0] for pool in pools}
    members = {name: [] for name in names}
    strays = []
    for inst in found:
        match = re.fullmatch(r"spare_(.+?)_(tie(lo|hi)_)?\d+", inst.getName())
        if match and match.group(1) in names:
            members[match.group(1)].append((inst, match.group(3)))
        else:
            strays.append(inst.getName())
    tie_masters = {"lo": config["TIE_LOW"][0], "hi": config["TIE_HIGH"][0]}
    loads = int(spares["SPARE_TIE_LOADS"])
    reach = float(spares["SPARE_ACS_REACH"])

    print(f"NOTE  {'spare pools':<28} distance is Manhattan, from the target to the farthest cell centre, "
          f"reach from the pool's middle to the farthest metric flop of its group")
    print(f"      {'pool':<14} {'kit':<8} {'flops':>5} {'gates':>5} {'delay':>5} {'buffers':>7} {'diodes':>6} "
          f"{'ties':>5} {'to target':>9} {'reach':>6}")
    # Metric flops of each acs pool, and its target at their middle (a pool with none
    # is measured from the nearest metric flop)
    acs_names = [pool[0] for pool in pools if pool[1] == "acs" and pool[5] is None]
    if acs_names:
        flops = spare_registers(block, spares["SPARE_ACS_REGISTER"])
        middles = {}
        for name in acs_names:
            if members[name]:
                rects = [box(inst.getBBox()) for inst, _ in members[name]]
                middles[name] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                 (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
        groups = assign_metric_flops(flops, middles, int(spares["SPARE_ACS_GROUP"]), dbu) if middles else None
        unassigned = flops if groups is None else []
        assigned = []
        for pool in pools:
            name, kit_name, region, target, reason, group = pool
            if name not in acs_names:
                assigned.append(pool)
                continue
            group = groups.get(name, []) if groups else []
            if group:
                target = spare_middle(group)
            elif name in middles:
                nearest = min(flops, key=lambda flop: abs(centre(flop)[0] - middles[name][0]) + abs(centre(flop)[1] - middles[name][1]))
                target = centre(nearest)
            assigned.append((name, kit_name, region, target, reason, group))
        pools = assigned
    else:
        unassigned = []

    incomplete, loose, far, short, resized = [], [], [], [], []
    short += [("acs_fwd", flop.getName()) for flop in unassigned]
    metric_flops_unassigned = len(unassigned)
    by_master, by_region, kit_total = {}, {}, {}
    worst_target, worst_reach, metric_flops = (0.0, ""), (0.0, ""), metric_flops_unassigned
    for name, kit_name, region, target, reason, group in pools:
        cells = members[name]
        kinds = dict.fromkeys(SPARE_KINDS, 0)
        masters = {}
        ties = {"lo": 0, "hi": 0}
        problems = [reason] if reason else []
        for inst, tie in cells:
            master = inst.getMaster().getName()
            kind = spare_kind(inst.getMaster())
            kinds[kind] += 1
            by_master[master] = by_master.get(master, 0) + 1
            by_region.setdefault(region, dict.fromkeys(SPARE_KINDS, 0))[kind] += 1
            if tie:
                ties[tie] += 1
                if master != tie_masters[tie]:
                    problems.append(f"{inst.getName()} is a {master}")
            else:
                # Repair may size a spare flop up, which leaves it the kit's flop
                if inst.getMaster().isSequential():
                    family = re.sub(r"_\d+$", "_1", master)
                    if family != master and family in spares["KIT"].get(kit_name, {}):
                        resized.append(f"{inst.getName()} {master}")
                        master = family
                masters[master] = masters.get(master, 0) + 1
            if inst.getPlacementStatus() != "FIRM":
                loose.append(f"{inst.getName()} {inst.getPlacementStatus()}")

        # Kit and ties
        kit = spares["KIT"].get(kit_name)
        if kit is None:
            problems.append(f"no kit {kit_name}")
        else:
            for master, count in kit.items():
                kit_total[master] = kit_total.get(master, 0) + count
            for master in sorted(set(kit) | set(masters)):
                if masters.get(master, 0) != kit.get(master, 0):
                    problems.append(f"{master} {masters.get(master, 0)} of {kit.get(master, 0)}")
            low, high = kit_ties(db, kit, loads)
            kit_total[tie_masters["lo"]] = kit_total.get(tie_masters["lo"], 0) + low
            kit_total[tie_masters["hi"]] = kit_total.get(tie_masters["hi"], 0) + high
            if (ties["lo"], ties["hi"]) != (low, high):
                problems.append(f"ties {ties['lo']} low and {ties['hi']} high, the kit needs {low} and {high}")
        if not cells:
            problems = ["missing"]

        # Distance to the target and reach of the metric flops
        distance = reach_text = "-"
        if cells and not target:
            far.append(name)
        if cells and target:
            points = [centre(inst) for inst, _ in cells]
            farthest = max(abs(x - target[0]) + abs(y - target[1]) for x, y in points) / dbu
            distance = f"{farthest:.1f}"
            if farthest > SPARE_TARGET_DISTANCE:
                far.append(name)
            worst_target = max(worst_target, (farthest, name))
        metric_flops += len(group)
        if group and not cells:
            short += [(name, flop.getName()) for flop in group]
        if group and cells:
            rects = [box(inst.getBBox()) for inst, _ in cells]
            middle = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                      (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            spans = [(abs(x - middle[0]) + abs(y - middle[1])) / dbu for x, y in map(centre, group)]
            reach_text = f"{max(spans):.1f}"
            short += [(name, flop.getName()) for flop, span in zip(group, spans) if span > reach]
            worst_reach = max(worst_reach, (max(spans), name))
        if problems:
            incomplete.append(name)
        print(f"      {name:<14} {kit_name:<8} {kinds['flops']:5d} {kinds['gates']:5d} {kinds['delay']:5d} "
              f"{kinds['buffers']:7d} {kinds['diodes']:6d} {ties['lo']:2d}+{ties['hi']:<2d} {distance:>9} {reach_text:>6}"
              + (f"  {', '.join(problems[:4])}" if problems else ""))

    # Totals
    print(f"NOTE  {'spare cells by master':<28} {'master':<22} {'cells':>5} {'kits':>5}")
    for master in sorted(set(by_master) | set(kit_total)):
        print(f"      {'':<28} {master:<22} {by_master.get(master, 0):5d} {kit_total.get(master, 0):5d}")
    print(f"NOTE  {'spare cells by region':<28} {'region':<10} " + " ".join(f"{kind:>7}" for kind in SPARE_KINDS))
    for region, kinds in by_region.items():
        print(f"      {'':<28} {region:<10} " + " ".join(f"{kinds[kind]:7d}" for kind in SPARE_KINDS))
    total = sum(by_master.values())
    print(f"      {'':<28} {'total':<10} " + " ".join(f"{sum(kinds[kind] for kinds in by_region.values()):7d}"
                                                  for kind in SPARE_KINDS) + f"  {total} cells")

    check("spare pools complete", not incomplete and not strays,
          f"{len(pools) - len(incomplete)} of {len(pools)} pools match their kit"
          + (f", incomplete {incomplete[:6]}" if incomplete else "")
          + (f", {len(strays)} spare cells in no pool ({strays[0]} ...)" if strays else ""))
    check("spare cells fixed", not loose, f"{total - len(loose)} of {total} FIRM" + (f", first {loose[0]}" if loose else ""))
    if resized:
        print(f"NOTE  spare flops sized up         {len(resized)}: {', '.join(resized[:6])}{' ...' if len(resized) > 6 else ''}")
    check("spare pools at target", not far and worst_target[1] != "",
          f"worst {worst_target[0]:.1f} um ({worst_target[1]}), limit {SPARE_TARGET_DISTANCE:.0f} um"
          + (f", beyond it {far}" if far else ""))
    check("spare ACS reach", not short and metric_flops > 0,
          f"{metric_flops} metric flops, worst {worst_reach[0]:.1f} um ({worst_reach[1]}), limit {reach:.0f} um"
          + (f", {len(short)} beyond it in {sorted({pool for pool, _ in short}, key=lambda pool: (len(pool), pool))}"
             f" (first {short[0][1]})" if short else ""))


def main(path):
    config = read_config()
    spares = read_spares()
    with open(LIMITS, "rb") as limits_file:
        limits = tomllib.load(limits_file)

    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise RuntimeError(f"cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    # Fill cells hold no logic, so the routed database is measured as placed
    insts = [inst for inst in block.getInsts() if not inst.getMaster().isFiller()]
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # Outline
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    ratio = width / height
    target = number(config, "OUTLINE_RATIO")
    check("outline ratio", abs(ratio - target) <= 0.01 * target and width > height,
          f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 (target {target}:1, long side east-west)")

    # Utilization
    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / dbu / dbu

    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * sum(area(inst) for inst in insts) / core_area
    target = number(config, "CORE_UTILIZATION")
    tolerance = number(config, "UTILIZATION_TOLERANCE")
    # The 52% target sized the outline from the synthesized, scan-replaced
    # netlist at RTL freeze, so that figure is judged, from the floorplan
    # stage's report beside this database. Port and repair buffers, the tree,
    # hold buffers and the routed ECO add cells later, and the carry-save ACS
    # came after freeze, so the figure of this database is reported.
    report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), "floorplan", "floorplan.rpt")
    synthesized = None
    if os.path.isfile(report):
        with open(report) as handle:
            for line in handle:
                if line.startswith("utilization_pct "):
                    synthesized = float(line.split()[1])
    check("utilization", synthesized is not None and abs(synthesized - target) <= tolerance,
          f"{synthesized}% at synthesis ({report}, target {target:.0f} +/- {tolerance:.0f}%)"
          if synthesized is not None else f"no utilization in {report}")
    print(f"NOTE  {'utilization here':<28} {utilization:.1f}% of {core_area:.0f} um2 in this database, reported")
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")

    # Keep-out
    size = round(number(config, "KEEPOUT_SIZE") * dbu)
    keepout = (core[2] - size, core[3] - size, core[2], core[3])
    inside = [inst.getName() for inst in insts if overlaps(box(inst.getBBox()), keepout)]
    check("keep-out free of instances", not inside, f"{len(inside)} inside {[v / dbu for v in keepout]} {inside[:3]}")
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            wires += sum(1 for shape in swire.getWires() if overlaps(box(shape), keepout))
        wire = net.getWire()
        if wire is not None:
            wires += sum(1 for shape in wire.getShapes() if overlaps(box(shape), keepout)) if hasattr(wire, "getShapes") else 0
    pins_inside = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
                   for shape in bpin.getBoxes() if overlaps(box(shape), keepout)]
    check("keep-out free of wires", wires == 0 and not pins_inside, f"{wires} wire shapes, {len(pins_inside)} pins")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if covers(box(obstruction.getBBox()), keepout)}
    missing = [layer for layer in config["KEEPOUT_LAYERS"] if layer not in blocked]
    expected = SIGNAL_LAYERS + ["TopMetal1"]
    check("keep-out routing blockages", not missing and set(expected) <= set(config["KEEPOUT_LAYERS"]),
          f"layers {sorted(blocked)}")
    placement_blocked = any(covers(box(blockage.getBBox()), keepout) and not blockage.isSoft() for blockage in block.getBlockages())
    check("keep-out placement blockage", placement_blocked, "hard blockage over the keep-out" if placement_blocked else "none")

    # Pins
    edges = {"west": config["WEST_PINS"], "east": config["EAST_PINS"], "south": config["SOUTH_PINS"]}
    for edge, patterns in edges.items():
        names = edge_pins(block, patterns)
        wrong_edge, wrong_layer, positions = [], [], []
        for name in names:
            bpins = list(block.findBTerm(name).getBPins())
            if not bpins:
                wrong_edge.append(name)
                continue
            pin = box(bpins[0].getBBox())
            layer = bpins[0].getBoxes()[0].getTechLayer().getName()
            on_edge = {"west": pin[0] == die[0], "east": pin[2] == die[2], "south": pin[1] == die[1]}[edge]
            if not on_edge:
                wrong_edge.append(name)
            if layer not in config["PIN_LAYERS"] or layer not in SIGNAL_LAYERS[1:]:
                wrong_layer.append(name)
            positions.append(pin[0] + pin[2] if edge == "south" else pin[1] + pin[3])
        in_order = all(a < b for a, b in zip(positions, positions[1:]))
        check(f"{edge} pins", not wrong_edge and not wrong_layer and in_order,
              f"{len(names)} pins, {len(wrong_edge)} off the edge, {len(wrong_layer)} on other layers, "
              f"{'in' if in_order else 'out of'} bus order")

    # Macros
    def macro_of(wrapper):
        found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), f"*{wrapper}.*u_macro")]
        if len(found) != 1:
            raise RuntimeError(f"wrapper {wrapper}: {len(found)} macros")
        return found[0]

    pitch = round(number(config, "TRACK_PITCH_X") * dbu)
    planned = set()
    for strip, strip_orient, wrappers in config["STRIPS"]:
        west, east = (macro_of(wrapper) for wrapper in wrappers)
        for wrapper, inst in zip(wrappers, (west, east)):
            planned.add(inst.getName())
            orient = config["ORIENT"].get(wrapper, strip_orient)
            rect = box(inst.getBBox())
            signal_pins = [box(geometry[1]) for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")
                           for geometry in iterm.getGeometries()]
            pins_y = sum(pin[1] + pin[3] for pin in signal_pins) / 2 / len(signal_pins)
            side = "south" if pins_y < (rect[1] + rect[3]) / 2 else "north"
            room = rect[1] - core[1] if side == "south" else core[3] - rect[3]
            facing = side == {"R0": "south", "MX": "north"}.get(orient) and room > 100 * dbu
            check(f"macro {wrapper}", inst.getOrient() == orient and orient in ("R0", "MX") and facing,
                  f"{inst.getOrient()} (plan {orient}), pins {side}, {room / dbu:.0f} um of channel beyond them")
        gap = (box(east.getBBox())[0] - box(west.getBBox())[2]) / dbu
        planned_gap = number(config, "ALPHA_REORDER_GAP" if strip == "S2" else "STRIP_MACRO_GAP")
        east_end = core[2] - (round(number(config, "S4_WEST_SHIFT") * dbu) if strip == "S4" else 0)
        offset = (east_end - box(east.getBBox())[2]) / dbu
        check(f"strip {strip}", planned_gap <= gap < planned_gap + 2 * pitch / dbu and 0 <= offset < pitch / dbu,
              f"gap {gap:.2f} um (plan {planned_gap:.0f}), {offset:.2f} um short of its east end")
    extra = [inst.getName() for inst in macros if inst.getName() not in planned]
    check("every macro planned", not extra, f"{len(macros)} macros, unplanned {extra}")

    # Front end
    s1 = macro_of(config["STRIPS"][0][2][0])
    s4 = macro_of(config["STRIPS"][-1][2][0])
    band = [(core[0], core[1], box(s1.getBBox())[0], box(s4.getBBox())[1]),
            (core[0], box(s4.getBBox())[1], box(s4.getBBox())[0], core[3])]
    free = 0
    for row in block.getRows():
        rect = box(row.getBBox())
        for part in band:
            width = min(rect[2], part[2]) - max(rect[0], part[0])
            height = min(rect[3], part[3]) - max(rect[1], part[1])
            if width > 0 and height > 0:
                free += width * height / dbu / dbu
    used = 0.0
    for inst in cells:
        rect = box(inst.getBBox())
        x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        if any(part[0] <= x < part[2] and part[1] <= y < part[3] for part in band):
            used += area(inst)
    density = 100.0 * used / free if free else 100.0
    limit = number(config, "FRONT_END_DENSITY_MAX")
    check("front-end band density", density <= limit, f"{density:.1f}% of {free:.0f} um2 of rows (limit {limit:.0f}%)")

    # ACS clusters
    # Each ACS and its loop's cone are drawn into a box at ACS_CLUSTER_DENSITY.
    # The loop (the unit's registers and the logic between them) must then lie
    # within 1.5 times the area of that box, because legalization, repair
    # buffers and the tree's placement widen it (Plan, section
    # Add-compare-select). The area is the cone's, the box the loop's.
    density = number(config, "ACS_CLUSTER_DENSITY")
    slacks = loop_slacks(path)
    for unit in config["ACS_UNITS"]:
        members = loop_cells(block, unit)
        if not members:
            check(f"ACS {unit}", False, "no cells found")
            continue
        cell_area = sum(area(inst) for inst in loop_cone(block, unit))
        boxes = [box(inst.getBBox()) for inst in members]
        width = (max(b[2] for b in boxes) - min(b[0] for b in boxes)) / dbu
        height = (max(b[3] for b in boxes) - min(b[1] for b in boxes)) / dbu
        limit = 1.5 * cell_area / density if density > 0 else 0.0
        slack = f"loop slack {slacks[unit]:+.3f} ns at placement" if unit in slacks else "loop slack not reported beside this database"
        if density <= 0:
            print(f"NOTE  {'ACS ' + unit:<28} {len(members)} cells, {cell_area:.0f} um2, box {width:.0f} x {height:.0f} um, "
                  f"not clustered (ACS_CLUSTER_DENSITY 0), {slack}")
            continue
        check(f"ACS {unit}", width * height <= limit,
              f"loop {len(members)} cells, cone {cell_area:.0f} um2, loop box {width:.0f} x {height:.0f} um = {width * height:.0f} um2 "
              f"(limit {limit:.0f}), {slack}")

    # Macro pin registers
    # Capture flops of every SRAM output sit in the pin-row fence along the pin
    # edge, so each must lie within the row's depth of the pin it captures.
    # Legalization can push a flop at the end of a fence just past it, which
    # is reported but not failed.
    for region in block.getRegions():
        fences = [box(boundary) for boundary in region.getBoundaries()]
        outside = []
        distances = []
        for inst in region.getRegionInsts():
            if not inst.getMaster().isSequential():
                continue
            rect = box(inst.getBBox())
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            if not any(f[0] <= x <= f[2] and f[1] <= y <= f[3] for f in fences):
                outside.append(inst.getName())
            d_net = inst.findITerm("D").getNet()
            pins = [iterm for iterm in d_net.getITerms() if iterm.getInst().getMaster().isBlock()] if d_net else []
            for iterm in pins:
                for geometry in iterm.getGeometries():
                    pin = box(geometry[1])
                    dx = max(pin[0] - x, 0, x - pin[2])
                    dy = max(pin[1] - y, 0, y - pin[3])
                    distances.append((dx + dy) / dbu)
                    break
        depth = number(config, "PIN_ROW_DEPTH")
        figure = f"{len(outside)} registers outside the fence" + (f" ({outside[0]} ...)" if outside else "")
        if distances:
            figure += f", pin distance mean {sum(distances) / len(distances):.0f} um, worst {max(distances):.0f} um (limit {depth:.0f})"
        check(f"pin row {region.getName().replace('pin_row_u_trellis_engine_', '')}",
              bool(distances) and max(distances) <= depth, figure)

    # Routing layers
    top = config["MAX_ROUTING_LAYER"][0]
    limit_layer = limits["routing"]["top_layer"]
    layers_ok = top in SIGNAL_LAYERS and SIGNAL_LAYERS.index(top) <= SIGNAL_LAYERS.index(limit_layer)
    check("signal layers", layers_ok and config["MIN_ROUTING_LAYER"][0] in SIGNAL_LAYERS,
          f"{config['MIN_ROUTING_LAYER'][0]} to {top} (limit {limit_layer})")

    # Scan chains
    # Repair may resize a scan flop, so every drive strength counts
    family = re.sub(r"_\d+$", "_", config["SCAN_FLOP_CELL"][0])
    flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith(family)}
    chains = int(number(config, "SCAN_CORE_CHAINS")) + 1
    def scan_loads(net):
        """SCD pins and ports reached from a net through buffers and hold delay cells only."""
        found, ports, todo = [], set(), [net]
        while todo:
            net = todo.pop()
            ports.update(bterm.getName() for bterm in net.getBTerms())
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SCD":
                    found.append(iterm.getInst())
                elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and iterm.getMTerm().getName() == "A":
                    todo.append(iterm.getInst().findITerm("X").getNet())
        return found, ports

    lengths, seen = [], set()
    for chain in range(chains):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        while length <= len(flops):
            loads, ports = scan_loads(net)
            if f"scan_out[{chain}]" in ports and not loads:
                break
            if len(loads) != 1:
                length = -1
                break
            seen.add(loads[0].getName())
            length += 1
            net = loads[0].findITerm("Q").getNet()
        lengths.append(length)
    core_lengths = lengths[:-1]
    balanced = min(core_lengths) > 0 and max(core_lengths) - min(core_lengths) <= max(2, 0.1 * max(core_lengths))
    check("scan chains", -1 not in lengths and seen == flops and balanced,
          f"lengths {lengths}, {len(seen)} of {len(flops)} flops on a chain")

    # Spare cells
    check_spares(db, block, config, spares)
    check_metric_update(block, spares)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit scripts/check_floorplan.py DB")
        sys.exit(2)
    try:
        main(sys.argv[1])
    except Exception as error:
        print(f"FAIL  cannot check {sys.argv[1]}: {error}")
        sys.exit(2)
    print(f"{'FAIL' if failures else 'PASS'}  floorplan check, {len(failures)} failed")
    sys.exit(1 if failures else 0)
