#!/usr/bin/env python3
# Area census by unit and class

import argparse
import collections
import gzip
import os
import re
import subprocess
import sys
import tempfile

# Units by instance name prefix, tried in order
# The last unit of each level takes the level's own logic, which has no unit prefix. The colour
# transform is flattened into wavelet level 1 without a prefix of its own, so it stays there.
UNITS = {
    "fbc_engine": [
        ("Quantizer", ["u_coder.u_quantizer."]),
        ("Packer", ["u_coder.u_packer."]),
        ("Output FIFO", ["u_coder.u_out_fifo."]),
        ("Rate controller", ["u_coder.u_rate_ctrl."]),
        ("Coder", ["u_coder."]),
        ("Wavelet level 1 and colour transform", ["u_level1."]),
        ("Wavelet level 2", ["u_level2."]),
        ("Coefficient writer", ["u_coef_write."]),
        ("Input buffer", ["u_input_buffer."]),
        ("Register file wrappers", ["g_input_memory[", "g_coef_bank[", "g_ll1_memory["]),
        ("Engine control", []),
    ],
    "fbc_top": [
        ("AXI write master", ["u_master."]),
        ("Staging writer", ["u_writer."]),
        ("Dispatcher", ["u_dispatcher."]),
        ("Registers", ["u_regs."]),
        ("Crossings", ["u_copy.", "u_status."]),
        ("Top control", []),
    ],
}
LAYOUT_UNIT = "Added by layout, no unit prefix"

SYNTH_CLASSES = ["flops", "clock gates", "multiplexers", "arithmetic", "other logic",
                 "buffers and inverters", "tie cells"]
ROUTED_CLASSES = ["scan flops", "flops without scan", "clock gates", "multiplexers", "arithmetic",
                  "other logic", "buffers and inverters", "tie cells", "tie cells from layout",
                  "port buffers", "clock tree", "design repair", "timing repair", "hold cells",
                  "spare cells", "noise cures"]

# Spare clusters and their kinds of cell
# A spare counts by its prefix alone, wherever it stands, and its kind follows the master, so a
# name that does not say its kind still counts.
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_c(\d+)_")
SPARE_KINDS = ["scan flops", "flops without scan", "clock gates", "logic", "tie cells"]
CLOCK_PIN = re.compile(r"clock_pin_(.+)$")

# Spares that a metal-only change connected, as its patch lists them
USED_SPARES = "used spare cells"
USED_SPARE_COLUMNS = ["gate", "spare", "master"]
DECAP = re.compile(r"DECAP.*_ASAP7_75t_")
CURE_HEADER = ["step", "instance", "master"]

