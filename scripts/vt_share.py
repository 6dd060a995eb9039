#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVOURS = ("SL", "L", "R", "SRAM")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar",
}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<other>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens_of(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "word"
        tokens.append((kind, value, match.start()))
    return tokens


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def skip_group(tokens, index, opening, closing):
    depth = 0
    while index < len(tokens):
        value = tokens[index][1]
        if value == opening:
            depth += 1
        elif value == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError("unbalanced %s" % opening)


def parse_instances(statement):
    # master [#(...)] name (...) [, name (...)]
    kind, master, _ = statement[0]
    if kind != "word":
        return None
    index = 1
    if index < len(statement) and statement[index][1] == "#":
        if index + 1 >= len(statement) or statement[index + 1][1] != "(":
            return None
        index = skip_group(statement, index + 1, "(", ")")
    names = []
    while True:
        if index >= len(statement) or statement[index][0] != "word":
            return None
        names.append(statement[index][1])
        index += 1
        if index >= len(statement) or statement[index][1] != "(":
            return None
        index = skip_group(statement, index, "(", ")")
        if index == len(statement):
            return master, names
        if statement[index][1] != ",":
            return None
        index += 1


def read_netlist(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    tokens = tokens_of(text)
    modules = {}
    index = 0
    while index < len(tokens):
        kind, value, position = tokens[index]
        if value not in ("module", "macromodule"):
            raise NetlistError("line %d: expected module, found %r" % (line_of(text, position), value))
        if index + 1 >= len(tokens) or tokens[index + 1][0] != "word":
            raise NetlistError("line %d: module without a name" % line_of(text, position))
        name = tokens[index + 1][1]
        if name in modules:
            raise NetlistError("line %d: module %s defined twice" % (line_of(text, position), name))
        index += 2
        while index < len(tokens) and tokens[index][1] != ";":
            index = skip_group(tokens, index, "(", ")") if tokens[index][1] == "(" else index + 1
        index += 1
        instances = []
        while True:
            if index >= len(tokens):
                raise NetlistError("module %s has no endmodule" % name)
            if tokens[index][1] == "endmodule":
                index += 1
                break
            start = index
            depth = 0
            while index < len(tokens) and not (tokens[index][1] == ";" and depth == 0):
                if tokens[index][1] in ("(", "{", "["):
                    depth += 1
                elif tokens[index][1] in (")", "}", "]"):
                    depth -= 1
                index += 1
            statement = tokens[start:index]
            index += 1
            if not statement:
                continue
            if statement[0][1] in DECLARATIONS:
                continue
            parsed = parse_instances(statement) if depth == 0 else None
            if parsed is None:
                excerpt = " ".join(token[1] for token in statement[:8])
                raise NetlistError("line %d: unparsed statement in %s: %s" % (
                    line_of(text, statement[0][2]), name, excerpt))
            master, names = parsed
            instances.extend((master, instance) for instance in names)
        modules[name] = instances
    return modules


def flatten(modules, top, macros):
    totals = {}

    def visit(name, trail):
        if name in totals:
            return totals[name]
        if name in trail:
            raise NetlistError("module %s instantiates itself through %s" % (name, " > ".join(trail)))
        counts = collections.Counter()
        for master, _ in modules[name]:
            if master in modules and master not in macros:
                counts.update(visit(master, trail + [name]))
            else:
                counts[master] += 1
        totals[name] = counts
        return counts

    return visit(top, [])


def find_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError("no module %s in the netlist" % top)
        return top
    used = {master for instances in modules.values() for master, _ in instances}
    tops = sorted(name for name in modules if name not in used)
    if len(tops) != 1:
        raise NetlistError("cannot tell the top module among %s; give --top" % (", ".join(tops) or "no module"))
    return tops[0]


def main():
    parser = argparse.ArgumentParser(prog="vt_share")
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128", "npu_tile"])
    args = parser.parse_args()
    label = "vt_share %s" % args.level
    macros = set(args.macro)

    try:
        modules = read_netlist(args.netlist)
        if not modules:
            raise NetlistError("no module in the netlist")
        top = find_top(modules, args.top)
        leaves = flatten(modules, top, macros)
    except (OSError, NetlistError) as error:
        print("FAIL %s: cannot read %s: %s" % (label, args.netlist, error))
        return 1

    flavours = collections.Counter()
    aside = collections.Counter()
    unknown = collections.Counter()
    for master, count in leaves.items():
        match = KIT_CELL.match(master)
        if match and match.group(1).startswith(PHYSICAL):
            aside["fill, tap and decap cells"] += count
        elif match:
            flavours[match.group(2)] += count
        elif master in macros:
            aside[master] += count
        else:
            unknown[master] += count

    total = sum(flavours.values())
    print("%s: %s, top %s" % (label, args.netlist, top))
    for flavour in FLAVOURS:
        print("  %-5s %8d" % (flavour, flavours[flavour]))
    print("  aside: " + (", ".join("%s %d" % item for item in sorted(aside.items())) or "nothing"))

    if unknown:
        listed = ", ".join("%s %d" % item for item in unknown.most_common(5))
        print("FAIL %s: masters that are neither kit cells nor listed macros: %s" % (label, listed))
        return 1
    if total == 0:
        print("FAIL %s: the netlist holds no standard cell" % label)
        return 1
    share = 100.0 * flavours["SL"] / total
    text = "%d of %d standard cells are SLVT (%.2f%%), limit %g%%" % (flavours["SL"], total, share, args.limit)
    if flavours["SL"] * 100 > args.limit * total:
        print("FAIL %s: %s" % (label, text))
        return 1
    print("PASS %s: %s" % (label, text))
    return 0


sys.exit(main())
