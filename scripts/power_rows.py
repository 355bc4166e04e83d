#!/usr/bin/env python3
import argparse
import os
import re
import sys

from gate_sim import CheckError, netlist_cells

LANES = 4
SCOPE = ["trsm_tile_tb", "dut"]
LANE_REGISTER = re.compile(r"^u_lane\[(\d)\]\.(?:lane\.)?([A-Za-z]\w*?)((?:\[\d+\])*)\$\w+$")
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
HEADER_LINE = re.compile(r'^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|DATE|VENDOR|DIVIDER|TIMESCALE|DURATION)\b.*\)$')

# READ CONDITIONS
# Each row names the flag registers whose value says the row is read in that
# cycle: "lane." flags are the row's own lane, others are taken as written,
# with {lane} for the lane. A leading "!" reads the flag clear. A row whose
# condition joins two flags takes the looser one, marked as a bound; a list
# of flags is their sum.
ALWAYS = ()

DATAPATH = {
    2: "a_fraction b_fraction c_significand c_trailing shift reference sign subtract",
    3: "row0 row1 row2 row3 addend carry_in tail reference sign",
    4: "x y addend low low_carry tail reference sign",
    5: "total tail reference sign",
    6: "magnitude tail reference sign",
    7: "top leading zero trailing tail reference sign",
    8: "fraction round leading trailing tail zero exponent sign",
}


def read_table():
    table = {
        "gate_enable": (ALWAYS, True),
        "hold": (("u_sequencer.issue_term[{lane}]",), False),
        "t_word": (("u_sequencer.issue_b_load[{lane}]", "u_sequencer.issue_c_init[{lane}]"), False),
        "stage1_a": (("lane.stage1_term",), True),
        "stage1_b": (("lane.stage1_term",), True),
        "stage1_c": (ALWAYS, True),
        "stage1_c_zero": (("lane.stage1_term",), True),
        "stage1_c_infinite": (("lane.stage1_term",), True),
        "stage1_c_nan": (("lane.stage1_term",), True),
        "out_word": (("u_lane[0].lane.out_valid",), True),
        "out_valid": (ALWAYS, True),
        "out_invalid": (ALWAYS, True),
        "out_overflow": (ALWAYS, True),
    }
    for k in range(1, 9):
        table[f"stage{k}_index"] = ((f"lane.stage{k}_capture",), True)
        for flag in ("term", "capture", "result"):
            table[f"stage{k}_{flag}"] = (ALWAYS, True)
    # The special flag is set on every slot without a term, so a clear
    # special flag alone means a term whose rounded sum is used.
    for k, rows in DATAPATH.items():
        table[f"stage{k}_special"] = (ALWAYS, True)
        table[f"stage{k}_special_word"] = ((f"lane.stage{k}_special",), True)
        table[f"stage{k}_invalid"] = ((f"lane.stage{k}_term",), True)
        for row in rows.split():
            table[f"stage{k}_{row}"] = ((f"!lane.stage{k}_special",), True)
    return table


READS = read_table()


class ReportError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    return path


def instance_power(path):
    # Rows of the timer's instance report: internal, switching, leakage and
    # total power in W, then the instance.
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 4 or not lines[2].startswith("-----"):
        raise ReportError(f"{path} has no table head")
    rows = {}
    for number, line in enumerate(lines[3:], 4):
        words = line.split()
        if len(words) != 5:
            raise ReportError(f"unparsed line {number} in {path}: {line}")
        try:
            values = [float(word) for word in words[:4]]
        except ValueError:
            raise ReportError(f"unparsed line {number} in {path}: {line}") from None
        name = words[4].replace("\\", "")
        if name in rows:
            raise ReportError(f"{name} twice in {path}")
        rows[name] = values[3]
    if not rows:
        raise ReportError(f"no rows in {path}")
    return rows


def read_saif(path):
    with open(need(path)) as handle:
        lines = [line.strip() for line in handle]
    nets, stack, in_net, duration = {}, [], False, None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        if line.startswith("(INSTANCE "):
            stack.append(line.split(" ", 1)[1].replace("\\", ""))
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net:
            match = NET_LINE.match(line)
            if not match:
                raise ReportError(f"unparsed line {number} in {path}: {line}")
            if stack == SCOPE:
                nets[match.group(1).replace("\\", "")] = int(match.group(3))
        elif line == "(SAIFILE" and number == 1:
            continue
        elif HEADER_LINE.match(line):
            found = re.match(r"^\(DURATION (\d+)\)$", line)
            if found:
                duration = int(found.group(1))
        else:
            raise ReportError(f"unparsed line {number} in {path}: {line}")
    if not duration or not nets:
        raise ReportError(f"{path} holds no duration or no nets of {'/'.join(SCOPE)}")
    return nets, duration


