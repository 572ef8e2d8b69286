#!/usr/bin/env python3
"""Hand-off LEF abstract and Liberty check

    tests/handoff/check_views.py --folder DIR --design NAME --outline "W H" --tech-lef FILE --work DIR

For one level's hand-off folder (NAME.lef, NAME_slow.lib, NAME_typical.lib, NAME_fast.lib, NAME.v, NAME_func.sdc):
- the LEF has one MACRO NAME of CLASS BLOCK whose SIZE is the outline given, one PIN for each port bit of the
  netlist (no more, no fewer), each with a direction that matches and at least one shape, and the supply pins
  VDD and VSS with USE POWER and USE GROUND;
- OpenROAD reads the kit's technology LEF and the abstract without an error, and finds the same size and pin count;
- each corner's Liberty holds the cell NAME with exactly the netlist's port bits, the clock ports marked as
  clocks, a clock-to-output arc on every output, and setup and hold arcs on inputs;
- the corners are in order: every clock-to-output and combinational arc is at least 5% faster at typical than at
  slow and at fast than at typical. A view written with several corners loaded gives the fast view the slow
  delays ('signoff help closing', asap7), which this catches;
- sta times the block from each corner's Liberty alone, inside a wrapper that ties each port to a port of its own,
  with the clocks of the hand-off SDC (each a group of its own) and zero port delays: setup and hold must both
  give a finite worst slack, with no error or warning from sta.

Prints one PASS or FAIL line for each item and exits 1 when any fails. A file that is missing or that can't be
read fails its item; nothing is skipped.
"""
import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
RATIO = 0.95  # each corner at least 5% faster than the next slower one

failures = 0


def report(ok, item, text):
    global failures
    print(f"check_views: {'PASS' if ok else 'FAIL'}: {item}: {text}")
    if not ok:
        failures += 1
    return ok


# ---- netlist ports ----------------------------------------------------------------------------------------------

def netlist_ports(path, design):
    """Port bits of module design: {bit name: direction}"""
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {design} in {path}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    buses = {}
    for decl in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                            match.group(2), re.M):
        direction = decl.group(1)
        for name in decl.group(5).split(","):
            name = name.strip()
            if decl.group(2):
                msb, lsb = int(decl.group(3)), int(decl.group(4))
                buses[name] = (msb, lsb)
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if set(header) != declared:
        raise ValueError(f"{path}: the header of {design} lists {len(header)} ports and declares {len(declared)}")
    # Outputs that a tie cell or a constant drives have no timing arc
    body = match.group(2)
    tied = set(re.findall(r"\bTIE(?:LO|HI)\w*\s+\S+\s*\(\s*\.[LH]\(\s*([^)\s]+)\s*\)\s*\)\s*;", body))
    tied |= set(re.findall(r"^\s*assign\s+(\S+)\s*=\s*1'b[01]\s*;", body, re.M))
    tied = {name for name in tied if ports.get(name) == "output"}
    return ports, buses, tied


# ---- LEF ---------------------------------------------------------------------------------------------------------

def lef_macro(path, design):
    lines = open(path).read().splitlines()
    macro = None
    pins = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise ValueError(f"{path} holds more than one MACRO")
            macro = {"name": words[1], "class": None, "size": None}
        elif macro is None:
            continue
        elif words[0] == "CLASS" and current is None and macro["class"] is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = words[1]
            pins[current] = {"direction": None, "use": "SIGNAL", "shapes": 0}
        elif current is not None and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1].lower()
        elif current is not None and words[0] == "USE":
            pins[current]["use"] = words[1]
        elif current is not None and words[0] in ("RECT", "POLYGON"):
            pins[current]["shapes"] += 1
        elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
    if macro is None:
        raise ValueError(f"no MACRO in {path}")
    if macro["name"] != design:
        raise ValueError(f"{path}: MACRO {macro['name']}, not {design}")
    return macro, pins


# ---- Liberty -----------------------------------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|(\\\n)|([^\s(){}:;,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    out = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ValueError(f"unreadable Liberty text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        token = match.group(2) or match.group(3) or match.group(5)
        if token is not None:
            out.append(token)
    return out


