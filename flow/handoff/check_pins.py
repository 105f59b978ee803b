# ============================================================================
# check_pins.py
# Netlist ports against the abstract's pins
# ============================================================================

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


def lef_pins(path, cell):
    pins = {}
    macro = None
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != cell:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].upper()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1].upper()
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                macro = None
    if not pins:
        raise ValueError(f"{path} has no macro {cell} with pins")
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise ValueError(f"{path}: pin {name} has no direction")
    return pins


def netlist_ports(path, cell):
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(cell)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {cell}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ValueError(f"{path}: module {cell} has no end")
    body = text[start.end():end]

    header = body[:body.index(");")]
    names = [name.strip() for name in header.split(",") if name.strip()]

    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
    declared = set()
    for match in declaration.finditer(body):
        direction, msb, lsb, name = match.groups()
        declared.add(name)
        if msb is None:
            ports[name] = direction
            continue
        high, low = int(msb), int(lsb)
        for index in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{index}]"] = direction
    missing = [name for name in names if name not in declared]
    if missing:
        raise ValueError(f"{path}: ports without a declaration: {missing[:5]}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    args = parser.parse_args()
    title = f"pins {args.level}"

    try:
        pins = lef_pins(args.lef, args.cell)
        signal_ports = netlist_ports(args.netlist, args.cell)
        all_ports = netlist_ports(args.pg_netlist, args.cell)
    except (OSError, ValueError) as error:
        print(f"FAIL  {title}: {error}")
        print(f"{title}: FAIL")
        return 1

    faults = []
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in SUPPLY_USES}
    supply_ports = {name: direction for name, direction in all_ports.items() if name not in signal_ports}

    for label, lef_side, netlist_side in [("signal", signal_pins, signal_ports),
                                          ("supply", supply_pins, supply_ports)]:
        for name in sorted(set(lef_side) - set(netlist_side)):
            faults.append(f"{label} pin {name} of the abstract is no port of the netlist")
        for name in sorted(set(netlist_side) - set(lef_side)):
            faults.append(f"{label} port {name} of the netlist is no pin of the abstract")
        for name in sorted(set(lef_side) & set(netlist_side)):
            if lef_side[name]["direction"] != netlist_side[name].upper():
                faults.append(f"{label} pin {name} is {lef_side[name]['direction']} in the abstract "
                              f"and {netlist_side[name]} in the netlist")

    if set(all_ports) - set(supply_ports) != set(signal_ports):
        faults.append("the netlist with supplies lacks signal ports of the plain netlist")
    for name in sorted(set(signal_ports) - set(all_ports)):
        faults.append(f"port {name} is missing from the netlist with supplies")

    print(f"{title}: {len(signal_pins)} signal and {len(supply_pins)} supply pins in the abstract, "
          f"{len(signal_ports)} and {len(supply_ports)} ports in the netlists")
    for fault in faults[:20]:
        print(f"FAIL  {title}: {fault}")
    if len(faults) > 20:
        print(f"FAIL  {title}: {len(faults) - 20} more")
    print(f"{title}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
