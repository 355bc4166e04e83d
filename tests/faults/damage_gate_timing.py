#!/usr/bin/env python3
"""Writes timing tables for scripts/gate_timing.py from a netlist alone.

Every gate enable and every SRAM input gets 100 ps of setup and hold slack
at SS and FF. With --damage, the enable of the gate of the error count keeps
10 ps of setup at SS, under the release's floor of 15 ps. The check must
pass on the first table and fail on the second, so that it runs on a
netlist without a sign-off run (CI's placed netlist).
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_sim import netlist_cells  # noqa: E402
from gate_timing import macro_pins  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out", help="timing folder to write")
    parser.add_argument("--damage", action="store_true")
    args = parser.parse_args()
    cells = netlist_cells(args.netlist)
    macros = {name for name, (master, _) in cells.items() if master.startswith("fakeram")}
    gates = [name for name, (master, _) in cells.items() if master.startswith("ICG") and not name.startswith("spare_")]
    # The error count's gate: the one whose output reaches error_count's
    # clock pins through clock buffers.
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    target = None
    for name, (master, pins) in cells.items():
        if re.match(r"^u_ctrl_status\.error_count\[0\]", name):
            net = pins.get("CLK")
            while net in drivers and not cells[drivers[net]][0].startswith("ICG"):
                net = cells[drivers[net]][1].get("A")
            target = drivers.get(net)
    if target is None:
        sys.exit("ERROR no gate found above error_count[0]")
    ends = [f"{gate}/ENA" for gate in gates] + [pin for pin in macro_pins(args.netlist, macros)
                                                 if not pin.split("/")[-1].startswith(("clk", "rd_out"))]
    for corner in ("SS", "FF"):
        folder = os.path.join(args.out, "func", corner)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "sta.tsv"), "w") as handle:
            for side in ("max", "min"):
                for end in ends:
                    value = 0.100
                    if args.damage and side == "max" and corner == "SS" and end == f"{target}/ENA":
                        value = 0.010
                    handle.write(f"slack\t{side}\t0\t-\t{value:.6f}\t{end}\tsynthetic\n")
    print(f"{len(ends)} endpoints written to {args.out}; error count gate {target}"
          + (", its setup slack at SS set to 10 ps" if args.damage else ""))


if __name__ == "__main__":
    main()
