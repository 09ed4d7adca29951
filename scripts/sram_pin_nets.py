"""Longest routed net to an input pin of each SRAM, read from a routed DEF."""

import re
import sys


def read_def(path):
    components = {}
    nets = {}
    section = None
    pending = ""
    name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("NETS"):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS") or text.startswith("SPECIALNETS"):
                section = None
                continue
            if section == "components":
                pending += " " + text
                if text.endswith(";"):
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending)
                    if found:
                        components[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
                    pending = ""
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    nets[name] = {"pins": [], "length": 0}
                if name is None:
                    continue
                if "ROUTED" in text or "NEW" in text:
                    last = None
                    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", text):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            nets[name]["length"] += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                else:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if not re.match(r"^-?\d+$|^\*$", instance):
                            nets[name]["pins"].append((instance, pin))
    return components, nets


def main():
    args = sys.argv[1:]
    limit = None
    if len(args) == 3 and args[0] == "--limit":
        try:
            limit = float(args[1])
        except ValueError:
            sys.exit(f"FAIL limit {args[1]} is not a number")
        args = args[2:]
    if len(args) != 1:
        sys.exit("usage: sram_pin_nets.py [--limit UM] ROUTED.def")
    sys.argv[1:] = args
    components, nets = read_def(sys.argv[1])
    macros = {name for name, (master, _, _) in components.items() if master.startswith("RM_IHPSG13")}
    if not macros:
        print(f"FAIL no SRAM in {sys.argv[1]}")
        sys.exit(1)
    if not any(net["length"] for net in nets.values()):
        print(f"FAIL no routed wire in {sys.argv[1]}")
        sys.exit(1)
    longest = {}
    for net_name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance in macros and not pin.startswith(("A_DOUT", "A_CLK")):
                if net["length"] > longest.get(instance, (-1,))[0]:
                    drivers = [other for other, _ in net["pins"] if other != instance and other != "PIN"]
                    longest[instance] = (net["length"], net_name, pin, drivers[:1])
    units = 1000.0
    for instance in sorted(macros):
        if instance not in longest:
            print(f"FAIL {instance} has no routed input net")
            sys.exit(1)
        length, net_name, pin, drivers = longest[instance]
        where = ""
        if drivers and drivers[0] in components:
            _, x, y = components[drivers[0]]
            where = f" at ({x / units:.1f}, {y / units:.1f})"
        print(f"{instance:24s} {length / units:8.1f} um  {net_name} to {pin}, driven by {' '.join(drivers)}{where}")
    if limit is not None:
        over = [instance for instance in sorted(macros) if longest[instance][0] / units > limit]
        for instance in over:
            print(f"FAIL {instance}: {longest[instance][0] / units:.1f} um to {longest[instance][2]}, over {limit:g} um")
        if over:
            print(f"sram nets: FAIL {len(over)} of {len(macros)} SRAMs have an input net over {limit:g} um")
            sys.exit(1)
        print(f"sram nets: PASS, the longest input net of each of {len(macros)} SRAMs is at most {limit:g} um")


main()
