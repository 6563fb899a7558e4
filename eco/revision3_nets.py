#!/usr/bin/env python3
"""Nets of the routed top that carry the signals of the revision 3 change, found by function"""

import argparse
import hashlib
import json
import random
import re

from netlist_model import Model, Netlist, read_liberty, register_key

# Register block, as the routed netlist names its registers
BLOCK = "u_control_registers"
BRIDGE = "u_register_bridge"
WORD_STATUS = 0x02
WORD_CANCELLED_COUNT = 0x0D


# Stimulus
# Every leaf is random, except the access registers: their address is drawn
# around the STATUS and CANCELLED_COUNT words, so that the word decodes are
# true in a good share of the vectors and false by one bit in others.
class Stimulus:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.cache = {}
        generator = random.Random(seed)
        bases = [WORD_STATUS << 2, WORD_CANCELLED_COUNT << 2]
        addresses = []
        for _ in range(width):
            pick = generator.random()
            if pick < 0.35:
                address = bases[0]
            elif pick < 0.7:
                address = bases[1]
            elif pick < 0.9:
                address = generator.choice(bases) ^ (1 << generator.randrange(16))
            else:
                address = generator.getrandbits(16)
            addresses.append(address)
        self.address = [0] * 16
        for index, address in enumerate(addresses):
            for bit in range(16):
                if (address >> bit) & 1:
                    self.address[bit] |= 1 << index

    def value(self, key, inverted=False):
        if (key, inverted) in self.cache:
            return self.cache[(key, inverted)]
        match = re.fullmatch(rf"{BRIDGE}\.reg_addr\[(\d+)\]", key[1]) if key[0] == "pin" else None
        if match:
            value = self.address[int(match.group(1))]
        else:
            digest = hashlib.sha256(repr((self.seed, key)).encode()).digest()
            value = random.Random(digest).getrandbits(self.width)
        if inverted:
            value ^= self.mask
        self.cache[(key, inverted)] = value
        return value


def leaf(stimulus, model, name):
    """Value of a register's output, by the register's name"""
    for net, item in model.leaves.items():
        if item[0] == "pin" and item[1] == name and item[2] == "Q":
            return stimulus.value(item, model.inverted_leaves.get(net, False))
    raise SystemExit(f"no register {name} in the netlist")


def targets(stimulus, model):
    mask = stimulus.mask
    state = leaf(stimulus, model, f"{BLOCK}.state")
    valid = leaf(stimulus, model, f"{BLOCK}.access_valid")
    error = leaf(stimulus, model, f"{BLOCK}.access_error")
    write = leaf(stimulus, model, f"{BRIDGE}.reg_write")
    address = [leaf(stimulus, model, f"{BRIDGE}.reg_addr[{bit}]") for bit in range(16)]

    def bits_equal(low, high, value):
        result = mask
        for bit in range(low, high + 1):
            result &= address[bit] if (value >> (bit - low)) & 1 else ~address[bit] & mask
        return result

    low_page = bits_equal(8, 15, 0) & bits_equal(0, 1, 0)
    ready_access = ~state & valid & mask
    count_write = ready_access & write & ~error & low_page & mask
    clear = count_write & bits_equal(2, 7, WORD_CANCELLED_COUNT)
    pulse = leaf(stimulus, model, "u_sequencer.stat_cancelled_pulse")
    return {
        "cancelled_clear": clear,
        "counted_event": pulse & ~clear & mask,
        "event_or_clear": pulse | clear,
        "status_read": ready_access & ~write & ~error & low_page & bits_equal(2, 7, WORD_STATUS) & mask,
        "status_word": bits_equal(2, 7, WORD_STATUS),
        "read_load": ready_access & ~write & ~error & low_page & mask,
        "cancelled_pulse": pulse,
    }


def cone_of(model, net):
    """Gate outputs in the fan-in of a net, up to the leaves"""
    found = []
    stack = [net]
    seen = set()
    while stack:
        item = stack.pop()
        if item in seen or item not in model.gates:
            continue
        seen.add(item)
        found.append(item)
        stack.extend(model.gates[item][4])
    return found


def insertion_points(model, stimulus, register, term, wanted):
    """Input pins in a register's data cone where the term can join

    A pin qualifies if its net ANDed with the term's complement ("and_not"),
    or ORed with the term ("or"), gives the wanted data input.
    """
    data = model.netlist.canonical(model.netlist.instances[register][1]["D"])
    cone = cone_of(model, data)
    inputs = {source for net in cone for source in model.gates[net][4]}
    _, values = model.simulate(stimulus, keep_nets=set(cone) | inputs)
    order = [net for net in model.order if net in set(cone)]
    mask = stimulus.mask
    if values[data] == wanted:
        raise SystemExit(f"{register}: its data input already has the new function")
    points = []
    for gate_net in order:
        name, master, _, function, sources, pins = model.gates[gate_net]
        for index, source in enumerate(sources):
            for form in ("and_not", "or"):
                changed = values[source] & ~term & mask if form == "and_not" else values[source] | term
                local = dict(values)
                arguments = [local[item] for item in sources]
                arguments[index] = changed
                local[gate_net] = function(arguments, mask) & mask
                for net in order[order.index(gate_net) + 1:]:
                    local[net] = model.gates[net][3]([local[item] for item in model.gates[net][4]], mask) & mask
                if local[data] == wanted:
                    points.append({"instance": name, "pin": pins[index], "net": source, "form": form})
    return points


