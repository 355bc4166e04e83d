#!/usr/bin/env python3
"""Copies sign-off's timing tables of mode scan_enable for scripts/scan_enable_timing.py.

With --damage, the setup slack of every scan_en row at one scan flop's SE
pin at SS is 1 ns lower, so that scan_en needs about 1 ns more before the
edge than the layout gives.
"""
import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder")
    parser.add_argument("out", help="timing folder to write")
    parser.add_argument("--damage", action="store_true")
    args = parser.parse_args()
    damaged = None
    for corner in ("SS", "TT", "FF"):
        source = os.path.join(args.timing, "scan_enable", corner, "sta.tsv")
        folder = os.path.join(args.out, "scan_enable", corner)
        os.makedirs(folder, exist_ok=True)
        if not args.damage or corner != "SS":
            shutil.copyfile(source, os.path.join(folder, "sta.tsv"))
            continue
        with open(source) as handle, open(os.path.join(folder, "sta.tsv"), "w") as out:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if (fields[0] == "slack" and len(fields) == 7 and fields[1] == "max" and fields[6] == "scan_en"
                        and fields[5].endswith("/SE") and damaged in (None, fields[5])):
                    damaged = fields[5]
                    fields[4] = f"{float(fields[4]) - 1.0:.6f}"
                    line = "\t".join(fields) + "\n"
                out.write(line)
    if args.damage and damaged is None:
        sys.exit("ERROR no setup row of scan_en at an SE pin in the SS table")


if __name__ == "__main__":
    main()
