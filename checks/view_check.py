#!/usr/bin/env python3
"""Text side of the view check (checks/check_views.tcl runs the timer side).

prepare  reads the hand-off netlist, the block's settings, the sign-off configuration and the views' SDC
         files, writes the top netlist and the settings of the timer sessions, and judges the SDC files
report   gathers the items of every session, compares the FF figures with the SS ones and writes the report
damage   makes the damaged copies of the views that the self-test must see rejected
"""

import argparse
import glob
import gzip
import os
import re
import sys
import tomllib

from check_floorplan import read_settings, setting

DESIGN = "phmm_engine"
TOP = "phmm_view_top"
CORNERS = ("slow", "fast")


def tcl_list(values):
    return "{" + " ".join("{" + str(value) + "}" for value in values) + "}"


# ports of the hand-off netlist, from the module header alone
def netlist_ports(path):
    with open(path) as handle:
        text = handle.read(1 << 20)
    module = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\)\s*;", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module {DESIGN}")
    order = [name.strip().lstrip("\\") for name in module.group(1).split(",") if name.strip()]
    declared = {}
    body = text[module.end():]
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        bits = None
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bits = (high, low)
        for name in names.split(","):
            declared[name.strip().lstrip("\\")] = (direction, bits)
    missing = [name for name in order if name not in declared]
    if missing:
        raise SystemExit(f"{path}: ports without a direction: {missing[:5]}")
    return [(name, *declared[name]) for name in order]


def port_bits(ports):
    bits = []
    for name, direction, width in ports:
        if width is None:
            bits.append((name, direction))
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend((f"{name}[{index}]", direction) for index in range(high, low + step, step))
    return bits


