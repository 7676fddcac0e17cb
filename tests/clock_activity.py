#!/usr/bin/env python3
"""Clock gate activity of ccp in the testbench's runs: monitor generator and verdict."""

import argparse
import collections
import json
import pathlib
import re
import sys

# Margins of extra openings. An SRAM gate does not open in reset, so every
# opening without an access is a fault. A register gate opens in every reset
# cycle, and may also open for a load that writes the value a register
# already holds, which the monitor cannot tell from a useless opening; it
# gets the reset cycles plus this many. A gate over other gates is needed in
# the cycles in which one of them takes a high enable at the edge. It gets
# the register margin too, because its own enable may hold the reset where
# its lower gates' enables do not.
REGISTER_EXTRA = 16

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+?)\s*=\s*(\\\S+\s|\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
COPY = re.compile(r"_copy\d+$")

BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_")
RISING_FLOP = re.compile(r"(DFFH|SDFH|DFFASRH)\w*_ASAP7_")
OTHER_STORAGE = re.compile(r"(DFFL|SDFL|DHL|DLL)\w*_ASAP7_")
FLOP_OUTPUTS = ("QN", "Q")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

ACTIVITY = re.compile(r"^ACTIVITY (\S+) cycles (\d+) reset (\d+) openings (\d+) needed (\d+) missed (\d+) "
                      r"extra (\d+) split (\d+) unknown (\d+) late_unknown (\d+)$")
DUTY = re.compile(r"^DUTY (gate|bank) (\S+) cycles (\d+) enabled (\d+)$")
BANKS = 10


def read_netlist(path):
    """Cells by instance, and the loads of every net."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    cells = {}
    loads = collections.defaultdict(list)
    for cell, instance, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        name = instance[1:] if instance.startswith("\\") else instance
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    for target, source in ASSIGN.findall(text):
        loads[source.strip()].append((None, target.strip()))
    return cells, loads


def glob_regex(patterns):
    """Instance-name patterns with * and ? only, since names hold brackets."""
    parts = []
    for pattern in patterns:
        parts.append("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))
    return re.compile("(?:" + "|".join(parts) + r")$")


def trace_gate(name, cells, loads):
    """Macros, flops and clock gates that the gate's output reaches through buffers."""
    macros, flops, gates, problems = [], [], [], []
    seen = set()
    pending = [(cells[name][1].get("GCLK"), False)]
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, []):
            if load is None:
                pending.append((pin, inverted))
                continue
            cell, pins = cells[load]
            if BUFFER.match(cell) and pin == "A":
                pending.append((pins.get("Y"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((pins.get("Y"), not inverted))
            elif CLOCK_GATE.match(cell) and pin == "CLK" and not inverted:
                gates.append(load)
            elif RISING_FLOP.match(cell) and pin == "CLK" and not inverted:
                output = next((p for p in FLOP_OUTPUTS if p in pins), None)
                if output is None:
                    problems.append(f"flop {load} has no output pin")
                else:
                    flops.append((load, output))
            elif "clk" in pins and "ce_in" in pins and pin == "clk" and not inverted:
                macros.append(load)
            elif RISING_FLOP.match(cell) or OTHER_STORAGE.match(cell) or "ce_in" in pins or \
                    (CLOCK_GATE.match(cell) and pin == "CLK"):
                problems.append(f"{load} ({cell}) is clocked on the falling edge or is a latch")
            else:
                problems.append(f"{load} ({cell}) pin {pin} is not a clock load")
    if not macros and not flops and not gates:
        problems.append("reaches no macro, flop or clock gate")
    return sorted(macros), sorted(flops), sorted(gates), problems


def trace_lower_gates(gates, cells, loads):
    """Problems of the gates below an upper gate, each of which must clock macros or flops alone."""
    problems = []
    for gate in gates:
        _, _, below, gate_problems = trace_gate(gate, cells, loads)
        if below:
            gate_problems.append(f"clocks {len(below)} further clock gates")
        problems += [f"lower gate {gate}: {problem}" for problem in gate_problems]
    return problems


def reference(name, pin, rtl):
    """A reference from the testbench's top to a pin of a netlist or RTL instance."""
    if rtl:
        return f"ccp_tb.dut.{name}.{pin}" if pin else f"ccp_tb.dut.{name}"
    if PLAIN_NAME.match(name):
        return f"ccp_tb.dut.{name}.{pin}"
    return f"ccp_tb.dut.\\{name} .{pin}"


def monitor(args):
    cells, loads = read_netlist(args.netlist)
    gate_cells = [name for name, (cell, _) in cells.items() if CLOCK_GATE.match(cell)]
    for pattern in args.gates:
        if not any(glob_regex([pattern]).match(name) for name in gate_cells):
            sys.exit(f"FAIL clock-activity: no clock gate in {args.netlist} matches {pattern}")

    # The clock tree stage copies a gate to split its fanout; a gate and its
    # copies share one enable, so they are judged as one.
    selected = glob_regex(args.gates)
    groups = collections.defaultdict(list)
    for name in gate_cells:
        if selected.match(name):
            groups[COPY.sub("", name)].append(name)

    lines = [f"// Generated by tests/clock_activity.py from {args.netlist.name}; not for check-in",
             "module clock_activity;", ""]
    table = []
    failed = False
    for index, (name, copies) in enumerate(sorted(groups.items())):
        copies.sort(key=lambda copy: (copy != name, copy))
        macros, flops, lower, problems = [], [], [], []
        for copy in copies:
            copy_macros, copy_flops, copy_lower, copy_problems = trace_gate(copy, cells, loads)
            macros += copy_macros
            flops += copy_flops
            lower += copy_lower
            problems += copy_problems
        if lower and (macros or flops):
            problems.append(f"drives {len(lower)} clock gates beside {len(macros)} macros and {len(flops)} flops")
        lower = sorted(set(lower))
        problems += trace_lower_gates(lower, cells, loads)
        if args.rtl and flops and not problems:
            # The RTL names of a netlist's flops do not always select a
            # register bit (packed arrays are flattened), so register gates
            # are judged on netlists alone.
            print(f"clock-activity: {name} is a register gate, judged on netlists only")
            continue
        if problems:
            failed = True
            for problem in problems:
                print(f"FAIL clock-activity: {name}: {problem}")
            continue

        # An upper gate is needed where a lower gate opens, so the lower
        # gates' enables take the place of a macro's access.
        kind = "sram" if macros else "upper" if lower else "register"
        table.append({"gate": name, "kind": kind, "copies": len(copies), "macros": macros, "registers": len(flops),
                      "lower_gates": len(lower)})
        accesses = [reference(macro, "ce_in", args.rtl) for macro in macros]
        accesses += [reference(gate, pin, args.rtl) for gate in lower for pin in ("ENA", "SE")]
        states = [reference(flop, output, args.rtl) for flop, output in flops]
        gated = [reference(copy, "GCLK", args.rtl) for copy in copies]
        lines += [
            "  clock_activity_gate #(",
            f"    .NAME(\"{name}\"),",
            f"    .COPIES({len(copies)}),",
            f"    .ACCESS_WIDTH({max(len(accesses), 1)}),",
            f"    .STATE_WIDTH({max(len(states), 1)})",
            f"  ) gate_{index} (",
            f"    .clk      ({reference(copies[0], 'CLK', args.rtl)}),",
            "    .gated_clk({" + ", ".join(gated) + "}),",
            "    .rst_n    (ccp_tb.dut.rst_n),",
            "    .access   ({" + (", ".join(accesses) or "1'b0") + "}),",
            "    .state    ({" + (", ".join(states) or "1'b0") + "})",
            "  );",
            "",
        ]
    lines.append("endmodule")
    if failed:
        sys.exit(1)
    if not table:
        sys.exit("FAIL clock-activity: no gate left to judge")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    args.output.with_suffix(".json").write_text(json.dumps(table, indent=1) + "\n")
    kinds = collections.Counter(gate["kind"] for gate in table)
    print(f"clock-activity: {len(table)} gates with {sum(gate['copies'] for gate in table)} cells "
          f"from {args.netlist.name}: {kinds['sram']} SRAM gates, {kinds['register']} register gates, "
          f"{kinds['upper']} gates over {sum(gate['lower_gates'] for gate in table)} other gates")


def plusargs(args):
    design = json.loads(args.design.read_text())
    entries = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == f"+test={args.test}"]
    if len(entries) != 1:
        sys.exit(f"no single bench run +test={args.test} in {args.design}")
    print(f"{entries[0]} +period_ns={design['clocks'][0]['period_ns']}")


def read_run(folder, run):
    """The monitor's counts of one run, or the reasons it cannot be judged."""
    log = folder / f"{run}.log"
    status = folder / f"{run}.status"
    problems = []
    if not log.exists() or not status.exists():
        return {}, {}, None, [f"run {run} has no log or exit status in {folder}"]
    text = log.read_text(errors="replace").splitlines()
    fields = status.read_text().split()
    if len(fields) != 2 or not all(field.isdigit() for field in fields):
        return {}, {}, None, [f"run {run}: unreadable exit status file"]
    code, seconds = int(fields[0]), int(fields[1]) / 1000
    if code != 0:
        problems.append(f"run {run}: the simulator exited with {code}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append(f"run {run}: the testbench did not pass")
    counts, duties = {}, {}
    for line in text:
        if line.startswith("ACTIVITY "):
            match = ACTIVITY.match(line)
            if not match:
                problems.append(f"run {run}: unparsed line: {line}")
                continue
            counts[match.group(1)] = dict(zip(
                ("cycles", "reset", "openings", "needed", "missed", "extra", "split", "unknown", "late_unknown"),
                map(int, match.groups()[1:])))
        elif line.startswith("DUTY "):
            match = DUTY.match(line)
            if not match:
                problems.append(f"run {run}: unparsed line: {line}")
                continue
            duties[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
    return counts, duties, seconds, problems


def report(args):
    folder = args.folder
    table_file = folder / "clock_activity.json"
    if not table_file.exists():
        sys.exit(f"FAIL clock-activity: no gate list {table_file}")
    gates = json.loads(table_file.read_text())
    failures = []
    rows = []
    duty_runs = {}
    for run in args.runs:
        counts, duties, seconds, problems = read_run(folder, run)
        failures += problems
        duty_runs[run] = duties
        if seconds is not None:
            print(f"clock-activity: run {run} took {seconds:.1f} s")
        for gate in gates:
            name = gate["gate"]
            count = counts.get(name)
            if count is None:
                if not problems:
                    failures.append(f"run {run}: no counts for {name}")
                continue
            margin = 0 if gate["kind"] == "sram" else count["reset"] + REGISTER_EXTRA
            faults = len(failures)
            if count["cycles"] == 0:
                failures.append(f"{run} {name}: no clock edge reached the gate")
            if count["missed"]:
                failures.append(f"{run} {name}: closed in {count['missed']} cycles that needed it")
            if count["extra"] > margin:
                failures.append(f"{run} {name}: {count['extra']} extra openings, margin {margin}")
            if count["split"]:
                failures.append(f"{run} {name}: its copies disagreed in {count['split']} cycles")
            if count["late_unknown"]:
                failures.append(f"{run} {name}: unknown in {count['late_unknown']} cycles after reset")
            verdict = "pass" if len(failures) == faults else "FAIL"
            rows.append((run, name, f"{gate['kind']} {gate['copies']}", count, margin, verdict))

    width = max([len("gate")] + [len(row[1]) for row in rows])
    lines = [f"{'run':<13} {'gate':<{width}} {'cells':<11} {'cycles':>7} {'reset':>6} {'unknown':>7} "
             f"{'openings':>8} {'needed':>7} {'missed':>6} {'extra':>6} {'margin':>6} {'duty':>6} verdict"]
    for run, name, cells, count, margin, verdict in rows:
        duty = count["openings"] / count["cycles"] if count["cycles"] else 0.0
        lines.append(f"{run:<13} {name:<{width}} {cells:<11} {count['cycles']:>7} {count['reset']:>6} "
                     f"{count['unknown']:>7} {count['openings']:>8} {count['needed']:>7} {count['missed']:>6} "
                     f"{count['extra']:>6} {margin:>6} {duty:>6.3f} {verdict}")
    if args.duty:
        lines += duty_table(duty_runs.get(args.runs[0], {}), args.runs[0], args.duty, failures)
    for failure in failures:
        lines.append(f"FAIL clock-activity: {failure}")
    if failures:
        lines.append(f"FAIL clock-activity: {len(failures)} faults in {len(rows)} gate runs")
    else:
        lines.append(f"PASS clock-activity: {len(gates)} gates in {len(args.runs)} runs, no missed edge, "
                     f"extra openings within margin")
    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def duty_table(duties, run, path, failures):
    """Enable share of every clock gate and access share of every bank; the console gets banks and groups."""
    gates = {name.removeprefix("ccp_tb.dut."): value for (kind, name), value in duties.items() if kind == "gate"}
    banks = {name.removeprefix("ccp_tb.dut."): value for (kind, name), value in duties.items() if kind == "bank"}
    if not gates or len(banks) != BANKS or 0 in (cycles for cycles, _ in [*gates.values(), *banks.values()]):
        failures.append(f"run {run}: duty of {len(gates)} gates and {len(banks)} of {BANKS} banks")
        return []

    summary = [f"Access share of each bank and enable share of each clock gate in the RTL, run {run}", "",
               f"{'bank':<24} {'cycles':>7} {'accesses':>9} {'duty':>7}"]
    for name, (cycles, enabled) in sorted(banks.items()):
        summary.append(f"{name:<24} {cycles:>7} {enabled:>9} {enabled / cycles:>7.4f}")

    groups = collections.defaultdict(list)
    for name, (cycles, enabled) in gates.items():
        groups[re.sub(r"\[\d+\]", "[*]", name)].append(enabled / cycles)
    width = max(len(name) for name in [*groups, *gates])
    summary += ["", f"{'gates':<{width}} {'count':>5} {'min':>7} {'mean':>7} {'max':>7}"]
    for name, shares in sorted(groups.items()):
        summary.append(f"{name:<{width}} {len(shares):>5} {min(shares):>7.4f} {sum(shares) / len(shares):>7.4f} "
                       f"{max(shares):>7.4f}")

    detail = ["", f"{'gate':<{width}} {'cycles':>7} {'enabled':>8} {'share':>7}"]
    for name, (cycles, enabled) in sorted(gates.items()):
        detail.append(f"{name:<{width}} {cycles:>7} {enabled:>8} {enabled / cycles:>7.4f}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(summary + detail) + "\n")
    return [""] + summary + [f"{len(gates)} gates one by one in {path}", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("monitor", help="write the per-gate monitor of a netlist's clock gates")
    make.add_argument("netlist", type=pathlib.Path)
    make.add_argument("output", type=pathlib.Path)
    make.add_argument("--gates", nargs="+", required=True, help="instance-name patterns, * and ? only")
    make.add_argument("--rtl", action="store_true", help="refer to the RTL's hierarchy, not the netlist's cells")
    make.set_defaults(action=monitor)

    run = commands.add_parser("plusargs", help="the plusargs of one bench run as sign-off gives them")
    run.add_argument("design", type=pathlib.Path)
    run.add_argument("test")
    run.set_defaults(action=plusargs)

    judge = commands.add_parser("report", help="judge the runs' counts")
    judge.add_argument("folder", type=pathlib.Path)
    judge.add_argument("runs", nargs="+")
    judge.add_argument("--duty", type=pathlib.Path, help="write the RTL's enable and access shares here")
    judge.set_defaults(action=report)

    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    main()
