#!/usr/bin/env python3
"""Write the functional patch that takes a routed layout of one RTL release to
the next: the registers that the new netlist adds, with their fan-in cones
copied from it, and a patch at the input of each changed register whose
fan-in cone is too large to copy.

The output is a Tcl file of data that flow/eco_patch.tcl applies. It is
generated: rerun this script after any change to the RTL or its synthesis.
"""

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
TREE_PINS = {"CLK", "RESET_B"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.driver = {}
        current = None
        with open(path) as handle:
            for line in handle:
                if current is not None:
                    pin = PIN.match(line)
                    if pin:
                        self.cells[current][1][pin.group(1)] = plain(pin.group(2))
                    elif line.strip() == ");":
                        current = None
                    continue
                port = PORT.match(line)
                if port:
                    if port.group(1) == "input":
                        self.inputs.add(port.group(3))
                    continue
                cell = INSTANCE.match(line)
                if cell and cell.group(1) not in ("module", "input", "output", "wire"):
                    current = plain(cell.group(2))
                    self.cells[current] = (cell.group(1), {})
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def sequential(self, name):
        pins = self.cells[name][1]
        return "CLK" in pins or "GATE" in pins or any(pin.endswith("_CLK") for pin in pins)

    def is_port(self, net):
        return net.split("[")[0] in self.inputs


def local_name(name, prefix):
    """a copied cell or net keeps its unit's path and gets the patch's prefix"""
    unit, dot, leaf = name.rpartition(".")
    return f"{unit}{dot}{prefix}{leaf.strip('_')}"


def copy_cones(new, old_registers, old_nets, prefix):
    added = sorted(name for name in new.cells if new.sequential(name) and name not in old_registers)
    cells = {}
    nets = {}
    boundary = {}

    def trace(net):
        if net in nets or net in boundary:
            return
        if new.is_port(net):
            boundary[net] = ("port", net)
            return
        if net not in new.driver:
            sys.exit(f"eco patch: net {net} has no driver in the new netlist")
        cell, pin = new.driver[net]
        if new.sequential(cell):
            if cell in added:
                return
            else:
                boundary[net] = ("pin", cell, pin)
            return
        nets[net] = local_name(net, prefix + "net_")
        if cell in cells:
            return
        cells[cell] = local_name(cell, prefix)
        for input_pin, input_net in new.cells[cell][1].items():
            if input_pin not in OUTPUT_PINS:
                trace(input_net)

    # a new register's output keeps its name where the old netlist has no
    # net of that name
    for flop in added:
        for pin, net in new.cells[flop][1].items():
            if pin in OUTPUT_PINS:
                nets[net] = net if net not in old_nets else local_name(net, prefix + "net_")
        for pin, net in new.cells[flop][1].items():
            if pin not in OUTPUT_PINS and pin not in TREE_PINS:
                trace(net)
    return added, cells, nets, boundary


def tree_references(new, added, pin):
    """existing registers whose pin shares the new register's net, of the new
    register's own unit where it has any: the layout taps the tree that
    reaches the nearest of them"""
    by_net = {}
    for name, (master, pins) in new.cells.items():
        if name not in added and pin in pins and new.sequential(name):
            by_net.setdefault(pins[pin], []).append(name)
    references = {}
    for flop in added:
        members = by_net.get(new.cells[flop][1][pin], [])
        unit = flop.rpartition(".")[0] + "."
        own = [name for name in members if name.startswith(unit)]
        references[flop] = own or members
    return references


def read_patch(args, registers):
    """the read data register's new input: the new counter ORed in at its
    address, and the ID's two low bits changed, after the unchanged cone"""
    bridge = args.bridge
    flop = lambda name: ("pin", f"{bridge}.{name}", "Q")
    address = [flop(f"cfg_addr_q[{bit}]$_DFF_PP0_") for bit in range(12)]
    done = flop(f"stage_q[{args.answer_stage}]$_DFF_PP0_")
    write = flop("cmd_write_q$_DFFE_PP0P_")
    read_data = [f"{bridge}.rdata_q[{bit}]$_DFFE_PP0P_" for bit in range(32)]
    counter = [f"{bridge}.{args.counter}[{bit}]" for bit in range(32)]
    for name in read_data:
        if name not in registers:
            sys.exit(f"eco patch: no register {name} in the new netlist")

    counter_address = int(args.counter_address, 0)
    id_change = int(args.id_old, 0) ^ int(args.id_new, 0)
    id_set = int(args.id_new, 0) & id_change
    if counter_address & ~0x014 or id_change & ~0x3:
        sys.exit("eco patch: the read patch decodes 0x000 and 0x014 and changes ID bits 1:0 only")

    cells = []
    net = lambda leaf: ("net", f"{bridge}.{args.prefix}net_{leaf}")
    gate = lambda master, leaf, pins: cells.append((master, f"{bridge}.{args.prefix}{leaf}", pins))

    # address 0x000 or 0x014, on a read that finishes
    gate("sg13g2_nor4_1", "read_high", {"A": address[11], "B": address[10], "C": address[9], "D": address[8], "Y": net("read_high")})
    gate("sg13g2_nor4_1", "read_middle", {"A": address[7], "B": address[6], "C": address[5], "D": address[3], "Y": net("read_middle")})
    gate("sg13g2_nor3_1", "read_low", {"A": address[1], "B": address[0], "C": write, "Y": net("read_low")})
    gate("sg13g2_and4_1", "read_common", {"A": net("read_high"), "B": net("read_middle"), "C": net("read_low"), "D": done, "X": net("read_common")})
    gate("sg13g2_nor2_1", "id_bits", {"A": address[4], "B": address[2], "Y": net("id_bits")})
    gate("sg13g2_and2_1", "id_select", {"A": net("read_common"), "B": net("id_bits"), "X": net("id_select")})
    gate("sg13g2_and3_1", "counter_select", {"A": net("read_common"), "B": address[4], "C": address[2], "X": net("counter_select")})

    # A cleared ID bit takes, at address 0x000, what the other read sources
    # give for it: the lanes' read registers and the calibrator's. They read
    # 0 there after any access from reset, but the register-by-register
    # equivalence check takes their state as free, so the patch builds the
    # same OR as the RTL rather than forcing 0.
    lane_bit = lambda lane, bit: ("pin", f"lane[{lane}].u_lane.rdata_q[{bit}]$_DFF_PP0_", "Q")
    calibrator = lambda name: ("pin", f"u_calibrator.{name}", "Q")

    rewire = []
    for bit in range(32):
        old = ("pin_net", read_data[bit], "D")
        source = old
        if id_change >> bit & 1:
            if id_set >> bit & 1:
                gate("sg13g2_or2_1", f"id_set_{bit}", {"A": old, "B": net("id_select"), "X": net(f"id_{bit}")})
            else:
                if bit >= 28:
                    sys.exit("eco patch: the lanes' read data has no bit {bit}")
                gate("sg13g2_nor4_1", f"others_low_{bit}", {"A": lane_bit(0, bit), "B": lane_bit(1, bit), "C": lane_bit(2, bit),
                                                              "D": lane_bit(3, bit), "Y": net(f"others_low_{bit}")})
                gate("sg13g2_nor4_1", f"others_high_{bit}", {"A": lane_bit(4, bit), "B": lane_bit(5, bit), "C": lane_bit(6, bit),
                                                               "D": lane_bit(7, bit), "Y": net(f"others_high_{bit}")})
                calibrator_pins = {"A1": calibrator("ram_read_third_q$_DFF_PP0_"),
                                   "A2": calibrator(f"u_cal_ram.read_data_q[{bit}]$_DFF_P_"), "Y": net(f"others_cal_{bit}")}
                if bit == 0:
                    calibrator_pins.update({"B1": calibrator("bank_read_third_q$_DFF_PP0_"), "B2": calibrator("bank_q$_DFFE_PP0P_")})
                    gate("sg13g2_a22oi_1", f"others_cal_{bit}", calibrator_pins)
                else:
                    calibrator_pins["Y"] = net(f"others_cal_{bit}")
                    gate("sg13g2_nand2_1", f"others_cal_{bit}", {"A": calibrator_pins["A1"], "B": calibrator_pins["A2"], "Y": net(f"others_cal_{bit}")})
                gate("sg13g2_nand3_1", f"others_{bit}", {"A": net(f"others_low_{bit}"), "B": net(f"others_high_{bit}"),
                                                         "C": net(f"others_cal_{bit}"), "Y": net(f"others_{bit}")})
                gate("sg13g2_mux2_1", f"id_clear_{bit}", {"A0": old, "A1": net(f"others_{bit}"), "S": net("id_select"), "X": net(f"id_{bit}")})
            source = net(f"id_{bit}")
        gate("sg13g2_a21o_1", f"read_{bit}", {"A1": net("counter_select"), "A2": ("net", counter[bit]), "B1": source, "X": net(f"read_{bit}")})
        rewire.append((read_data[bit], "D", net(f"read_{bit}")))
    return cells, rewire


def tcl_ref(ref):
    kind = ref[0]
    if kind == "net":
        return f"{{net {{{ref[1]}}}}}"
    if kind == "port":
        return f"{{port {{{ref[1]}}}}}"
    return f"{{{kind} {{{ref[1]}}} {ref[2]}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--bridge", default="u_reg_bridge")
    parser.add_argument("--counter", default="counter_q[4]")
    parser.add_argument("--counter-address", default="0x014")
    parser.add_argument("--answer-stage", default="4")
    parser.add_argument("--id-old", default="0x42530001")
    parser.add_argument("--id-new", default="0x42530002")
    args = parser.parse_args()

    new = Netlist(args.new)
    old = Netlist(args.old)
    old_registers = {name for name in old.cells if old.sequential(name)}
    removed = sorted(old_registers - {name for name in new.cells if new.sequential(name)})
    if removed:
        sys.exit(f"eco patch: the new netlist drops registers, which this patch does not handle: {removed[:5]}")

    old_nets = {net for _, pins in old.cells.values() for net in pins.values()}
    added, cells, nets, boundary = copy_cones(new, old_registers, old_nets, args.prefix)
    references = {pin: tree_references(new, added, pin) for pin in sorted(TREE_PINS)}
    patch_cells, rewire = read_patch(args, set(new.cells))

    def ref(net):
        if net in boundary:
            return tcl_ref(boundary[net])
        return tcl_ref(("net", nets[net]))

    lines = [
        f"# generated by scripts/eco_patch.py from {args.new.split('/')[-1]} (new RTL) and",
        f"# {args.old.split('/')[-1]} (the layout's RTL); do not edit",
        "set eco_registers {",
    ]
    for flop in added:
        master, pins = new.cells[flop]
        connections = " ".join(f"{pin} {ref(net)}" for pin, net in sorted(pins.items()) if pin not in TREE_PINS)
        lines.append(f"  {{{{{flop}}} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in sorted(cells):
        master, pins = new.cells[cell]
        connections = " ".join(f"{pin} {ref(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{{{cells[cell]}}} {master} {{{connections}}}}}")
    for master, name, pins in patch_cells:
        connections = " ".join(f"{pin} {tcl_ref(value)}" for pin, value in sorted(pins.items()))
        lines.append(f"  {{{{{name}}} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_rewire {")
    for instance, pin, value in rewire:
        lines.append(f"  {{{{{instance}}} {pin} {tcl_ref(value)}}}")
    lines.append("}")
    for pin in sorted(TREE_PINS):
        lines.append(f"set eco_tree_references({pin}) {{")
        for flop in added:
            names = references[pin][flop]
            if not names:
                sys.exit(f"eco patch: no existing register shares {flop}'s {pin} net")
            lines.append(f"  {{{flop}}} {{{' '.join('{' + name + '}' for name in sorted(names))}}}")
        lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = Counter(new.cells[cell][0] for cell in cells)
    masters.update(master for master, _, _ in patch_cells)
    print(f"eco patch: {len(added)} registers, {len(cells)} cells of their cones, "
          f"{len(patch_cells)} cells of the read patch, {len(rewire)} register inputs rewired")
    print(f"eco patch: {len(boundary)} nets taken from the layout: "
          + ", ".join(sorted({plain(b[1]).split('[')[0].split('$')[0] for b in boundary.values()})))
    for flop in added:
        print(f"  new register {flop}")
    print("eco patch: cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))


if __name__ == "__main__":
    main()
