"""Registers duplicated for fanout (named <signal>_copy...) and the loads of each copy in a placed or routed layout.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/duplicates_report.py -- --def LAYOUT.def --lef TECH.lef --lef CELLS.lef ... \
        --spec doc/specification.rst --rst build/checks/duplicates.rst [--run 022 --doc doc/specification.rst]
"""

import argparse
import re
import sys

import odb

SPEC_NAME = re.compile(r"``([A-Za-z_][\w.\[\]*]*_copy\w*)``")
SINGLE_NAME = re.compile(r"``([A-Za-z_][\w.\[\]]*_q)``")
SECTION = "Registers duplicated for fanout"
SINGLE_CAPTION = "Single registers in place of copies"
BEGIN_MARK = ".. begin duplicates report"
END_MARK = ".. end duplicates report"
DATA_COLUMNS = ("group", "placed path that called for the copies", "run", "slack (ns)")
SINGLE_COLUMNS = ("register", "placed path that settled it", "run", "slack (ns)")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spec", required=True, help="document that names the copies in double back quotes")
    parser.add_argument("--rst", help="write the table here")
    parser.add_argument("--run", help="run that made the layout, named in the table")
    parser.add_argument("--doc", help="document whose marked block takes the table")
    args = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    args = parser.parse_args(args)
    if args.doc and not args.run:
        parser.error("--doc needs --run")
    return args


def load(args):
    db = odb.dbDatabase.create()
    for lef in args.lef:
        if odb.read_lef(db, lef) is None and db.getTech() is None:
            sys.exit(f"DUPLICATES FAIL: cannot read {lef}")
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None or chip.getBlock() is None:
        sys.exit(f"DUPLICATES FAIL: cannot read {args.def_file}")
    return chip.getBlock()


def without_report(text):
    """The document with the block that this report writes taken out."""
    if BEGIN_MARK in text and END_MARK in text:
        head, rest = text.split(BEGIN_MARK, 1)
        return head + rest.split(END_MARK, 1)[1]
    return text


def spec_table(text, caption, columns, pattern):
    """Rows of a list-table under the section on duplicated registers: the first,
    or the one with the caption given, each with the register names it holds."""
    lines = text.splitlines()
    if SECTION not in lines:
        sys.exit(f"DUPLICATES FAIL: no section '{SECTION}'")
    index = lines.index(SECTION) + 2
    heading = f".. list-table:: {caption}" if caption else ".. list-table::"
    while index < len(lines) and not lines[index].rstrip() == heading:
        if re.match(r"^[-=]{3,}$", lines[index]) or index == len(lines) - 1:
            sys.exit(f"DUPLICATES FAIL: no table '{heading}' under '{SECTION}'")
        index += 1
    index += 1
    while index < len(lines) and (lines[index].startswith("   :") or not lines[index].strip()):
        index += 1

    rows = []
    for line in lines[index:]:
        if not line.strip():
            break
        if line.startswith("   * - ") or line.rstrip() == "   * -":
            rows.append([line[7:].strip()])
        elif (line.startswith("     - ") or line.rstrip() == "     -") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        else:
            sys.exit(f"DUPLICATES FAIL: unparsed table line under '{SECTION}': {line}")
    if len(rows) < 2:
        sys.exit(f"DUPLICATES FAIL: no rows in the table under '{SECTION}'")

    header = rows[0]
    missing = [column for column in columns if column not in header]
    if missing:
        sys.exit(f"DUPLICATES FAIL: the table '{heading}' has no column {', '.join(missing)}")
    entries = []
    for row in rows[1:]:
        if len(row) != len(header) or not all(row):
            sys.exit(f"DUPLICATES FAIL: the row {row[0]} of '{heading}' leaves a cell empty")
        entry = dict(zip(header, row))
        entry["names"] = pattern.findall(entry[columns[0]])
        if not entry["names"]:
            sys.exit(f"DUPLICATES FAIL: the row {row[0]} of '{heading}' names no register")
        entries.append(entry)
    return entries


def name_pattern(name):
    return re.compile(re.escape(name).replace(r"\*", r".*") + r"(\[\d+\])*$")


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))