def write_top(ports, path):
    lines = [f"// top of one {DESIGN}, written by checks/view_check.py", f"module {TOP} ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += [f"  {DESIGN} u_block (\n{connections}\n  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def kit_libraries(platform, closing, macro_masters, corner):
    tags = dict(zip(*[iter(setting(closing, "corner_tags", list))] * 2))
    dates = dict(zip(*[iter(setting(closing, "liberty_dates", list))] * 2))
    files = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group, date in dates.items():
            pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{tags[corner]}_nldm_{date}.lib*")
            found = glob.glob(pattern)
            if len(found) != 1:
                raise SystemExit(f"corner {corner}: {len(found)} files match {pattern}")
            files += found
    return files + [os.path.join(platform, "lib", "NLDM", f"{master}.lib") for master in macro_masters]


def library_with_cell(files, cell):
    pattern = re.compile(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            if pattern.search(handle.read()):
                return path
    raise SystemExit(f"no kit library holds the driving cell {cell}")


# the SDC items: every hand-off SDC must be there, written by the timer, and free of anything that
# ties it to this machine or to one corner
ABSOLUTE = re.compile(r"""(?:^|[\s{}"'\[\]=;(])(~?/[A-Za-z0-9_.+-]+(?:/[^\s{}"'\[\];]*)?)""", re.M)
SOURCE = re.compile(r"(?:^|[;{\[])\s*source\s+\S", re.M)
LIBRARY = re.compile(r"\s-library\s+(\S+)")


def judge_sdc(path):
    problems = []
    if not os.path.isfile(path):
        return [f"{os.path.basename(path)} is missing"], {}
    with open(path) as handle:
        text = handle.read()
    name = os.path.basename(path)
    facts = {}
    for match in ABSOLUTE.finditer(text):
        line = text.count("\n", 0, match.start(1)) + 1
        problems.append(f"{name} line {line} holds the absolute path {match.group(1)}")
        break
    for match in SOURCE.finditer(text):
        line = text.count("\n", 0, match.start()) + 1
        problems.append(f"{name} line {line} sources a file: {text.splitlines()[line - 1].strip()[:80]}")
        break
    libraries = sorted(set(LIBRARY.findall(text)))
    if libraries:
        problems.append(f"{name} names the library {libraries[0]}, so it reads at one corner only")
    if "Created by write_sdc" not in text:
        problems.append(f"{name} is not written by write_sdc")
    clock = re.search(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text)
    if not clock:
        problems.append(f"{name} creates no clock")
    else:
        facts["clock"] = (clock.group(1), float(clock.group(2)))
    return problems, facts


def prepare(arguments):
    views = arguments.views
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for pattern in ("*.items", "block_*.tcl", "*.block.sdc", "timing_*.rpt", "views.rpt"):
        for old in glob.glob(os.path.join(out, pattern)):
            os.remove(old)
    settings = read_settings(arguments.settings)
    for path in arguments.more_settings:
        settings.update(read_settings(path))
    closing = read_settings(arguments.closing)
    with open(arguments.signoff, "rb") as handle:
        signoff = tomllib.load(handle)

    netlist = os.path.join(views, f"{DESIGN}.v")
    if not os.path.isfile(netlist):
        raise SystemExit(f"{netlist} not found")
    ports = netlist_ports(netlist)
    write_top(ports, os.path.join(out, "top.v"))
    bits = port_bits(ports)

    outline = arguments.outline.split() if arguments.outline else setting(settings, "frozen_outline", list)
    macro_masters = setting(settings, "macro_masters", list)

    # the constraints of the block's own timing: the functional SDC of the views
    func_sdc = os.path.join(views, f"{DESIGN}.func.sdc")
    block_sdc = func_sdc if os.path.isfile(func_sdc) else os.path.join(views, f"{DESIGN}.sdc")
    if not os.path.isfile(block_sdc):
        raise SystemExit(f"neither {func_sdc} nor {block_sdc} is there")
    with open(block_sdc) as handle:
        sdc_text = handle.read()
    driver = re.search(r"set_driving_cell\b[^\n]*?-lib_cell\s+\{?(\S+?)\}?\s[^\n]*?-pin\s+\{?(\w+)\}?", sdc_text)
    load = re.search(r"set_load\s+(?:-pin_load\s+)?([\d.]+)", sdc_text)
    constant = sorted(set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+?)\}?\]", sdc_text)))
    # the global derates, which the Liberty view's delay arcs leave to the top
    derates = [(side, value) for side, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", sdc_text, re.M)]
    # inputs whose hold is false: the asynchronous resets, bounded by set_max_delay alone
    commands = re.sub(r"\\\n", " ", sdc_text).splitlines()
    asynchronous = sorted({port for command in commands if re.match(r"\s*set_false_path\b.*-hold\b", command)
                           for port in re.findall(r"get_ports\s+\{?([^}\]\s]+)\}?\]", command.split("-from", 1)[-1].split("-to")[0])})

    # ports that sign-off allows to be unread or constant carry no arc
    unread, constant_outputs = [], []
    for entry in signoff.get("allow", []):
        if entry.get("what") == "unread_input":
            unread += entry.get("names", [])
        elif entry.get("what") == "constant_output":
            constant_outputs += entry.get("names", [])

    lines = [
        "# written by checks/view_check.py prepare",
        f"set view_design {DESIGN}",
        f"set view_top {TOP}",
        f"set view_instance u_block",
        f"set view_top_netlist {{{os.path.abspath(os.path.join(out, 'top.v'))}}}",
        f"set view_netlist {{{os.path.abspath(netlist)}}}",
        f"set view_block_sdc {{{os.path.abspath(block_sdc)}}}",
        f"set view_shift_sdc {{{os.path.abspath(os.path.join(views, f'{DESIGN}.shift.sdc'))}}}",
        f"set view_outline {tcl_list(outline)}",
        f"set view_port_bits {tcl_list(f'{name} {direction}' for name, direction in bits)}",
        f"set view_west_ports {tcl_list(setting(settings, 'west_ports', list))}",
        f"set view_south_ports {tcl_list(setting(settings, 'south_ports', list))}",
        f"set view_corner_ports {tcl_list(setting(settings, 'corner_ports', list))}",
        f"set view_corner_pin_span {setting(settings, 'corner_pin_span', float)}",
        f"set view_horizontal_layer {setting(settings, 'pin_layer_horizontal')}",
        f"set view_vertical_layer {setting(settings, 'pin_layer_vertical')}",
        f"set view_power_net {setting(settings, 'power_net')}",
        f"set view_ground_net {setting(settings, 'ground_net')}",
        f"set view_clock_port {setting(closing, 'clock_port')}",
        f"set view_constant_ports {tcl_list(constant)}",
        f"set view_asynchronous_ports {tcl_list(asynchronous)}",
        f"set view_derates {{{' '.join(f'{side} {value}' for side, value in derates)}}}",
        f"set view_unread_inputs {tcl_list(unread)}",
        f"set view_constant_outputs {tcl_list(constant_outputs)}",
        f"set view_driving_cell {tcl_list(driver.groups()) if driver else '{}'}",
        f"set view_output_load {load.group(1) if load else 0}",
        f"set view_macro_masters {tcl_list(macro_masters)}",
    ]
    for corner in CORNERS:
        files = kit_libraries(arguments.platform, closing, macro_masters, corner)
        lines.append(f"set view_libraries({corner}) {tcl_list(files)}")
        if driver:
            lines.append(f"set view_driver_library({corner}) {{{library_with_cell(files, driver.group(1))}}}")
    with open(os.path.join(out, "settings.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the SDC of both modes
    problems, clocks = [], {}
    for mode in ("func", "shift"):
        found, facts = judge_sdc(os.path.join(views, f"{DESIGN}.{mode}.sdc"))
        problems += found
        if "clock" in facts:
            clocks[mode] = facts["clock"]
    if len(clocks) == 2 and clocks["func"][1] == clocks["shift"][1]:
        problems.append(f"the func and shift SDC both clock {clocks['func'][0]} at {clocks['func'][1]:g} ps")
    legacy = os.path.join(views, f"{DESIGN}.sdc")
    if os.path.isfile(legacy):
        problems += [problem for problem in judge_sdc(legacy)[0]]
    text = "; ".join(problems) if problems else \
        "phmm_engine.func.sdc (clk %g ps) and phmm_engine.shift.sdc (clk %g ps) written by the timer, " \
        "with no absolute path, no source line and no corner's library" % (clocks["func"][1], clocks["shift"][1])
    with open(os.path.join(out, "sdc.items"), "w") as handle:
        handle.write(f"{'FAIL' if problems else 'pass'} sdc: {text}\n")

    # a grade that stands in for another: its clock and its LEF against the other's
    lines = []
    if arguments.period:
        found = clocks.get("func")
        passed = found is not None and abs(found[1] - arguments.period) < 0.05
        lines.append(f"{'pass' if passed else 'FAIL'} period: the functional SDC clocks "
                     f"{found[0] + ' at ' + format(found[1], 'g') + ' ps' if found else 'nothing'}, "
                     f"expected {arguments.period:g} ps")
    if arguments.reference:
        compare = compare_lef_order if arguments.pin_order else compare_lef
        passed, text = compare(os.path.join(views, f"{DESIGN}.lef"), os.path.join(arguments.reference, f"{DESIGN}.lef"))
        lines.append(f"{'pass' if passed else 'FAIL'} reference_lef: {text}")
    if arguments.clock_arcs:
        passed, text = report_clock_arcs(views, arguments.clock_arcs, os.path.join(out, "clock_arcs.rpt"))
        lines.append(f"{'pass' if passed else 'FAIL'} clock_arcs: {text}")
    with open(os.path.join(out, "reference.items"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"prepared {out}: {len(bits)} port bits, block timed with {os.path.basename(block_sdc)}")
    return 0


# the figures of a Liberty view: {(pin, timing_type, n): [numbers]} for every timing group of a pin,
# numbered in file order, and the minimum period of the clock pin
def group_end(text, opening):
    depth = 0
    for brace in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return opening + brace.end()
    raise SystemExit("a Liberty group is not closed")


def liberty_figures(path):
    with open(path) as handle:
        text = handle.read()
    figures = {}
    period = None
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = text[pin.end() - 1:group_end(text, pin.end() - 1)]
        count = {}
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.end() - 1:group_end(body, timing.end() - 1)]
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            kind = kind.group(1) if kind else "combinational"
            tables = {name: [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values)]
                      for name, values in re.findall(r"\b(\w+)\s*\([^()]*\)\s*\{\s*values\s*\(([^)]*)\)", group)}
            index = count[kind] = count.get(kind, 0) + 1
            figures[(pin.group(1), kind, index)] = tables
            if kind == "minimum_period" and tables:
                period = next(iter(tables.values()))[0]
    return figures, period


# the largest share of the SS view's minimum period that the FF view's may reach
FAST_PERIOD_SHARE = 0.9


def compare_corners(views):
    paths = {corner: os.path.join(views, f"{DESIGN}.{corner}.lib") for corner in CORNERS}
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        return False, f"no {', '.join(os.path.basename(path) for path in missing)}"
    (slow, slow_period), (fast, fast_period) = (liberty_figures(paths[corner]) for corner in CORNERS)
    problems = []
    hold = [key for key in slow if key[1].startswith("hold_")]
    clocked = [key for key in slow if key[1] in ("rising_edge", "falling_edge")]
    if not hold or not clocked:
        return False, f"the SS view has {len(hold)} hold groups and {len(clocked)} clock-to-output groups"
    absent = [key for key in hold + clocked if key not in fast]
    if absent:
        problems.append(f"{len(absent)} timing groups of the SS view are not in the FF view, such as {absent[0][1]} of {absent[0][0]}")
    same_hold = [key for key in hold if key in fast and fast[key] == slow[key]]
    if same_hold:
        problems.append(f"the FF view's hold figures are the SS view's: {len(same_hold)} of {len(hold)} hold groups are equal, "
                        f"such as {same_hold[0][0]}")
    same_clocked = [key for key in clocked if key in fast and fast[key] == slow[key]]
    if same_clocked:
        problems.append(f"the FF view's clock-to-output is the SS view's: {len(same_clocked)} of {len(clocked)} clock-to-output groups are equal, "
                        f"such as {same_clocked[0][0]}")
    if slow_period is None or fast_period is None:
        problems.append("no minimum period of the clock pin")
    elif fast_period > FAST_PERIOD_SHARE * slow_period:
        # FF gives about 0.56 of SS's period; a view written with both corners loaded kept SS's period
        # within 0.3 ps though its hold and clock-to-output figures were FF's (inputs timed one by one)
        problems.append(f"the FF view's minimum period {fast_period:.2f} ps is not {100 * (1 - FAST_PERIOD_SHARE):.0f}% or more "
                        f"below the SS view's {slow_period:.2f} ps, as in a view written with both corners loaded")
    if problems:
        return False, "; ".join(problems)
    # the delay at the smallest slew and load, of the earlier of each output's groups
    def first_delay(figures, key):
        return min(figures[key][name][0] for name in ("cell_rise", "cell_fall") if figures[key].get(name))
    faster = min(first_delay(slow, key) - first_delay(fast, key) for key in clocked)
    return True, (f"the FF view's figures are its own: the hold checks of all {len({key[0] for key in hold})} inputs and the "
                  f"clock-to-output of all {len({key[0] for key in clocked})} outputs differ from SS, each clock-to-output "
                  f"{faster:.1f} ps or more below SS at the smallest slew and load, minimum period {fast_period:.1f} "
                  f"against {slow_period:.1f} ps")


# the clock arcs of these views against another release's, corner by corner: the delay of each
# clock-to-output group and the figure of each setup and hold group at the smallest slew and load.
# A relayout moves them with its clock tree, so they are reported for the chip top, not held to a bound.
def report_clock_arcs(views, reference, path):
    def first(tables):
        values = [table[0] for name, table in sorted(tables.items())
                  if name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") and table]
        return min(values) if values else None

    lines = [f"clock arcs of {views} against {reference}, at the smallest slew and load (ps)",
             f"{'corner':6} {'kind':12} {'arcs':>5} {'new min':>8} {'new max':>8} {'old min':>8} {'old max':>8} "
             f"{'change min':>10} {'change max':>10}  largest change"]
    summary = []
    for corner in CORNERS:
        files = [os.path.join(folder, f"{DESIGN}.{corner}.lib") for folder in (views, reference)]
        missing = [file for file in files if not os.path.isfile(file)]
        if missing:
            return False, f"no {', '.join(missing)}"
        new, _ = liberty_figures(files[0])
        old, _ = liberty_figures(files[1])
        for kind, types in (("clock-to-out", ("rising_edge", "falling_edge")), ("setup", ("setup_rising",)),
                            ("hold", ("hold_rising",))):
            keys = sorted(key for key in new if key[1] in types and key in old)
            pairs = [(key, first(new[key]), first(old[key])) for key in keys]
            pairs = [(key, a, b) for key, a, b in pairs if a is not None and b is not None]
            if not pairs:
                return False, f"no {kind} arcs in common at {corner}"
            changes = [a - b for _, a, b in pairs]
            largest = max(pairs, key=lambda item: abs(item[1] - item[2]))
            lines.append(f"{corner:6} {kind:12} {len(pairs):5d} {min(a for _, a, _ in pairs):8.1f} "
                         f"{max(a for _, a, _ in pairs):8.1f} {min(b for _, _, b in pairs):8.1f} "
                         f"{max(b for _, _, b in pairs):8.1f} {min(changes):10.1f} {max(changes):10.1f}  "
                         f"{largest[0][0]} {largest[1] - largest[2]:+.1f}")
            only = len([key for key in new if key[1] in types and key not in old])
            if only:
                lines.append(f"{corner:6} {kind:12} {only} arcs in these views only")
            summary.append(f"{kind} at {corner} {min(changes):+.1f} to {max(changes):+.1f} ps over {len(pairs)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return True, "changes against the reference's arcs: " + ", ".join(summary) + f" ({path})"


# damaged copies of the views for the self-test: each case is a folder of links to the views with
# one file replaced, and the lines that its report must hold
def remove_group(text, start):
    match = re.search(start, text)
    if not match:
        raise SystemExit(f"no group {start} to remove")
    depth = 0
    for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return text[:match.start()] + text[match.end() - 1 + brace.end():]
    raise SystemExit(f"group {start} is not closed")


def damage(arguments):
    views = os.path.abspath(arguments.views)
    out = arguments.out
    lef_path = os.path.join(views, f"{DESIGN}.lef")
    with open(lef_path) as handle:
        lef = handle.read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef)
    func = os.path.join(views, f"{DESIGN}.func.sdc")
    with open(func if os.path.isfile(func) else os.path.join(views, f"{DESIGN}.sdc")) as handle:
        sdc = handle.read()
    with open(os.path.join(views, f"{DESIGN}.fast.lib")) as handle:
        fast = handle.read()
    with open(os.path.join(views, f"{DESIGN}.slow.lib")) as handle:
        slow = handle.read()

    wider = f"{float(size.group(1)) + 0.432:g}"
    cases = {
        "outline": ({f"{DESIGN}.lef": lef.replace(size.group(0), f"SIZE {wider} BY {size.group(2)} ;", 1)},
                    [rf"^FAIL outline: LEF SIZE {wider} x "]),
        "lef_pin": ({f"{DESIGN}.lef": re.sub(r"\n  PIN m_score_valid\n.*?\n  END m_score_valid\n", "\n", lef, count=1, flags=re.S)},
                    [r"^FAIL pins: .*m_score_valid is not a LEF pin", r"^FAIL names_slow: .*the Liberty pin m_score_valid is not in the LEF"]),
        "lib_pin": ({f"{DESIGN}.fast.lib": remove_group(fast, r'\n\s*pin\s*\(\s*"?m_score_ready"?\s*\)\s*\{')},
                    [r"^FAIL names_fast: .*the LEF pin m_score_ready is not in the Liberty view"]),
        "fast_is_slow": ({f"{DESIGN}.fast.lib": slow},
                         [r"^FAIL corners: .*the FF view's hold figures are the SS view's"]),
        "sdc": ({f"{DESIGN}.func.sdc": sdc + "source /opt/signoff/sdc.tcl\n", f"{DESIGN}.shift.sdc": None},
                [r"^FAIL sdc: .*phmm_engine\.func\.sdc line [0-9]+ holds the absolute path /opt/signoff/sdc\.tcl",
                 r"^FAIL sdc: .*phmm_engine\.func\.sdc line [0-9]+ sources a file",
                 r"^FAIL sdc: .*phmm_engine\.shift\.sdc is missing"]),
        # filled by the flow's own writer with both corners loaded (views.mk)
        "both_corners": ({f"{DESIGN}.fast.lib": None},
                         [r"^FAIL corners: .*as in a view written with both corners loaded"]),
    }
    for name, (files, expected) in cases.items():
        folder = os.path.join(out, name, "views")
        os.makedirs(folder, exist_ok=True)
        for entry in sorted(os.listdir(views)):
            link = os.path.join(folder, entry)
            if os.path.lexists(link):
                os.remove(link)
            if entry not in files:
                os.symlink(os.path.join(views, entry), link)
        for entry, text in files.items():
            if text is not None:
                with open(os.path.join(folder, entry), "w") as handle:
                    handle.write(text)
        if name == "lef_pin" and "PIN m_score_valid" in files[f"{DESIGN}.lef"]:
            raise SystemExit("the pin m_score_valid was not removed from the LEF")
        with open(os.path.join(out, name, "expected.txt"), "w") as handle:
            handle.write("\n".join(expected) + "\n")
    print(" ".join(cases))
    return 0


# outline and signal pins of a LEF view: {pin: (direction, use, shapes)} and the SIZE line
def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes, layer = [], None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 4) for value in found.group(1).split())))
        pins[match.group(1)] = (direction.group(1) if direction else None, sorted(shapes))
    return (size.groups() if size else None), pins