def parse_liberty(path):
    items = tokens(open(path).read())
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_group_body(group):
        nonlocal position
        while True:
            if position >= len(items):
                raise ValueError(f"{path}: the group {group.kind} is not closed")
            token = items[position]
            if token == "}":
                position += 1
                return
            name = token
            position += 1
            if items[position] == ":":
                value = []
                position += 1
                while items[position] != ";":
                    value.append(unquote(items[position]))
                    position += 1
                position += 1
                group.attrs[name] = " ".join(value)
            elif items[position] == "(":
                position += 1
                args = []
                while items[position] != ")":
                    if items[position] != ",":
                        args.append(unquote(items[position]))
                    position += 1
                position += 1
                if position < len(items) and items[position] == "{":
                    position += 1
                    child = Group(name, args)
                    parse_group_body(child)
                    group.groups.append(child)
                else:
                    if position < len(items) and items[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError(f"{path}: unexpected {items[position]!r} after {name}")

    if len(items) < 4 or items[0] != "library" or items[1] != "(":
        raise ValueError(f"{path} does not start with a library group")
    position = 2
    args = []
    while items[position] != ")":
        args.append(unquote(items[position]))
        position += 1
    position += 2  # ) {
    library = Group("library", args)
    parse_group_body(library)
    return library


def table_values(group):
    values = []
    for args in group.complex.get("values", []):
        for arg in args:
            for number in arg.replace("\\", " ").split(","):
                number = number.strip()
                if number:
                    values.append(float(number))
    return values


def liberty_cell(path, design):
    library = parse_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == design]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {design}")
    types = {}
    for bus_type in library.find("type"):
        width = int(float(bus_type.attrs.get("bit_width", "0")))
        start = int(float(bus_type.attrs.get("bit_from", "0")))
        end = int(float(bus_type.attrs.get("bit_to", "0")))
        types[bus_type.args[0]] = (start, end, width)
    pins = {}
    arcs = {}

    def add_arcs(pin_name, group):
        for timing in group.find("timing"):
            key = (pin_name, timing.attrs.get("related_pin", "").strip('"'),
                   timing.attrs.get("timing_type", "combinational"), timing.attrs.get("timing_sense", ""))
            tables = {}
            for table in timing.groups:
                values = table_values(table)
                if values:
                    tables[table.kind] = values
            arcs[key] = tables

    for group in cells[0].groups:
        if group.kind == "pin":
            name = group.args[0]
            pins[name] = group.attrs
            add_arcs(name, group)
        elif group.kind == "bus":
            name = group.args[0]
            bus_type = group.attrs.get("bus_type")
            members = group.find("pin")
            if members:
                for member in members:
                    attrs = dict(group.attrs)
                    attrs.update(member.attrs)
                    pins[member.args[0]] = attrs
                    add_arcs(member.args[0], member)
            elif bus_type in types:
                start, end, _ = types[bus_type]
                for bit in range(min(start, end), max(start, end) + 1):
                    pins[f"{name}[{bit}]"] = group.attrs
            else:
                raise ValueError(f"{path}: bus {name} has neither member pins nor a known bus_type")
            add_arcs(name, group)
    return pins, arcs


# ---- sessions ----------------------------------------------------------------------------------------------------

