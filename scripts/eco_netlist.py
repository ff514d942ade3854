#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def read_netlist(path):
    text = open(path).read()
    body = text.index(");", text.index("module ")) + 2
    instances = []
    for match in INSTANCE.finditer(text, body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append({
            "master": master,
            "name": plain(name),
            "pins": {pin: net.strip() for pin, net in PIN.findall(pins)},
            "span": match.span(),
        })
    return text, instances


def is_flop(master):
    return master.startswith(("SDFH", "DFFHQN"))


def drivers_of(instances):
    drivers = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (instance, pin)
    return drivers


def scan_source(net, drivers):
    # back through buffers and inverters to a flop or a scan input
    inverted = 0
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return "port", net, inverted
        if net not in drivers:
            sys.exit(f"eco_netlist: scan net {net} has no driver")
        instance, pin = drivers[net]
        master = instance["master"]
        if master.startswith("SDFH") and pin == "QN":
            return "flop", instance["name"], inverted
        if master.startswith(("BUF", "HB")):
            net = instance["pins"]["A"]
        elif master.startswith(("INV", "CKINV")):
            inverted ^= 1
            net = instance["pins"]["A"]
        else:
            sys.exit(f"eco_netlist: scan net {net} is driven by {master} {instance['name']}")


def start_chains(instances):
    drivers = drivers_of(instances)
    following = {}
    for instance in instances:
        if not instance["master"].startswith("SDFH"):
            continue
        kind, source, inverted = scan_source(instance["pins"]["SI"], drivers)
        if inverted:
            sys.exit(f"eco_netlist: inverter on the scan path into {instance['name']}")
        following.setdefault(source, []).append(instance["name"])
    for source, names in following.items():
        if len(names) != 1:
            sys.exit(f"eco_netlist: {source} feeds {len(names)} scan inputs")
    ends = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and pin in OUTPUT_PINS:
                kind, source, inverted = scan_source(instance["pins"]["A"], drivers)
                if kind != "flop" or inverted:
                    sys.exit(f"eco_netlist: scan_out[{match.group(1)}] is not a flop's output")
                ends[int(match.group(1))] = source
    chains = {}
    for index in sorted(ends):
        names = []
        node = f"scan_in[{index}]"
        while node in following:
            node = following[node][0]
            names.append(node)
        if not names or names[-1] != ends[index]:
            sys.exit(f"eco_netlist: chain {index} does not end at scan_out[{index}]")
        chains[index] = names
    return chains


def read_record(path):
    record = {}
    for line in open(path):
        words = line.split()
        if words and words[0] != "chain":
            record[int(words[0])] = {"domain": words[1], "length": int(words[2])}
    return record


def common_prefix(first, second):
    size = 0
    for a, b in zip(first, second):
        if a != b:
            break
        size += 1
    return size


def main():
    parser = argparse.ArgumentParser(description="scan-inserted netlist of a functional ECO")
    parser.add_argument("--start", required=True, help="final netlist of the start layout")
    parser.add_argument("--start-chains", required=True, help="scan chain record of the start layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", required=True, help="scan chain record after the ECO")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L", help="cell of a new scan flop")
    args = parser.parse_args()

    # chains of the start, as wired
    _, start = read_netlist(args.start)
    chains = start_chains(start)
    record = read_record(args.start_chains)
    for index, names in chains.items():
        if record[index]["length"] != len(names):
            sys.exit(f"eco_netlist: chain {index} has {len(names)} flops, its record {record[index]['length']}")
    masters = {instance["name"]: instance["master"] for instance in start}

    # registers of the patched RTL
    text, new = read_netlist(args.new)
    output_of = {}
    for instance in new:
        if is_flop(instance["master"]):
            output_of[instance["name"]] = instance["pins"]["QN"]
    missing = [name for names in chains.values() for name in names if name not in output_of]
    if missing:
        sys.exit(f"eco_netlist: {len(missing)} start registers are gone, such as {missing[0]}")

    # A new register joins the chain of the start register whose name is
    # nearest its own, right after it, so its chain stays in one clock domain.
    placed = {name for names in chains.values() for name in names}
    added = sorted(name for name in output_of if name not in placed)
    for name in added:
        best = max(placed, key=lambda other: (common_prefix(name, other), other))
        for index, names in chains.items():
            if best in names:
                names.insert(names.index(best) + 1, name)
                print(f"eco_netlist: new register {name} after {best} in chain {index}")
                break
        placed.add(name)

    previous = {}
    for index, names in chains.items():
        source = f"scan_in[{index}]"
        for name in names:
            previous[name] = source
            source = output_of[name]

    # rewrite the patched netlist
    scan_drivers = {}
    for instance in new:
        for pin, net in instance["pins"].items():
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and pin in OUTPUT_PINS:
                scan_drivers[instance["name"]] = int(match.group(1))
    pieces = []
    last = 0
    for instance in new:
        start_offset, end_offset = instance["span"]
        pieces.append(text[last:start_offset])
        last = end_offset
        if instance["name"] in scan_drivers:
            continue
        # registers and clock gates keep the start's sizes
        master = instance["master"]
        if master.startswith("ICG") and masters.get(instance["name"], "").startswith("ICG"):
            master = masters[instance["name"]]
        pins = dict(instance["pins"])
        if is_flop(instance["master"]):
            master = masters.get(instance["name"], args.flop)
            pins["SE"] = "scan_en"
            pins["SI"] = previous[instance["name"]]
        name = instance["name"]
        escaped = f"\\{name} " if not re.fullmatch(r"\w+", name) else name
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        pieces.append(f"  {master} {escaped} (\n{connections}\n  );")
    tail = text[last:]
    outputs = "".join(f"  assign scan_out[{index}] = {output_of[names[-1]]};\n" for index, names in chains.items())
    tail = tail.replace("endmodule", outputs + "endmodule", 1)
    pieces.append(tail)
    with open(args.out, "w") as out:
        out.write("// written by scripts/eco_netlist.py: the patched RTL's netlist with the start layout's scan chains\n")
        out.write("".join(pieces))

    # chain record, from the start's record and the insertions alone
    with open(args.chains, "w") as out:
        out.write("chain domain length inverted first last\n")
        for index, names in chains.items():
            out.write(f"{index} {record[index]['domain']} {len(names)} {len(names) % 2} "
                      f"{database_name(names[0])} {database_name(names[-1])}\n")
    print(f"eco_netlist: {sum(len(names) for names in chains.values())} scan flops in {len(chains)} chains, "
          f"{len(added)} new, {len(scan_drivers)} scan output drivers replaced")


if __name__ == "__main__":
    main()
