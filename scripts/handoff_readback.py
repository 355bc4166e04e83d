#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "trsm_tile"
CORNERS = ("SS", "FF")
FLOP = "DFFHQNx1_ASAP7_75t_R"

# Pin groups in table order, with their direction at the block.
GROUPS = [
    ("in_data", "input"),
    ("in_valid", "input"),
    ("out_ready", "input"),
    ("in_ready", "output"),
    ("out_valid", "output"),
    ("out_data", "output"),
    ("tc_done", "output"),
    ("tc_error", "output"),
]
STREAM_PORTS = ["in_data", "in_valid", "out_ready", "in_ready", "out_valid", "out_data"]
CHECKS = (("setup", "max"), ("hold", "min"))

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", re.M)
DONE = "READBACK SESSION DONE"

# The kit's combinational libraries give some output pins a timing group,
# which OpenSTA skips with this warning. Every other warning fails the run.
KIT_WARNING = re.compile(r"^Warning 1212: /\S+/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$")


class ReadbackError(Exception):
    pass


def views(folder, corner):
    return {
        "model": os.path.join(folder, f"{TOP}_{corner}.lib"),
        "sdc": os.path.join(folder, f"{TOP}_func_{corner}.sdc"),
        "netlist": os.path.join(folder, f"{TOP}.v"),
        "spef": os.path.join(folder, f"{TOP}_{corner}.spef"),
    }


def block_ports(netlist):
    # Widths of the block's ports, from the module header of its netlist.
    ports = {}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports[name] = (direction, width)
            elif ports and re.match(r"\s*(wire|assign|[A-Za-z]\w*\s+\\?\S+\s*\()", line):
                break
    if not ports:
        raise ReadbackError(f"no port declarations in {netlist}")
    for name, direction in GROUPS:
        if name not in ports:
            raise ReadbackError(f"{netlist} has no port {name}")
        if ports[name][0] != direction:
            raise ReadbackError(f"{name} is an {ports[name][0]} in {netlist}, expected an {direction}")
    return ports


def bits(name, width):
    return [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]


def flop_name(bit):
    return re.sub(r"\[(\d+)\]", r"_\1", bit) + "_flop"


def top_netlist(ports):
    stream = {name for name, _ in GROUPS}
    declarations, instances, connections = [], [], []
    for name, (direction, width) in ports.items():
        bus = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} {bus}{name};")
        if name not in stream:
            connections.append(f"    .{name}({name})")
            continue
        declarations.append(f"  wire {bus}tile_{name};")
        connections.append(f"    .{name}(tile_{name})")
        for bit in bits(name, width):
            flop = flop_name(bit)
            if direction == "input":
                instances.append(f"  {FLOP} {flop} (.CLK(clk), .D({bit}), .QN(tile_{bit}));")
            else:
                instances.append(f"  {FLOP} {flop} (.CLK(clk), .D(tile_{bit}), .QN({bit}));")
    lines = [f"module chip_top ({', '.join(ports)});"]
    lines += declarations + [""] + instances + [""]
    lines += [f"  {TOP} tile (", ",\n".join(connections), "  );", "endmodule", ""]
    return "\n".join(lines)


def handoff_clock(sdc):
    # The clock, its uncertainty and the global derates of the hand-off SDC
    # go into the top as they stand. The SRAM derates stay out, because the
    # model's checks already hold them.
    with open(sdc) as handle:
        text = handle.read()
    kept = re.findall(r"^(?:create_clock .*|set_clock_uncertainty .*|set_propagated_clock .*"
                      r"|set_timing_derate -(?:early|late) [0-9.]+ -(?:cell|net)_delay)$", text, re.M)
    if not any(line.startswith("create_clock") for line in kept):
        raise ReadbackError(f"no create_clock in {sdc}")
    if not any(line.startswith("set_propagated_clock") for line in kept):
        raise ReadbackError(f"no propagated clock in {sdc}")
    if not any(line.startswith("set_timing_derate") for line in kept):
        raise ReadbackError(f"no derate in {sdc}")

    # Arrivals of the reference register, as flow/handoff_sdc.tcl writes them.
    match = re.search(r"sees the clock at (-?[0-9.]+) ps on a launch and (-?[0-9.]+) ps on a capture", text)
    if not match:
        raise ReadbackError(f"no launch and capture arrival in the comments of {sdc}")
    late, early = (float(value) for value in match.groups())
    return kept, late, early


def group_pins(prefix, name, width):
    pattern = f"{name}[*]" if width else name
    return f"[get_pins {{{prefix}{pattern}}}]" if prefix else f"[get_ports {{{pattern}}}]"


def report_lines(ports, prefix):
    lines = []
    for name, direction in GROUPS:
        objects = group_pins(prefix, name, ports[name][1])
        if prefix:
            selection = f"-to {objects}" if direction == "input" else f"-through {objects}"
        else:
            selection = f"-from {objects}" if direction == "input" else f"-to {objects}"
        for check, side in CHECKS:
            lines.append(f'puts "READBACK {name} {check}"')
            lines.append(f"report_checks {selection} -path_delay {side} -format full_clock_expanded -digits 2")
    lines.append(f'puts "{DONE}"')
    return lines


def top_script(corner, folder, ports, settings, netlist):
    files = views(folder, corner)
    kept, late, early = handoff_clock(files["sdc"])
    lines = [
        f"source {settings}",
        f"read_liberty [lsearch -inline [corner_libs {corner}] *_SEQ_RVT_*]",
        f"read_liberty {os.path.abspath(files['model'])}",
        f"read_verilog {netlist}",
        "link_design chip_top",
        "",
        *kept,
        "set_case_analysis 0 [get_ports scan_en]",
        "",
        "# Reference register arrivals",
        f"set_clock_latency -max {late} [get_pins *_flop/CLK]",
        f"set_clock_latency -min {early} [get_pins *_flop/CLK]",
        "",
        *report_lines(ports, "tile/"),
    ]
    return "\n".join(lines) + "\n", late, early