def run_tool(command, log, env):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=1800)
    return result.returncode, open(log).read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    design = args.design
    folder = args.folder
    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(args.work, exist_ok=True)

    # netlist
    try:
        ports, buses, tied = netlist_ports(os.path.join(folder, f"{design}.v"), design)
        report(True, f"{design} netlist", f"{len(ports)} port bits in {design}.v, {len(tied)} outputs driven by a "
               f"tie cell or a constant")
    except (OSError, ValueError) as error:
        report(False, f"{design} netlist", str(error))
        return 1

    # LEF, read as text
    lef = os.path.join(folder, f"{design}.lef")
    try:
        macro, pins = lef_macro(lef, design)
    except (OSError, ValueError, IndexError) as error:
        report(False, f"{design} LEF", str(error))
        macro, pins = None, {}
    if macro:
        outline = tuple(float(value) for value in args.outline.split())
        report(macro["class"] == "BLOCK", f"{design} LEF class", f"CLASS {macro['class']}")
        report(macro["size"] is not None and all(abs(a - b) < 0.0015 for a, b in zip(macro["size"], outline)),
               f"{design} LEF size", f"SIZE {macro['size']} against the outline {outline}")
        signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        missing = sorted(set(ports) - set(signal))
        extra = sorted(set(signal) - set(ports))
        report(not missing and not extra, f"{design} LEF pins",
               f"{len(signal)} signal pins for {len(ports)} port bits; missing {missing[:5]} ({len(missing)}), "
               f"not in the netlist {extra[:5]} ({len(extra)})")
        wrong = sorted(name for name in set(signal) & set(ports) if signal[name]["direction"] != ports[name])
        report(not wrong, f"{design} LEF directions", f"{len(wrong)} pins whose direction differs {wrong[:5]}")
        bare = sorted(name for name, pin in pins.items() if pin["shapes"] == 0)
        report(not bare, f"{design} LEF shapes", f"{len(bare)} pins without a shape {bare[:5]}")
        supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        report(supplies.get("VDD") == "POWER" and supplies.get("VSS") == "GROUND", f"{design} LEF supplies",
               f"supply pins {supplies}")

    # LEF, read by OpenROAD
    log = os.path.join(args.work, f"{design}_lef.log")
    env = dict(os.environ, VIEW_TECH_LEF=args.tech_lef, VIEW_LEF=lef, VIEW_DESIGN=design)
    try:
        rc, text = run_tool(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(here, "load_lef.tcl")],
                            log, env)
        found = re.search(r"^load_lef: master \S+ class (\S+) size (\S+) (\S+) pins (\d+)", text, re.M)
        errors = re.findall(r"^\[?(?:ERROR|Error).*$", text, re.M)
        ok = rc == 0 and found and not errors and macro is not None and \
            int(found.group(4)) == len(pins) and \
            all(abs(float(found.group(i + 2)) - macro["size"][i]) < 0.0015 for i in range(2))
        report(bool(ok), f"{design} LEF in OpenROAD",
               (found.group(0) if found else "no master reported") + f", exit {rc}, {len(errors)} errors ({log})")
    except (OSError, subprocess.TimeoutExpired) as error:
        report(False, f"{design} LEF in OpenROAD", str(error))

    # Liberty of each corner
    delays = {}
    arcs_by_corner = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{design}_{corner}.lib")
        try:
            lib_pins, arcs = liberty_cell(path, design)
        except (OSError, ValueError, IndexError) as error:
            report(False, f"{design} Liberty {corner}", str(error))
            continue
        arcs_by_corner[corner] = arcs
        # The supply pins of the abstract stand in the Liberty too, as plain pins
        supplies = {"VDD", "VSS"}
        missing = sorted(set(ports) - set(lib_pins))
        extra = sorted(set(lib_pins) - set(ports) - supplies)
        report(not missing and not extra, f"{design} Liberty {corner} pins",
               f"{len(lib_pins)} pins for {len(ports)} port bits and {sorted(supplies & set(lib_pins))}; missing "
               f"{missing[:5]} ({len(missing)}), not in the netlist {extra[:5]} ({len(extra)})")
        clocks = sorted(name for name, attrs in lib_pins.items() if attrs.get("clock") == "true")
        report(bool(clocks), f"{design} Liberty {corner} clocks", f"clock pins {clocks}")

        def bus_of(name):
            return re.sub(r"\[\d+\]$", "", name)

        outputs = sorted(name for name, direction in ports.items() if direction == "output" and name not in tied)
        arc_pins = {key[0] for key in arcs}
        no_arc = [name for name in outputs if name not in arc_pins and bus_of(name) not in arc_pins]
        report(not no_arc, f"{design} Liberty {corner} output arcs",
               f"{len(outputs) - len(no_arc)} of {len(outputs)} outputs not driven by a tie cell have an arc; "
               f"without {no_arc[:5]}")
        kinds = {}
        for key in arcs:
            kinds[key[2]] = kinds.get(key[2], 0) + 1
        setup = sum(count for kind, count in kinds.items() if kind.startswith("setup"))
        hold = sum(count for kind, count in kinds.items() if kind.startswith("hold"))
        report(setup > 0 and hold > 0, f"{design} Liberty {corner} checks",
               f"arcs by type {dict(sorted(kinds.items()))}")
        delays[corner] = {key: max(max(values) for kind, values in tables.items()
                                   if kind in ("cell_rise", "cell_fall"))
                          for key, tables in arcs.items()
                          if any(kind in ("cell_rise", "cell_fall") for kind in tables)}

    # corner order
    if len(delays) == len(CORNERS):
        keys = set(delays["slow"]) & set(delays["typical"]) & set(delays["fast"])
        same = set(delays["slow"]) == set(delays["typical"]) == set(delays["fast"])
        report(same and keys, f"{design} Liberty delay arcs", f"{len(keys)} delay arcs in all three corners")
        bad = []
        for key in sorted(keys):
            slow, typical, fast = (delays[corner][key] for corner in CORNERS)
            if not (typical <= RATIO * slow and fast <= RATIO * typical):
                bad.append((key[0], key[1], key[2], slow, typical, fast))
        worst = min(((delays["fast"][key] / delays["slow"][key], key) for key in keys if delays["slow"][key] > 0),
                    default=(None, None))
        report(keys and not bad, f"{design} Liberty corner order",
               f"{len(bad)} of {len(keys)} arcs out of order (each corner at least {int(round((1 - RATIO) * 100))}% "
               f"faster than the next slower); " +
               ("; ".join(f"{b[0]} from {b[1]} ({b[2]}) slow {b[3]:.1f} typical {b[4]:.1f} fast {b[5]:.1f}"
                          for b in bad[:3]) if bad else
                f"largest fast-to-slow ratio {max(delays['fast'][k] / delays['slow'][k] for k in keys if delays['slow'][k] > 0):.2f}"
                if keys else "no arcs"))
    else:
        report(False, f"{design} Liberty corner order", f"only {len(delays)} of 3 corners read")

    # time the block from each corner's Liberty alone
    wrapper = os.path.join(args.work, f"{design}_wrapper.v")
    scalars = sorted(name for name in ports if not re.search(r"\[\d+\]$", name))
    with open(wrapper, "w") as handle:
        handle.write(f"// Generated by tests/handoff/check_views.py: {design} inside a wrapper\n")
        names = sorted(set(scalars) | set(buses))
        handle.write(f"module {design}_wrapper ({', '.join(names)});\n")
        for name in names:
            if name in buses:
                direction = ports[f"{name}[{buses[name][1]}]"]
                handle.write(f"  {direction} [{buses[name][0]}:{buses[name][1]}] {name};\n")
            else:
                handle.write(f"  {ports[name]} {name};\n")
        handle.write(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    sdc = os.path.join(folder, f"{design}_func.sdc")
    clocks = {}
    try:
        for line in open(sdc):
            found = re.match(r"create_clock\s.*-name\s+(\S+).*\[get_ports\s+\{?(\S+?)\}?\]", line)
            if found:
                clocks[found.group(2)] = (found.group(1), line.strip())
    except OSError as error:
        report(False, f"{design} clocks of the SDC", str(error))
    report(bool(clocks), f"{design} clocks of the SDC", f"clocks on the ports {sorted(clocks)}")
    for corner in CORNERS:
        log = os.path.join(args.work, f"{design}_time_{corner}.log")
        # Each port takes a zero delay on the clock of its own arcs in this corner's Liberty
        block_sdc = os.path.join(args.work, f"{design}_{corner}.sdc")
        with open(block_sdc, "w") as handle:
            handle.write("# Generated by tests/handoff/check_views.py\n")
            for pin, (name, line) in sorted(clocks.items()):
                handle.write(line + "\n")
            # A port with arcs on several clocks (the top's scan_en on clk and pclk) takes a zero delay on each of
            # them, and sta would then time a launch on one clock into the other's check, between clocks with no
            # common period. Those launches are this check's own invention, not paths of the block: the block's
            # crossings are inside its Liberty arcs. So each clock is a group of its own.
            if len(clocks) > 1:
                handle.write("set_clock_groups -asynchronous " +
                             " ".join(f"-group {{{name}}}" for name, _line in sorted(clocks.values())) + "\n")
            lines = set()
            for (pin, related, kind, _), _tables in sorted(arcs_by_corner.get(corner, {}).items()):
                if related not in clocks or pin in clocks:
                    continue
                command = "set_output_delay" if kind in ("rising_edge", "falling_edge") else "set_input_delay"
                target = f"[get_ports {{{pin}}}]" if "[" in pin or pin in ports else f"[get_ports {{{pin}[*]}}]"
                lines.add(f"{command} 0 -add_delay -clock {clocks[related][0]} {target}\n")
            handle.writelines(sorted(lines))
        env = dict(os.environ, VIEW_LIB=os.path.join(folder, f"{design}_{corner}.lib"), VIEW_WRAPPER=wrapper,
                   VIEW_DESIGN=design, VIEW_SDC=block_sdc)
        try:
            rc, text = run_tool(["sta", "-no_init", "-no_splash", "-exit", os.path.join(here, "time_block.tcl")],
                                log, env)
        except (OSError, subprocess.TimeoutExpired) as error:
            report(False, f"{design} timed at {corner}", str(error))
            continue
        found = re.search(r"^time_block: setup (\S+) hold (\S+) endpoints (\d+)", text, re.M)
        errors = re.findall(r"^(?:Error|Warning).*$", text, re.M)
        ok = rc == 0 and found and not errors and \
            all(re.fullmatch(r"-?\d+(\.\d+)?", found.group(i)) for i in (1, 2)) and int(found.group(3)) > 0
        report(bool(ok), f"{design} timed at {corner}",
               (f"setup {found.group(1)} ps, hold {found.group(2)} ps with zero port delays, {found.group(3)} "
                f"constrained endpoints" if found else "no result") +
               f", exit {rc}, {len(errors)} messages {errors[:2]} ({log})")

    print(f"check_views: {design}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