# the LEF of views against that of the views it must stand in for
def compare_lef(path, reference):
    for file in (path, reference):
        if not os.path.isfile(file):
            return False, f"{file} is missing"
    size, pins = lef_pins(path)
    reference_size, reference_pins = lef_pins(reference)
    if not pins or not reference_pins or size is None:
        return False, "no outline or no signal pin read"
    problems = []
    if size != reference_size:
        problems.append(f"outline {size} against {reference_size}")
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    moved = sorted(name for name in set(pins) & set(reference_pins) if pins[name] != reference_pins[name])
    for label, names in (("missing", missing), ("extra", extra), ("changed", moved)):
        if names:
            problems.append(f"{len(names)} pins {label} ({', '.join(names[:3])})")
    if problems:
        return False, "; ".join(problems) + f", against {reference}"
    return True, f"outline {size[0]} by {size[1]} um and all {len(pins)} signal pins equal to {reference}"


# a derivative on another outline: its signal pins against the reference's by name, direction, layer, edge
# and order along each edge, while the places differ
def pin_edge(shapes, size):
    width, height = (float(value) for value in size)
    xs = [value for _, box in shapes for value in (box[0], box[2])]
    ys = [value for _, box in shapes for value in (box[1], box[3])]
    reach = 0.2
    if min(xs) < reach:
        return "west", (min(ys) + max(ys)) / 2
    if max(xs) > width - reach:
        return "east", (min(ys) + max(ys)) / 2
    if min(ys) < reach:
        return "south", (min(xs) + max(xs)) / 2
    if max(ys) > height - reach:
        return "north", (min(xs) + max(xs)) / 2
    return None, None


