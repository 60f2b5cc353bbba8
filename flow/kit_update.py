#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

KINDS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SIMPLE": "211120.lib.gz",
         "SEQ": "220123.lib"}
FLAVOURS = ("RVT", "LVT", "SLVT")
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
REFERENCE_SLEW_PS = 20.0
REFERENCE_LOAD_FF = 2.88


class KitError(Exception):
    pass


# LIBERTY
def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def closing_brace(text, start):
    depth = 1
    at = start
    while depth:
        opening = text.find("{", at)
        closing = text.find("}", at)
        if closing < 0:
            raise KitError("unbalanced braces in a Liberty group")
        if 0 <= opening < closing:
            depth += 1
            at = opening + 1
        else:
            depth -= 1
            at = closing + 1
    return at


def cell_groups(text):
    """(name, start of the group's line, end of its closing brace, body) of each cell."""
    for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        end = closing_brace(text, match.end())
        yield match.group(1), match.start(), end, text[match.end():end - 1]


def pin_groups(body):
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        end = closing_brace(body, match.end())
        yield match.group(1), body[match.end():end - 1]


def attribute(body, name):
    # The INVBUF files end some area lines without a semicolon.
    found = re.search(rf"\b{name}\s*:\s*\"?([^\";\n]*)\"?\s*(;|$)", body, re.M)
    return found.group(1).strip() if found else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table_value(body, table, slew, load):
    """Bilinear interpolation, or extrapolation past the edge, of the first such table at (slew, load)."""
    found = re.search(rf"\b{table}\s*\(\s*\w*\s*\)\s*\{{(.*?)\}}", body, re.S)
    if not found:
        return None
    group = found.group(1)
    slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", group).group(1))
    loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", group).group(1))
    values = numbers(re.search(r"values\s*\((.*)\)\s*;", group, re.S).group(1).replace("\\", " "))
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((i - 1 for i, point in enumerate(axis) if point > value), len(axis) - 2)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, s = bracket(slews, slew)
    j, t = bracket(loads, load)
    low = rows[i][j] + t * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + t * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + s * (high - low)


def truth_table(expression, inputs):
    """The output column over every input assignment, input 0 the most significant bit of the row number."""
    python = expression
    for liberty_operator, operator in (("!", " ~"), ("*", " & "), ("+", " | "), ("^", " ^ ")):
        python = python.replace(liberty_operator, operator)
    if not re.fullmatch(r"[\w\s~&|^()]*", python) or not set(re.findall(r"[A-Za-z_]\w*", python)) <= set(inputs):
        raise KitError(f"cannot read the function {expression!r}")
    code = compile(python.strip(), "<function>", "eval")
    column = []
    for row in range(1 << len(inputs)):
        values = {name: (row >> (len(inputs) - 1 - index)) & 1 for index, name in enumerate(inputs)}
        column.append(eval(code, {"__builtins__": {}}, values) & 1)
    return tuple(column)


class Cell:
    def __init__(self, name, body, flavour):
        self.name, self.flavour = name, flavour
        self.area = float(attribute(body, "area"))
        self.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        self.inputs, self.outputs = [], []
        for pin, text in pin_groups(body):
            direction = attribute(text, "direction")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs.append((pin, text))
        self.function = None
        self.drive = None
        self.delay = None
        if len(self.outputs) == 1 and not self.sequential and attribute(self.outputs[0][1], "function"):
            pin, text = self.outputs[0]
            self.output = pin
            self.function = truth_table(attribute(text, "function"), self.inputs)
            capacitance = attribute(text, "max_capacitance")
            self.drive = float(capacitance) if capacitance else None
            self.delay = table_value(text, "cell_rise", REFERENCE_SLEW_PS, REFERENCE_LOAD_FF)

    @property
    def signature(self):
        return (tuple(self.inputs), getattr(self, "output", None), self.function)


def flavour_of(library_name):
    """The threshold flavour that the library's own name states."""
    found = re.search(r"_(RVT|LVT|SLVT|SRAM)_", library_name)
    if not found:
        raise KitError(f"library {library_name} states no threshold flavour")
    return found.group(1)


def load_library(path):
    text = read_text(path)
    name = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not name:
        raise KitError(f"{path} holds no library group")
    flavour = flavour_of(name.group(1))
    cells = {cell: Cell(cell, body, flavour) for cell, _, _, body in cell_groups(text)}
    if not cells:
        raise KitError(f"{path} holds no cell")
    return text, flavour, cells


