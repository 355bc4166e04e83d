import os
import re

from gate_sim import ROOT, CheckError

MONITOR_TOP = "clock_edges_monitor"
GROUPS = ["u_group_factor", "u_group_recip", "u_group_rhs", "u_group_output", "u_group_schedule"]
SRAMS = [f"{bank}.{unit}.{macro}.ram"
         for bank, unit in [("u_factor_bank", "u_pair[0]"), ("u_factor_bank", "u_pair[1]"),
                            ("u_rhs_bank", "u_slot[0]"), ("u_rhs_bank", "u_slot[1]")]
         for macro in ("u_data", "u_check")]
EDGE_LINE = re.compile(r"^EDGES (\S+) (\S+) (\S+) (\d+) (\d+)$")


def lane_count():
    with open(os.path.join(ROOT, "rtl/trsm_tile.sv")) as handle:
        match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
    if not match:
        raise CheckError("no LANES parameter in rtl/trsm_tile.sv")
    return int(match.group(1))


def clock_nets(cells, kinds=("clock", "group", "lane", "sram"), spares=None):
    # Each clock is named by the instance that drives or takes it, and
    # followed on the net at that pin. A net that is not there is listed as
    # missing, never dropped. Spare clocks are named by their nets.
    wanted = []
    if "clock" in kinds:
        wanted.append(("clock", "clk", None, None))
    if "group" in kinds:
        wanted += [("group", group, f"{group}.u_gate.gate", "GCLK") for group in GROUPS]
    if "lane" in kinds:
        wanted += [("lane", f"u_lane[{lane}]", f"u_lane[{lane}].u_gate.gate", "GCLK") for lane in range(lane_count())]
    if "sram" in kinds:
        wanted += [("sram", sram, sram, "clk") for sram in SRAMS]
    nets, missing = [], []
    for kind, label, cell, pin in wanted:
        if cell is None:
            nets.append((kind, label, "clk"))
        elif cell in cells and pin in cells[cell][1]:
            nets.append((kind, label, cells[cell][1][pin]))
        else:
            missing.append(f"no {pin} pin of {cell} in the netlist")
    if "spare" in kinds:
        if spares is None:
            raise CheckError("spare clocks asked for without the netlist's spare cells")
        found, open_pins = spares.clock_nets()
        nets += [("spare", net, net) for net in sorted(found)]
        missing += [f"the clock pin {pin} of a spare cell is not connected" for pin in open_pins]
    return nets, missing


def reference(scope, net):
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return f"{scope}.{net}"
    return f"{scope}.\\{net} "


def write_monitor(path, scope, nets, windows):
    # Rising edges are counted for start <= t < end (ps). Any change to X or
    # Z inside the window, and a value other than 0 or 1 at its start (when
    # it starts after time 0) or at its end, counts as unknown.
    lines = ["`timescale 1ps/1ps",
             "module clock_edge_counter #(parameter string WINDOW = \"\", parameter string LABEL = \"\",",
             "                            parameter string NET = \"\", parameter longint START = 0,",
             "                            parameter longint END = 0) (input wire clock);",
             "  int rises = 0;",
             "  int unknown = 0;",
             "  always @(posedge clock) if ($time >= START && $time < END) rises++;",
             "  always @(clock) if ($time >= START && $time < END && clock !== 1'b0 && clock !== 1'b1) unknown++;",
             "  initial begin",
             "    if (START > 0) begin",
             "      #(START);",
             "      if (clock !== 1'b0 && clock !== 1'b1) unknown++;",
             "    end",
             "    #(END - START);",
             "    if (clock !== 1'b0 && clock !== 1'b1) unknown++;",
             "    $display(\"EDGES %s %s %s %0d %0d\", WINDOW, LABEL, NET, rises, unknown);",
             "  end",
             "endmodule",
             "",
             f"module {MONITOR_TOP};"]
    count = 0
    for window, (start_ps, end_ps) in windows.items():
        for _, label, net in nets:
            lines.append(f"  clock_edge_counter #(.WINDOW(\"{window}\"), .LABEL(\"{label}\"), .NET(\"{net}\"), "
                         f".START({start_ps}), .END({end_ps})) counter_{count} (.clock({reference(scope, net)}));")
            count += 1
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return ["--top", MONITOR_TOP, path]


def read_edges(text, nets, windows):
    # Every net must report once in every window, with no unknown value.
    counts, failures = {window: {} for window in windows}, []
    for line in text.splitlines():
        if not line.startswith("EDGES"):
            continue
        match = EDGE_LINE.match(line)
        if not match or match.group(1) not in windows:
            failures.append(f"unparsed monitor line: {line}")
            continue
        window, label, net, rises, unknown = match.groups()
        if label in counts[window]:
            failures.append(f"{label} reported twice in the {window} window")
        counts[window][label] = int(rises)
        if int(unknown):
            failures.append(f"{label} (net {net}) is unknown {unknown} times in the {window} window")
    for window in windows:
        for _, label, net in nets:
            if label not in counts[window]:
                failures.append(f"no edge count of {label} (net {net}) in the {window} window")
    return counts, failures