def compare_lef_order(path, reference):
    for file in (path, reference):
        if not os.path.isfile(file):
            return False, f"{file} is missing"
    size, pins = lef_pins(path)
    reference_size, reference_pins = lef_pins(reference)
    if not pins or not reference_pins or size is None or reference_size is None:
        return False, "no outline or no signal pin read"
    problems = []
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    for label, names in (("missing", missing), ("extra", extra)):
        if names:
            problems.append(f"{len(names)} pins {label} ({', '.join(names[:3])})")
    edges, reference_edges = {}, {}
    changed = []
    for name in sorted(set(pins) & set(reference_pins)):
        direction, shapes = pins[name]
        reference_direction, reference_shapes = reference_pins[name]
        layers = sorted({layer for layer, _ in shapes})
        reference_layers = sorted({layer for layer, _ in reference_shapes})
        edge, position = pin_edge(shapes, size) if shapes else (None, None)
        reference_edge, reference_position = (pin_edge(reference_shapes, reference_size) if reference_shapes
                                              else (None, None))
        if direction != reference_direction or layers != reference_layers or edge is None or edge != reference_edge:
            changed.append(name)
            continue
        edges.setdefault(edge, []).append((position, name))
        reference_edges.setdefault(edge, []).append((reference_position, name))
    if changed:
        problems.append(f"{len(changed)} pins changed direction, layer or edge ({', '.join(changed[:3])})")
    out_of_order = []
    for edge in sorted(reference_edges):
        order = [name for _, name in sorted(edges.get(edge, []))]
        reference_order = [name for _, name in sorted(reference_edges[edge])]
        if order != reference_order:
            first = next(index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b)
            out_of_order.append(f"{edge} from {order[first]}")
    if out_of_order:
        problems.append(f"pin order differs on {len(out_of_order)} edges ({'; '.join(out_of_order)})")
    if problems:
        return False, "; ".join(problems) + f", against {reference}"
    counts = ", ".join(f"{len(edges[edge])} {edge}" for edge in sorted(edges))
    return True, (f"all {len(pins)} signal pins on the edges and in the order of {reference} ({counts}), "
                  f"outline {size[0]} by {size[1]} um against its {reference_size[0]} by {reference_size[1]} um")


