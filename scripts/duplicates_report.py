"""Registers duplicated for fanout (named <signal>_copy...) and the loads of each copy in a placed or routed layout.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/duplicates_report.py -- --def LAYOUT.def --lef TECH.lef --lef CELLS.lef ... \
        --spec doc/specification.rst --rst build/checks/duplicates.rst
"""

import argparse
import re
import sys

import odb

SPEC_NAME = re.compile(r"``([A-Za-z_][\w.\[\]*]*_copy\w*)``")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spec", required=True, help="document that names the copies in double back quotes")
    parser.add_argument("--rst", help="write the table here")
    args = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    return parser.parse_args(args)


def load(args):
    db = odb.dbDatabase.create()
    for lef in args.lef:
        if odb.read_lef(db, lef) is None and db.getTech() is None:
            sys.exit(f"DUPLICATES FAIL: cannot read {lef}")
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        sys.exit(f"DUPLICATES FAIL: cannot read {args.def_file}")
    return chip.getBlock()


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))


def sinks(net):
    """Pins and ports that a net drives, through buffers and inverters, without scan inputs."""
    count = 0
    pending = [net]
    while pending:
        net = pending.pop()
        count += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SCD":
                continue
            inst = iterm.getInst()
            output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
            if is_repeater(inst) and output is not None and output.getNet() is not None:
                pending.append(output.getNet())
            else:
                count += 1
    return count


def register_name(inst):
    """Register as the RTL names it: brackets unescaped, the synthesis suffix dropped."""
    return inst.getName().replace("\\", "").split("$")[0]


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def main():
    args = parse_args()
    try:
        listed = sorted(set(SPEC_NAME.findall(open(args.spec).read())))
    except OSError as error:
        sys.exit(f"DUPLICATES FAIL: {error}")
    block = load(args)

    # every register bit with its loads
    loads = {}
    for inst in block.getInsts():
        q_pin = inst.findITerm("Q")
        if q_pin is None or inst.findITerm("CLK") is None:
            continue
        net = q_pin.getNet()
        loads[register_name(inst)] = sinks(net) if net is not None else 0

    # copy vectors and the originals beside them
    groups = {}
    for name in loads:
        vector, bit = split_bit(name)
        if "_copy" in vector.rsplit(".", 1)[-1]:
            signal = vector[:vector.rindex("_copy")]
            groups.setdefault(signal, {}).setdefault(vector, {})[bit] = loads[name]
    for name in loads:
        vector, bit = split_bit(name)
        if vector in groups or vector.endswith("_q") and vector[:-2] in groups:
            signal = vector if vector in groups else vector[:-2]
            groups[signal].setdefault(vector, {})[bit] = loads[name]

    failures = []
    if not listed:
        failures.append(f"{args.spec} names no register copy (``<signal>_copy...``)")
    for name in listed:
        pattern = re.compile(re.escape(name).replace(r"\*", r".*") + r"(\[\d+\])*$")
        if not any(pattern.search(vector) for members in groups.values() for vector in members):
            failures.append(f"{name}, named in {args.spec}, is not in the layout")

    # bit j of a member stands for bit j of the signal, modulo the original's
    # width, so that an array of copies of one bit adds up to that bit
    rows = []
    for signal in sorted(groups):
        members = groups[signal]
        originals = [bits for vector, bits in members.items() if "_copy" not in vector.rsplit(".", 1)[-1]]
        width = 1 + max(max(bits) for bits in (originals or members.values()))
        before = {}
        for bits in members.values():
            for index, count in bits.items():
                before[index % width] = before.get(index % width, 0) + count
        before = list(before.values())
        for vector in sorted(members, key=lambda name: ("_copy" in name, name)):
            bits = list(members[vector].values())
            role = "copy" if "_copy" in vector.rsplit(".", 1)[-1] else "original"
            rows.append((signal, vector, role, len(bits), f"{min(bits)} to {max(bits)}", f"{min(before)} to {max(before)}"))
            dead = sum(1 for count in bits if count == 0)
            if role == "copy" and dead:
                failures.append(f"{dead} of {len(bits)} bits of {vector} drive nothing")

    header = ("signal", "register", "role", "bits", "loads per bit", "loads per bit without copies")
    print(f"{header[1]:<44} {header[2]:<8} {header[3]:>5} {header[4]:>14} {header[5]:>29}")
    for signal, vector, role, width, after, before in rows:
        print(f"{vector:<44} {role:<8} {width:5d} {after:>14} {before:>29}")

    if args.rst:
        with open(args.rst, "w") as table:
            table.write(".. list-table:: Registers duplicated for fanout\n   :header-rows: 1\n\n")
            for cells in [header] + [(f"``{row[0]}``", f"``{row[1]}``") + row[2:] for row in rows]:
                table.write("   * - " + "\n     - ".join(str(cell) for cell in cells) + "\n")

    for failure in failures:
        print("MISS", failure)
    copies = sum(1 for row in rows if row[2] == "copy")
    if failures:
        print(f"DUPLICATES FAIL: {len(failures)} misses, {copies} copy registers in {len(groups)} groups")
        sys.exit(1)
    print(f"DUPLICATES PASS: {copies} copy registers in {len(groups)} groups, every one driving loads")


main()
