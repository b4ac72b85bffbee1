#!/usr/bin/env python3
# ============================================================================
# check.py : structural reset-crossing check on the flattened RTL netlist
# ============================================================================
"""Reset-domain crossing check.

Reads the word-level netlist that tests/rdc/elaborate.tcl writes and finds
every register, latch or macro pin that takes, through logic, a value which
a reset input changes without a clock while the reader itself is not cleared
by that reset at the same moment.

For every net the check works out the set of reset inputs whose fall changes
the net with no clock edge: a reset input changes itself; a flip-flop with an
asynchronous clear, set or load changes with the inputs that reach those
pins; logic changes with any of its inputs. A flip-flop without asynchronous
controls, a macro output and a data input port change only at clock edges.

A reader is a flip-flop's data, enable and synchronous reset pins, a clock
gate's enable pins, and every macro pin except the clock. A reader whose pins
carry a reset R that does not also clear the reader asynchronously takes the
clear at a moment unrelated to its own clock, so two readers of the same clear
can resolve it differently. That is a miss, with one allowance: a flip-flop
whose data pin is wired straight to one such net, with no logic between, and
which is the only flip-flop of its clock so wired to it, makes the one
decision for its domain (a synchronizer's first stage). Inputs held in the
functional mode (scan_mode, scan_en) are taken at their held values where
they select a multiplexer.

Usage: check.py NETLIST.json [--show N]
Prints one line per miss and ends with 'RDC PASS' or 'RDC FAIL'. Anything it
cannot read or classify fails the check.
"""
import json
import sys
from collections import defaultdict

RESETS = ("rst_pix_n", "rst_core_n", "rst_axi_n")
# inputs held in the functional mode, and their values
HELD = {"scan_mode": 0, "scan_en": 0}

# cell type -> (pins read at the clock edge, asynchronous control pins, output pins)
FLOPS = {
    "$dff": (("D",), (), ("Q",)),
    "$dffe": (("D", "EN"), (), ("Q",)),
    "$sdff": (("D", "SRST"), (), ("Q",)),
    "$sdffe": (("D", "EN", "SRST"), (), ("Q",)),
    "$sdffce": (("D", "EN", "SRST"), (), ("Q",)),
    "$adff": (("D",), ("ARST",), ("Q",)),
    "$adffe": (("D", "EN"), ("ARST",), ("Q",)),
    "$aldff": (("D",), ("ALOAD", "AD"), ("Q",)),
    "$aldffe": (("D", "EN"), ("ALOAD", "AD"), ("Q",)),
    "$dffsr": (("D",), ("SET", "CLR"), ("Q",)),
    "$dffsre": (("D", "EN"), ("SET", "CLR"), ("Q",)),
}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
GATE_CELLS = {"sg13g2_slgcp_1": (("GATE", "SCE"), ("GCLK",))}
MACRO_PREFIX = "RM_IHPSG13_"


def fail(message):
    print(f"RDC FAIL: {message}")
    sys.exit(1)


