#!/usr/bin/env python3
# ==========================================================================
# find_points.py: released gates that ECO 1 joins, found by function
# ==========================================================================
"""Usage: find_points.py NETLIST LIBERTY_DIR

Simulates the released top's netlist with the kit's cell functions, from
random register and port values with the address register swept through
every value, and prints each net whose function is one of the decoder's
terms that the change joins. The names in logic.tcl are checked against
this list, and the run fails when one of them no longer holds its term.
"""

import glob
import gzip
import random
import re
import sys

PATTERNS = 4096

# Points that logic.tcl names: instance, pin, term
POINTS = [
    ("_13153_", "Y", "unknown_address"),
    ("_13154_", "B", "unknown_address"),
    ("_17761_", "B", "unknown_address"),
    ("_13220_", "Y", "write_branch"),
    ("_13543_", "Y", "read_branch_n"),
]


def cell_functions(liberty_dir):
    functions, directions = {}, {}
    for path in sorted(glob.glob(liberty_dir + "/asap7sc7p5t_*_[LR]VT_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = [m for m in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
            functions[match.group(1)] = {}
            directions[match.group(1)] = {}
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                block = body[pin.end():stop]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
                directions[match.group(1)][pin.group(1)] = direction.group(1) if direction else ""
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", expression)
                    functions[match.group(1)][pin.group(1)] = compile(expression, pin.group(1), "eval")
    return functions, directions


def read_netlist(path):
    text = open(path).read()
    inputs = []
    for range_text, names in re.findall(r"\n\s*input\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in (n.strip() for n in names.split(",")):
            if range_text:
                high, low = map(int, range_text[1:-1].split(":"))
                inputs += ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    cells = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)))
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return inputs, cells


def main():
    netlist, liberty_dir = sys.argv[1], sys.argv[2]
    functions, directions = cell_functions(liberty_dir)
    inputs, cells = read_netlist(netlist)
    mask = (1 << PATTERNS) - 1
    rng = random.Random(1)
    # A quarter of the patterns are in the write branch, a quarter in the
    # read branch, and each quarter sweeps the address
    address = [(pattern // 4) % 256 for pattern in range(PATTERNS)]
    scenario = [pattern % 4 for pattern in range(PATTERNS)]

    def combinational(master):
        return (master in functions and functions[master]
                and not master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "TIE")))

    # Sources: ports, and the outputs of registers, gates and macros
    value = {net: rng.getrandbits(PATTERNS) for net in inputs}
    registers = {}
    for master, name, pins in cells:
        plain = name.split("$")[0]
        if master.startswith("TIEHI"):
            value.update({net: mask for net in pins.values()})
        elif master.startswith("TIELO"):
            value.update({net: 0 for net in pins.values()})
        elif not combinational(master):
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin, "output") == "output":
                    value[net] = rng.getrandbits(PATTERNS)
            if "QN" in pins:
                registers[plain] = pins["QN"]
    def force_low(name, patterns):
        # A register at 1 has its inverted output at 0
        net = registers[name]
        value[net] &= ~sum(1 << p for p in patterns) & mask

    def force_high(name, patterns):
        value[registers[name]] |= sum(1 << p for p in patterns)

    for bit in range(8):
        net = registers["u_decoder.header_word1[%d]" % bit]
        value[net] = sum(1 << p for p in range(PATTERNS) if not (address[p] >> bit) & 1)
    branch = [p for p in range(PATTERNS) if scenario[p] < 2]
    force_high("u_decoder.state[0]", branch)
    force_low("u_decoder.state[1]", branch)
    force_high("u_decoder.state[2]", branch)
    force_high("u_decoder.decoded_task", branch)
    force_high("u_decoder.decoded_fill", branch)
    force_low("u_decoder.decoded_write", [p for p in branch if scenario[p] == 0])
    force_high("u_decoder.decoded_write", [p for p in branch if scenario[p] == 1])
    force_low("u_decoder.decoded_read", [p for p in branch if scenario[p] == 1])

    # Gates in order of their inputs
    waiting = {}
    count = {}
    ready = []
    for index, (master, name, pins) in enumerate(cells):
        if not combinational(master):
            continue
        inputs_of = [net for pin, net in pins.items() if directions[master].get(pin) == "input"]
        count[index] = sum(1 for net in inputs_of if net not in value)
        for net in inputs_of:
            if net not in value:
                waiting.setdefault(net, []).append(index)
        if count[index] == 0:
            ready.append(index)
    while ready:
        master, name, pins = cells[ready.pop()]
        env = {pin: value[net] for pin, net in pins.items() if directions[master].get(pin) == "input"}
        for pin, code in functions[master].items():
            if pin in pins:
                value[pins[pin]] = eval(code, {}, env) & mask
                for index in waiting.get(pins[pin], []):
                    count[index] -= 1
                    if count[index] == 0:
                        ready.append(index)

    # The decoder's terms from its registers' values
    def register(name):
        return ~value[registers[name]] & mask
    state = [register("u_decoder.state[%d]" % bit) for bit in range(3)]
    decoded = {kind: register("u_decoder.decoded_" + kind) for kind in ("task", "fill", "write", "read")}
    act = ~state[0] & state[1] & ~state[2] & mask
    known = sum(1 << p for p in range(PATTERNS) if address[p] in (0, 1, 4, 5, 6, 7, 8, 9))
    read_only = sum(1 << p for p in range(PATTERNS) if address[p] in (8, 9, 10))
    write = act & ~decoded["task"] & ~decoded["fill"] & decoded["write"] & mask

    # Each term as the bits it must hold where it matters. The released
    # write branch also waits on busy writable registers, which no read-only
    # address is, so it only has to be the write branch at those addresses
    # and never outside it.
    terms = {
        "unknown_address": (~known & mask, mask),
        "write_branch": (write & read_only, read_only),
        "read_branch_n": (~(act & ~decoded["task"] & ~decoded["fill"] & ~decoded["write"]
                            & decoded["read"]) & mask, mask),
    }

    def holds(bits, term):
        wanted, care = terms[term]
        inside = term != "write_branch" or bits & ~write & mask == 0
        return bits & care == wanted and inside

    for term in sorted(terms):
        nets = sorted(net for net, bits in value.items() if holds(bits, term))
        print("term %-16s nets %s" % (term, " ".join(nets) or "none"))

    failed = 0
    by_name = {name: pins for master, name, pins in cells}
    for name, pin, term in POINTS:
        net = by_name.get(name, {}).get(pin)
        good = net in value and holds(value[net], term)
        failed += not good
        print("%s  point %s/%s on %s is %s" % ("PASS" if good else "FAIL", name, pin, net, term))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
