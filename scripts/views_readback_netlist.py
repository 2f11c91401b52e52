#!/usr/bin/env python3
"""Holds the hand-off netlist to the routed DEF: the same instances, less
the fill cells, on the same masters and the same nets."""

import argparse
import collections
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_def(path, fill):
    masters = {}
    pins = {}
    ports = set()
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    masters[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    ports.add(plain(words[1]))
            elif section == "NETS":
                if words[0] == "-":
                    statement = words
                elif statement and not statement[-1] == ";":
                    statement += words
                if statement and statement[-1] == ";":
                    net = plain(statement[1])
                    for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(statement[2:]).split(" + ")[0]):
                        instance, pin = plain(match.group(1)), match.group(2)
                        if instance == "PIN":
                            continue
                        pins[(instance, pin)] = net
                    statement = []
    kept = {name: master for name, master in masters.items() if master not in fill}
    dropped = collections.Counter(master for master in masters.values() if master in fill)
    return kept, pins, ports, dropped


def verilog_statements(path):
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


NAME = r"(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)"


TOKEN = re.compile(r"\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[.(){},]|\S")


def connections(body, instance):
    tokens = [token.strip().lstrip("\\") if token.startswith("\\") else token for token in TOKEN.findall(body)]
    at = 0
    while at < len(tokens):
        if tokens[at] != "." or tokens[at + 2] != "(":
            raise SystemExit(f"netlist: cannot read the connections of {instance}")
        pin = tokens[at + 1]
        at += 3
        nets = []
        while tokens[at] != ")":
            if tokens[at] not in ("{", "}", ","):
                if "'" in tokens[at]:
                    raise SystemExit(f"netlist: {instance}/{pin} is tied to a constant")
                nets.append(tokens[at])
            at += 1
        yield pin, nets
        at += 1
        if at < len(tokens) and tokens[at] == ",":
            at += 1


def read_verilog(path):
    masters = {}
    pins = {}
    ports = set()
    assigns = []
    for statement in verilog_statements(path):
        words = statement.split()
        if words[0] in ("module", "endmodule", "wire"):
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", statement)
            if match.group(2) is None:
                ports.add(match.group(4))
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{match.group(4)}[{bit}]")
            continue
        if words[0] == "assign":
            assigns.append(statement)
            continue
        match = re.match(r"(\S+)\s+" + NAME + r"\s*\((.*)\);$", statement)
        if match is None:
            raise SystemExit(f"netlist: cannot read '{statement[:120]}'")
        master, instance, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        masters[instance] = master
        for pin, nets in connections(body, instance):
            if len(nets) == 1:
                pins[(instance, pin)] = nets[0]
            else:
                # a bus is connected most significant bit first
                for bit, net in enumerate(reversed(nets)):
                    pins[(instance, f"{pin}[{bit}]")] = net
    return masters, pins, ports, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the hand-off netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--fill", nargs="+", required=True, help="fill cell masters, which the netlist leaves out")
    args = parser.parse_args()

    faults = []
    def_masters, def_pins, def_ports, dropped = read_def(args.def_file, set(args.fill))
    masters, pins, ports, assigns = read_verilog(args.netlist)

    print(f"def: {len(def_masters) + sum(dropped.values())} instances, {sum(dropped.values())} of them fill "
          f"({', '.join(f'{count} {master}' for master, count in sorted(dropped.items()))}), "
          f"{len(def_pins)} connected instance pins, {len(def_ports)} ports")
    print(f"netlist: {len(masters)} instances, {len(pins)} connected instance pins, {len(ports)} ports, "
          f"{len(assigns)} assignments")

    for name in sorted(set(def_masters) - set(masters))[:20]:
        faults.append(f"instance {name} ({def_masters[name]}) is in the DEF, not in the netlist")
    for name in sorted(set(masters) - set(def_masters))[:20]:
        faults.append(f"instance {name} ({masters[name]}) is in the netlist, not in the DEF")
    missing = len(set(def_masters) ^ set(masters))
    if missing > 20:
        faults.append(f"... {missing} instances differ in all")
    for name in sorted(set(def_masters) & set(masters)):
        if def_masters[name] != masters[name]:
            faults.append(f"instance {name}: {masters[name]} in the netlist, {def_masters[name]} in the DEF")
    if set(def_ports) - {"VDD", "VSS"} != ports:
        faults.append(f"ports: {sorted(ports ^ (set(def_ports) - {'VDD', 'VSS'}))[:10]} differ")
    if assigns:
        faults.append(f"netlist: {len(assigns)} assignments, first '{assigns[0][:80]}'")

    kept_pins = {key: net for key, net in def_pins.items() if key[0] in def_masters}
    differing = [key for key in set(kept_pins) | set(pins) if kept_pins.get(key) != pins.get(key)]
    for instance, pin in sorted(differing)[:20]:
        faults.append(f"pin {instance}/{pin}: net {pins.get((instance, pin))} in the netlist, "
                      f"{kept_pins.get((instance, pin))} in the DEF")
    if len(differing) > 20:
        faults.append(f"... {len(differing)} instance pins differ in all")
    print(f"compared: {len(set(def_masters) & set(masters))} instances, {len(kept_pins)} instance pins")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"VIEWS NETLIST {'PASS' if not faults else 'FAIL'}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
