# ==========================================================================
# check_names.py: cell names that the hand-off levels define
# ==========================================================================

# Usage: python3 check_names.py FOLDER
# Each folder below FOLDER is a level. Its own files define its LEF macros,
# Liberty libraries and cells, GDS top cells and netlist modules; a block
# that it reads is defined in the block's folder alone, and the macro list
# names the kit's. A name defined by two levels fails, because a tool that
# reads both keeps one master.

import collections
import glob
import os
import re
import sys

import pya

VIEWS = {".lef": "LEF", ".lib": "Liberty", ".gds": "GDS", ".v": "netlist", ".def": "DEF", ".spef": "SPEF"}
DEFINING = ("LEF", "Liberty", "GDS", "netlist")
CORNERS = ("SS", "TT", "FF")


class ReadError(RuntimeError):
    pass


def read_text(path):
    with open(path, errors="replace") as source:
        return source.read()


def header(path, pattern, stop):
    with open(path, errors="replace") as source:
        for line in source:
            found = re.match(pattern, line)
            if found:
                return found.group(1)
            if re.match(stop, line):
                break
    raise ReadError(f"no design name in {path}")


# --------------------------------------------------------------------------
# Names in each view
# --------------------------------------------------------------------------
def lef_names(path):
    return {"LEF": re.findall(r"^\s*MACRO\s+(\S+)", read_text(path), re.M)}


def liberty_names(path):
    text = read_text(path)
    corner = re.search(r"_([A-Za-z0-9]+)\.lib$", path)
    if not corner:
        raise ReadError(f"no corner in the name {path}")
    kind = f"Liberty {corner.group(1)}"
    return {
        f"{kind} library": re.findall(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M),
        kind: re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M),
    }


def gds_names(path):
    layout = pya.Layout()
    layout.read(path)
    return {"GDS": [cell.name for cell in layout.top_cells()]}


def netlist_names(path):
    return {"netlist": re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", read_text(path), re.M)}


def def_names(path):
    return {"DEF": [header(path, r"^\s*DESIGN\s+(\S+)\s*;", r"^\s*(COMPONENTS|NETS)\s")]}


def spef_names(path):
    corner = re.search(r"_([A-Za-z0-9]+)\.spef$", path)
    kind = f"SPEF {corner.group(1)}" if corner else "SPEF"
    return {kind: [header(path, r"^\*DESIGN\s+\"([^\"]*)\"", r"^\*(NAME_MAP|PORTS|D_NET)")]}


READERS = {
    "LEF": lef_names,
    "Liberty": liberty_names,
    "GDS": gds_names,
    "netlist": netlist_names,
    "DEF": def_names,
    "SPEF": spef_names,
}


# Kinds in the order of VIEWS, with the corners of one kind together, as in
# "LEF, Liberty SS TT FF, GDS"
def describe(kinds):
    views = list(VIEWS.values())
    groups = collections.defaultdict(list)
    for kind in set(kinds):
        words = kind.split(" ")
        corner = words[1] if len(words) > 1 and words[1] != "library" else ""
        label = " ".join(word for word in words if word != corner)
        groups[label].append(corner)

    def order(label):
        first = label.split(" ")[0]
        return (views.index(first) if first in views else len(views), label)

    parts = []
    for label in sorted(groups, key=order):
        found = sorted(groups[label], key=lambda corner: (CORNERS.index(corner) if corner in CORNERS else 9, corner))
        named = " ".join(corner for corner in found if corner)
        head, _, tail = label.partition(" ")
        parts.append(" ".join(word for word in (head, named, tail) if word))
    return ", ".join(parts)


# --------------------------------------------------------------------------
# Levels of the folder
# --------------------------------------------------------------------------
def read_level(folder):
    names = {}
    problems = []
    found = collections.Counter()
    for path in sorted(glob.glob(os.path.join(folder, "*"))):
        view = VIEWS.get(os.path.splitext(path)[1])
        if view is None:
            continue
        found[view] += 1
        try:
            for kind, values in READERS[view](path).items():
                if not values:
                    problems.append(f"{os.path.basename(path)} defines no {kind} name")
                names.setdefault(kind, []).extend(values)
        except Exception as error:
            problems.append(f"{os.path.basename(path)} cannot be read: {error}")
    for view in VIEWS.values():
        if not found[view]:
            problems.append(f"no {view} file")
    return names, problems


def main(folder):
    if not os.path.isdir(folder):
        print(f"FAIL  names: no folder {folder}")
        return 1
    status = 0
    levels = sorted(os.path.basename(path) for path in glob.glob(os.path.join(folder, "*")) if os.path.isdir(path))
    if not levels:
        print(f"FAIL  names: no level in {folder}")
        return 1

    # name -> level -> kinds that define it
    owners = collections.defaultdict(lambda: collections.defaultdict(list))
    macro_list = os.path.join(folder, "macros.txt")
    if not os.path.isfile(macro_list):
        print(f"FAIL  names: no macro list {macro_list}")
        status = 1
    else:
        with open(macro_list) as listing:
            for line in listing:
                if len(line.split()) == 3:
                    owners[line.split()[0]]["kit"].append("macro list")

    for level in levels:
        names, problems = read_level(os.path.join(folder, level))
        for kind, values in names.items():
            if kind.split(" ")[0] in DEFINING:
                for name in values:
                    owners[name][level].append(kind)

        # Every view names the level itself, down to the DEF and SPEF design
        for kind in sorted(names):
            values = names[kind]
            if kind.endswith("library"):
                continue
            if kind.split(" ")[0] in ("DEF", "SPEF"):
                if set(values) != {level}:
                    problems.append(f"{kind} design {' '.join(sorted(set(values)))}, not {level}")
            elif level not in values:
                problems.append(f"{kind} defines {' '.join(sorted(set(values))) or 'nothing'}, not {level}")
        kinds = describe(kind for kind in names if not kind.endswith("library"))
        if problems:
            status = 1
            for problem in problems:
                print(f"FAIL  names {level}: {problem}")
        else:
            print(f"PASS  names {level}: {kinds} name {level}")

    # Names that two levels define
    clashes = 0
    for name in sorted(owners):
        if len(owners[name]) < 2:
            continue
        clashes += 1
        status = 1
        parts = [f"{level} ({describe(kinds)})" for level, kinds in sorted(owners[name].items())]
        print(f"FAIL  names: {name} defined by {' and '.join(parts)}")
    if not clashes:
        print(f"PASS  names: {len(owners)} names of {len(levels)} levels and the kit, none defined by two")
    return status


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_names.py FOLDER")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