def read_def(path):
    """Places of the components and the units a micron"""
    places = {}
    units = 1000
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                pending += line
                if ";" in line:
                    match = component.search(pending)
                    if match:
                        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                                    int(match.group(4)) / units)
                    pending = ""
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--out", required=True, help="candidates as JSON")
    parser.add_argument("--tcl", required=True, help="candidates as Tcl lists")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    model = Model(Netlist(args.netlist, cells), cells)
    places = read_def(args.def_file)

    # Two independent stimuli: a net is a candidate only if it matches in both.
    runs = []
    for seed in (args.seed, args.seed + 1):
        stimulus = Stimulus(args.width, seed)
        wanted = targets(stimulus, model)
        hashes = model.simulate(stimulus)
        runs.append((stimulus, wanted, hashes))

    found = {}
    for name in runs[0][1]:
        matches = []
        for net in runs[0][2]:
            polarities = []
            for stimulus, wanted, hashes in runs:
                value = wanted[name]
                if hashes[net] == hash(value):
                    polarities.append("true")
                elif hashes[net] == hash(value ^ stimulus.mask):
                    polarities.append("inverted")
                else:
                    polarities.append(None)
            if polarities[0] is not None and polarities.count(polarities[0]) == len(polarities):
                matches.append((net, polarities[0]))
        items = []
        for net, polarity in sorted(matches):
            driver = model.driver.get(net)
            cell = driver[1] if driver and driver[0] in ("gate", "state") else None
            master = model.netlist.instances[cell][0] if cell else None
            loads = model.loads.get(net, [])
            place = places.get(cell) if cell else None
            items.append({"net": net, "polarity": polarity, "driver": cell, "master": master,
                          "loads": len(loads), "x": place[0] if place else None, "y": place[1] if place else None})
        found[name] = items
        if not items:
            print(f"{name}: no net of the netlist carries it")
        for item in items:
            print(f"{name}: {item['net']} {item['polarity']} driver {item['driver']} ({item['master']}) "
                  f"loads {item['loads']} at {item['x']} {item['y']}")

    # Data input and reset of the register block's bit 6 and counter, by name
    registers = {}
    for name, (master, pins) in model.netlist.instances.items():
        key = register_key(name)
        if key in (f"{BLOCK}.reg_rdata[6]", f"{BLOCK}.cancelled_count[0]", f"{BLOCK}.reg_rdata[5]"):
            registers[key] = {"instance": name, "master": master,
                              "pins": {pin: model.netlist.canonical(net) for pin, net in pins.items()},
                              "x": places.get(name, (None, None))[0], "y": places.get(name, (None, None))[1]}
    # Where the new read field can join bit 6 of the read data, checked on
    # a third stimulus with the state bit as a free input
    stimulus = Stimulus(args.width, args.seed + 2)
    wanted = targets(stimulus, model)
    seen = random.Random(args.seed + 2).getrandbits(args.width)
    term = wanted["status_word"] & seen
    register = registers[f"{BLOCK}.reg_rdata[6]"]["instance"]
    data = model.netlist.canonical(model.netlist.instances[register][1]["D"])
    _, before = model.simulate(stimulus, keep_nets={data})
    points = insertion_points(model, stimulus, register, term,
                              before[data] | (wanted["read_load"] & wanted["status_word"] & seen))
    if not points:
        raise SystemExit("no pin of the read data's cone takes the new field")
    for point in points:
        print(f"read insertion: {point['instance']}/{point['pin']} ({point['net']}) {point['form']}")

    with open(args.out, "w") as handle:
        json.dump({"targets": found, "registers": registers, "read_insertions": points}, handle, indent=1,
                  sort_keys=True)

    # The same as Tcl lists for the layout script
    with open(args.tcl, "w") as handle:
        handle.write(f"# Written by eco/revision3_nets.py from {args.netlist}\n")
        for name, items in sorted(found.items()):
            listed = " ".join(f"{{{{{item['net']}}} {item['polarity']}}}" for item in items)
            handle.write(f"set signal_nets({name}) [list {listed}]\n")
        listed = " ".join(f"{{{{{point['instance']}}} {point['pin']} {point['form']}}}" for point in points)
        handle.write(f"set read_insertions [list {listed}]\n")


if __name__ == "__main__":
    main()