ORDER = ["outline", "pins", "supply", "names_slow", "names_fast", "arcs_slow", "arcs_fast", "sdc_read_slow",
         "sdc_read_fast", "timing_slow", "timing_fast", "corners", "sdc"]


def report(arguments):
    out = arguments.out
    items = {}
    for path in sorted(glob.glob(os.path.join(out, "*.items"))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^(pass|FAIL) (\w+): (.*)$", line.rstrip("\n"))
                if match:
                    items[match.group(2)] = (match.group(1) == "pass", match.group(3))
    items["corners"] = compare_corners(arguments.views)
    lines = [f"view check of {os.path.abspath(arguments.views)}"]
    failures = []
    for key in ORDER + sorted(set(items) - set(ORDER)):
        if key not in items:
            items[key] = (False, "not judged: its session did not finish (see the logs beside this report)")
        passed, text = items[key]
        lines.append(f"{'pass' if passed else 'FAIL'} {key}: {text}")
        if not passed:
            failures.append(key)
    lines.append(f"view check FAILED: {' '.join(failures)}" if failures else "view check passed")
    with open(os.path.join(out, "views.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--views", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--settings", required=True, help="the block's setup.tcl")
    first.add_argument("--closing", required=True, help="the block's setup_closing.tcl")
    first.add_argument("--signoff", required=True, help="the sign-off configuration")
    first.add_argument("--platform", required=True)
    first.add_argument("--outline", default="", help="expected outline 'W H' in um, in place of frozen_outline")
    first.add_argument("--period", type=float, default=0.0, help="expected clk period of the functional SDC, in ps")
    first.add_argument("--reference", default="", help="views whose LEF outline and pins these must equal")
    first.add_argument("--more-settings", action="append", default=[],
                       help="a grade's settings files, read after setup.tcl in order")
    first.add_argument("--clock-arcs", default="",
                       help="views whose Liberty clock arcs these are reported against")
    first.add_argument("--pin-order", action="store_true",
                       help="compare the reference's pins by name, direction, layer, edge and order alone")
    last = commands.add_parser("report")
    last.add_argument("--views", required=True)
    last.add_argument("--out", required=True)
    test = commands.add_parser("damage")
    test.add_argument("--views", required=True)
    test.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return {"prepare": prepare, "report": report, "damage": damage}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