def read_netlist(path):
    try:
        return netlist_cells(need(path))
    except CheckError as error:
        raise ReportError(str(error)) from None


def report_figures(path):
    # The check's own table gives the registers group, against which the
    # rows read here must add up.
    with open(need(path)) as handle:
        text = handle.read()
    match = re.search(r"^registers\s+(\d+)\s+([\d.]+)\s+([\d.]+)$", text, re.M)
    if not match:
        raise ReportError(f"no registers line in {path}")
    return int(match.group(1)), float(match.group(2)), float(match.group(3))


class FlagDuty:
    def __init__(self, cells, nets, duration):
        self.nets, self.duration = nets, duration
        self.registers = {}
        for name, (master, pins) in cells.items():
            if "$" in name and "CLK" in pins:
                self.registers.setdefault(name.split("$", 1)[0], []).append((master, pins))

    def __call__(self, name):
        found = self.registers.get(name, [])
        if len(found) != 1:
            raise ReportError(f"{len(found)} flag registers named {name} in the netlist")
        master, pins = found[0]
        # The scan flops of the kit have only QN, so the flag is set while
        # QN is low.
        if "Q" in pins:
            net, inverted = pins["Q"], False
        elif "QN" in pins:
            net, inverted = pins["QN"], True
        else:
            raise ReportError(f"flag register {name} ({master}) drives no Q or QN net")
        if net not in self.nets:
            raise ReportError(f"no activity of net {net}, the output of flag register {name}")
        duty = self.nets[net] / self.duration
        return 1.0 - duty if inverted else duty


def condition_share(flags, lane, duty):
    total = 0.0
    for flag in flags:
        clear = flag.startswith("!")
        name = flag.lstrip("!")
        name = f"u_lane[{lane}].{name}" if name.startswith("lane.") else name.format(lane=lane)
        value = duty(name)
        total += 1.0 - value if clear else value
    return min(total, 1.0) if flags else 1.0


def condition_text(flags, exact):
    if not flags:
        return "every cycle"
    words = []
    for flag in flags:
        name = flag.lstrip("!")
        lane = re.match(r"u_lane\[(\d)\]\.lane\.(\w+)$", name)
        if name.startswith("lane."):
            name = name[len("lane."):]
        elif lane:
            name = f"lane {lane.group(1)} {lane.group(2)}"
        else:
            name = name.replace("[{lane}]", "")
        words.append(f"{name} {'clear' if flag.startswith('!') else 'set'}")
    return " or ".join(words) + ("" if exact else ", a bound")


def group_of(row):
    match = re.match(r"stage(\d)_", row)
    if match:
        return f"stage {match.group(1)}"
    return {"hold": "issue", "t_word": "issue", "gate_enable": "lane clock gate"}.get(row, "outputs")


# ROWS
def lane_rows(folder):
    power_dir = os.path.join(folder, "power")
    cells = read_netlist(os.path.join(power_dir, "netlist.v"))
    busy = instance_power(os.path.join(power_dir, "busy_registers.rpt"))
    idle = instance_power(os.path.join(power_dir, "idle_registers.rpt"))
    nets, duration = read_saif(os.path.join(power_dir, "busy.saif"))
    count, busy_group, idle_group = report_figures(os.path.join(folder, "idle_power_report.rpt"))

    if set(busy) != set(idle):
        raise ReportError("busy_registers.rpt and idle_registers.rpt list different registers")
    if len(busy) != count:
        raise ReportError(f"busy_registers.rpt has {len(busy)} rows, the check counted {count} registers")
    for window, rows, figure in (("full load", busy, busy_group), ("idle", idle, idle_group)):
        if abs(1e3 * sum(rows.values()) - figure) > 0.0015:
            raise ReportError(f"the register rows add up to {1e3 * sum(rows.values()):.4f} mW at {window}, "
                              f"the check's registers line to {figure:.3f} mW")
    registers = [name for name, (master, pins) in cells.items() if "CLK" in pins and not master.startswith("ICG")]
    if len(registers) != count:
        raise ReportError(f"the netlist holds {len(registers)} registers, the check counted {count}")
    missing = [name for name in registers if name not in busy]
    if missing:
        raise ReportError(f"{len(missing)} lane registers of the netlist have no power row, such as {missing[0]}")

    rows = {}
    for name in busy:
        if not name.startswith("u_lane["):
            continue
        match = LANE_REGISTER.match(name)
        if not match:
            raise ReportError(f"unparsed lane register name {name}")
        lane, row = int(match.group(1)), match.group(2)
        if row not in READS:
            raise ReportError(f"lane row {row} ({name}) has no read condition")
        entry = rows.setdefault(row, {"flops": 0, "busy": 0.0, "idle": 0.0, "lanes": {}})
        entry["flops"] += 1
        entry["busy"] += busy[name]
        entry["idle"] += idle[name]
        entry["lanes"][lane] = entry["lanes"].get(lane, 0) + 1

    duty = FlagDuty(cells, nets, duration)
    for k in range(2, 9):
        for lane in range(LANES):
            used = 1.0 - duty(f"u_lane[{lane}].lane.stage{k}_special")
            term = duty(f"u_lane[{lane}].lane.stage{k}_term")
            if used > term + 0.002:
                raise ReportError(f"lane {lane} stage {k}: the special flag is clear {100 * used:.1f}% of the "
                                  f"time, the term flag set only {100 * term:.1f}%; flag polarity misread")
    for row, entry in rows.items():
        flags, _ = READS[row]
        weighted = sum(count * condition_share(flags, lane, duty) for lane, count in entry["lanes"].items())
        entry["read"] = weighted / entry["flops"]
    return rows, (count, sum(busy.values()), sum(idle.values())), duration


