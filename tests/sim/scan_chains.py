#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain trace through a structural netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)

# Cells that a chain may pass through: output pin, input pin, inverting
PASS_CELLS = [
    (re.compile(r"^SDFH\w*_ASAP7_75t_\w+$"), "QN", "SI", True),
    (re.compile(r"^DLL\w*_ASAP7_75t_\w+$"),  "Q",  "D",  False),
    (re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), "Y", "A", False),
    (re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$"), "Y", "A", True),
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


def fail(message):
    print(f"FAIL  sim_scan_trace  {message}")
    sys.exit(1)


def net_name(text):
    return text.strip()


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    header = re.search(r"^\s*module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    if not header:
        fail(f"{path} holds no Verilog module")
    body = text[header.end():]

    # cells and the driver of every net
    cells = {}
    drivers = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        name = net_name(name)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if net and pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, pin))

    for target, source in ASSIGN.findall(body):
        drivers.setdefault(net_name(target), []).append(("assign", net_name(source)))

    if not cells:
        fail(f"no cell instances found in {path}")
    return cells, drivers


def trace(chain, cells, drivers):
    """Walk from scan_out back to scan_in; return the elements in shift order."""
    net = f"scan_out[{chain}]"
    elements = []
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            fail(f"chain {chain} loops at net {net}")
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            what = "no driver" if not found else f"{len(found)} drivers"
            fail(f"chain {chain} broken: net {net} has {what}")
        name, pin = found[0]
        if name == "assign":
            net = pin
            continue
        cell, connections = cells[name]
        if re.match(r"^SDFL", cell):
            fail(f"chain {chain}: falling-edge scan flop {name} ({cell}), not modelled by the shift check")
        for pattern, output, source, inverting in PASS_CELLS:
            if pattern.match(cell) and pin == output:
                elements.append((name, cell, inverting))
                net = connections.get(source, "")
                if not net:
                    fail(f"chain {chain} broken: pin {source} of {name} is unconnected")
                break
        else:
            fail(f"chain {chain} broken: net {net} is driven by {cell} {name} ({pin}), not by a chain element")
    elements.reverse()
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file that receives the bench's chain plusargs")
    options = parser.parse_args()

    cells, drivers = read_netlist(options.netlist)
    scan_flops = {name for name, (cell, _) in cells.items() if re.match(r"^SDF[HL]", cell)}
    if not scan_flops:
        fail(f"no scan flops in {options.netlist}")

    # A lockup latch adds no shift cycle, because it opens while the clock
    # of the flop before it is low, and the bench runs both clocks in phase.
    rows = []
    on_chain = set()
    for chain in range(CHAINS):
        elements = trace(chain, cells, drivers)
        flops = [name for name, cell, _ in elements if cell.startswith("SDF")]
        lockups = sum(1 for _, cell, _ in elements if cell.startswith("DLL"))
        inverting = sum(1 for _, _, invert in elements if invert) % 2
        for name in flops:
            if name in on_chain:
                fail(f"chain {chain}: flop {name} is on two chains")
            on_chain.add(name)
        if not flops:
            fail(f"chain {chain} holds no scan flop")
        rows.append((chain, len(flops), lockups, inverting, flops[0], flops[-1]))

    missing = sorted(scan_flops - on_chain)
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    print(f"{'Chain':>5}  {'Flops':>5}  {'Lockups':>7}  {'Inverts':>7}  First flop / last flop")
    for chain, length, lockups, inverting, first, last in rows:
        print(f"{chain:>5}  {length:>5}  {lockups:>7}  {inverting:>7}  {first} / {last}")
    print(f"{len(on_chain)} scan flops in {CHAINS} chains")

    with open(options.plusargs, "w") as handle:
        for chain, length, _, inverting, _, _ in rows:
            handle.write(f"+length{chain}={length} +invert{chain}={inverting}\n")


if __name__ == "__main__":
    main()
