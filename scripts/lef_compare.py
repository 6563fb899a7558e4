#!/usr/bin/env python3
"""Compare the abstract of a block with an earlier release's: outline, class,
pin order, direction, use and every pin shape on its layer, and with the two
layouts' DEFs the place and orientation of every macro. Antenna figures and
obstructions follow the routing and are left out."""

import argparse
import re
import sys


def read_macro(path):
    """Outline and pins of the one MACRO in a LEF, in file order."""
    macro = {"name": None, "size": None, "class": None, "pins": []}
    pin = None
    layer = None
    in_port = False
    with open(path) as lef:
        for raw in lef:
            words = raw.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro["name"] is not None:
                    raise ValueError(f"{path}: more than one MACRO")
                macro["name"] = words[1]
            elif macro["name"] is None:
                continue
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "PORT":
                in_port = True
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT":
                pin["shapes"].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
            elif in_port and keyword == "END" and len(words) == 1:
                in_port = False
            elif pin is not None and keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin["shapes"].sort()
                macro["pins"].append(pin)
                pin = None
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                break
    if macro["name"] is None or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if not macro["pins"]:
        raise ValueError(f"{path}: no pins")
    return macro


def compare(old, new):
    faults = []
    for field in ("name", "size", "class"):
        if old[field] != new[field]:
            faults.append(f"{field}: {old[field]} became {new[field]}")
    old_names = [pin["name"] for pin in old["pins"]]
    new_names = [pin["name"] for pin in new["pins"]]
    if old_names != new_names:
        missing = sorted(set(old_names) - set(new_names))
        added = sorted(set(new_names) - set(old_names))
        if missing or added:
            faults.append(f"pins: {len(missing)} missing {missing[:5]}, {len(added)} added {added[:5]}")
        else:
            first = next(k for k, (a, b) in enumerate(zip(old_names, new_names)) if a != b)
            faults.append(f"pin order differs from pin {first} ({old_names[first]} against {new_names[first]})")
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    for pin in old["pins"]:
        other = new_pins.get(pin["name"])
        if other is None:
            continue
        for field in ("direction", "use"):
            if pin[field] != other[field]:
                faults.append(f"pin {pin['name']} {field}: {pin[field]} became {other[field]}")
        if pin["shapes"] != other["shapes"]:
            moved = sorted(set(pin["shapes"]) ^ set(other["shapes"]))
            faults.append(f"pin {pin['name']} shapes: {len(pin['shapes'])} became {len(other['shapes'])}, "
                          f"first difference {moved[0]}")
    return faults


def macro_places(path):
    """Placed macros of a DEF (memories and partitions) by instance name."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(RM_\S+|element_group)\b.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        text = def_file.read()
    section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for entry in section.split(";"):
        match = pattern.search(" ".join(entry.split()))
        if match:
            name, master, x, y, orient = match.groups()
            places[name] = (master, int(x), int(y), orient)
    if not places:
        raise ValueError(f"{path}: no placed macros")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("earlier", help="the earlier release's LEF")
    parser.add_argument("current", help="this build's LEF")
    parser.add_argument("--earlier-def", help="the earlier release's final DEF")
    parser.add_argument("--current-def", help="this build's final DEF")
    args = parser.parse_args()
    try:
        old = read_macro(args.earlier)
        new = read_macro(args.current)
        faults = compare(old, new)
        macros = ""
        if args.earlier_def or args.current_def:
            old_places = macro_places(args.earlier_def)
            new_places = macro_places(args.current_def)
            for name in sorted(set(old_places) | set(new_places)):
                if old_places.get(name) != new_places.get(name):
                    faults.append(f"macro {name}: {old_places.get(name)} became {new_places.get(name)}")
            macros = f", {len(new_places)} macros"
    except (OSError, ValueError, TypeError, IndexError) as error:
        print(f"drop-in: FAIL, {error}")
        return 2
    for fault in faults[:20]:
        print(f"  {fault}")
    layers = sorted({layer for pin in new["pins"] for layer, _ in pin["shapes"]})
    verdict = "PASS" if not faults else "FAIL"
    print(f"drop-in: {verdict}, {new['name']} {new['size'][0]} x {new['size'][1]} um, "
          f"{len(new['pins'])} pins on {' '.join(layers)}{macros}, {len(faults)} differences from {args.earlier}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
