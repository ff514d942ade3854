#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(?P<region>.+)_(?P<group>\d+)_(?P<kind>[a-z0-9]+)_\d+$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}
MACROS = ("fakeregfile", "fakeram")
REACH = 20.0
CONTROL_BITS = 16
SPARE_BUDGET = 45.0
ADDITION_BUDGET = 80.0

# units by region; the second entry is the register by which the ECO groups stand
UNITS = {
    "intake": ("u_intake.", None),
    "prefetch": ("u_prefetch.", None),
    "req_arb": ("u_req_arb.", None),
    "pl_arb": ("u_pl_arb.", "owner"),
}
LANE_UNITS = {"segmenter": ("u_segmenter.", "packet_aged"), "align": ("u_align.", None)}

# ECO 1's patch cells by the unit whose register they feed, traced through
# release 1.3's ECO 1 layouts of A and the derivative; B's netlist is A's
ECO1 = {
    "A": {
        "segmenter0": {"OR3": 1, "NAND2": 1, "AND3": 1, "OA211": 1, "OA21": 1, "INV": 3, "SDFH": 1},
        "segmenter1": {"AND2": 1, "SDFH": 1},
        "pl_arb": {"AND4": 3, "AOI21": 1, "INV": 3, "SDFH": 2},
    },
    "DEEP": {
        "segmenter0": {"AND4": 1, "AND5": 1, "OR4": 1, "OR5": 1, "NAND2": 1, "AO21": 1, "OA211": 1,
                       "AOI21": 1, "INV": 11, "SDFH": 1},
        "segmenter1": {"AND4": 1, "AND5": 1, "AO21": 1, "OR4": 1, "OR5": 1, "OA211": 1, "OR2": 1,
                       "AOI21": 1, "OA21": 1, "INV": 11, "SDFH": 1},
        "pl_arb": {"AND4": 1, "OA21": 2, "OR3": 2, "NOR2": 2, "INV": 2, "SDFH": 2},
    },
}
ECO1["B"] = ECO1["A"]

