#!/usr/bin/env python3
# ----------------------------------------------------------------
# config_sources.py : compare or replace the [power] sources block
# ----------------------------------------------------------------
import argparse
import sys

BEGIN = "# power sources: begin"
END = "# power sources: end"

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("sources")
parser.add_argument("--write", action="store_true")
args = parser.parse_args()

text = open(args.config).read()
generated = open(args.sources).read()
start = text.find(BEGIN)
stop = text.find(END)
if start < 0 or stop < start:
    sys.exit(f"{args.config}: no '{BEGIN}' ... '{END}' block")
start += len(BEGIN) + 1
current = text[start:stop]

if current == generated:
    print(f"{args.config}: power sources match the layout")
    sys.exit(0)
if args.write:
    open(args.config, "w").write(text[:start] + generated + text[stop:])
    print(f"{args.config}: power sources rewritten from {args.sources}")
    sys.exit(0)
sys.exit(f"{args.config}: power sources differ from {args.sources}; run make top-power-sources")