# Names that layout gives the cells it adds, as scripts/unit_cells.tcl sorts them
# A rebuffer cell that the placement checkpoint already holds came from design repair, the only
# repair that placement runs. Later ones came from timing repair.
LAYOUT_NAMES = [
    ("hold cells", r"hold\d"),
    ("clock tree", r"clkbuf_|clkload|clock_memory_|clock_pin_"),
    ("port buffers", r"input\d|output\d"),
    ("design repair", r"load_slew\d|max_length\d|wire\d"),
    ("timing repair", r"split\d|remap\d|clone\d"),
    ("rebuffer", r"rebuffer\d"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
ARITHMETIC = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV)")
COMPLEX = re.compile(r"^(AO|OA)[0-9]+I?x")


def fail(message):
    print(f"area census: FAIL: {message}", flush=True)
    sys.exit(1)


def require(path):
    if not path or not os.path.isfile(path):
        fail(f"missing input: {path}")
    return path


class InputError(Exception):
    pass


def spare_kind(master):
    if master.startswith("SDF"):
        return "scan flops"
    if SEQUENTIAL.match(master):
        return "flops without scan"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("TIE"):
        return "tie cells"
    return "logic"


# Noise cure lists of the layout stages
# Each list holds comments, one header and a line per added cell. Returns the cells by name, each
# with its step, master and list.
def read_cure_lists(paths):
    cures = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing noise cure list: {path}")
        header = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.rstrip("\n")
                if text.startswith("#"):
                    continue
                fields = text.split("\t")
                if not header:
                    if fields != CURE_HEADER:
                        raise InputError(f"unparsed noise cure line {path}:{number}: {text} "
                                         "(the header must come first)")
                    header = True
                    continue
                if len(fields) != 3 or not all(field and field == field.strip() for field in fields):
                    raise InputError(f"unparsed noise cure line {path}:{number}: {text}")
                step, name, master = fields
                name = name.replace("\\", "")
                if name in cures:
                    raise InputError(f"noise cure {name} listed twice, in {cures[name][2]} and {path}:{number}")
                cures[name] = (step, master, path)
        if not header:
            raise InputError(f"noise cure list {path} has no header line")
    return cures


# Spares that a patch uses, one tab-separated line each under a header that names at least the
# gate, spare and master columns
def read_used_spares(path):
    if not os.path.isfile(path):
        raise InputError(f"missing list of used spares: {path}")
    used = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                continue
            fields = text.split("\t")
            if header is None:
                if not all(column in fields for column in USED_SPARE_COLUMNS):
                    raise InputError(f"unparsed used spare line {path}:{number}: {text} "
                                     f"(the header must come first and name {', '.join(USED_SPARE_COLUMNS)})")
                header = fields
                continue
            if len(fields) != len(header) or not all(field and field == field.strip() for field in fields):
                raise InputError(f"unparsed used spare line {path}:{number}: {text}")
            row = dict(zip(header, fields))
            name = row["spare"].replace("\\", "")
            if not name.startswith(SPARE_PREFIX):
                raise InputError(f"used spare {name} at {path}:{number} is not named as a spare cell")
            if name in used:
                raise InputError(f"used spare {name} listed twice in {path}")
            used[name] = (row["gate"], row["master"])
    if not used:
        raise InputError(f"list of used spares {path} names no spare")
    return used


def routed_class_names(used_spares):
    if not used_spares:
        return ROUTED_CLASSES
    index = ROUTED_CLASSES.index("spare cells") + 1
    return ROUTED_CLASSES[:index] + [USED_SPARES] + ROUTED_CLASSES[index:]


# Liberty: area and output pins of every cell
def read_liberty(paths):
    areas = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(require(path), "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin is None and cell not in areas:
                    areas[cell] = float(match.group(1))
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
    return areas, outputs


# LEF: footprint and output pins of every block
def read_lef_blocks(paths):
    sizes = {}
    blocks = set()
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(require(path)) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro, pin = match.group(1), None
                if macro and re.match(r"\s*CLASS\s+BLOCK", line):
                    blocks.add(macro)
                match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if match and macro:
                    sizes[macro] = float(match.group(1)) * float(match.group(2))
                match = re.match(r"\s*PIN\s+(\S+)", line)
                if match and macro:
                    pin = re.sub(r"\[\d+\]$", "", match.group(1))
                if macro and pin and re.match(r"\s*DIRECTION\s+OUTPUT", line):
                    outputs[macro].add(pin)
    return {macro: sizes[macro] for macro in blocks}, {macro: outputs[macro] for macro in blocks}


# Netlist: one flat module of cell instances
TOKEN = re.compile(r"\s*(\\\S+\s*(?:\[\d+\])?|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[{},])")


def split_expression(text, where):
    bits = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"unparsed connection at {where}: {text}")
        token = match.group(1)
        position = match.end()
        if token in "{},":
            continue
        bits.append(re.sub(r"\s+", "", token.lstrip("\\")))
    return bits


def read_netlist(path):
    cells = {}
    outputs = []
    instance = None
    in_header = False
    in_comment = False
    declaration = re.compile(r"\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")
    with open(require(path)) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            text = line.rstrip("\n")
            if in_comment or text.lstrip().startswith("/*"):
                in_comment = "*/" not in text
                continue
            if not text.strip():
                continue
            if in_header:
                in_header = not text.rstrip().endswith(");")
                continue
            if instance is not None:
                match = re.match(r"\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*,?\s*$", text)
                if match:
                    instance["pins"][match.group(1)] = split_expression(match.group(2), where)
                    continue
                if re.match(r"\s*\);\s*$", text):
                    cells[instance["name"]] = instance
                    instance = None
                    continue
                fail(f"unparsed netlist line {where}: {text.strip()}")
            if re.match(r"module\s+\S+\s*\(", text):
                in_header = not text.rstrip().endswith(");")
                continue
            match = declaration.match(text)
            if match:
                if match.group(1) == "output":
                    name = match.group(5).lstrip("\\")
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        outputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        outputs.append(name)
                continue
            match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$", text)
            if match:
                name = match.group(2).lstrip("\\")
                if name in cells:
                    fail(f"instance {name} twice in {path}")
                instance = {"name": name, "cell": match.group(1), "pins": {}}
                continue
            if re.match(r"endmodule\s*$", text):
                continue
            fail(f"unparsed netlist line {where}: {text.strip()}")
    if instance is not None:
        fail(f"netlist {path} ends inside instance {instance['name']}")
    return cells, outputs


def unit_of(level, name):
    for unit, prefixes in UNITS[level]:
        if not prefixes or any(name.startswith(prefix) for prefix in prefixes):
            return unit
    raise AssertionError(name)


# Connectivity of the netlist
class Netlist:
    def __init__(self, cells, outputs, liberty_outputs, macros):
        self.cells = cells
        self.output_pins = liberty_outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in cells.items():
            output_pins = liberty_outputs.get(cell["cell"], set())
            for pin, bits in cell["pins"].items():
                for bit in bits:
                    if pin in output_pins:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.sinks = set(outputs)
        for name, cell in cells.items():
            if cell["cell"] in macros:
                for pin, bits in cell["pins"].items():
                    if pin not in liberty_outputs.get(cell["cell"], set()):
                        self.sinks.update(bits)

    def net(self, name, pin):
        bits = self.cells[name]["pins"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # Follow a net back through buffers and inverters, counting inversions
    def source(self, net):
        inverted = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or not BUFFERS.match(self.cells[driver[0]]["cell"]):
                return net, inverted
            if self.cells[driver[0]]["cell"].startswith(("INV", "CKINV")):
                inverted ^= 1
            net = self.net(driver[0], "A")
        return net, inverted

    def complements(self, first, second):
        return self.source(first)[0] == self.source(second)[0] and \
            self.source(first)[1] != self.source(second)[1]

    # Complex AND-OR or OR-AND cell with a net in one term and its complement in another
    def is_mux(self, name):
        cell = self.cells[name]
        if not COMPLEX.match(cell["cell"]):
            return False
        terms = collections.defaultdict(list)
        for pin, bits in cell["pins"].items():
            if re.match(r"[A-Z]\d$", pin) and len(bits) == 1:
                terms[pin[0]].append(bits[0])
        groups = [nets for nets in terms.values() if len(nets) > 1]
        for index, first in enumerate(groups):
            for second in groups[index + 1:]:
                if any(self.complements(a, b) for a in first for b in second):
                    return True
        return False

    # Cells in the fan-in of an output port or a macro input
    def observable(self):
        seen = set()
        queue = [net for net in self.sinks]
        visited = set(queue)
        while queue:
            net = queue.pop()
            driver = self.driver.get(net)
            if driver is None or driver[0] in seen:
                continue
            seen.add(driver[0])
            for pin, bits in self.cells[driver[0]]["pins"].items():
                if pin in self.output_pins.get(self.cells[driver[0]]["cell"], set()):
                    continue
                for bit in bits:
                    if bit not in visited:
                        visited.add(bit)
                        queue.append(bit)
        return seen


def synth_class(netlist, name, cell_name):
    if SEQUENTIAL.match(cell_name):
        return "flops"
    if cell_name.startswith("ICG"):
        return "clock gates"
    if cell_name.startswith("TIE"):
        return "tie cells"
    if ARITHMETIC.match(cell_name):
        return "arithmetic"
    if BUFFERS.match(cell_name):
        return "buffers and inverters"
    if netlist.is_mux(name):
        return "multiplexers"
    return "other logic"


def register_base(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


# Dump the routed layout's instances from inside OpenROAD's Python
def dump_layout(arguments):
    from openroad import Design, Tech
    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(require(lef))
    design = Design(tech)
    design.readDef(require(arguments.dump_def))
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    with open(arguments.dump, "w") as out:
        out.write(f"# units {units}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            out.write("\t".join([inst.getName().replace("\\", ""), master.getName(), master.getType(),
                                 inst.getSourceType(), inst.getPlacementStatus(),
                                 str(master.getWidth() * master.getHeight() / units / units)]) + "\n")


def read_dump(path):
    insts = []
    with open(require(path)) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed layout dump line: {line.strip()}")
            insts.append({"name": fields[0], "master": fields[1], "type": fields[2], "source": fields[3],
                          "status": fields[4], "footprint": float(fields[5])})
    return insts


def def_component_names(path):
    names = set()
    declared = None
    with open(require(path)) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if declared is None or declared != len(names):
        fail(f"{path} declares {declared} components and holds {len(names)}")
    return names


def read_figure(path, pattern):
    with open(require(path)) as handle:
        for line in handle:
            match = re.match(pattern, line)
            if match:
                return match.groups()
    fail(f"no line matching '{pattern}' in {path}")


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[index]) if index == 0 else str(cell).rjust(widths[index])
                       for index, cell in enumerate(row)) for row in [header] + rows]
    return "\n".join(lines)