def repeater_kind(inst):
    """The name stem that says which step made a buffer or inverter; synthesis names its cells by number."""
    stem = re.sub(r"[\d_]+$", "", inst.getName().replace("\\", "").split(".")[-1])
    return stem or "synthesis"


def fanout(net):
    """Pins and ports that a net drives, through buffers and inverters, without scan inputs,
    and the buffers and inverters on the way by kind."""
    count = 0
    kinds = {}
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
                kind = repeater_kind(inst)
                kinds[kind] = kinds.get(kind, 0) + 1
                pending.append(output.getNet())
            else:
                count += 1
    return count, kinds


def register_name(inst):
    """Register as the RTL names it: brackets unescaped, the synthesis suffix dropped."""
    return inst.getName().replace("\\", "").split("$")[0]


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def is_copy(vector):
    return "_copy" in vector.rsplit(".", 1)[-1]


def span(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


def copy_order(name):
    return [int(number) for number in re.findall(r"\[(\d+)\]", name)]


def main():
    args = parse_args()
    try:
        spec_text = without_report(open(args.spec).read())
    except OSError as error:
        sys.exit(f"DUPLICATES FAIL: {error}")
    listed = sorted(set(SPEC_NAME.findall(spec_text)))
    records = spec_table(spec_text, None, DATA_COLUMNS, SPEC_NAME)
    singles = spec_table(spec_text, SINGLE_CAPTION, SINGLE_COLUMNS, SINGLE_NAME)
    block = load(args)

    # every register bit with its loads and the repeaters behind it
    loads = {}
    repeaters = {}
    for inst in block.getInsts():
        q_pin = inst.findITerm("Q")
        if q_pin is None or inst.findITerm("CLK") is None:
            continue
        net = q_pin.getNet()
        name = register_name(inst)
        loads[name], repeaters[name] = fanout(net) if net is not None else (0, {})

    # copy vectors and the originals beside them
    groups = {}
    for name in loads:
        vector, bit = split_bit(name)
        if is_copy(vector):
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
        pattern = name_pattern(name)
        if not any(pattern.search(vector) for members in groups.values() for vector in members):
            failures.append(f"{name}, named in {args.spec}, is not in the layout")

    print(f"{'register':<44} {'role':<8} {'bits':>5} {'loads per bit':>14} {'single register':>16}")

    # Bit j of a member stands for bit j of the signal, modulo the original's
    # width, so an array of copies of one bit is split into one copy a bit.
    rows = []
    copies_found = 0
    for signal in sorted(groups):
        members = groups[signal]
        originals = {vector: bits for vector, bits in members.items() if not is_copy(vector)}
        width = 1 + max(max(bits) for bits in (originals or members).values())
        copies = {}
        for vector, bits in members.items():
            if not is_copy(vector):
                continue
            for index, count in bits.items():
                name = vector if max(bits) < width else f"{vector}[{index // width}]"
                copies.setdefault(name, {})[index % width] = count
        copies_found += len(copies)

        before = {}
        for bits in list(originals.values()) + list(copies.values()):
            for index, count in bits.items():
                before[index] = before.get(index, 0) + count

        shapes = {tuple(sorted(bits)) for bits in copies.values()}
        if len(shapes) > 1:
            failures.append(f"the copies of {signal} differ in their bits: "
                            + ", ".join(f"{name} {len(bits)}" for name, bits in sorted(copies.items())))
        for name, bits in copies.items():
            dead = sum(1 for count in bits.values() if count == 0)
            if dead:
                failures.append(f"{dead} of {len(bits)} bits of {name} drive nothing")

        record = [entry for entry in records
                  if any(name_pattern(name).search(vector) for name in entry["names"] for vector in copies)]
        if len(record) != 1:
            failures.append(f"{signal}: {len(record)} rows of the table under '{SECTION}' name its copies, not one")
            called = "?"
        elif record[0]["run"] == "none":
            called = record[0]["placed path that called for the copies"]
        else:
            called = (f"{record[0]['placed path that called for the copies']}, run {record[0]['run']}, "
                      f"{record[0]['slack (ns)']} ns")

        entries = [(vector, "original", bits) for vector, bits in sorted(originals.items())]
        entries += [(name, "copy", copies[name]) for name in sorted(copies, key=copy_order)]
        for position, (name, role, bits) in enumerate(entries):
            print(f"{name:<44} {role:<8} {len(bits):5d} {span(list(bits.values())):>14} "
                  f"{span(list(before.values())) if position == 0 else '':>16}")

        register = next(iter(sorted(originals)), f"{signal}_copy_q")
        rows.append((f"``{register}``", len(copies),
                     ", ".join(sorted({str(len(bits)) for bits in copies.values()})),
                     ", ".join(span(list(bits.values())) for bits in originals.values()) or "none",
                     ", ".join(span(list(copies[name].values())) for name in sorted(copies, key=copy_order)),
                     span(list(before.values())), called))

    # registers that a placed run left single, with the repeaters that the
    # flow put behind them in place of the copies
    single_rows = []
    for entry in singles:
        for name in entry["names"]:
            pattern = name_pattern(name)
            vectors = {}
            for register in loads:
                vector, bit = split_bit(register)
                if pattern.search(vector) and not is_copy(vector):
                    vectors.setdefault(vector, []).append(register)
            if not vectors:
                failures.append(f"{name}, a single register in '{SINGLE_CAPTION}', is not in the layout")
            for vector, bits in sorted(vectors.items()):
                if vector[:-2] in groups:
                    failures.append(f"{vector}, a single register in '{SINGLE_CAPTION}', has copies")
                kinds = {}
                for register in bits:
                    for kind, number in repeaters[register].items():
                        kinds[kind] = kinds.get(kind, 0) + number
                if any(loads[register] == 0 for register in bits):
                    failures.append(f"a bit of {vector} drives nothing")
                made = ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds)) or "none"
                print(f"{vector:<44} {'single':<8} {len(bits):5d} {span([loads[register] for register in bits]):>14}  repeaters: {made}")
                single_rows.append((f"``{vector}``", len(bits), span([loads[register] for register in bits]), made,
                                    f"{entry['placed path that settled it']}, run {entry['run']}, {entry['slack (ns)']} ns"))

    stage = "routed" if any(net.getWire() is not None for net in block.getNets()) else "placed"
    where = f"run {args.run}'s {stage} layout" if args.run else f"the {stage} layout {args.def_file}"
    header = ("register", "copies", "bits a copy", "loads per bit, original", "loads per bit, each copy in turn",
              "loads per bit, single register", "placed path that called for the copies")
    text = (f"Written by the duplicates report (``scripts/duplicates_report.py``, ``make duplicates``) "
            f"from {where}.\n\n"
            ".. list-table:: Registers duplicated for fanout\n   :header-rows: 1\n\n")
    for cells in [header] + rows:
        text += "   * - " + "\n     - ".join(str(cell) for cell in cells) + "\n"
    single_header = ("register", "bits", "loads per bit", "buffers and inverters behind it, by the step that made them",
                     "placed path that settled it")
    text += f"\n.. list-table:: {SINGLE_CAPTION}, as built\n   :header-rows: 1\n\n"
    for cells in [single_header] + single_rows:
        text += "   * - " + "\n     - ".join(str(cell) for cell in cells) + "\n"
    if args.rst:
        with open(args.rst, "w") as table:
            table.write(text)
    if args.doc:
        try:
            document = open(args.doc).read()
        except OSError as error:
            sys.exit(f"DUPLICATES FAIL: {error}")
        if document.count(BEGIN_MARK) != 1 or document.count(END_MARK) != 1:
            failures.append(f"{args.doc} needs exactly one '{BEGIN_MARK}' and one '{END_MARK}' line")

    for failure in failures:
        print("MISS", failure)
    if failures:
        print(f"DUPLICATES FAIL: {len(failures)} misses, {copies_found} copies of {len(groups)} registers")
        sys.exit(1)

    # the document takes the table of a passing layout only
    if args.doc:
        head, rest = document.split(BEGIN_MARK + "\n", 1)
        tail = rest.split(END_MARK, 1)[1]
        with open(args.doc, "w") as out:
            out.write(head + BEGIN_MARK + "\n\n" + text + "\n" + END_MARK + tail)
    print(f"DUPLICATES PASS: {copies_found} copies of {len(groups)} registers, every one driving loads, "
          f"and {len(single_rows)} single registers in place of copies")


main()
