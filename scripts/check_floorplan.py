#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MY90", "FW": "MX90"}
MACROS = ("fakeregfile_128x64", "fakeregfile_32x46", "fakeram7_64x28", "fakeram_256x64")
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
# revision A is 3:2, and B loses a strip of 7% of its height
ASPECT = 1.5
STRIP_SHARE = 0.07
TOLERANCE = 0.01
REQUEST_INFO = "request_info"
# the design review's footprint of a lane's four request-info banks, um
INFO_WIDTH = (45.4, 52.0)
INFO_HEIGHT = 34.0


def read_settings(path, revision="A"):
    # top-level settings, and those of the revision's own branches
    settings = {}
    branch = None
    for line in open(path):
        opening = re.match(r'if \{\$revision eq "(\w+)"\} \{$', line.strip())
        if opening:
            branch = opening.group(1)
            continue
        if branch is not None and line.strip() == "}":
            branch = None
            continue
        if branch is not None and branch != revision:
            continue
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if not match:
            continue
        value = match.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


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


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = defaultdict(list)
        self.pin_nets = {}
        self.pins_direction = {}
        self.special_layers = set()
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                    self.die = [number / self.units for number in numbers]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            self.take(section, statement)
            statement = []

    def take(self, section, words):
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units, words[index + 5])
            self.components[name] = (master, place)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            pin = {"net": None, "layers": set(), "place": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    self.pins_direction[unescape(name)] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            self.pins[name] = pin
            if pin["net"]:
                self.pin_nets[name] = pin["net"]
        elif section == "BLOCKAGES" and words[0] == "-":
            if "PLACEMENT" in words and "RECT" in words:
                index = words.index("RECT")
                box = [int(words[index + offset]) / self.units for offset in (2, 3, 6, 7)]
                self.blockages.append(("SOFT" in words, box))
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            for index, word in enumerate(words):
                if word == "(" and index + 2 < len(words):
                    self.nets[name].append((words[index + 1], words[index + 2]))
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    self.special_layers.add(words[index + 1])


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if condition:
            print(f"pass: {message}")
        else:
            print(f"FAIL: {message}")
            self.failures += 1
        return condition


def south_order(pins):
    def bits(base):
        found = []
        for name in pins:
            match = re.match(rf"^{re.escape(base)}\[(\d+)\]$", unescape(name))
            if match:
                found.append((int(match.group(1)), name))
            elif unescape(name) == base:
                found.append((0, name))
        return [name for _, name in sorted(found)]

    order = []
    for base in ("wqe_valid", "wqe_ready", "wqe_last", "wqe_data", "req_valid", "req_ready", "req_tag", "req_len", "req_addr"):
        order += bits(base)
    by_name = {unescape(name): name for name in pins}
    for byte in range(64):
        order += [by_name[f"cpl_data[{8 * byte + bit}]"] for bit in range(8)]
        order += [by_name[f"pl_data[{8 * byte + bit}]"] for bit in range(8)]
    for base in ("cpl_valid", "cpl_tag", "cpl_last", "cpl_err", "cpl_credit", "cpl_flush", "pl_valid", "pl_bytes",
                 "pl_sop", "pl_eop", "pl_eom", "pl_err", "pl_wqe", "pl_credit", "pl_flush"):
        order += bits(base)
    return order


def check_request_info(check, settings, outline, layout, boxes, channels, width, height):
    """Request-info banks of the derivative, lane by lane. Returns their channels with both mouths."""
    lane_of = {}
    for name, box in boxes.items():
        match = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
        if match:
            lane_of[name] = int(match.group(1))
    pages = {lane_of[name]: box for name, box in boxes.items() if box[0] == "fakeram_256x64"}
    found, widths = channels(REQUEST_INFO)
    least, most = float(settings["min_bank_channel"]), float(settings["bank_channel"])
    check.expect(len(found) == 2 * len(pages) and all(least - TOLERANCE <= w <= most + TOLERANCE for w in widths),
                 f"{len(found)} MY and R0 request-info pairs face channels of {sorted({round(w, 2) for w in widths})} um, "
                 f"{least} to {most} planned")

    # the side pin bands: the strip along each side edge over the span of its pins
    band = float(settings["side_band"])
    spans = {}
    for name, pin in layout.pins.items():
        if pin["place"] is None or pin["net"] in ("VDD", "VSS"):
            continue
        x, y = pin["place"]
        edge = "west" if x < 1.0 else "east" if x > width - 1.0 else None
        if edge and 1.0 < y < height - 1.0:
            low, high = spans.get(edge, (y, y))
            spans[edge] = (min(low, y), max(high, y))
    strips = []
    if "west" in spans:
        strips.append((0.0, spans["west"][0], band, spans["west"][1]))
    if "east" in spans:
        strips.append((width - band, spans["east"][0], width, spans["east"][1]))

    mouths = []
    datapath_top = outline["datapath_top"]
    for lane, page in sorted(pages.items()):
        banks = [box for name, box in boxes.items() if box[0] == REQUEST_INFO and lane_of.get(name) == lane]
        memories = [box for name, box in boxes.items() if box[0] in ("fakeram_256x64", "fakeram7_64x28") and lane_of.get(name) == lane]
        if not check.expect(len(banks) == 4, f"lane {lane}: {len(banks)} request-info banks, 4 planned"):
            continue
        x1, y1 = min(box[2] for box in banks), min(box[3] for box in banks)
        x2, y2 = max(box[4] for box in banks), max(box[5] for box in banks)
        check.expect(INFO_WIDTH[0] <= x2 - x1 <= INFO_WIDTH[1] and y2 - y1 <= INFO_HEIGHT,
                     f"lane {lane}: request-info banks take {x2 - x1:.2f} by {y2 - y1:.2f} um, "
                     f"{INFO_WIDTH[0]} to {INFO_WIDTH[1]} by {INFO_HEIGHT} planned")
        west = page[2] < width / 2
        near = (x2 <= width / 2) if west else (x1 >= width / 2)
        column = (min(box[2] for box in memories), max(box[4] for box in memories))
        check.expect(near and x1 < column[1] and x2 > column[0] and y1 >= max(box[5] for box in memories) - TOLERANCE,
                     f"lane {lane}: request-info banks above the lane's own memories on the {'west' if west else 'east'} side")
        check.expect(y1 >= datapath_top - TOLERANCE,
                     f"lane {lane}: request-info banks from {y1:.2f} um, above the crossbar slabs below {datapath_top:.2f} um")
        clash = [strip for strip in strips if x1 < strip[2] and x2 > strip[0] and y1 < strip[3] and y2 > strip[1]]
        check.expect(not clash, f"lane {lane}: request-info banks clear of the side pin bands, {band} um deep")
        lane_channels = [channel for channel in found if x1 <= channel[0] and channel[1] <= x2]
        # the south mouth of each channel opens toward the lane logic
        blocked = [channel for channel in lane_channels
                   if any(box[2] < channel[1] and box[4] > channel[0] and y1 - 10.0 < box[5] <= y1 + TOLERANCE
                          for box in boxes.values())]
        check.expect(len(lane_channels) == 2 and not blocked,
                     f"lane {lane}: {len(lane_channels)} request-info channels, pins toward them, south mouths open")
        mouths += [(channel[0], channel[1], y1, y2) for channel in lane_channels]
    return mouths


def check_bands(check, settings, layout, sizes, path):
    """Cell room of the derivative's bands: placed cells over the rows that the floorplan left free."""
    if not check.expect(os.path.exists(path), f"band record {path}"):
        return
    ceiling = float(settings["band_density"])
    bands = [line.split() for line in open(path)][1:]
    for name, low, high, free in bands:
        low, high, free = float(low), float(high), float(free)
        area = 0.0
        for master, place in layout.components.values():
            if master in MACROS or place is None or master not in sizes or master.startswith(("TAPCELL", "FILLER")):
                continue
            cell_width, cell_height = sizes[master]
            if low <= place[1] + cell_height / 2 < high:
                area += cell_width * cell_height
        check.expect(area <= ceiling * free,
                     f"{name} band {low:.1f} to {high:.1f} um: cells {area:.0f} um2 in {free:.0f} um2 of free rows, "
                     f"{100 * area / free:.1f}%, ceiling {100 * ceiling:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="hold a placed layout to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--outline", help="outline record of the floorplan stage (default: beside the DEF)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--revision", choices=("A", "B", "DEEP"), default="A")
    args = parser.parse_args()

    settings = read_settings(args.settings, args.revision)
    deep = args.revision == "DEEP"
    sizes = read_lef_sizes(args.lef_dir)
    layout = Def(args.def_path)
    check = Check()
    outline_path = args.outline or os.path.join(os.path.dirname(args.def_path), "outline.txt")
    outline = {key: float(value) for key, value in (line.split() for line in open(outline_path))}

    # outline
    # The settings give each level's outline, and the floorplan's record must agree with them.
    _, _, width, height = layout.die
    aspect = ASPECT
    # the derivative has an outline of its own, without a strip
    strip = 0.0 if deep else STRIP_SHARE
    own = {"A": "revision A", "B": "revision B", "DEEP": "the derivative"}[args.revision]
    planned_width = float(settings["die_width"])
    height_a = float(settings["die_height_a"])
    height_b = float(settings["die_height_b"])
    own_height = height_b if args.revision == "B" else height_a
    recorded = (outline["width"], outline["height_a"], outline["height_b"])
    check.expect(all(abs(value - planned) < TOLERANCE for value, planned in zip(recorded, (planned_width, height_a, height_b))),
                 f"outline record {outline_path}: {recorded[0]:.3f} um wide, {recorded[1]:.3f} and {recorded[2]:.3f} um high, "
                 f"settings {planned_width:.3f}, {height_a:.3f} and {height_b:.3f}")
    check.expect(abs(width - planned_width) < TOLERANCE and abs(height - own_height) < TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um is {own}'s outline {planned_width:.3f} x {own_height:.3f} um")
    outline_a = "the derivative" if deep else "revision A"
    check.expect(abs(planned_width / height_a - aspect) < 0.005,
                 f"{outline_a} is {planned_width / height_a:.4f} to 1, target {aspect}")
    check.expect(abs((height_a - height_b) / height_a - strip) < 0.005,
                 f"{'the north band' if deep else 'revision B'} loses {100 * (height_a - height_b) / height_a:.2f}% "
                 f"of the height, target {100 * strip:.0f}%")

    # utilization
    macros = {name: entry for name, entry in layout.components.items() if entry[0] in MACROS}
    macro_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in macros.values())
    free_b = planned_width * height_b - macro_area
    target = float(settings["utilization"])
    frozen = outline["scan_cell_area"] / free_b
    lanes = sum(1 for entry in macros.values() if entry[0] == "fakeram_256x64")
    planned = 20 + (9 if deep else 5) * lanes
    free_name = "the free area" if deep else "B's free area"
    north_name = "the north edge" if deep else "B's north edge"
    check.expect(lanes in (2, 4) and len(macros) == planned, f"{len(macros)} macros for {lanes} lanes, {planned} planned")
    check.expect(abs(frozen - target) < 0.005,
                 f"scan-inserted cell area {outline['scan_cell_area']:.0f} um2 is {100 * frozen:.1f}% of {free_name} "
                 f"{free_b:.0f} um2, target {100 * target:.0f}%")
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in layout.components.values()
                    if master not in MACROS and master in sizes)
    placed = cell_area / (planned_width * own_height - macro_area)
    ceiling = float(settings["max_placed_utilization"])
    check.expect(placed <= ceiling, f"placed cells and taps fill {100 * placed:.1f}% of {own}'s free area, ceiling {100 * ceiling:.0f}%")

    # macros below B's north edge, orientations and channels
    # The derivative's request-info banks share the prefetch banks' master and are told apart by name.
    boxes = {}
    for name, (master, place) in macros.items():
        x, y, orient = place
        macro_width, macro_height = sizes[master]
        if ORIENT[orient] in ("R90", "R270", "MY90", "MX90"):
            macro_width, macro_height = macro_height, macro_width
        group = REQUEST_INFO if "u_req_info" in name else master
        boxes[name] = (group, ORIENT[orient], x, y, x + macro_width, y + macro_height)
    top = max(box[5] for box in boxes.values())
    check.expect(top <= height_b - float(settings["north_band"]) + TOLERANCE,
                 f"highest macro edge {top:.2f} um leaves the band below {north_name} {height_b:.2f} um")
    orients = {box[1] for box in boxes.values()}
    check.expect(orients <= {"R0", "MY"}, f"macro orientations {sorted(orients)} keep pins on a west or east edge")

    def channels(master):
        row = sorted((box for box in boxes.values() if box[0] == master), key=lambda box: (box[3], box[2]))
        found = []
        for left in row:
            if left[1] != "MY":
                continue
            partners = [right for right in row if right[1] == "R0" and abs(right[3] - left[3]) < TOLERANCE and right[2] > left[4]]
            if partners:
                right = min(partners, key=lambda box: box[2])
                found.append((left[4], right[2], right[2] - left[4]))
        widths = [channel[2] for channel in found]
        return found, widths

    bank_channels, widths = channels("fakeregfile_128x64")
    check.expect(len(bank_channels) == 8 and all(abs(width_ - outline["bank_channel"]) < 0.1 for width_ in widths)
                 and outline["bank_channel"] >= float(settings["min_bank_channel"]),
                 f"{len(bank_channels)} MY and R0 bank pairs face channels of {sorted({round(w, 2) for w in widths})} um, "
                 f"floorplan {outline['bank_channel']:.2f}, least {settings['min_bank_channel']}")
    banks = sorted((box for box in boxes.values() if box[0] == "fakeregfile_128x64"), key=lambda box: box[2])
    gaps = [right[2] - left[4] for left, right in zip(banks, banks[1:])]
    check.expect(max(gaps) >= float(settings["centre_gap"]) - TOLERANCE, f"widest gap in the bank row {max(gaps):.2f} um")
    check.expect(len({round(box[3], 3) for box in banks}) == 1, "the 16 banks form one row")
    context_channels, widths = channels("fakeregfile_32x46")
    check.expect(len(context_channels) == 2, f"{len(context_channels)} context pairs face a channel")
    for master in ("fakeram_256x64", "fakeram7_64x28"):
        west = [box for box in boxes.values() if box[0] == master and box[2] < width / 2]
        east = [box for box in boxes.values() if box[0] == master and box[2] >= width / 2]
        check.expect(all(box[1] == "MY" for box in west) and all(box[1] == "R0" for box in east) and len(west) == len(east),
                     f"{master}: west half MY, east half R0, pins toward the lane logic")
    info_channels = []
    if deep:
        info_channels = check_request_info(check, settings, outline, layout, boxes, channels, width, own_height)

    # keep-outs
    halo = float(settings["macro_halo"])
    intruders = 0
    for name, (master, place) in layout.components.items():
        if master in MACROS or place is None or master not in sizes:
            continue
        x, y, _ = place
        cell_width, cell_height = sizes[master]
        for box in boxes.values():
            if x < box[4] + halo - TOLERANCE and x + cell_width > box[2] - halo + TOLERANCE and \
                    y < box[5] + halo - TOLERANCE and y + cell_height > box[3] - halo + TOLERANCE:
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells inside a macro's halo of {halo} um")
    soft = [box for is_soft, box in layout.blockages if is_soft]
    site = float(settings["site_width"])
    mouths = sum(1 for x1, x2, _ in bank_channels if any(box[0] <= x1 + site and box[2] >= x2 - site for box in soft))
    check.expect(mouths == len(bank_channels) and len(soft) >= 2 * len(bank_channels),
                 f"{len(soft)} soft blockages, {mouths} bank channel mouths covered")
    if deep:
        covered = sum(1 for x1, x2, y1, y2 in info_channels for y in (y1, y2)
                      if any(box[0] <= x1 + site and box[2] >= x2 - site and box[1] <= y <= box[3] for box in soft))
        check.expect(covered == 2 * len(info_channels),
                     f"{covered} of {2 * len(info_channels)} request-info channel mouths under a soft blockage")
        check_bands(check, settings, layout, sizes, os.path.join(os.path.dirname(outline_path), "bands.txt"))

    # pins
    pins = layout.pins
    signal = {name: pin for name, pin in pins.items() if pin["net"] not in ("VDD", "VSS") and unescape(name) not in ("VDD", "VSS")}
    layers = set().union(*(pin["layers"] for pin in signal.values()))
    check.expect(layers <= SIGNAL_LAYERS, f"signal pins on {sorted(layers)}")
    supply_layers = set().union(*(pin["layers"] for name, pin in pins.items() if name not in signal))
    check.expect(supply_layers == {"M9"}, f"supply pins on {sorted(supply_layers)}")

    def edge(pin):
        x, y = pin["place"]
        if y < 1.0:
            return "south"
        if abs(y - own_height) < 1.0:
            return "north"
        if y > own_height:
            return "outside"
        if x < 1.0:
            return "west"
        if x > width - 1.0:
            return "east"
        return "inside"

    def side_of(name):
        base = re.sub(r"\[\d+\]$", "", unescape(name))
        if base.startswith(("wqe_", "req_", "cpl_", "pl_")):
            return "south"
        if base.startswith("xlt_"):
            return "west"
        if base.startswith("apb_"):
            return "east"
        return "north"

    wrong = sorted(unescape(name) for name, pin in signal.items() if pin["place"] is None or edge(pin) != side_of(name))
    check.expect(not wrong, f"every pin on its edge{'; wrong: ' + ', '.join(wrong[:8]) if wrong else ''}")
    sides = [unescape(name) for name, pin in signal.items() if side_of(name) in ("west", "east") and pin["place"][1] > height_b]
    check.expect(not sides, f"west and east pins below B's north edge{'; above: ' + ', '.join(sides[:8]) if sides else ''}")
    order = south_order(signal)
    xs = [signal[name]["place"][0] for name in order]
    disorder = [unescape(order[index + 1]) for index in range(len(xs) - 1) if xs[index + 1] <= xs[index]]
    check.expect(len(order) == sum(1 for name in signal if side_of(name) == "south") and not disorder,
                 f"{len(order)} south pins in the host-DMA block's order{'; out of order: ' + ', '.join(disorder[:8]) if disorder else ''}")

    # routing layers
    check.expect(settings["min_routing_layer"] == "M2" and settings["max_routing_layer"] == "M7",
                 f"signal routing on {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    check.expect({"M8", "M9"} <= layout.special_layers, f"supply straps on {sorted(layout.special_layers)}")

    # scan chains
    chains = [line.split() for line in open(args.chains)][1:]
    check.expect(len(chains) == int(settings["scan_chains"]), f"{len(chains)} scan chains, {settings['scan_chains']} planned")
    net_of = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    port_net = {unescape(name): net for name, net in layout.pin_nets.items()}
    drivers = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            if pin in ("QN", "Y", "GCLK", "H", "L"):
                drivers[net] = (inst, pin)
    inputs = {"Y": "A", "GCLK": "CLK"}
    input_port = {net: name for name, net in port_net.items() if layout.pins_direction.get(name) == "INPUT"}

    def origin(net):
        for _ in range(64):
            if net in input_port:
                return input_port[net]
            if net not in drivers:
                return None
            inst, pin = drivers[net]
            if pin not in inputs:
                return inst
            net = net_of.get((inst, inputs[pin]))
        return None

    flops = {name for name, (master, _) in layout.components.items() if master.startswith(settings["scan_master_prefix"])}
    domain = {flop: origin(net_of.get((flop, "CLK"))) for flop in flops}
    follower = {}
    for flop in flops:
        follower.setdefault(origin(net_of.get((flop, "SI"))), []).append(flop)
    seen = set()
    mixed = []
    broken = []
    for index in range(int(settings["scan_chains"])):
        members = []
        source = f"scan_in[{index}]"
        while len(follower.get(source, [])) == 1 and follower[source][0] not in seen:
            source = follower[source][0]
            seen.add(source)
            members.append(source)
        if len({domain[flop] for flop in members}) != 1:
            mixed.append(index)
        if not members or origin(port_net.get(f"scan_out[{index}]")) != members[-1]:
            broken.append(index)
    check.expect(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")
    check.expect(not mixed, f"each chain in one clock domain{'; mixed: ' + str(mixed) if mixed else ''}")
    check.expect(not broken, f"each chain runs from scan_in to scan_out{'; broken: ' + str(broken) if broken else ''}")
    first_stages = set()
    for flop in flops:
        source = origin(net_of.get((flop, "D")))
        if source in ("rst_n", "apb_rst_n") or (source in domain and domain[source] != domain[flop]):
            first_stages.add(flop)
    ends = [row[5] for row in chains if row[5] in first_stages or unescape(row[5]) in {unescape(flop) for flop in first_stages}]
    check.expect(len(first_stages) > 0 and not ends,
                 f"no chain ends on one of {len(first_stages)} synchronizer first stages")

    print(f"check_floorplan: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
