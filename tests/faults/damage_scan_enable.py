#!/usr/bin/env python3
"""Copies sign-off's timing tables of mode scan_enable for scripts/scan_enable_timing.py.

With --damage, every slack row of the first SE pin in the SS table (a scan
flop's or a clock gate's) is left out, as if scan_en did not reach it.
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
    dropped = None
    for corner in ("SS", "TT", "FF"):
        source = os.path.join(args.timing, "scan_enable", corner, "sta.tsv")
        folder = os.path.join(args.out, "scan_enable", corner)
        os.makedirs(folder, exist_ok=True)
        if not args.damage or corner != "SS":
            shutil.copyfile(source, os.path.join(folder, "sta.tsv"))
            continue
        with open(source) as handle:
            lines = handle.readlines()
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 7 and fields[6] == "scan_en" and fields[5].endswith("/SE"):
                dropped = fields[5]
                break
        if dropped is None:
            sys.exit("ERROR no row of scan_en at an SE pin in the SS table")
        with open(os.path.join(folder, "sta.tsv"), "w") as out:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if not (fields[0] == "slack" and len(fields) == 7 and fields[5] == dropped):
                    out.write(line)


if __name__ == "__main__":
    main()