# REPORT
def write_report(folder, rows, group, duration, target):
    order = ["issue"] + [f"stage {k}" for k in range(1, 9)] + ["outputs", "lane clock gate"]
    line = "{:<22} {:>6} {:>10} {:>9} {:>7}   {}"
    lines = ["Register rows of the lanes", "",
             f"{'Check':12} {folder}",
             f"{'Full load':12} {duration / 1000:.0f} ns of activity in power/busy.saif", "",
             "Power at SS (mW) over the four lanes, and the share of clock cycles at full load",
             "in which the row's value is read", "",
             line.format("row", "flops", "full load", "idle", "read", "read when")]
    totals = {"flops": 0, "busy": 0.0, "idle": 0.0}
    for name in order:
        members = sorted((row for row in rows if group_of(row) == name), key=lambda row: -rows[row]["busy"])
        if not members:
            continue
        lines.append("")
        for row in members:
            entry = rows[row]
            flags, exact = READS[row]
            lines.append(line.format(row, entry["flops"], f"{1e3 * entry['busy']:.3f}", f"{1e3 * entry['idle']:.3f}",
                                     f"{100 * entry['read']:.1f}%", condition_text(flags, exact)))
        flops = sum(rows[row]["flops"] for row in members)
        busy = sum(rows[row]["busy"] for row in members)
        idle = sum(rows[row]["idle"] for row in members)
        lines.append(line.format(f"{name}, total", flops, f"{1e3 * busy:.3f}", f"{1e3 * idle:.3f}", "", ""))
        totals["flops"] += flops
        totals["busy"] += busy
        totals["idle"] += idle

    count, busy_group, idle_group = group
    lines += ["", line.format("lane rows", totals["flops"], f"{1e3 * totals['busy']:.3f}", f"{1e3 * totals['idle']:.3f}", "", ""),
              line.format("registers group", count, f"{1e3 * busy_group:.3f}", f"{1e3 * idle_group:.3f}", "", ""),
              line.format("lane share", f"{100 * totals['flops'] / count:.1f}%", f"{100 * totals['busy'] / busy_group:.1f}%",
                          f"{100 * totals['idle'] / idle_group:.1f}%", "", ""),
              "",
              "A row is a lane register's name without its lane and bit. Every lane row has a read",
              "condition in scripts/power_rows.py, or the report stops. The read share is the duty of",
              "the flag register in the full-load window, weighted by the row's flops in each lane;",
              "a bound is the share of the looser flag where two flags make the condition.", ""]
    with open(target, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines))
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-dir", required=True, help="folder of a finished idle-power check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        rows, group, duration = lane_rows(args.check_dir)
        totals = write_report(args.check_dir, rows, group, duration, args.out)
    except (ReportError, OSError) as error:
        print(f"ERROR: {error}")
        sys.exit(1)
    print(f"ROWS {len(rows)} lane rows, {totals['flops']} flops, full load {1e3 * totals['busy']:.3f} mW, "
          f"idle {1e3 * totals['idle']:.3f} mW, {100 * totals['busy'] / group[1]:.1f}% of the registers at full load")
    print(f"ROWS report {args.out}")


if __name__ == "__main__":
    main()
