#!/usr/bin/env python3
"""Checks the top's reset distribution in a flat gate netlist of rde_top.

The specification (Reset) asks for one synchronous reset register per slice
and one for the spine. In the netlist this means: five registers in u_reset
besides its synchronizer; the rst_n pin of each slice instance driven, through
buffers and inverters only, by a register of its own; and the fifth driving
no slice. With --branches (a netlist with the top's clock tree), each slice's
register must be clocked through that slice's edge buffer (clk_edge<k>) and
through no other slice's, and the spine's through none of them (Clocking).
A missing file, module or pin fails.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFFHQN|SDFH|SDFL|DFFLQN)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SLICES = [f"u_slice{index}" for index in range(4)]
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_module(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    body = match.group(1)
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in ASSIGN.findall(body):
        a, b = find(clean(left)), find(clean(right))
        if a != b:
            alias[a] = b
    cells = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        cells[clean(name)] = (cell, {pin: clean(net) for pin, net in CONNECTION.findall(pins)})
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            pins[pin] = find(net)
            if pin in OUTPUT_PINS and cell not in ("rde_slice",):
                drivers[pins[pin]] = name
    return cells, drivers


def trace_register(cells, drivers, net):
    """The register that drives net through repeaters, and the repeaters passed."""
    passed = []
    for _ in range(100):
        name = drivers.get(net)
        if name is None:
            return None, passed, f"net {net} has no cell driver"
        cell, pins = cells[name]
        if REGISTER.match(cell):
            return name, passed, ""
        if REPEATER.match(cell) and "A" in pins:
            passed.append(name)
            net = pins["A"]
            continue
        return None, passed, f"{name} ({cell}) drives it, which is neither a register nor a repeater"
    return None, passed, "a loop of repeaters"


def clock_path(cells, drivers, net):
    """Instances between a clock pin and the port, nearest first."""
    path = []
    for _ in range(200):
        name = drivers.get(net)
        if name is None:
            return path
        cell, pins = cells[name]
        path.append(name)
        if cell.startswith("ICG") and "CLK" in pins:
            net = pins["CLK"]
        elif "A" in pins:
            net = pins["A"]
        else:
            return path
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rde_top")
    parser.add_argument("--branches", action="store_true")
    args = parser.parse_args()
    try:
        cells, drivers = read_module(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"reset_tree: FAIL {error}")
        return 1
    misses = []
    distribution = sorted(name for name, (cell, _) in cells.items()
                          if REGISTER.match(cell) and name.startswith("u_reset.")
                          and not name.startswith("u_reset.u_sync."))
    print(f"reset_tree: {len(distribution)} distribution registers in u_reset: {', '.join(distribution)}")
    if len(distribution) != 5:
        misses.append(f"{len(distribution)} distribution registers in u_reset, expected 5")
    owner = {}
    for slice_name in SLICES:
        if slice_name not in cells or "rst_n" not in cells[slice_name][1]:
            misses.append(f"no pin {slice_name}/rst_n")
            continue
        register, passed, why = trace_register(cells, drivers, cells[slice_name][1]["rst_n"])
        if register is None:
            misses.append(f"{slice_name}/rst_n: {why}")
            continue
        print(f"reset_tree: {slice_name}/rst_n from {register} through {len(passed)} repeaters")
        if register not in distribution:
            misses.append(f"{slice_name}/rst_n comes from {register}, outside the distribution registers")
        owner.setdefault(register, []).append(slice_name)
    for register, slices in owner.items():
        if len(slices) > 1:
            misses.append(f"{register} drives rst_n of {' and '.join(slices)}")
    spine = [name for name in distribution if name not in owner]
    if len(spine) != 1:
        misses.append(f"{len(spine)} distribution registers drive no slice, expected one for the spine")
    if args.branches:
        for register, slices in owner.items():
            path = clock_path(cells, drivers, cells[register][1].get("CLK", ""))
            edges = [name for name in path if re.fullmatch(r"clk_edge\d", name)]
            wanted = [f"clk_edge{s[-1]}" for s in slices]
            print(f"reset_tree: {register} clocked through {', '.join(edges) or 'no edge buffer'}")
            if edges != wanted:
                misses.append(f"{register} (for {', '.join(slices)}) is clocked through "
                              f"{', '.join(edges) or 'no edge buffer'}, expected {', '.join(wanted)}")
        for register in spine:
            path = clock_path(cells, drivers, cells[register][1].get("CLK", ""))
            edges = [name for name in path if re.fullmatch(r"clk_edge\d", name)]
            print(f"reset_tree: {register} (spine) clocked through {', '.join(edges) or 'no edge buffer'}")
            if edges:
                misses.append(f"the spine's {register} is clocked through {', '.join(edges)}")
            if not path:
                misses.append(f"the spine's {register} has no clock driver")
    for miss in misses:
        print(f"reset_tree: FAIL {miss}")
    if not misses:
        print(f"reset_tree: pass {args.netlist}: one register per slice and one for the spine"
              + (", each on its own branch" if args.branches else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