# each patch cell as spare kinds, e.g. AND4 = NOR2(NAND2, NAND2)
MAPPING = {
    "AND2": {"nand2": 1, "inv": 1},
    "AND3": {"nand2": 1, "nor2": 1, "inv": 1},
    "AND4": {"nand2": 2, "nor2": 1},
    "AND5": {"nand2": 3, "nor2": 1, "inv": 1},
    "AO21": {"aoi21": 1, "inv": 1},
    "AOI21": {"aoi21": 1},
    "INV": {"inv": 1},
    "NAND2": {"nand2": 1},
    "NOR2": {"nor2": 1},
    "OA211": {"oai21": 1, "nor2": 1, "inv": 1},
    "OA21": {"oai21": 1, "inv": 1},
    "OR2": {"nor2": 1, "inv": 1},
    "OR3": {"nor2": 1, "nand2": 1, "inv": 1},
    "OR4": {"nor2": 2, "nand2": 1},
    "OR5": {"nor2": 3, "nand2": 1, "inv": 1},
    "SDFH": {"flop": 1},
}
INPUTS = {
    "nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "muxinv": ("A",), "buf": ("A",),
    "aoi21": ("A1", "A2", "B"), "oai21": ("A1", "A2", "B"),
    "aoi22": ("A1", "A2", "B1", "B2"), "oai22": ("A1", "A2", "B1", "B2"), "mux": ("A2", "B1", "B2"),
}
KINDS = ("flop", "nand2", "nor2", "inv", "aoi21", "oai21", "aoi22", "oai22", "mux", "muxinv", "buf", "tielo", "tiehi")


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(folder):
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(folder, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"spare_inventory: no UNITS in {path}")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"spare_inventory: no {name} section in {path}")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    components = {}
    for statement in section("COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"spare_inventory: unparsed component '{statement[:80]}'")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        components[unescape(words[1])] = (words[2], location)

    ports = {}
    for statement in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if match:
            ports[unescape(match.group(2))] = unescape(match.group(1))

    nets = {}
    for statement in section("NETS"):
        words = statement.split()
        if words[0] != "-":
            sys.exit(f"spare_inventory: unparsed net '{statement[:80]}'")
        # connections come before the first option, whose points look alike
        connections = statement.split(" + ")[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        nets[unescape(words[1])] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
    return components, ports, nets


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a placed layout by region")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, choices=sorted(ECO1))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef_dir)
    components, ports, nets = read_def(args.def_file)
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in OUTPUTS:
                driver[net] = (inst, pin)
    failures = []

    def size_of(master):
        if master not in sizes:
            sys.exit(f"spare_inventory: no LEF size for {master}")
        return sizes[master]

    def centre(inst):
        master, location = components[inst]
        if location is None:
            sys.exit(f"spare_inventory: {inst} is not placed")
        width, height = size_of(master)
        return location[0] + width / 2, location[1] + height / 2

    def tied(net):
        return net is not None and net in driver and components[driver[net][0]][0].startswith("TIE")

    def origin(net):
        # the port behind a net, through buffers and inverters
        for _ in range(64):
            if net is None:
                return None
            if net in ports and net not in driver:
                return ports[net]
            if net not in driver:
                return None
            inst, _ = driver[net]
            if not components[inst][0].startswith(("BUF", "INV", "HB", "CKINV")):
                return inst
            net = net_of.get((inst, "A"))
        return None

    # spare cells, free where every input is tied and the output drives nothing
    groups = defaultdict(list)
    for name, (master, _) in components.items():
        match = SPARE.match(name)
        if match:
            groups[(match.group("region"), int(match.group("group")))].append((name, match.group("kind"), master))
    if not groups:
        print(f"FAIL: no spare cells in {args.def_file}")
        return 1

    pins_of = defaultdict(list)
    for (inst, pin), net in net_of.items():
        pins_of[inst].append((pin, net))

    inventory = {}
    for key, cells in sorted(groups.items()):
        free = Counter()
        total = Counter()
        area = 0.0
        for name, kind, master in cells:
            width, height = size_of(master)
            area += width * height
            total[kind] += 1
            pins = dict(pins_of[name])
            if kind == "flop":
                on_chain = pins.get("SI") is not None
                clocked = origin(pins.get("CLK")) == "clk"
                enabled = origin(pins.get("SE")) == "scan_en"
                if not (on_chain and clocked and enabled):
                    failures.append(f"spare flop {name}: on a chain {on_chain}, clock from clk {clocked}, SE from scan_en {enabled}")
                if tied(pins.get("D")):
                    free[kind] += 1
            elif kind in ("tielo", "tiehi"):
                free[kind] += 1
            else:
                inputs = [pins.get(pin) for pin in INPUTS[kind]]
                output = pins.get("Y")
                loads = [pin for pin in nets.get(output, []) if pin[0] != name] if output else []
                select = f"spare_{key[0]}_{key[1]}_muxinv_0"
                mux = f"spare_{key[0]}_{key[1]}_mux_0"
                internal = kind != "mux" or pins.get("A1") is not None and pins.get("A1") == net_of.get((select, "Y"))
                if kind == "muxinv":
                    loads = [pin for pin in loads if pin != (mux, "A1")]
                if all(tied(net) for net in inputs) and not loads and internal:
                    free[kind] += 1
        points = [centre(name) for name, _, _ in cells]
        inventory[key] = {
            "free": free, "total": total, "area": area,
            "centre": (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)),
        }

    # units: the centre of the densest 20 um neighbourhood of control registers
    lanes = sorted({int(match.group(1)) for name in components for match in [re.match(r"g_lane\[(\d+)\]\.", name)] if match})
    units = dict(UNITS)
    for lane in lanes:
        for region, (prefix, anchor) in LANE_UNITS.items():
            units[f"{region}{lane}"] = (f"g_lane[{lane}].u_lane.{prefix}", anchor)
    registers = defaultdict(list)
    for name, (master, location) in components.items():
        if not master.startswith("SDFH") or name.startswith("spare_"):
            continue
        for region, (prefix, _) in units.items():
            if name.startswith(prefix):
                bus = re.sub(r"(\[\d+\])+|\$.*", "", name[len(prefix):])
                registers[region].append((bus, centre(name)))

    unit_centre = {}
    eco_register = {}
    print(f"spare inventory of {args.def_file}, level {args.level}")
    print(f"{'region':<12} {'group':>5} {'cells':>5} {'free':>5} {'flops':>5} {'area um2':>8} {'centre um':>16} {'to unit um':>10} {'control':>7}")
    for region, (prefix, anchor) in units.items():
        if not registers[region]:
            failures.append(f"{region}: no registers under {prefix}")
            continue
        widths = Counter(bus for bus, _ in registers[region])
        control = [point for bus, point in registers[region] if widths[bus] <= CONTROL_BITS]
        if not control:
            failures.append(f"{region}: no control registers")
            continue
        def density(point):
            return sum(math.dist(point, other) <= REACH for other in control)

        best = max(control, key=density)
        densest = density(best)
        near = [point for point in control if math.dist(point, best) <= REACH]
        unit_centre[region] = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))
        if anchor:
            found = [point for bus, point in registers[region] if bus == anchor]
            if not found:
                failures.append(f"{region}: no register {prefix}{anchor}")
            else:
                eco_register[region] = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))

        # A group serves its unit where the 20 um around its centre holds at
        # least half as many of the unit's control registers as the densest
        # 20 um around any of them. Between two clusters of about equal size
        # legalization can move the densest one, and either then serves.
        served = False
        for key in sorted(key for key in inventory if key[0] == region):
            entry = inventory[key]
            distance = math.dist(entry["centre"], unit_centre[region])
            around = density(entry["centre"])
            served |= 2 * around >= densest
            print(f"{region:<12} {key[1]:>5} {sum(entry['total'].values()):>5} {sum(entry['free'].values()):>5} "
                  f"{entry['free']['flop']:>5} {entry['area']:>8.2f} ({entry['centre'][0]:6.2f}, {entry['centre'][1]:6.2f}) "
                  f"{distance:>10.2f} {around:>7}")
        x, y = unit_centre[region]
        print(f"{'':<12} unit centre ({x:.2f}, {y:.2f}) um, densest {densest} of {len(control)} control registers within {REACH:.0f} um")
        if not served:
            failures.append(f"{region}: no spare group has half of the unit's densest {densest} control registers within {REACH:.0f} um")
    for key in inventory:
        if key[0] not in units:
            failures.append(f"spare group {key[0]} {key[1]} belongs to no unit")

    # kinds over all groups
    free_all = sum((entry["free"] for entry in inventory.values()), Counter())
    total_all = sum((entry["total"] for entry in inventory.values()), Counter())
    spare_area = sum(entry["area"] for entry in inventory.values())
    print(f"spares: {len(inventory)} groups, {sum(total_all.values())} cells ({sum(free_all.values())} free), "
          f"{total_all['flop']} flops, {spare_area:.2f} um2")
    print("by kind, free of all: " + ", ".join(f"{kind} {free_all[kind]}/{total_all[kind]}" for kind in KINDS))

    # ECO 1 again as a metal-only change
    # Each region needs its mapped demand plus a quarter, and at least one
    # more, from free spares of groups within 20 um of its ECO register. A
    # segmenter needs the larger of the two lanes' demands, since the
    # patch's logic can be shared either way. Spares are shared between
    # regions by a maximum flow, kind by kind, so that none counts twice.
    demand = {}
    for region, cells in ECO1[args.level].items():
        mapped = Counter()
        for cell, count in cells.items():
            for kind, number in MAPPING[cell].items():
                mapped[kind] += count * number
        demand[region] = mapped
    segmenters = [region for region in demand if region.startswith("segmenter")]
    symmetric = Counter()
    for region in segmenters:
        symmetric |= demand[region]
    for region in segmenters:
        demand[region] = Counter(symmetric)
    need = {region: Counter({kind: count + max(1, math.ceil(count / 4)) for kind, count in mapped.items() if count})
            for region, mapped in demand.items()}

    reach = {}
    for region in demand:
        if region not in eco_register:
            failures.append(f"ECO 1: no ECO register for {region}")
            continue
        reach[region] = [key for key, entry in inventory.items() if math.dist(entry["centre"], eco_register[region]) <= REACH]
    print(f"ECO 1 at level {args.level}, free spares within {REACH:.0f} um of each region's ECO register")
    print(f"{'region':<12} {'kind':<6} {'demand':>6} {'need':>5} {'in reach':>8} {'assigned':>8}")
    for kind in KINDS:
        regions = [region for region in reach if need[region][kind]]
        if not regions:
            continue
        assigned = max_flow(regions, [need[region][kind] for region in regions],
                            {region: reach[region] for region in regions},
                            {key: entry["free"][kind] for key, entry in inventory.items()})
        for region in regions:
            available = sum(inventory[key]["free"][kind] for key in reach[region])
            print(f"{region:<12} {kind:<6} {demand[region][kind]:>6} {need[region][kind]:>5} {available:>8} {assigned[region]:>8}")
            if assigned[region] < need[region][kind]:
                failures.append(f"ECO 1: {region} gets {assigned[region]} free {kind} of {need[region][kind]} needed")

    # area budget: spares, memory clock gates and their enable gates
    gate_area = 0.0
    gates = 0
    for name, (master, _) in components.items():
        if not master.startswith("ICG"):
            continue
        clock = net_of.get((name, "GCLK"))
        if not any(components.get(inst, ("",))[0].startswith(MACROS) for inst, _ in nets.get(clock, [])):
            continue
        gates += 1
        width, height = size_of(master)
        gate_area += width * height
        enable = driver.get(net_of.get((name, "ENA")))
        if enable and components[enable[0]][0].startswith(("AND", "NOR", "OA", "AO")):
            width, height = size_of(components[enable[0]][0])
            gate_area += width * height
    print(f"area: spares {spare_area:.2f} um2 (budget {SPARE_BUDGET:.0f}), {gates} memory clock gates with their enable "
          f"gates {gate_area:.2f} um2, together {spare_area + gate_area:.2f} um2 (budget {ADDITION_BUDGET:.0f})")
    if spare_area > SPARE_BUDGET:
        failures.append(f"spares take {spare_area:.2f} um2, over {SPARE_BUDGET:.0f}")
    if spare_area + gate_area > ADDITION_BUDGET:
        failures.append(f"spares and memory clock gates take {spare_area + gate_area:.2f} um2, over {ADDITION_BUDGET:.0f}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"spare_inventory: {len(failures)} failed")
    return 1 if failures else 0


def max_flow(regions, needs, reach, supply):
    # regions to groups to the sink, by augmenting paths
    capacity = defaultdict(int)
    edges = defaultdict(set)

    def link(a, b, amount):
        capacity[(a, b)] += amount
        edges[a].add(b)
        edges[b].add(a)

    for region, amount in zip(regions, needs):
        link("source", ("region", region), amount)
        for key in reach[region]:
            link(("region", region), ("group", key), amount)
    for key, amount in supply.items():
        link(("group", key), "sink", amount)

    while True:
        previous = {"source": None}
        queue = ["source"]
        while queue and "sink" not in previous:
            node = queue.pop(0)
            for neighbour in edges[node]:
                if neighbour not in previous and capacity[(node, neighbour)] > 0:
                    previous[neighbour] = node
                    queue.append(neighbour)
        if "sink" not in previous:
            break
        path = []
        node = "sink"
        while previous[node] is not None:
            path.append((previous[node], node))
            node = previous[node]
        amount = min(capacity[edge] for edge in path)
        for a, b in path:
            capacity[(a, b)] -= amount
            capacity[(b, a)] += amount
    return {region: amount - capacity[("source", ("region", region))] for region, amount in zip(regions, needs)}


if __name__ == "__main__":
    sys.exit(main())
