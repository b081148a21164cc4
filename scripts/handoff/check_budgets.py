#!/usr/bin/env python3
"""Timing view against the port budgets"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# Commands of a written SDC that hold nothing for the port budgets
IGNORED = {"current_design", "set_propagated_clock", "set_timing_derate", "set_units", "set_max_transition",
           "set_max_capacitance", "set_max_fanout"}


class CheckError(Exception):
    pass


def tcl_words(line):
    """Split one Tcl command into words, keeping bracketed and braced words whole"""
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        start = position
        if line[position] in "[{":
            opening = line[position]
            closing = "]" if opening == "[" else "}"
            depth = 0
            while position < len(line):
                if line[position] == opening:
                    depth += 1
                elif line[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                raise CheckError(f"unbalanced {opening} in: {line.strip()}")
            position += 1
            word = line[start:position]
            words.append(word[1:-1] if opening == "{" else word)
        else:
            while position < len(line) and not line[position].isspace():
                position += 1
            words.append(line[start:position])
    return words


def objects(word, kinds=("get_ports",)):
    """Names of a [get_ports {...}] word, or None for another kind of word"""
    match = re.fullmatch(r"\[\s*(\w+)\s+(.*)\]", word.strip(), re.S)
    if match and match.group(1) == "list":
        names = []
        for inner in tcl_words(match.group(2)):
            found = objects(inner, kinds)
            if found is None:
                return None
            names += found
        return names
    if not match or match.group(1) not in kinds:
        return None
    body = match.group(2).strip()
    if body.startswith("{") and body.endswith("}"):
        body = body[1:-1]
    return body.split()


def read_sdc(path):
    """Clocks, port delays, loads, drivers and exceptions of a written SDC"""
    sdc = {"clocks": {}, "delays": {}, "loads": {}, "drivers": {}, "held": {}, "cut": set(), "bounded": set(),
           "ignored": {}}
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        try:
            words = tcl_words(text)
        except CheckError as error:
            raise CheckError(f"{path}:{number}: {error}")
        command, args = words[0], words[1:]
        where = f"{path}:{number}"

        def option(name, default=None):
            if name in args:
                return args[args.index(name) + 1]
            return default

        def ports(required=True):
            found = [names for names in (objects(word) for word in args) if names is not None]
            if required and len(found) != 1:
                raise CheckError(f"{where}: unparsed {command}, expected one get_ports word")
            return found[0] if found else []

        if command == "create_clock":
            name = option("-name")
            period = option("-period")
            if name is None or period is None:
                raise CheckError(f"{where}: unparsed create_clock")
            sdc["clocks"][name] = {"period": float(period), "ports": ports(), "setup": 0.0, "hold": 0.0}
        elif command == "set_clock_uncertainty":
            clock = args[-1]
            if clock.startswith("["):
                names = objects(clock, ("get_clocks",))
                if not names or len(names) != 1:
                    raise CheckError(f"{where}: unparsed set_clock_uncertainty")
                clock = names[0]
            if clock not in sdc["clocks"]:
                raise CheckError(f"{where}: uncertainty on unknown clock {clock}")
            value = float(args[-2])
            sides = [side for side in ("setup", "hold") if f"-{side}" in args] or ["setup", "hold"]
            for side in sides:
                sdc["clocks"][clock][side] = value
        elif command in ("set_input_delay", "set_output_delay"):
            clock_word = option("-clock")
            clock = (objects(clock_word, ("get_clocks",)) or [None])[0] if clock_word else None
            if clock is None:
                raise CheckError(f"{where}: {command} without a clock is not read")
            value = float(args[0])
            sides = [side for side in ("min", "max") if f"-{side}" in args] or ["min", "max"]
            if "-clock_fall" in args:
                raise CheckError(f"{where}: {command} -clock_fall is not read")
            direction = "input" if command == "set_input_delay" else "output"
            for port in ports():
                for side in sides:
                    sdc["delays"].setdefault(port, {})[(direction, side)] = (clock, value)
        elif command == "set_load":
            if "-pin_load" not in args and len(args) != 2:
                raise CheckError(f"{where}: unparsed set_load")
            value = float(option("-pin_load", args[0]))
            for port in ports():
                sdc["loads"][port] = value
        elif command == "set_driving_cell":
            cell = option("-lib_cell")
            if cell is None:
                raise CheckError(f"{where}: set_driving_cell without -lib_cell is not read")
            driver = {"cell": cell, "pin": option("-pin"), "rise": float(option("-input_transition_rise", 0)),
                      "fall": float(option("-input_transition_fall", 0))}
            for port in ports():
                sdc["drivers"][port] = driver
        elif command == "set_case_analysis":
            for port in ports(required=False):
                sdc["held"][port] = args[0]
        elif command in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            for key in ("-from", "-to", "-through"):
                word = option(key)
                names = objects(word) if word else None
                if names:
                    target = sdc["cut"] if command == "set_false_path" and "-hold" not in args \
                        and "-setup" not in args else sdc["bounded"]
                    target.update(names)
        elif command in IGNORED:
            sdc["ignored"][command] = sdc["ignored"].get(command, 0) + 1
        else:
            raise CheckError(f"{where}: command {command} is not read by this check")
    if not sdc["clocks"]:
        raise CheckError(f"{path}: no clock")
    return sdc


def read_insertion(path, level):
    """Mean register arrival of each clock, as the views write it"""
    means = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.fullmatch(r"set ::block_insertion\(([^,)]+)(?:,([^)]+))?\) (-?[\d.]+)", line.strip())
            if not match or match.group(1) != level:
                raise CheckError(f"{path}: unparsed line {line.strip()!r}")
            means[match.group(2) or "core_clk"] = float(match.group(3))
    if not means:
        raise CheckError(f"{path}: no mean arrival")
    return means


def driver_timing(cell_libs, driver, capacitance, cache={}):
    """Delay and transition of each edge that a driving cell gives into a pin's capacitance"""
    key = (driver["cell"], driver["pin"], driver["rise"], driver["fall"], round(capacitance, 4))
    if key in cache:
        return cache[key]
    for library in cell_libs:
        cells = [cell for cell in library.find("cell") if cell.name() == driver["cell"]]
        if cells:
            break
    else:
        raise CheckError(f"driving cell {driver['cell']} is in none of the cell libraries")
    scale = liberty.capacitance_scale(library)
    tables = liberty.templates(library)
    pins = liberty.cell_pins(cells[0])
    if driver["pin"] not in pins:
        raise CheckError(f"driving cell {driver['cell']} has no pin {driver['pin']}")
    arcs = pins[driver["pin"]].find("timing")
    # The delay counts, as in the timer, only what the load adds to the unloaded cell
    result = {}
    for edge in ("rise", "fall"):
        for kind, table_kind in (("delay", f"cell_{edge}"), ("transition", f"{edge}_transition")):
            found = [liberty.Table(table, tables) for arc in arcs for table in arc.find(table_kind)]
            if not found:
                raise CheckError(f"driving cell {driver['cell']} has no {table_kind} to {driver['pin']}")
            values = [table.at(input_net_transition=driver[edge], total_output_net_capacitance=capacitance / scale)
                      for table in found]
            if kind == "delay":
                values = [value - table.at(input_net_transition=driver[edge], total_output_net_capacitance=0.0)
                          for value, table in zip(values, found)]
            result[(kind, edge)] = max(values)
    cache[key] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--insertion", required=True)
    parser.add_argument("--cell-lib", action="append", default=[])
    parser.add_argument("--table", required=True, help="TSV of every pin")
    parser.add_argument("--checks", nargs="+", choices=("setup", "hold"), default=["setup", "hold"])
    args = parser.parse_args()

    try:
        view = liberty.read(args.liberty)
        sdc = read_sdc(args.sdc)
        means = read_insertion(args.insertion, args.top)
        cell_libs = [liberty.read(path) for path in args.cell_lib]
        cells = [cell for cell in view.find("cell") if cell.name() == args.top]
        if len(cells) != 1:
            raise CheckError(f"{args.liberty}: no cell {args.top}")
        if liberty.time_scale(view) != 1.0:
            raise CheckError(f"{args.liberty}: time unit is not 1ps")
        cap_scale = liberty.capacitance_scale(view)
        tables = liberty.templates(view)
        pins = liberty.cell_pins(cells[0])
    except (OSError, CheckError, liberty.LibertyError, ValueError) as error:
        print(f"check-budgets: FAIL, {error}")
        return 1

    clock_ports = {port: name for name, clock in sdc["clocks"].items() for port in clock["ports"]}
    print(f"check-budgets: {args.top}: {len(pins)} pins in {os.path.basename(args.liberty)}, "
          f"{len(sdc['delays'])} ports with delays in {os.path.basename(args.sdc)}")
    for name, clock in sorted(sdc["clocks"].items()):
        if name not in means:
            print(f"check-budgets: FAIL, no mean arrival of {name} in {args.insertion}")
            return 1
        print(f"check-budgets: clock {name} on {' '.join(clock['ports'])}: period {clock['period']:.1f} ps, "
              f"uncertainty {clock['setup']:.1f} ps setup and {clock['hold']:.1f} ps hold, "
              f"mean register arrival {means[name]:.1f} ps")

    problems = []
    rows = []
    unchecked = {}
    aliases = {}

    # An undriven port switches at once, as in the timer
    def drive(port, capacitance):
        driver = sdc["drivers"].get(port)
        if driver is None:
            return {(kind, edge): 0.0 for kind in ("delay", "transition") for edge in ("rise", "fall")}
        return driver_timing(cell_libs, driver, capacitance)

    def capacitance_of(pin):
        return float(pin.attributes.get("capacitance", 0)) * cap_scale

    try:
        clock_drive = {}
        for port in clock_ports:
            if port not in pins:
                raise CheckError(f"clock port {port} is not a pin of the view")
            clock_drive[port] = drive(port, capacitance_of(pins[port]))
    except (CheckError, liberty.LibertyError) as error:
        print(f"check-budgets: FAIL, {error}")
        return 1

    # Allowed is the largest setup or late clock-to-output, or the smallest
    # hold or early clock-to-output, that the budget leaves
    def input_figures(pin, groups, check, clock_pin, budget, clock_info, mean):
        clock = clock_drive[clock_pin]
        data = drive(pin.name(), capacitance_of(pin))
        figures = []
        for edge in ("rise", "fall"):
            values = [liberty.Table(table, tables).at(
                related_pin_transition=clock[("transition", "rise")],
                constrained_pin_transition=data[("transition", edge)])
                for arc in groups for table in arc.find(f"{edge}_constraint")]
            if not values:
                continue
            value = max(values)
            if check == "setup":
                allowed = (clock_info["period"] - clock_info["setup"] + clock[("delay", "rise")]
                           - mean - budget - data[("delay", edge)])
                figures.append((allowed - value, value, allowed))
            else:
                allowed = mean + budget + data[("delay", edge)] - clock[("delay", "rise")] - clock_info["hold"]
                figures.append((allowed - value, value, allowed))
        return min(figures) if figures else None

    def output_figures(pin, groups, early, clock_pin, budget, clock_info, mean):
        clock = clock_drive[clock_pin]
        load = sdc["loads"].get(pin.name(), 0.0) + capacitance_of(pin)
        values = [liberty.Table(table, tables).at(
            input_net_transition=clock[("transition", "rise")], total_output_net_capacitance=load / cap_scale)
            for arc in groups for table in arc.find("cell_rise") + arc.find("cell_fall")]
        if not values:
            return None
        if early:
            value = min(values)
            allowed = mean - budget + clock_info["hold"] - clock[("delay", "rise")]
            return value - allowed, value, allowed
        value = max(values)
        allowed = clock_info["period"] + mean - budget - clock_info["setup"] - clock[("delay", "rise")]
        return allowed - value, value, allowed

    for name in sorted(set(pins) | set(sdc["delays"])):
        pin = pins.get(name)
        if name in clock_ports or (pin is not None and pin.attributes.get("direction") not in ("input", "output")):
            continue
        delays = sdc["delays"].get(name, {})
        arcs = pin.find("timing") if pin is not None else []

        # An output without arcs of its own that the view gives as the same
        # signal as another, or as its inverse, takes that one's arcs. Both
        # edges are read, so the inversion changes no figure.
        same = pin.attributes.get("same_signal", "") if pin is not None and not arcs else ""
        if same[:1] in ("=", "!"):
            other = pins.get(same[1:])
            if other is None:
                problems.append(f"{name} is the same signal as {same[1:]}, which is no pin of the view")
                continue
            arcs = other.find("timing")
            same = other.attributes.get("same_signal", "")
            aliases[name] = other.name()
        checked_arcs = [arc for arc in arcs if arc.attributes.get("timing_type") in
                        ("setup_rising", "hold_rising", "rising_edge")]
        other_arcs = [arc for arc in arcs if arc not in checked_arcs]

        # Leave out what the mode holds, cuts or bounds by itself
        reason = None
        if name in sdc["held"]:
            reason = f"held at {sdc['held'][name]}"
        elif name in sdc["cut"]:
            reason = "false path"
        elif name in sdc["bounded"]:
            reason = "own path bound"
        if same in ("0", "1"):
            reason = f"tied to {same} in the view"
        elif same and same[:1] not in ("=", "!"):
            problems.append(f"{name} has same_signal {same}, which is not read")
            continue
        if reason:
            unchecked.setdefault(reason, []).append(name)
            continue
        if pin is None:
            problems.append(f"{name} has a budget but is no pin of the view")
            continue
        if other_arcs:
            kinds = sorted({arc.attributes.get("timing_type", "combinational") for arc in other_arcs})
            problems.append(f"{name} has arcs that this check does not read: {' '.join(kinds)}")
        if not delays:
            if checked_arcs:
                problems.append(f"{name} has timing arcs but no budget")
            else:
                unchecked.setdefault("no arc and no budget", []).append(name)
            continue
        direction = pin.attributes["direction"]
        try:
            for side, check in (("max", "setup"), ("min", "hold")):
                if check not in args.checks:
                    continue
                if (direction, side) not in delays:
                    problems.append(f"{name} has no {side} {direction} delay")
                    continue
                clock, budget = delays[(direction, side)]
                clock_info = sdc["clocks"][clock]
                related = [port for port in clock_info["ports"] if port in pins]
                if len(related) != 1:
                    raise CheckError(f"clock {clock} has no single pin in the view")
                if direction == "input":
                    wanted = f"{check}_rising"
                    groups = [arc for arc in checked_arcs if arc.attributes.get("timing_type") == wanted
                              and arc.attributes.get("related_pin") == related[0]]
                    figures = input_figures(pin, groups, check, related[0], budget, clock_info, means[clock])
                    label = check
                    missing = f"{wanted} arc to {related[0]}"
                else:
                    early = check == "hold"
                    groups = [arc for arc in checked_arcs if arc.attributes.get("timing_type") == "rising_edge"
                              and arc.attributes.get("related_pin") == related[0]
                              and ("sdf_cond" in arc.attributes) == early]
                    figures = output_figures(pin, groups, early, related[0], budget, clock_info, means[clock])
                    label = "clock to output, early" if early else "clock to output, late"
                    missing = f"{'early' if early else 'late'} rising_edge arc from {related[0]}"
                if figures is None:
                    problems.append(f"{name} has no {missing}")
                    continue
                slack, value, allowed = figures
                status = "pass" if slack >= 0 else "fail"
                rows.append([name, direction, clock, label, value, budget, allowed, slack, status])
        except (CheckError, liberty.LibertyError, KeyError) as error:
            problems.append(f"{name}: {error}")

    # Write every pin, then the worst of each port
    with open(args.table, "w") as table:
        table.write("pin\tdirection\tclock\tcheck\tview_ps\tbudget_ps\tallowed_ps\tslack_ps\tstatus\n")
        for row in rows:
            table.write("\t".join(f"{value:.1f}" if isinstance(value, float) else value for value in row) + "\n")
    worst = {}
    counts = {}
    for row in rows:
        key = (re.sub(r"\[\d+\]$", "", row[0]), row[3])
        if key not in worst or row[7] < worst[key][7]:
            worst[key] = row
        total, failing = counts.get(key, (0, 0))
        counts[key] = (total + 1, failing + (row[8] == "fail"))
    header = ["port", "check", "pins", "worst pin", "view", "budget", "allowed", "slack", ""]
    lines = [header]
    for key, row in sorted(worst.items()):
        total, failing = counts[key]
        lines.append([key[0], key[1], str(total), row[0], f"{row[4]:.1f}", f"{row[5]:.1f}", f"{row[6]:.1f}",
                      f"{row[7]:.1f}", f"{failing} fail" if failing else "pass"])
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("check-budgets: " + "  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    if aliases:
        shown = " ".join(f"{name} ({other})" for name, other in sorted(aliases.items()))
        print(f"check-budgets: read with the arcs of the pin that the view names as the same signal: {shown}")
    for reason, names in sorted(unchecked.items()):
        shown = sorted({re.sub(r"\[\d+\]$", "[*]", name) for name in names})
        print(f"check-budgets: not checked, {reason}: {' '.join(shown)}")
    failing = [row for row in rows if row[8] == "fail"]
    for row in failing[:20]:
        problems.append(f"{row[0]} {row[3]} misses its budget by {-row[7]:.1f} ps")
    if len(failing) > 20:
        problems.append(f"{len(failing) - 20} more pins miss their budgets")
    if not rows:
        problems.append("no pin was checked")
    for problem in problems:
        print(f"check-budgets: {problem}")
    print(f"check-budgets: {len(rows)} figures of {len({row[0] for row in rows})} pins, {len(failing)} failing, table in {args.table}")
    if problems:
        print(f"check-budgets: {args.top} FAIL")
        return 1
    print(f"check-budgets: {args.top} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
