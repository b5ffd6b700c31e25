#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

# Capacitance factors of the late kit update, by routing layer. M8 and M9 carry power only.
CAP_FACTOR = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# The platform's set_wire_rc values are what estimate_parasitics -placement uses, and they are
# not per layer. Signal wires take the mix of the plan (half on M1 to M3, half on M4 to M7) and
# clock wires the factor of M5 and M6, where the tree is routed.
WIRE_FACTOR = {"signal": 1.08, "clock": 1.06}

TOLERANCE = 1e-5


class KitError(Exception):
    pass


# LIBERTY

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def write_text(path, text):
    data = text.encode("latin-1")
    if path.endswith(".gz"):
        # mtime 0 keeps the output the same from run to run
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
            handle.write(data)
    else:
        with open(path, "wb") as handle:
            handle.write(data)


TOKEN_RE = re.compile(r'[{}]|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)


def group_end(text, opening):
    depth = 0
    for token in TOKEN_RE.finditer(text, opening):
        if token.group() == "{":
            depth += 1
        elif token.group() == "}":
            depth -= 1
            if depth == 0:
                return token.end()
    raise KitError("unbalanced braces")


CELL_RE = re.compile(r'^[ \t]*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)
PIN_RE = re.compile(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
SEQUENTIAL_RE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank)\s*\(|^\s*clock_gating_integrated_cell\s*:', re.M)


def cells_of(text):
    for match in CELL_RE.finditer(text):
        opening = text.index("{", match.start())
        end = group_end(text, opening)
        yield match.group(1), match.start(), end


def pins_of(body):
    pins = {}
    for match in PIN_RE.finditer(body):
        opening = body.index("{", match.start())
        pin_body = body[opening:group_end(body, opening)]
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
        pins[match.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
    return pins


# Drive strength is the token between the last "x" and "_ASAP7". The kit has x1, x2 and so on,
# fractional drives xp25, xp33, xp5 and xp67, and mixed ones such as x1p5. Only a token of
# exactly "x1" is the x1 drive, so AOI22x1 is banned and NAND2x1p5 or AOI22xp5 are not.
DRIVE_RE = re.compile(r"x([0-9p]+)_ASAP7_75t_(L|R|SL)$")


def ban_reason(name, body):
    flavour = name.rsplit("_", 1)[-1]
    if flavour == "SL" and (SEQUENTIAL_RE.search(body) or name.startswith("ICG")):
        return "SLVT sequential"

    # A2O1A1I and O2A1O1I are also and-or-invert gates, but the kit has them in xp drives only.
    if not re.match(r"(AOI|OAI)\d", name):
        return None
    drive = DRIVE_RE.search(name)
    if not drive or drive.group(1) != "1":
        return None
    pins = pins_of(body)
    inputs = {pin for pin, (direction, _) in pins.items() if direction == "input"}
    used = set()
    for direction, function in pins.values():
        if direction == "output" and function:
            used |= set(re.findall(r"[A-Za-z_]\w*", function)) & inputs
    if not used:
        raise KitError(f"{name}: no output function over its input pins")
    if len(used) >= 4:
        return f"{len(used)}-input x1"
    return None


# Cell names read as family, drive and flavour, such as AOI22 xp5 R or ICG x2p67 (DC) SL.
NAME_RE = re.compile(r"^([A-Z0-9]+?)x(\d*p?\d+)([A-Za-z]*)_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL_ATTRIBUTE_RE = re.compile(
    r'^\s*((?:ff|latch|statetable)\s*\(.*?\)|(?:next_state|clocked_on|clear|preset|enable|data_in'
    r'|clear_preset_var1|clear_preset_var2|clock_gating_integrated_cell)\s*:.*?;)', re.M)

# A banned cell is replaced by the nearest cell of its family with the same function: the same drive
# in another flavour first, then the next stronger drive and then the next weaker one, both in its own
# flavour. The flavours are tried in the order of their speed, nearest first.
OTHER_FLAVOURS = {"SL": ["L", "R"], "L": ["R", "SL"], "R": ["L", "SL"]}


def drive_value(token):
    return float(("0" + token if token.startswith("p") else token).replace("p", "."))


def signature(body):
    pins = []
    for match in PIN_RE.finditer(body):
        opening = body.index("{", match.start())
        pin_body = body[opening:group_end(body, opening)]
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
        function = re.search(r'\b(?:state_)?function\s*:\s*"([^"]*)"', pin_body)
        pins.append((match.group(1), direction.group(1) if direction else None,
                     re.sub(r"\s+", "", function.group(1)) if function else None))
    attributes = [re.sub(r"\s+", "", found) for found in SEQUENTIAL_ATTRIBUTE_RE.findall(body)]
    return tuple(sorted(pins)), tuple(attributes)


def choose_replacements(bodies, banned):
    # bodies: every cell of one corner by name, banned ones included
    replacements = {}
    for name in sorted(banned):
        parts = NAME_RE.match(name)
        if not parts:
            raise KitError(f"{name}: family, drive and flavour not found in the name")
        family, drive, suffix, flavour = parts.groups()
        wanted = signature(bodies[name])
        same = {}
        for other, body in bodies.items():
            other_parts = NAME_RE.match(other)
            if other in banned or not other_parts:
                continue
            if other_parts.group(1) != family or other_parts.group(3) != suffix:
                continue
            if signature(body) == wanted:
                same[other] = other_parts.group(2), other_parts.group(4)
        choice = None
        for other_flavour in OTHER_FLAVOURS[flavour]:
            choice = next((other for other, key in same.items() if key == (drive, other_flavour)), None)
            if choice:
                rule = f"same drive, {other_flavour} flavour"
                break
        if not choice:
            own = sorted(((drive_value(key[0]), other) for other, key in same.items() if key[1] == flavour))
            stronger = [other for value, other in own if value > drive_value(drive)]
            weaker = [other for value, other in own if value < drive_value(drive)]
            if stronger:
                choice, rule = stronger[0], "next stronger drive"
            elif weaker:
                choice, rule = weaker[-1], "next weaker drive"
        if not choice:
            raise KitError(f"{name}: no allowed cell of the same function")
        replacements[name] = (choice, rule)
    return replacements


def strip_cells(text, banned):
    # Each removed group takes its line's indent and the newline after its brace with it.
    pieces = []
    last = 0
    for name, start, end in cells_of(text):
        if name not in banned:
            continue
        if end < len(text) and text[end] == "\n":
            end += 1
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def update_liberty(corners, kit, log):
    banned = {}
    written = {}
    by_corner = {}
    bodies = {}
    for corner, paths in corners.items():
        if not paths:
            raise KitError(f"no Liberty files given for corner {corner}")
        directory = os.path.join(kit, "lib", corner)
        os.makedirs(directory, exist_ok=True)
        written[corner] = []
        for path in paths:
            text = read_text(path)
            found = {}
            count = 0
            for name, start, end in cells_of(text):
                count += 1
                reason = ban_reason(name, text[start:end])
                if corner == "slow":
                    bodies[name] = text[start:end]
                if reason:
                    found[name] = reason
            if count == 0:
                raise KitError(f"{path}: no cell groups found")
            stripped = strip_cells(text, found)
            if len(list(cells_of(stripped))) != count - len(found):
                raise KitError(f"{path}: cell count after removal does not add up")
            output = os.path.join(directory, os.path.basename(path))
            write_text(output, stripped)
            written[corner].append(output)
            banned.update(found)
            by_corner.setdefault(corner, set()).update(found)
            log(f"liberty {corner} {os.path.basename(path)}: {count} cells, {len(found)} removed"
                + (" (" + " ".join(sorted(found)) + ")" if found else ""))

    # Every corner comes from the same cell list, so a difference means a file was missed.
    slow = by_corner.get("slow", set())
    for corner, found in by_corner.items():
        if found != slow:
            raise KitError(f"corners slow and {corner} ban different cells: {' '.join(sorted(slow ^ found))}")
    return banned, written, choose_replacements(bodies, banned)


# PLACEMENT LAYER RC

LAYER_RC_RE = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")
WIRE_RC_RE = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")


def rc_factors(line):
    match = LAYER_RC_RE.match(line)
    if match:
        return match, "M" + match.group(2), CAP_FACTOR.get(int(match.group(2)), 1.0)
    match = WIRE_RC_RE.match(line)
    if match:
        return match, match.group(2) + " wire", WIRE_FACTOR[match.group(2)]
    if line.startswith("set_layer_rc") and "-via" in line:
        return None, None, None
    if line.startswith(("set_layer_rc", "set_wire_rc")):
        raise KitError(f"setRC line not understood: {line}")
    return None, None, None


def update_set_rc(source, output, log):
    lines = []
    seen = set()
    for line in read_text(source).split("\n"):
        match, label, factor = rc_factors(line)
        if match:
            old = float(match.group(3))
            new = old * factor
            line = f"{match.group(1)}{new:.5E}{match.group(4)}"
            seen.add(label)
            log(f"setRC {label}: capacitance {old:.5E} -> {new:.5E} (x{factor:.2f})")
        lines.append(line)
    missing = [f"M{layer}" for layer in CAP_FACTOR if f"M{layer}" not in seen]
    if missing:
        raise KitError(f"{source}: no set_layer_rc line for {' '.join(missing)}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))


# EXTRACTION RULES
# A row of an OVER, UNDER, OVERUNDER or DIAGUNDER table reads: spacing, coupling capacitance,
# fringe capacitance and resistance, so columns 2 and 3 are scaled. RESOVER rows hold only
# spacing, widths and resistance and stay as they are. "Metal N" is routing layer MN.

TABLE_RE = re.compile(r"^Metal\s+(\d+)\s+(\w+)")
NUMBER_RE = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")
CAPACITANCE_TABLES = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER", "DIAGOVER"}


def rules_rows(text):
    layer = kind = None
    in_table = False
    for number, line in enumerate(text.split("\n"), 1):
        fields = line.split()
        header = TABLE_RE.match(line)
        if header:
            layer, kind = int(header.group(1)), header.group(2)
        elif line.startswith("DIST count"):
            if layer is None:
                raise KitError(f"line {number}: table without a Metal header")
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table:
            if len(fields) != 4 or not all(NUMBER_RE.match(field) for field in fields):
                raise KitError(f"line {number}: table row not understood: {line}")
            yield number, line, layer, kind, fields
            continue
        elif fields and all(NUMBER_RE.match(field) for field in fields):
            raise KitError(f"line {number}: numbers outside a table: {line}")
        yield number, line, None, None, None


def update_rules(source, output, log):
    lines = []
    scaled = {}
    for number, line, layer, kind, fields in rules_rows(read_text(source)):
        if fields and kind in CAPACITANCE_TABLES and CAP_FACTOR.get(layer, 1.0) != 1.0:
            factor = CAP_FACTOR[layer]
            for column in (1, 2):
                value = float(fields[column])
                if value != 0.0:
                    fields[column] = f"{value * factor:.6g}"
            line = " ".join(fields)
            scaled[layer] = scaled.get(layer, 0) + 1
        elif fields and kind not in CAPACITANCE_TABLES and kind != "RESOVER":
            raise KitError(f"line {number}: unknown table type {kind}")
        lines.append(line)
    missing = [f"M{layer}" for layer in CAP_FACTOR if layer not in scaled]
    if missing:
        raise KitError(f"{source}: no capacitance rows for {' '.join(missing)}")
    for layer in sorted(scaled):
        log(f"rules M{layer}: {scaled[layer]} rows, coupling and fringe x{CAP_FACTOR[layer]:.2f}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))


# CHECKS

def ratio_ok(old, new, factor):
    if old == 0.0:
        return new == 0.0
    return abs(new / old - factor) <= TOLERANCE * factor


def check_set_rc(source, updated):
    faults = []
    old_lines = read_text(source).split("\n")
    new_lines = read_text(updated).split("\n")
    if len(old_lines) != len(new_lines):
        return [f"{updated}: {len(new_lines)} lines against {len(old_lines)} in the platform file"]
    seen = set()
    for old_line, new_line in zip(old_lines, new_lines):
        old_match, label, factor = rc_factors(old_line)
        if not old_match:
            if old_line != new_line:
                faults.append(f"{updated}: line changed: {new_line}")
            continue
        new_match, new_label, _ = rc_factors(new_line)
        if new_label != label or new_match.group(1) != old_match.group(1):
            faults.append(f"{updated}: {label} line does not match the platform: {new_line}")
            continue
        seen.add(label)
        old, new = float(old_match.group(3)), float(new_match.group(3))
        if not ratio_ok(old, new, factor):
            faults.append(f"setRC {label}: capacitance {new:.5E}, expected {old * factor:.5E} (x{factor:.2f} of {old:.5E})")
    for layer in CAP_FACTOR:
        if f"M{layer}" not in seen:
            faults.append(f"{updated}: no set_layer_rc line for M{layer}")
    return faults


def check_rules(source, updated):
    faults = []
    old_rows = list(rules_rows(read_text(source)))
    new_rows = list(rules_rows(read_text(updated)))
    if len(old_rows) != len(new_rows):
        return [f"{updated}: {len(new_rows)} lines against {len(old_rows)} in the platform file"]
    wrong = {}
    checked = set()
    for (number, old_line, layer, kind, old_fields), (_, new_line, _, _, new_fields) in zip(old_rows, new_rows):
        if old_fields is None or new_fields is None:
            if (old_fields is None) != (new_fields is None) or old_line != new_line:
                faults.append(f"{updated}: line {number} differs outside the tables")
            continue
        factor = CAP_FACTOR.get(layer, 1.0) if kind in CAPACITANCE_TABLES else 1.0
        good = old_fields[0] == new_fields[0] and float(old_fields[3]) == float(new_fields[3])
        good = good and all(ratio_ok(float(old_fields[column]), float(new_fields[column]), factor) for column in (1, 2))
        if factor != 1.0:
            checked.add(layer)
        if not good:
            wrong[layer] = wrong.get(layer, 0) + 1
    for layer in sorted(wrong):
        factor = CAP_FACTOR.get(layer, 1.0)
        faults.append(f"rules M{layer}: {wrong[layer]} rows not at x{factor:.2f} capacitance and unchanged resistance")
    for layer in CAP_FACTOR:
        if layer not in checked:
            faults.append(f"{updated}: no capacitance rows for M{layer}")
    return faults


INSTANCE_RE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def check_netlist(netlist, banned_list):
    banned = set(read_text(banned_list).split())
    if not banned:
        raise KitError(f"{banned_list} lists no cells")

    # Comments and attributes go first, since Yosys puts an attribute ahead of many instances.
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", read_text(netlist), flags=re.S)
    if not re.search(r"\bmodule\b", text):
        raise KitError(f"{netlist}: no module found")

    found = {}
    total = 0
    for statement in text.split(";"):
        match = INSTANCE_RE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        total += 1
        cell = match.group(1)
        if cell in banned:
            found.setdefault(cell, []).append(match.group(2))
    if total == 0:
        raise KitError(f"{netlist}: no instances found")
    return total, found


# MAIN

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("build")
    build.add_argument("--kit", required=True)
    build.add_argument("--slow", nargs="+", default=[])
    build.add_argument("--fast", nargs="+", default=[])
    build.add_argument("--typical", nargs="+", default=[])
    netlist = commands.add_parser("check")
    netlist.add_argument("netlist")
    netlist.add_argument("--kit", default="build/kit")
    rc = commands.add_parser("check-rc")
    rc.add_argument("--kit", default="build/kit")
    rc.add_argument("--set-rc")
    rc.add_argument("--rules")
    arguments = parser.parse_args()

    try:
        if arguments.command == "build":
            return build_kit(arguments)
        if arguments.command == "check":
            banned_list = os.path.join(arguments.kit, "banned_cells.txt")
            total, found = check_netlist(arguments.netlist, banned_list)
            if found:
                count = sum(len(names) for names in found.values())
                cells = ", ".join(f"{cell} ({len(names)})" for cell, names in sorted(found.items()))
                for cell, names in sorted(found.items()):
                    for name in names[:20]:
                        print(f"banned: {cell} {name}")
                print(f"FAIL check-kit-netlist: {count} of {total} instances are banned cells: {cells}")
                return 1
            print(f"PASS check-kit-netlist: none of {total} instances is a banned cell")
            return 0
        set_rc = arguments.set_rc or os.path.join(arguments.kit, "setRC.tcl")
        rules = arguments.rules or os.path.join(arguments.kit, "rcx_patterns.rules")
        faults = check_set_rc(os.path.join(PLATFORM, "setRC.tcl"), set_rc)
        faults += check_rules(os.path.join(PLATFORM, "rcx_patterns.rules"), rules)
        for fault in faults:
            print(fault)
        if faults:
            print(f"FAIL check-kit-rc: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {set_rc} and {rules}")
            return 1
        print("PASS check-kit-rc: M1 to M3 at x1.10, M4 to M7 at x1.06, signal wires x1.08, clock wires x1.06, "
              "other layers and every resistance unchanged")
        return 0
    except (KitError, OSError, ValueError, IndexError) as error:
        names = {"build": "kit-update", "check": "check-kit-netlist", "check-rc": "check-kit-rc"}
        print(f"FAIL {names[arguments.command]}: {error}")
        return 1


def build_kit(arguments):
    os.makedirs(arguments.kit, exist_ok=True)
    changes = []

    def log(line):
        print(line)
        changes.append(line)

    corners = {"slow": arguments.slow, "fast": arguments.fast, "typical": arguments.typical}
    banned, written, replacements = update_liberty(corners, arguments.kit, log)
    if not banned:
        raise KitError("no banned cells found")
    names = sorted(banned)
    with open(os.path.join(arguments.kit, "banned_cells.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in names))

    # Make fragment for the ECO, which can extend DONT_USE_CELLS with KIT_DONT_USE
    with open(os.path.join(arguments.kit, "kit.mk"), "w") as handle:
        handle.write(f"KIT_DONT_USE = {' '.join(names)}\n")
        handle.write(f"KIT_SLOW_LIB_FILES = {' '.join(written['slow'])}\n")
        handle.write(f"KIT_FAST_LIB_FILES = {' '.join(written['fast'])}\n")
        handle.write(f"KIT_TYPICAL_LIB_FILES = {' '.join(written['typical'])}\n")
        handle.write(f"KIT_SET_RC = {os.path.abspath(os.path.join(arguments.kit, 'setRC.tcl'))}\n")
        handle.write(f"KIT_RCX_RULES = {os.path.abspath(os.path.join(arguments.kit, 'rcx_patterns.rules'))}\n")
    with open(os.path.join(arguments.kit, "dont_use.txt"), "w") as handle:
        handle.write(" ".join(names) + "\n")

    # Replacement of each banned cell for the ECO: banned cell, replacement, ban, rule
    with open(os.path.join(arguments.kit, "replacements.txt"), "w") as handle:
        for name in names:
            choice, rule = replacements[name]
            handle.write(f"{name}\t{choice}\t{banned[name]}\t{rule}\n")

    update_set_rc(os.path.join(PLATFORM, "setRC.tcl"), os.path.join(arguments.kit, "setRC.tcl"), log)
    update_rules(os.path.join(PLATFORM, "rcx_patterns.rules"), os.path.join(arguments.kit, "rcx_patterns.rules"), log)

    kinds = {}
    for reason in banned.values():
        kind = "SLVT sequential" if reason == "SLVT sequential" else "AOI/OAI x1"
        kinds[kind] = kinds.get(kind, 0) + 1
    files = sum(len(paths) for paths in written.values())
    log(f"banned cells: {len(banned)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
        f"Liberty files written: {files}")
    for name in names:
        log(f"banned {name}: {banned[name]}, replaced by {replacements[name][0]} ({replacements[name][1]})")
    with open(os.path.join(arguments.kit, "changes.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in changes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
