#!/usr/bin/env python3
# Worst-path table of a sign-off timing report

import argparse
import re
import sys

UNITS = [(r"thread\[\d+\]\.u_op_queue", "op queue"), (r"u_int_slot", "integer slots"),
         (r"u_select", "select"), (r"u_writeback", "writeback"), (r"u_fma", "FMA"),
         (r"u_div", "divider"), (r"u_regs", "register bus"), (r"u_regfile", "register file")]
DRIVER = re.compile(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+)\s+[\d.]+ [v^] (\S+) \((\S+)\)$")
PIN = re.compile(r"^\s+[\d.]+\s+(-?[\d.]+)\s+[\d.]+ [v^] (\S+) \((\S+)\)$")
EXTERNAL = re.compile(r"^\s+(-?[\d.]+)\s+[\d.]+ [v^] input external delay$")


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


def unit(name, port):
    if port:
        return "input port"
    for pattern, label in UNITS:
        if re.match(pattern, name):
            return label
    return name.split(".")[0] if "." in name else "top level"


# An input delay taken from a reference pin prints no external-delay line: the data path then starts
# after the reference pin's line, where the arrival time jumps by more than the next line's delay. A path
# with no such jump, or with more than one, is not read.
def hidden_input_delay(body):
    times = []
    for index, line in enumerate(body):
        match = DRIVER.match(line) or PIN.match(line)
        if match:
            columns = line.split()
            delay_column = 3 if DRIVER.match(line) else 1
            times.append((index, float(columns[delay_column]), float(columns[delay_column + 1])))
    jumps = [index for (index, _, time), (_, delay, next_time) in zip(times, times[1:])
             if abs(next_time - time - delay) > 0.0005]
    return jumps[0] if len(jumps) == 1 else None


def parse(path, text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text.strip()):
        head = re.match(r"Startpoint: (\S+)(.*)\n(?:\s+\(.*\)\n)?Endpoint: (\S+)", block)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$", block, re.M)
        body = block.split("data arrival time")[0].splitlines()
        if not head or not slack or len(body) < 2:
            fail(f"{path}: path {len(paths) + 1} is incomplete")
        start, port, end = head.group(1), "input port" in head.group(2), head.group(3)
        sums = {"cell": 0.0, "wire": 0.0, "macro": 0.0}
        launch = next((i for i, line in enumerate(body)
                       if (EXTERNAL.match(line) if port else f" {start}/" in line)), None)
        if launch is None and port:
            launch = hidden_input_delay(body)
        if launch is None:
            fail(f"{path}: no launch point for {start}")

        # Sum the data path, each driver line with the net delay into its inputs
        for line in body[launch + 1:-1]:
            driver, pin = DRIVER.match(line), PIN.match(line)
            if driver:
                kind = "macro" if "fakeregfile" in driver.group(3) else "cell"
                sums[kind] += float(driver.group(1))
            elif pin:
                sums["wire"] += float(pin.group(1))
            else:
                fail(f"{path}: cannot parse '{line.strip()}'")
        paths.append((float(slack.group(1)), start, end, unit(start, port), unit(end, False), sums))
    return paths


arguments = argparse.ArgumentParser(description="Print the worst paths of a sign-off setup or hold report")
arguments.add_argument("report")
arguments.add_argument("--count", type=int, default=5)
options = arguments.parse_args()

try:
    with open(options.report) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {options.report}: {error.strerror}")
if "Startpoint: " not in text:
    fail(f"{options.report}: no path found")

print(f"worst_paths: reading {options.report}")
rows = sorted(parse(options.report, text), key=lambda row: row[0])[:options.count]
print(f"{'slack ps':>9}  {'cell ps':>8}  {'wire ps':>8}  {'macro ps':>8}  dominant  start -> end  (units)")
for slack, start, end, start_unit, end_unit, sums in rows:
    dominant = max(sums, key=sums.get)
    units = start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
    print(f"{slack * 1000:9.1f}  {sums['cell'] * 1000:8.1f}  {sums['wire'] * 1000:8.1f}  "
          f"{sums['macro'] * 1000:8.1f}  {dominant:8}  {start} -> {end}  ({units})")