# FUNCTIONS
def minimal_sets(column, count):
    """The minimal input sets that make a positive unate column true: its prime implicants."""
    true_rows = [row for row, value in enumerate(column) if value]
    sets = []
    for row in sorted(true_rows, key=lambda r: bin(r).count("1")):
        members = frozenset(index for index in range(count) if row >> (count - 1 - index) & 1)
        if not any(found <= members for found in sets):
            sets.append(members)
    return sets


def positive_unate(column, count):
    for index in range(count):
        bit = 1 << (count - 1 - index)
        if any(column[row] > column[row | bit] for row in range(len(column)) if not row & bit):
            return False
    return True


def dual(column, count):
    full = (1 << count) - 1
    return tuple(1 - column[full ^ row] for row in range(len(column)))


def read_once_two_level(terms, count):
    """Disjoint terms over every input, at least two of them, one with two inputs or more."""
    return (len(terms) >= 2 and any(len(term) >= 2 for term in terms)
            and sum(len(term) for term in terms) == count and len(frozenset().union(*terms)) == count)


def complex_inverting(cell):
    """'AOI' or 'OAI' when the cell is an inverting AND-OR or OR-AND gate of one level each, else None."""
    if cell.function is None:
        return None
    count = len(cell.inputs)
    positive = tuple(1 - value for value in cell.function)
    if not positive_unate(positive, count):
        return None
    if read_once_two_level(minimal_sets(positive, count), count):
        return "AOI"
    if read_once_two_level(minimal_sets(dual(positive, count), count), count):
        return "OAI"
    return None


def single_input_family(cell):
    if cell.function is None or len(cell.inputs) != 1:
        return None
    return {(1, 0): "inverter", (0, 1): "buffer"}.get(cell.function)


# RULES
def hold_buffers(cells):
    """Buffers at the lowest drive of the buffer function, provided that their delay rises with their area."""
    buffers = [cell for cell in cells.values() if single_input_family(cell) == "buffer" and cell.drive]
    if not buffers:
        return []
    weakest = min(cell.drive for cell in buffers)
    line = sorted((cell for cell in buffers if cell.drive == weakest), key=lambda cell: cell.area)
    if len(line) < 2 or any(later.delay <= earlier.delay for earlier, later in zip(line, line[1:])):
        return []
    return line


def withdraw(libraries, flavour, minimum_inputs):
    """{cell: (rule, reason)} over the libraries of one corner."""
    chosen = {}
    by_flavour = {}
    for cells_flavour, cells in libraries:
        by_flavour.setdefault(cells_flavour, {}).update(cells)
    if flavour not in by_flavour:
        raise KitError(f"no library of flavour {flavour} among {', '.join(sorted(by_flavour))}")

    # complex inverting gates
    for cell in by_flavour[flavour].values():
        kind = complex_inverting(cell)
        if kind and len(cell.inputs) >= minimum_inputs:
            chosen[cell.name] = ("complex", f"{flavour} {kind}, {len(cell.inputs)} inputs")

    # weakest inverters and buffers
    holds = {cell.name for cell in hold_buffers(by_flavour[flavour])}
    for family in ("inverter", "buffer"):
        members = [cell for cell in by_flavour[flavour].values()
                   if single_input_family(cell) == family and cell.name not in holds]
        if not members:
            continue
        smallest = min(cell.area for cell in members)
        weakest = [cell for cell in members if cell.area == smallest]
        others = [cell.drive for cell in members if cell.area != smallest]
        for cell in weakest:
            if others and cell.drive > min(others):
                raise KitError(f"{cell.name} has the smallest area of the {family}s but not the lowest drive")
            chosen[cell.name] = ("drive", f"{flavour} {family}, area {cell.area:g} um2, max_capacitance {cell.drive:g} fF")

    # smallest hold buffer
    for cells_flavour, cells in sorted(by_flavour.items()):
        line = hold_buffers(cells)
        if line:
            cell = line[0]
            chosen[cell.name] = ("hold", f"{cells_flavour} hold buffer, area {cell.area:g} um2 of "
                                         f"{', '.join(f'{other.area:g}' for other in line)}")
    for rule in ("complex", "drive", "hold"):
        if not any(found == rule for found, _ in chosen.values()):
            raise KitError(f"the rule '{rule}' matches no cell")
    return chosen