def block_script(corner, folder, ports, settings):
    files = views(folder, corner)
    lines = [
        f"source {settings}",
        f"foreach lib [corner_libs {corner}] {{ read_liberty $lib }}",
        f"read_verilog {os.path.abspath(files['netlist'])}",
        f"link_design {TOP}",
        f"read_spef {os.path.abspath(files['spef'])}",
        f"read_sdc {os.path.abspath(files['sdc'])}",
        "",
        *report_lines(ports, ""),
    ]
    return "\n".join(lines) + "\n"


def parse_log(path, failures):
    # Worst slack of each group and check, None where no path was found.
    with open(path) as handle:
        text = handle.read()
    if DONE not in text:
        failures.append(f"{path} ends before the last report")
    slacks, seen = {}, set()
    sections = re.split(r"^READBACK (\w+) (setup|hold)\n", text, flags=re.M)
    for index in range(1, len(sections) - 2, 3):
        name, check, body = sections[index], sections[index + 1], sections[index + 2].split(DONE)[0]
        seen.add((name, check))
        if "No paths found" in body:
            slacks[(name, check)] = None
            continue
        found = SLACK.findall(body)
        if len(found) != 1:
            failures.append(f"{path}: {name} {check}: expected one slack, read {len(found)}")
            continue
        slacks[(name, check)] = float(found[0][0])
    for name, _ in GROUPS:
        for check, _ in CHECKS:
            if (name, check) not in seen:
                failures.append(f"{path}: no report of {name} {check}")
    for line in re.findall(r"^(?:Error|Warning).*$", text, re.M):
        if not KIT_WARNING.match(line):
            failures.append(f"{path}: {line}")
    return slacks


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Times the hand-off model in a test top with a flop on every stream pin.")
    parser.add_argument("handoff", nargs="?", default="build/flow/handoff", help="hand-off folder")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    missing = [path for corner in CORNERS for path in views(args.handoff, corner).values() if not os.path.isfile(path)]
    for path in sorted(set(missing)):
        failures.append(f"missing view {path}")
    if failures:
        return finish(failures, [], args.out)

    settings = os.path.join(ROOT, "flow", "settings.tcl")
    try:
        ports = block_ports(views(args.handoff, "SS")["netlist"])
        netlist = os.path.abspath(os.path.join(args.out, "chip_top.v"))
        with open(netlist, "w") as handle:
            handle.write(top_netlist(ports))
        sessions, arrivals = {}, {}
        for corner in CORNERS:
            text, late, early = top_script(corner, args.handoff, ports, settings, netlist)
            arrivals[corner] = (late, early)
            sessions[("top", corner)] = text
            sessions[("block", corner)] = block_script(corner, args.handoff, ports, settings)
    except (OSError, ReadbackError) as error:
        return finish(failures + [str(error)], [], args.out)

    # The four sessions run side by side, each on one thread.
    running = {}
    for (kind, corner), text in sessions.items():
        script = os.path.join(args.out, f"{kind}_{corner}.tcl")
        with open(script, "w") as handle:
            handle.write(text)
        log = open(os.path.join(args.out, f"{kind}_{corner}.log"), "w")
        command = shlex.split(args.sta) + ["-no_init", "-no_splash", "-threads", "1", "-exit", script]
        try:
            running[(kind, corner)] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
        except OSError as error:
            log.close()
            failures.append(f"cannot start {args.sta}: {error}")
    if failures:
        for process, log in running.values():
            process.wait()
            log.close()
        return finish(failures, [], args.out)
    slacks = {}
    for (kind, corner), (process, log) in running.items():
        status = process.wait()
        log.close()
        if status:
            failures.append(f"sta exited with {status} on {log.name}")
        slacks[(kind, corner)] = parse_log(log.name, failures)

    # Table of block and top slack
    header = ["pins"] + [f"{corner} {check}" if kind == "block" else "top"
                         for corner in CORNERS for check, _ in CHECKS for kind in ("block", "top")]
    rows = []
    for name, _ in GROUPS:
        row = [name]
        for corner in CORNERS:
            for check, _ in CHECKS:
                for kind in ("block", "top"):
                    value = slacks[(kind, corner)].get((name, check))
                    row.append(show(value))
                    if value is None and (name, check) in slacks[(kind, corner)]:
                        failures.append(f"{kind} {corner} {check}: no timed path through {name}")
                    if kind == "top" and value is not None and value < 0:
                        failures.append(f"top {corner} {check}: {name} at {value:.1f} ps")
        rows.append(row)
    widths = [max(11, len(header[0]))] + [9] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Hand-off views {os.path.abspath(args.handoff)}",
             "Block slack is OpenSTA on the netlist and SPEF under the hand-off SDC, top slack is chip_top",
             "with the model and a DFFHQNx1 on every stream pin. Slacks in ps.",
             ""]
    for corner in CORNERS:
        late, early = arrivals[corner]
        lines.append(f"{corner}: flops of the top clocked at {late:.1f} ps (late) and {early:.1f} ps (early)")
    lines += ["", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    for name in STREAM_PORTS:
        lines.append(f"FF hold {name} {show(slacks[('top', 'FF')].get((name, 'hold')))} ps")
    return finish(failures, lines, args.out)


def finish(failures, lines, folder):
    lines = lines + [""] + [f"FAIL: {text}" for text in failures] if failures else lines
    lines.append(f"READBACK {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines).lstrip("\n") + "\n"
    print(text, end="")
    if os.path.isdir(folder):
        with open(os.path.join(folder, "readback.rpt"), "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