def rst_table(rows, header, total=False):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        lines.append(" ".join(cell.ljust(widths[index]) if index == 0 else cell.rjust(widths[index])
                              for index, cell in enumerate(row)).rstrip())
        if number == 0 or (total and number == len(rows) - 1):
            lines.append(rule if number == 0 else rule.replace("=", "-"))
    lines.append(rule)
    return lines


def grouped(value):
    if isinstance(value, str):
        value = float(value)
    return f"{value:,.1f}" if isinstance(value, float) else f"{value:,}"


# Census tables in reStructuredText for the run record
def write_rst(arguments, level, classes, class_area, spare_rows, cure_rows, clock_pins, placed_rows,
              apart, apart_area, used_rows):
    name = {"fbc_engine": "Engine", "fbc_top": "Top"}[level]
    run = arguments.run or "unnamed run"
    layout = os.path.join(*os.path.abspath(arguments.def_file).split(os.sep)[-3:])
    lines = [f".. Written by make area-census from {run} ({layout})", ""]
    rows = [[cell_class[0].upper() + cell_class[1:], grouped(classes[cell_class]),
             grouped(class_area[cell_class])] for cell_class in routed_class_names(used_rows)
            if classes[cell_class] or cell_class in ("spare cells", USED_SPARES, "noise cures")]
    rows.append(["Total", grouped(sum(classes.values())), grouped(sum(class_area.values()))])
    lines += rst_table(rows, [f"{name} class, {run}", "Routed cells", "Routed um2"], total=True) + [""]
    rows = [[row[0][0].upper() + row[0][1:], grouped(row[1]), grouped(row[2])] for row in spare_rows]
    lines += rst_table(rows, [f"{name} spare cells, {run}", "Cells", "um2"], total=True) + [""]
    if used_rows:
        rows = [[f"``{row[0]}``", f"``{row[1]}``", row[2], row[4]] for row in used_rows[:-1]]
        rows.append(["Total", "", "", used_rows[-1][4]])
        lines += rst_table(rows, [f"{name} used spare cells, {run}", "Gate", "Master", "um2"], total=True) + [""]
    if arguments.no_cure_lists:
        lines += [f"{name}, {run}: no noise cure lists were read (``--no-cure-lists``).", ""]
    else:
        rows = [[row[0] if row[0] == "total" else f"``{row[0]}``"] + [grouped(cell) for cell in row[1:]]
                for row in cure_rows]
        rows[-1][0] = "Total"
        lines += rst_table(rows, [f"{name} noise cures, {run}", "Listed", "In layout", "Removed", "um2"],
                           total=True) + [""]
    rows = [[row[0][0].upper() + row[0][1:], grouped(row[1]), grouped(row[2])] for row in placed_rows]
    lines += rst_table(rows, [f"{name} placed cells, {run}", "Cells", "um2"]) + [""]
    rows = []
    for kind in ["fill", "decap", "taps and end caps"]:
        rows.append([kind[0].upper() + kind[1:], grouped(apart[f"routed {kind}"]),
                     grouped(apart_area[f"routed {kind}"])])
    for kind in sorted(apart):
        if kind.startswith("routed macro "):
            rows.append([kind[len("routed macro "):], grouped(apart[kind]), grouped(apart_area[kind])])
    lines += rst_table(rows, [f"{name} counted apart, {run}", "Cells", "um2"]) + [""]
    pins = ", ".join(f"``{pin}`` ({master}, {area:.2f} um2)" for pin, master, area in sorted(clock_pins))
    lines += [f"Clock pin buffers of {run}, in the clock tree class: {pins or 'none'}."]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.rst)), exist_ok=True)
    with open(arguments.rst, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(UNITS))
    parser.add_argument("--netlist")
    parser.add_argument("--synth-report")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--place-def")
    parser.add_argument("--layout-summary")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--layout-tool", default="openroad -python -exit -no_splash -threads 4")
    parser.add_argument("--cure-lists", nargs="+", default=[])
    parser.add_argument("--no-cure-lists", action="store_true")
    parser.add_argument("--used-spares", help="spares that a metal-only change uses, counted as a class of their own")
    parser.add_argument("--run", default="")
    parser.add_argument("--out")
    parser.add_argument("--rst")
    parser.add_argument("--dump")
    parser.add_argument("--dump-def")
    arguments = parser.parse_args()

    if arguments.dump:
        dump_layout(arguments)
        return

    level = arguments.level
    for path in [arguments.netlist, arguments.synth_report, arguments.def_file, arguments.place_def,
                 arguments.layout_summary] + arguments.liberty + arguments.lef:
        require(path)
    if not arguments.liberty or not arguments.lef or not arguments.out:
        fail("Liberty files, LEF files and an output file are needed")

    # Read the noise cure lists
    # A layout without a cure step has no lists, and only --no-cure-lists lets the census run
    # without them, so that a list that is lost never reads as a layout without cures.
    if arguments.cure_lists and arguments.no_cure_lists:
        fail("--cure-lists and --no-cure-lists exclude each other")
    if not arguments.cure_lists and not arguments.no_cure_lists:
        fail("no noise cure lists given (--no-cure-lists for a layout without a cure step)")
    try:
        cures = read_cure_lists(arguments.cure_lists)
    except InputError as error:
        fail(str(error))
    if arguments.no_cure_lists:
        print(f"area census: {level}: no noise cure lists read (--no-cure-lists)", flush=True)
    else:
        print(f"area census: {level}: {len(cures)} noise cures listed in {len(arguments.cure_lists)} lists",
              flush=True)
    used_spares = {}
    if arguments.used_spares:
        try:
            used_spares = read_used_spares(arguments.used_spares)
        except InputError as error:
            fail(str(error))
        print(f"area census: {level}: {len(used_spares)} used spares listed in {arguments.used_spares}", flush=True)

    # Read the libraries and the netlist
    print(f"area census: {level}: reading {len(arguments.liberty)} Liberty files", flush=True)
    areas, liberty_outputs = read_liberty(arguments.liberty)
    footprints, block_outputs = read_lef_blocks(arguments.lef)
    liberty_outputs.update(block_outputs)
    print(f"area census: {level}: reading {arguments.netlist}", flush=True)
    cells, outputs = read_netlist(arguments.netlist)
    macros = set(footprints)
    netlist = Netlist(cells, outputs, liberty_outputs, macros)

    # Sort the netlist's cells
    synth = {}
    apart = collections.Counter()
    apart_area = collections.defaultdict(float)
    for name, cell in cells.items():
        if cell["cell"] in macros:
            apart[f"macro {cell['cell']}"] += 1
            apart_area[f"macro {cell['cell']}"] += footprints[cell["cell"]]
            continue
        if cell["cell"] not in areas:
            fail(f"cell {cell['cell']} of {name} has no Liberty area")
        cell_class = "spare cells" if name.startswith(SPARE_PREFIX) else synth_class(netlist, name, cell["cell"])
        synth[name] = (unit_of(level, name), cell_class, areas[cell["cell"]])

    # Hold the netlist's totals to synthesis's own report
    cells_reported, area_reported = read_figure(arguments.synth_report,
                                                r"standard cells (\d+), .*area ([0-9.]+) um2")
    synth_area = sum(area for _, _, area in synth.values())
    checks = []
    checks.append((len(synth) == int(cells_reported),
                   f"synthesized cells {len(synth)} against {cells_reported} in {arguments.synth_report}"))
    checks.append((abs(synth_area - float(area_reported)) <= 0.05,
                   f"synthesized area {synth_area:.1f} um2 against {area_reported} um2"))

    # Dump the routed layout
    print(f"area census: {level}: reading {arguments.def_file}", flush=True)
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "layout.tsv")
        command = arguments.layout_tool.split() + [os.path.abspath(__file__), "--dump", dump,
                                                   "--dump-def", arguments.def_file, "--lef"] + arguments.lef
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.isfile(dump):
            print(result.stdout[-3000:])
            fail(f"layout session exited with {result.returncode}")
        insts = read_dump(dump)
    placed_at_placement = def_component_names(arguments.place_def)
    declared = def_component_names(arguments.def_file)
    checks.append((len(declared) == len(insts),
                   f"instances read {len(insts)} against {len(declared)} components in the DEF"))

    # Sort the routed layout's cells
    routed = {}
    footprint_total = 0.0
    footprints_placed = {}
    masters_placed = {}
    spares = {}
    clock_pins = []
    for inst in insts:
        name, master = inst["name"], inst["master"]
        if inst["type"] == "BLOCK":
            kind = f"macro {master}"
        elif inst["type"] in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            kind = "taps and end caps"
        elif DECAP.match(master):
            kind = "decap"
        elif inst["type"] == "CORE_SPACER" or master.startswith("FILLER"):
            kind = "fill"
        else:
            kind = None
        if kind:
            apart[f"routed {kind}"] += 1
            apart_area[f"routed {kind}"] += inst["footprint"]
            continue
        if inst["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            fail(f"cell {name} is {inst['status']}")
        if master not in areas:
            fail(f"cell {master} of {name} has no Liberty area")
        footprint_total += inst["footprint"]
        footprints_placed[name] = inst["footprint"]
        masters_placed[name] = master
        unit = None
        if name.startswith(SPARE_PREFIX):
            if name in cures:
                fail(f"spare cell {name} is also listed as a noise cure in {cures[name][2]}")
            cell_class = USED_SPARES if name in used_spares else "spare cells"
            spares[name] = (spare_kind(master), master, areas[master])
        elif name in cures:
            cell_class = "noise cures"
        elif name in synth and inst["source"] != "TIMING":
            unit, cell_class, _ = synth[name]
            if cell_class == "flops":
                cell_class = "scan flops" if master.startswith("SDF") else "flops without scan"
        else:
            cell_class = None
            for candidate, pattern in LAYOUT_NAMES:
                if re.match(pattern, name):
                    cell_class = candidate
            if cell_class == "rebuffer":
                cell_class = "design repair" if name in placed_at_placement else "timing repair"
            if cell_class is None and master.startswith("TIE"):
                cell_class = "tie cells from layout"
            if cell_class is None:
                fail(f"cell {name} ({master}) is neither in the netlist nor named as layout names its cells")
            if CLOCK_PIN.match(name):
                clock_pins.append((name, master, areas[master]))
        if unit is None:
            load = re.sub(r"_\d+$", "", name)
            if any(name.startswith(prefix) for _, prefixes in UNITS[level] for prefix in prefixes):
                unit = unit_of(level, name)
            elif load in synth:
                unit = synth[load][0]
            else:
                unit = LAYOUT_UNIT
        routed[name] = (unit, cell_class, areas[master])

    # Hold the list of used spares to the layout
    for name, (gate, master) in sorted(used_spares.items()):
        if name not in spares:
            fail(f"used spare {name} ({gate}) is not a placed spare cell of the routed layout")
        if spares[name][1] != master:
            fail(f"used spare {name} ({gate}) is {spares[name][1]} in the routed layout, listed as {master}")

    # Hold the layout's totals to its own summary
    placed_reported, placed_area_reported = read_figure(arguments.layout_summary,
                                                        r"placed cells\s+(\d+) \(([0-9.]+) um2\)")
    checks.append((len(routed) == int(placed_reported),
                   f"placed cells {len(routed)} against {placed_reported} in {arguments.layout_summary}"))
    checks.append((abs(footprint_total - float(placed_area_reported)) <= 0.05,
                   f"placed footprint {footprint_total:.1f} um2 against {placed_area_reported} um2"))

    # Tables by unit and class
    def totals(entries, key):
        counts = collections.Counter()
        sums = collections.defaultdict(float)
        for entry in entries.values():
            counts[entry[key]] += 1
            sums[entry[key]] += entry[2]
        return counts, sums

    report = [f"Area census of {level}", "",
              f"synthesized netlist  {arguments.netlist}", f"routed layout        {arguments.def_file}",
              f"placement checkpoint {arguments.place_def}", "",
              "Areas are Liberty areas in um2. Fill, decap, taps and macros are counted apart.", ""]
    synth_units, synth_unit_area = totals(synth, 0)
    routed_units, routed_unit_area = totals(routed, 0)
    unit_names = [unit for unit, _ in UNITS[level]] + [LAYOUT_UNIT]
    rows = [[unit, synth_units[unit], f"{synth_unit_area[unit]:.1f}", routed_units[unit],
             f"{routed_unit_area[unit]:.1f}"] for unit in unit_names]
    rows.append(["total", len(synth), f"{synth_area:.1f}", len(routed),
                 f"{sum(area for _, _, area in routed.values()):.1f}"])
    header = ["unit", "synth cells", "synth um2", "routed cells", "routed um2"]
    report += ["By unit", table(rows, header), ""]

    synth_classes, synth_class_area = totals(synth, 1)
    routed_classes, routed_class_area = totals(routed, 1)
    class_names = list(dict.fromkeys(SYNTH_CLASSES + routed_class_names(used_spares)))
    rows = [[name, synth_classes[name], f"{synth_class_area[name]:.1f}", routed_classes[name],
             f"{routed_class_area[name]:.1f}"] for name in class_names]
    rows.append(["total", len(synth), f"{synth_area:.1f}", len(routed),
                 f"{sum(area for _, _, area in routed.values()):.1f}"])
    report += ["By class", table(rows, ["class"] + header[1:]), ""]

    rows = [[name, apart[name], f"{apart_area[name]:.1f}"] for name in sorted(apart)]
    report += ["Counted apart (footprint from LEF)", table(rows, ["kind", "cells", "um2"]), ""]

    # Decap cells apart from fill
    # The kit has no Liberty view of the decap cells, so the census gives them no capacitance
    # and no leakage.
    decap = (apart["routed decap"], apart_area["routed decap"])
    fill = (apart["routed fill"], apart_area["routed fill"])
    report += [f"Decap cells {decap[0]} ({decap[1]:.1f} um2), fill cells {fill[0]} ({fill[1]:.1f} um2), "
               "footprints from LEF. The kit has no Liberty view of the decap cells, so no capacitance "
               "or leakage is given for them.", ""]

    # Spare cells by kind
    spare_counts = collections.Counter(kind for kind, _, _ in spares.values())
    spare_area = collections.defaultdict(float)
    for kind, _, area in spares.values():
        spare_area[kind] += area
    clusters = {SPARE_NAME.match(name).group(1) for name in spares if SPARE_NAME.match(name)}
    unnamed = [name for name in spares if not SPARE_NAME.match(name)]
    spare_rows = [[kind, spare_counts[kind], f"{spare_area[kind]:.1f}"] for kind in SPARE_KINDS
                  if kind != "flops without scan" or spare_counts[kind]]
    spare_rows.append(["total", len(spares), f"{sum(spare_area.values()):.1f}"])
    report += [f"Spare cells by kind: {len(spares)} cells in {len(clusters)} clusters"
               + (f", {len(unnamed)} without a cluster number" if unnamed else ""),
               table(spare_rows, ["kind", "cells", "um2"]), ""]

    # Spares that the change uses
    # They stay in the table above, which counts every spare that the layout placed.
    used_rows = []
    if used_spares:
        used_rows = [[name, gate, spares[name][1], spares[name][0], f"{spares[name][2]:.2f}"]
                     for name, (gate, _) in sorted(used_spares.items())]
        used_area = sum(spares[name][2] for name in used_spares)
        used_rows.append(["total", "", "", "", f"{used_area:.2f}"])
        report += [f"Used spare cells: {len(used_spares)} of {len(spares)} spares ({used_area:.1f} um2), "
                   f"listed in {arguments.used_spares}",
                   table(used_rows, ["spare", "gate", "master", "kind", "um2"]), ""]

    # Noise cures against the final layout
    standing = {name: cure for name, cure in cures.items() if name in routed}
    cures_removed = len(cures) - len(standing)
    resized = sum(1 for name, (_, master, _) in standing.items() if master != masters_placed[name])
    cure_area = sum(routed[name][2] for name in standing)
    cure_rows = []
    for path in arguments.cure_lists:
        listed = [name for name, cure in cures.items() if cure[2] == path]
        kept = [name for name in listed if name in routed]
        cure_rows.append([os.path.basename(os.path.dirname(os.path.abspath(path))), len(listed), len(kept),
                          len(listed) - len(kept), f"{sum(routed[name][2] for name in kept):.1f}"])
    cure_rows.append(["total", len(cures), len(standing), cures_removed, f"{cure_area:.1f}"])
    if arguments.no_cure_lists:
        report += ["Noise cures: no lists read (--no-cure-lists)", ""]
    else:
        report += ["Noise cure lists"] + [f"  {path}" for path in arguments.cure_lists]
        report += [f"Noise cures: {len(cures)} listed, {len(standing)} in the final layout "
                   f"({cure_area:.1f} um2), {cures_removed} removed by later steps, "
                   f"{resized} on another master than listed",
                   table(cure_rows, ["stage", "listed", "in layout", "removed", "um2"]), ""]

    # Clock pin buffers, also counted in the clock tree
    report += ["Clock pin buffers (in the clock tree class): "
               + (", ".join(f"{name} {master} {area:.2f} um2" for name, master, area in sorted(clock_pins))
                  or "none"), ""]

    # Placed cells with and without spares and cures
    # Placed cells are counted as sign-off counts them, without fill, decap, taps and macros.
    def placed(excluded):
        names = [name for name in routed if name not in excluded]
        return [len(names), f"{sum(footprints_placed[name] for name in names):.1f}"]
    cure_names = set(standing)
    placed_rows = [["placed cells"] + placed(set()),
                   ["without spare cells"] + placed(set(spares)),
                   ["without noise cures"] + placed(cure_names),
                   ["without spare cells and noise cures"] + placed(set(spares) | cure_names)]
    if used_spares:
        placed_rows.insert(2, ["without unused spare cells"] + placed(set(spares) - set(used_spares)))
    report += ["Placed cells (footprint from LEF)", table(placed_rows, ["", "cells", "um2"]), ""]

    # Unit by class of the routed layout
    matrix = collections.defaultdict(lambda: [0, 0.0])
    for unit, cell_class, area in routed.values():
        matrix[(unit, cell_class)][0] += 1
        matrix[(unit, cell_class)][1] += area
    rows = []
    for unit in unit_names:
        for name in routed_class_names(used_spares):
            if (unit, name) in matrix:
                rows.append([unit, name, matrix[(unit, name)][0], f"{matrix[(unit, name)][1]:.1f}"])
    report += ["Routed cells by unit and class", table(rows, ["unit", "class", "cells", "um2"]), ""]

    # Netlist cells that layout removed
    removed = collections.Counter(synth[name][1] for name in synth if name not in routed)
    report += ["Synthesized cells that the routed layout no longer holds: "
               + (", ".join(f"{name} {count}" for name, count in removed.most_common()) or "none"), ""]

    # Register groups by unit
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, ""])
    for name, (unit, cell_class, area) in synth.items():
        if cell_class == "flops":
            group = groups[register_base(name)]
            group[0] += 1
            group[1] += area
            group[2] += routed[name][2] if name in routed else 0.0
            group[3] = unit
    report += ["Largest register groups by unit (synthesized area, routed area with scan flops)"]
    for unit in unit_names:
        ranked = sorted(((base, values) for base, values in groups.items() if values[3] == unit),
                        key=lambda item: -item[1][1])[:10]
        if ranked:
            rows = [[base, values[0], f"{values[1]:.1f}", f"{values[2]:.1f}"] for base, values in ranked]
            report += [unit, table(rows, ["register", "bits", "synth um2", "routed um2"]), ""]

    # Cells that serve nothing observable
    observable = netlist.observable()
    dead = collections.defaultdict(lambda: [0, 0.0, 0])
    dead_registers = collections.Counter()
    for name, (unit, cell_class, area) in synth.items():
        if name not in observable:
            dead[unit][0] += 1
            dead[unit][1] += area
            if cell_class == "flops":
                dead[unit][2] += 1
                dead_registers[register_base(name)] += 1
    rows = [[unit, dead[unit][0], dead[unit][2], f"{dead[unit][1]:.1f}"] for unit in unit_names if unit in dead]
    report += ["Synthesized cells outside the fan-in of every output port and macro input",
               table(rows, ["unit", "cells", "flops", "synth um2"]) if rows else "none", ""]
    rows = [[base, bits] for base, bits in dead_registers.most_common(30)]
    if rows:
        report += [table(rows, ["unobservable register", "bits"]), ""]

    # Constant, self-holding and duplicated registers
    constant_nets = set()
    for name, cell in cells.items():
        if cell["cell"].startswith("TIE"):
            constant_nets.update(bit for bits in cell["pins"].values() for bit in bits)
    constant = collections.Counter()
    holding = collections.Counter()
    by_input = collections.defaultdict(list)
    changed = True
    constant_flops = set()
    while changed:
        changed = False
        for name, (unit, cell_class, area) in synth.items():
            if cell_class != "flops" or name in constant_flops:
                continue
            data = netlist.net(name, "D")
            if data is None:
                continue
            source, _ = netlist.source(data)
            if source in constant_nets:
                constant_flops.add(name)
                constant_nets.add(netlist.net(name, "QN"))
                changed = True
    for name, (unit, cell_class, area) in synth.items():
        if cell_class != "flops" or netlist.net(name, "D") is None:
            continue
        source, inverted = netlist.source(netlist.net(name, "D"))
        if name in constant_flops:
            constant[register_base(name)] += 1
            continue
        if source == netlist.net(name, "QN"):
            holding[register_base(name)] += 1
        by_input[(source, inverted, netlist.net(name, "CLK"))].append(name)
    duplicates = collections.Counter()
    for names in by_input.values():
        if len(names) > 1:
            for name in sorted(names)[1:]:
                duplicates[f"{register_base(name)} (same input as {register_base(sorted(names)[0])})"] += 1
    for title, counter in [("Registers with a constant input", constant),
                           ("Registers that only hold their own value", holding),
                           ("Registers with the input and clock of another register", duplicates)]:
        rows = [[base, bits] for base, bits in counter.most_common(40)]
        report += [f"{title}: {sum(counter.values())} bits",
                   table(rows, ["register", "bits"]) if rows else "none", ""]

    # Tables for the run record
    if arguments.rst:
        write_rst(arguments, level, routed_classes, routed_class_area, spare_rows, cure_rows, clock_pins,
                  placed_rows, apart, apart_area, used_rows)
        print(f"area census: {level}: {arguments.rst}")

    # Verdict
    for passed, text in checks:
        report.append(f"{'check' if passed else 'FAIL'}: {text}")
    failed = [text for passed, text in checks if not passed]
    verdict = (f"area census {level}: {'FAIL' if failed else 'PASS'}, synthesized {len(synth)} cells "
               f"{synth_area:.1f} um2, placed {len(routed)} cells "
               f"{sum(area for _, _, area in routed.values()):.1f} um2")
    report.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write("\n".join(report) + "\n")
    used_text = (f" of which {len(used_spares)} used ({sum(spares[name][2] for name in used_spares):.1f} um2)"
                 if used_spares else "")
    print(f"area census: {level}: spare cells {len(spares)} ({sum(spare_area.values()):.1f} um2){used_text}, "
          "noise cures "
          + ("not read" if arguments.no_cure_lists else f"{len(standing)} in layout and {cures_removed} removed")
          + f", clock pin buffers {len(clock_pins)}, decap cells {decap[0]} ({decap[1]:.1f} um2)")
    for passed, text in checks:
        print(f"area census: {level}: {'check' if passed else 'FAIL'}: {text}")
    print(verdict)
    print(f"area census: {level}: {arguments.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