def main():
    args = sys.argv[1:]
    show = 20
    if "--show" in args:
        i = args.index("--show")
        show = int(args[i + 1])
        del args[i:i + 2]
    if len(args) != 1:
        fail("usage: check.py NETLIST.json [--show N]")
    try:
        with open(args[0]) as f:
            netlist = json.load(f)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args[0]}: {error}")

    tops = [m for m, body in netlist["modules"].items()
            if body.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    top = netlist["modules"][tops[0]]

    # names: a public name for every bit where one exists
    name = {}
    for net, body in top["netnames"].items():
        public = not net.startswith("$")
        for i, bit in enumerate(body["bits"]):
            if isinstance(bit, str):
                continue
            label = net if len(body["bits"]) == 1 else f"{net}[{i}]"
            if bit not in name or (public and name[bit].startswith("$")):
                name[bit] = label

    # ports
    source = {}          # bit -> set of resets that change it without a clock
    held = {}            # bit -> value held in the functional mode
    for port, body in top["ports"].items():
        if body["direction"] != "input":
            continue
        for bit in body["bits"]:
            source[bit] = {port} if port in RESETS else set()
            if port in HELD:
                held[bit] = HELD[port]
    if any(p not in top["ports"] for p in HELD):
        fail(f"held inputs not found: {[p for p in HELD if p not in top['ports']]}")
    missing = [r for r in RESETS if r not in top["ports"]]
    if missing:
        fail(f"reset inputs not found: {missing}")

    # cells
    driver = {}          # bit -> (cell, kind)
    readers = []         # (cell name, kind, pins read, async pins)
    comb = {}            # cell -> (input bits, output bits)
    for cname, cell in top["cells"].items():
        ctype = cell["type"]
        conns = cell["connections"]
        dirs = cell.get("port_directions", {})
        if ctype in FLOPS:
            read, asyn, outs = FLOPS[ctype]
            for pin in outs:
                for bit in conns[pin]:
                    driver[bit] = (cname, "flop")
            readers.append((cname, "flop", read, asyn))
        elif ctype in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
            fail(f"latch {cname} ({ctype}) is not handled")
        elif ctype in GATE_CELLS:
            read, outs = GATE_CELLS[ctype]
            for pin in outs:
                for bit in conns[pin]:
                    driver[bit] = (cname, "gate")
            readers.append((cname, "gate", read, ()))
        elif ctype.startswith(MACRO_PREFIX):
            read = tuple(p for p, d in dirs.items() if d == "input" and p not in CLOCK_PINS)
            for p, d in dirs.items():
                if d == "output":
                    for bit in conns[p]:
                        driver[bit] = (cname, "macro")
            if not read:
                fail(f"macro {cname} has no pin directions")
            readers.append((cname, "macro", read, ()))
        elif ctype.startswith("$"):
            if ctype.startswith("$mem") or ctype in ("$print", "$check", "$assert", "$assume", "$cover"):
                if ctype.startswith("$mem"):
                    fail(f"memory {cname} left unmapped")
                continue
            ins, outs = [], []
            for pin, bits in conns.items():
                d = dirs.get(pin)
                if d is None:
                    # yosys internal cells: Y, Q outputs, the rest inputs
                    d = "output" if pin in ("Y", "Q", "X", "CO") else "input"
                (outs if d == "output" else ins).extend(b for b in bits if not isinstance(b, str))
            if ctype == "$mux" and len(conns["S"]) == 1 and conns["S"][0] in held:
                # a mux selected by a held input passes only the selected input
                ins = [b for b in conns["B" if held[conns["S"][0]] else "A"] if not isinstance(b, str)]
            comb[cname] = (ins, outs)
            for bit in outs:
                driver[bit] = (cname, "comb")
        else:
            fail(f"cell {cname} of type {ctype} is not known to the check")

    cells = top["cells"]

    # resets that change each net without a clock, by depth-first search
    sys.setrecursionlimit(1000000)
    done = {}
    undriven = set()

    def resets_of(bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in done:
            return done[bit]
        if bit in source:
            done[bit] = frozenset(source[bit])
            return done[bit]
        if bit not in driver:
            undriven.add(bit)        # undefined, never changes with a reset
            done[bit] = frozenset()
            return done[bit]
        cname, kind = driver[bit]
        done[bit] = frozenset()      # a loop through logic adds nothing
        result = set()
        if kind == "flop":
            _, asyn, _ = FLOPS[cells[cname]["type"]]
            for pin in asyn:
                for b in cells[cname]["connections"][pin]:
                    result |= resets_of(b)
        elif kind == "comb":
            for b in comb[cname][0]:
                result |= resets_of(b)
        done[bit] = frozenset(result)
        return done[bit]

    # registers wired straight to an asynchronously changing net
    direct = defaultdict(list)
    for cname, kind, read, asyn in readers:
        if kind == "flop" and len(cells[cname]["connections"]["D"]) == 1:
            bit = cells[cname]["connections"]["D"][0]
            if not isinstance(bit, str) and resets_of(bit):
                direct[(bit, tuple(cells[cname]["connections"]["CLK"]))].append(cname)

    def qname(cname):
        cell = cells[cname]
        pin = "Q" if "Q" in cell["connections"] else None
        if pin:
            bits = cell["connections"][pin]
            return name.get(bits[0], cname) if len(bits) == 1 else f"{name.get(bits[0], cname)}.."
        return cname

    def sources_in_cone(bits, unwanted):
        """Registers and ports whose asynchronous change reaches these bits."""
        found = set()
        seen = set()
        stack = [b for b in bits if not isinstance(b, str)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if not (resets_of(bit) & unwanted):
                continue
            if bit in source:
                found.add(name.get(bit, str(bit)))
                continue
            cname, kind = driver[bit]
            if kind == "flop":
                found.add(name.get(bit, cname))
            elif kind == "comb":
                stack.extend(b for b in comb[cname][0] if not isinstance(b, str))
        return found

    misses = []
    allowed = 0
    for cname, kind, read, asyn in readers:
        conns = cells[cname]["connections"]
        own = set()
        for pin in asyn:
            for b in conns[pin]:
                own |= resets_of(b)
        pins_in = [b for pin in read for b in conns.get(pin, [])]
        carried = set()
        for b in pins_in:
            carried |= resets_of(b)
        unwanted = carried - own
        if not unwanted:
            continue
        if kind == "flop" and len(conns["D"]) == 1 and all(
                not (resets_of(b) - own) for pin in read if pin != "D" for b in conns[pin]):
            bit = conns["D"][0]
            key = (bit, tuple(conns["CLK"]))
            if not isinstance(bit, str) and len(direct.get(key, [])) == 1:
                allowed += 1
                continue
        label = qname(cname) if kind == "flop" else f"{cname} ({cells[cname]['type']})"
        srcs = sorted(sources_in_cone(pins_in, unwanted))
        misses.append((label, sorted(unwanted), sorted(own), srcs))

    misses.sort()
    for label, unwanted, own, srcs in misses[:show] if show >= 0 else misses:
        more = "" if len(srcs) <= 6 else f" and {len(srcs) - 6} more"
        print(f"miss: {label} (cleared by {','.join(own) or 'none'}) takes {','.join(unwanted)} "
              f"from {', '.join(srcs[:6])}{more}")
    if show >= 0 and len(misses) > show:
        print(f"... {len(misses) - show} more misses")
    print(f"readers: {len(readers)}, single-register decisions: {allowed}, "
          f"undriven nets: {len(undriven)}, misses: {len(misses)}")
    if misses:
        print("RDC FAIL")
        sys.exit(1)
    print("RDC PASS")


if __name__ == "__main__":
    main()
