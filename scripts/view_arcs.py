#!/usr/bin/env python3
"""Checks that written timing views let a chip time the scan ports.

In each Liberty file given, every scan_out[i] must have an arc from core_clk
and every scan_in[i] a setup and a hold check against core_clk, for i below
the chain count. A missing file, a file that does not parse, or a missing
port, arc or check fails.
"""
import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:\\.|[^"\\])*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}")
            return
        position = match.end()
        comment, string, continuation, punct, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif punct is not None:
            yield ("punct", punct)
        elif word is not None:
            yield ("word", word)


def parse(text):
    """Liberty groups as {'kind', 'args', 'attrs', 'groups'} trees."""
    root = {"kind": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    pending = []
    for kind, value in tokens(text):
        if kind == "punct" and value == "}":
            if pending or len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif kind == "punct" and value == "{":
            if len(pending) < 3 or pending[1] != "(" or pending[-1] != ")":
                raise ValueError(f"group without a name near {pending!r}")
            group = {"kind": pending[0], "args": [p for p in pending[2:-1] if p != ","],
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            pending = []
        elif kind == "punct" and value == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1]["attrs"][pending[0]] = " ".join(pending[2:])
            pending = []
        else:
            pending.append(value)
    if len(stack) != 1:
        raise ValueError("unbalanced braces at the end")
    return root


def timings(group):
    return [(t["attrs"].get("related_pin", ""), t["attrs"].get("timing_type", "combinational"))
            for t in group["groups"] if t["kind"] == "timing"]


def port_timings(cell):
    """{port name: [(related pin, timing type)]}, bus-level timing given to every bit."""
    found = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            for name in group["args"]:
                found.setdefault(name, []).extend(timings(group))
        elif group["kind"] == "bus":
            shared = timings(group)
            for pin in group["groups"]:
                if pin["kind"] == "pin":
                    for name in pin["args"]:
                        found.setdefault(name, []).extend(shared + timings(pin))
    return found


def check(path, chains, clock):
    try:
        with open(path) as handle:
            library = parse(handle.read())
    except (OSError, ValueError) as error:
        return [f"{path}: {error}"]
    cells = [g for lib in library["groups"] if lib["kind"] == "library"
             for g in lib["groups"] if g["kind"] == "cell"]
    if len(cells) != 1:
        return [f"{path}: {len(cells)} cells, expected one"]
    ports = port_timings(cells[0])
    misses = []
    for index in range(chains):
        out_name, in_name = f"scan_out[{index}]", f"scan_in[{index}]"
        if out_name not in ports:
            misses.append(f"{path}: no port {out_name}")
        elif not any(related == clock and kind in ("rising_edge", "falling_edge")
                     for related, kind in ports[out_name]):
            misses.append(f"{path}: {out_name} has no arc from {clock}")
        if in_name not in ports:
            misses.append(f"{path}: no port {in_name}")
            continue
        kinds = {kind for related, kind in ports[in_name] if related == clock}
        if not kinds & {"setup_rising", "setup_falling"}:
            misses.append(f"{path}: {in_name} has no setup check against {clock}")
        if not kinds & {"hold_rising", "hold_falling"}:
            misses.append(f"{path}: {in_name} has no hold check against {clock}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.libs:
        misses = check(path, args.chains, args.clock)
        for miss in misses[:20]:
            print(f"view_arcs: FAIL {miss}")
        if len(misses) > 20:
            print(f"view_arcs: FAIL {path}: {len(misses) - 20} more misses")
        if misses:
            failed = True
        else:
            print(f"view_arcs: pass {path}: {args.chains} scan outputs with an arc from {args.clock}, "
                  f"{args.chains} scan inputs with setup and hold checks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
