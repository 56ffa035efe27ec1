#!/usr/bin/env python3
# Standard cells by unit from a hierarchical synthesis

import re
import sys

UNITS = [
    ("Op queues", r"thread\[[0-7]\]\.u_op_queue\."),
    ("Integer operand slots", r"u_int_slot\."),
    ("Scoreboard and select", r"u_select\."),
    ("Register file", r"u_regfile\."),
    ("Operand stage", r"u_operand\."),
    ("FMA", r"u_fma\."),
    ("Divider", r"u_div\."),
    ("Writeback queues", r"u_writeback\."),
    ("Load, store, integer result", r"u_(load_list|store_fifo|idiv_result)\."),
    ("Register bus", r"u_regs\."),
    ("Resets and top level", r""),
]
CELL_LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_[LRS]+|fakeregfile_64x64)$")
MODULE_LINE = re.compile(r"^=== (.+) ===$")


def unit_of(path):
    # Clock gates and other wrappers go with the unit that holds them
    for name, pattern in UNITS:
        if re.match(pattern, path + "."):
            return name
    raise ValueError(f"unit_cells: no unit for instance {path}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py synth_stat.txt")
    cells = {name: 0 for name, _ in UNITS}
    area = {name: 0.0 for name, _ in UNITS}
    macros = 0
    modules = 0
    unit = None

    # Add each module's own cells to its unit
    # Module names are the instance paths, because the RTL is read with its hierarchy kept.
    with open(sys.argv[1]) as report:
        for line in report:
            line = line.rstrip("\n")
            match = MODULE_LINE.match(line)
            if match:
                module = match.group(1)
                if module == "design hierarchy":
                    break
                path = module.split("$jelep_fpu.", 1)[1] if "$jelep_fpu." in module else ""
                if module != "jelep_fpu" and not path:
                    sys.exit(f"unit_cells: FAIL, module {module} is not an instance path")
                unit = unit_of(path)
                modules += 1
                continue
            match = CELL_LINE.match(line)
            if match and unit is not None:
                count, cell_area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
                if cell == "fakeregfile_64x64":
                    macros += count
                else:
                    cells[unit] += count
                    area[unit] += cell_area
    if modules == 0 or sum(cells.values()) == 0:
        sys.exit(f"unit_cells: FAIL, no module statistics in {sys.argv[1]}")
    if macros != 16:
        sys.exit(f"unit_cells: FAIL, {macros} register-file macros, wanted 16")

    # Print the table
    print(f"unit_cells: {modules} modules, {macros} macros")
    for name, _ in UNITS:
        print(f"unit_cells: {name:<28} {cells[name]:6d} cells {area[name]:8.1f} um2")
    print(f"unit_cells: {'Total':<28} {sum(cells.values()):6d} cells {sum(area.values()):8.1f} um2")


if __name__ == "__main__":
    main()