def equivalents(libraries, withdrawn):
    """{withdrawn cell: allowed cell}: the same footprint in the nearest other flavour, at the same drive and the
    nearest delay, or else the next larger cell of the same function and family in the same flavour."""
    cells = {}
    for _, found in libraries:
        cells.update(found)
    nearness = {"SLVT": ("LVT", "RVT"), "LVT": ("SLVT", "RVT"), "RVT": ("LVT", "SLVT")}
    swaps = {}
    for name in sorted(withdrawn):
        cell = cells[name]
        allowed = [other for other in cells.values()
                   if other.name not in withdrawn and other.signature == cell.signature]
        same_footprint = [other for other in allowed if other.area == cell.area and other.flavour != cell.flavour]
        same_footprint.sort(key=lambda other: (other.drive != cell.drive, nearness[cell.flavour].index(other.flavour),
                                               abs(other.delay - cell.delay)))
        rule = withdrawn[name][0]
        larger = [other for other in allowed if other.flavour == cell.flavour and other.area > cell.area
                  and (rule != "hold" or other.drive == cell.drive)]
        larger.sort(key=lambda other: (other.area, other.name))
        choice = (same_footprint or larger or [None])[0]
        if choice is None:
            raise KitError(f"{name} has no allowed equivalent")
        swaps[name] = choice.name
    return swaps


# EXTRACTION RULES
def routing_layers(tech_lef):
    text = re.sub(r"#.*", "", tech_lef.read_text())
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append(name)
    return layers


def scale_rules(text, levels, scale):
    """Coupling and fringe columns of every capacitance table of the given metal levels, scaled."""
    lines = text.split("\n")
    section = None
    scaled = {level: 0 for level in levels}
    for index, line in enumerate(lines):
        header = re.match(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if header:
            section = (int(header.group(1)), header.group(2))
            continue
        if line.startswith("END DIST"):
            continue
        fields = line.split()
        if section and section[0] in levels and section[1] != "RESOVER" and len(fields) == 4 \
                and re.fullmatch(r"[-+.\deE]+ [-+.\deE]+ [-+.\deE]+ [-+.\deE]+", " ".join(fields)):
            distance, coupling, fringe, resistance = fields
            lines[index] = f"{distance} {float(coupling) * scale:g} {float(fringe) * scale:g} {resistance}"
            scaled[section[0]] += 1
    return "\n".join(lines), scaled


def dense_capacitance(text, level):
    """fF/um of a wire between two neighbours at the table's first spacing, over and under the next levels."""
    below, above = level - 1, level + 1
    header = (f"Metal {level} OVER {below} UNDER {above}" if below else f"Metal {level} UNDER {above}")
    found = re.search(rf"^{header}\s*\nDIST count \d+ width \S+\n(\S+) (\S+) (\S+) \S+", text, re.M)
    if not found:
        return None
    return 1000 * (2 * float(found.group(2)) + float(found.group(3)))


# LAYER PARASITICS
def platform_layer_rc(set_rc):
    text = set_rc.read_text()
    layers = {name: (float(r), float(c)) for name, r, c in re.findall(
        r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)}
    signal = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not layers or not signal:
        raise KitError(f"{set_rc} sets no layer or signal wire parasitics")
    return layers, (float(signal.group(1)), float(signal.group(2)))


def main():
    parser = argparse.ArgumentParser(prog="kit_update.py")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--report", default="runs/kit_update.rst")
    parser.add_argument("--flavour", default="SLVT", help="the flavour whose complex gates and weakest cells go")
    parser.add_argument("--minimum-inputs", type=int, default=3)
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5"])
    parser.add_argument("--scale", type=float, default=1.12)
    arguments = parser.parse_args()
    try:
        derive(arguments)
    except (KitError, OSError) as error:
        sys.exit(f"kit_update: {error}")


def derive(arguments):
    platform = Path(arguments.platform)
    out = Path(arguments.out)
    # An earlier derivation's libraries go first, since the sign-off
    # configurations read every file in the folder.
    shutil.rmtree(out / "lib", ignore_errors=True)
    (out / "lib").mkdir(parents=True)

    # LAYERS
    layers = routing_layers(platform / "lef/asap7_tech_1x_201209.lef")
    missing = [layer for layer in arguments.layers if layer not in layers]
    if missing:
        raise KitError(f"no routing layer {', '.join(missing)} in the technology LEF (it has {' '.join(layers)})")
    levels = {layers.index(layer) + 1: layer for layer in arguments.layers}
    rules = read_text(platform / "rcx_patterns.rules")
    scaled_rules, counts = scale_rules(rules, set(levels), arguments.scale)
    empty = [levels[level] for level, count in counts.items() if not count]
    if empty:
        raise KitError(f"the extraction rules hold no capacitance table of {', '.join(empty)}")
    (out / "rcx_patterns.rules").write_text(scaled_rules)

    layer_rc, signal_rc = platform_layer_rc(platform / "setRC.tcl")
    unknown = [layer for layer in arguments.layers if layer not in layer_rc]
    if unknown:
        raise KitError(f"setRC.tcl gives no parasitics of {', '.join(unknown)}")
    new_layer_rc = {layer: (r, c * arguments.scale if layer in arguments.layers else c) for layer, (r, c) in layer_rc.items()}
    # Signals are estimated with one average wire, which lies almost all on the raised layers.
    new_signal_rc = (signal_rc[0], signal_rc[1] * arguments.scale)

    # CELLS
    withdrawn_by_corner = {}
    swaps = {}
    files = {}
    for role, corner in CORNERS.items():
        libraries = []
        texts = []
        for flavour in FLAVOURS:
            for kind, end in KINDS.items():
                path = platform / f"lib/NLDM/asap7sc7p5t_{kind}_{flavour}_{corner}_nldm_{end}"
                text, stated, cells = load_library(path)
                if stated != flavour:
                    raise KitError(f"{path.name} states flavour {stated}")
                libraries.append((stated, cells))
                texts.append((path, text))
        withdrawn = withdraw(libraries, arguments.flavour, arguments.minimum_inputs)
        withdrawn_by_corner[corner] = withdrawn
        swaps = equivalents(libraries, withdrawn)
        for path, text in texts:
            kept = text
            for name, start, end, _ in sorted(cell_groups(text), key=lambda group: -group[1]):
                if name in withdrawn:
                    kept = kept[:start] + kept[end:].lstrip("\n")
            # Each library keeps its source's compression. Sign-off mends the
            # clock gates' scan-enable arc in plain Liberty only, and a gzipped
            # copy of the sequential cells left every gate closed in shift mode.
            if path.suffix == ".gz":
                with gzip.open(out / "lib" / path.name, "wt", compresslevel=1) as handle:
                    handle.write(kept)
            else:
                (out / "lib" / path.name).write_text(kept)
            files.setdefault(role, []).append(out / "lib" / path.name)
    corners_seen = {corner: sorted(found) for corner, found in withdrawn_by_corner.items()}
    if len({tuple(found) for found in corners_seen.values()}) != 1:
        raise KitError("the corners' Liberty withdraws different cells")
    withdrawn = withdrawn_by_corner["TT"]

    # SETTINGS FOR THE FLOW
    lines = []
    lines.append(f"set kit_dir {out}")
    for role in CORNERS:
        lines.append(f"set {role}_libs {{\n" + "".join(f"    {path}\n" for path in files[role]) + "}")
    lines.append("set layer_rc {\n" + "".join(f"    {layer} {r:.5E} {c:.5E}\n" for layer, (r, c) in new_layer_rc.items()) + "}")
    lines.append(f"set signal_wire_rc {{{new_signal_rc[0]:.5E} {new_signal_rc[1]:.5E}}}")
    lines.append(f"set rcx_rules {out}/rcx_patterns.rules")
    lines.append("set withdrawn {\n" + "".join(f"    {name} {withdrawn[name][0]}\n" for name in sorted(withdrawn)) + "}")
    lines.append("set equivalents {\n" + "".join(f"    {name} {swaps[name]}\n" for name in sorted(swaps)) + "}")
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")

    failures = bad_inputs(arguments) if not os.environ.get("KIT_UPDATE_BAD_INPUT") else []
    write_report(Path(arguments.report), arguments, withdrawn, swaps, levels, rules, scaled_rules, counts,
                 layer_rc, new_layer_rc, signal_rc, new_signal_rc, failures)
    print(f"kit_update: {len(withdrawn)} cells withdrawn "
          + ", ".join(f"{rule} {sum(found == rule for found, _ in withdrawn.values())}" for rule in ("complex", "drive", "hold"))
          + f"; {', '.join(levels.values())} capacitance x{arguments.scale:g}; kit in {out}")


# BAD INPUTS
# Each of these must stop the derivation. They run in a scratch folder, so
# that the kit and the report stay as derived.
def bad_inputs(arguments):
    cases = [["--layers", *arguments.layers, "M10"], ["--minimum-inputs", "10"]]
    results = []
    with tempfile.TemporaryDirectory() as scratch:
        for case in cases:
            command = [sys.executable, __file__, "--platform", arguments.platform, "--out", f"{scratch}/kit",
                       "--report", f"{scratch}/report.rst", *case]
            run = subprocess.run(command, capture_output=True, text=True, env=os.environ | {"KIT_UPDATE_BAD_INPUT": "1"})
            if run.returncode == 0:
                raise KitError(f"the bad input {' '.join(case)} was accepted")
            shown = ["python3", "flow/kit_update.py", *case]
            results.append((" ".join(shown), run.returncode, run.stderr.strip().splitlines()[-1]))
    return results


# REPORT
def write_report(path, arguments, withdrawn, swaps, levels, rules, scaled_rules, counts,
                 layer_rc, new_layer_rc, signal_rc, new_signal_rc, failures):
    rule_text = {
        "complex": f"{arguments.flavour} inverting AND-OR or OR-AND gate of one level each, with "
                   f"{arguments.minimum_inputs} inputs or more",
        "drive": f"{arguments.flavour} inverter or buffer at the smallest area of its function, which is also its lowest drive",
        "hold": "smallest hold buffer of each flavour",
    }
    out = []
    title = "Kit update"
    out += [title, "=" * len(title), ""]
    out += ["Generated by flow/kit_update.py from the installed ASAP7 platform; do not edit.", ""]
    out += ["The late ASAP7 kit release withdraws cells and raises the wire capacitance of "
            f"{', '.join(levels.values())} by {round((arguments.scale - 1) * 100)}%. "
            "The cells are chosen by reading each Liberty file of the platform, at every corner, and the "
            "corners agree on the list.", ""]

    out += ["Rules", "-----", ""]
    out += [f"* The threshold flavour of a library is read from its library group's name "
            f"(``asap7sc7p5t_INVBUF_SLVT_TT_nldm_211120``).",
            "* A complex gate is read from its output function: the complement is positive unate, and its prime "
            "implicants (AOI) or prime implicates (OAI) are disjoint, cover every input, and number two or more with "
            "one of two inputs or more. Deeper gates (A2O1A1I, O2A1O1I) and majority gates are not of this kind.",
            "* Drive is the output pin's max_capacitance. Inverters (function !A) and buffers (function A) are "
            "families. Within each, the cells at the family's smallest area go, provided none of them drives more "
            "than the weakest of the other members.",
            "* Hold buffers are the buffers at the lowest drive of the buffer function, whose delay "
            f"({REFERENCE_SLEW_PS:g} ps slew, {REFERENCE_LOAD_FF:g} fF) rises with their area. They are left out of the "
            "buffer family, and the smallest of them goes in every flavour.",
            "* A rule that matches no cell, or a layer that the technology LEF, setRC.tcl or the extraction rules "
            "lack, stops the derivation with a non-zero exit.", ""]

    out += ["Withdrawn cells", "---------------", ""]
    for rule in ("complex", "drive", "hold"):
        names = sorted(name for name, (found, _) in withdrawn.items() if found == rule)
        out += [f"* {rule}: {len(names)} cells, {rule_text[rule]}"]
    out += [""]
    rows = [(name, withdrawn[name][0], withdrawn[name][1], swaps[name]) for name in
            sorted(withdrawn, key=lambda name: (["complex", "drive", "hold"].index(withdrawn[name][0]), name))]
    out += table(["cell", "rule", "read from the Liberty", "swapped for"], rows)

    out += ["Wire capacitance", "----------------", ""]
    out += ["The flow's layer parasitics (set_layer_rc, from the platform's setRC.tcl) and the extraction rules "
            "that the ECO and sign-off read. The rules' figure is a wire between two neighbours at the first "
            "spacing of its table, with the levels above and below, as 2 Cc + Cf. "
            f"The average signal wire goes from {signal_rc[1]:.5E} to {new_signal_rc[1]:.5E} fF/um.", ""]
    rows = []
    for level, layer in sorted(levels.items()):
        before = dense_capacitance(rules, level)
        after = dense_capacitance(scaled_rules, level)
        rows.append((layer, f"{layer_rc[layer][1]:.5E}", f"{new_layer_rc[layer][1]:.5E}",
                     f"{before:.4f}" if before else "-", f"{after:.4f}" if after else "-", str(counts.get(level, 0))))
    out += table(["layer", "set_layer_rc before", "after", "rules before (fF/um)", "after", "rule rows scaled"], rows)
    out += ["M6 and above are unchanged. Via resistance is unchanged.", ""]

    out += ["Bad inputs", "----------", ""]
    out += ["Each derivation also runs these two, which must fail: a layer that the technology LEF lacks, and a "
            "complex-gate rule that no cell meets.", ""]
    for command, status, message in failures:
        out += ["::", "", f"    $ {command}", f"    {message}", f"    (exit {status})", ""]
    path.write_text("\n".join(out))


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


if __name__ == "__main__":
    main()
