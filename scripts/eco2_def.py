#!/usr/bin/env python3
"""ECO 2's DEF steps around the router.

  hold    every net but the changed ones goes to SPECIALNETS with its wires as special
          wiring, so that the router sees them as fixed shapes and lays only the rest
  splice  the changed nets' wiring from the router's DEF into the patched DEF
  compare the nets whose wiring differs between two DEFs, and the layers of those wires
"""

import argparse
import re
import sys
from collections import defaultdict

DEF_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "(", ")", ";"}


def split_sections(text, name):
    """Text before the section, its header line, its body and the text after it."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not start:
        sys.exit(f"no {name} section")
    end = text.index(f"\nEND {name}", start.end())
    return text[:start.start()], text[start.end():end + 1], text[end + 1:]


def net_blocks(body):
    """Each net as (name, text), in order. A net starts with '- ' and ends with ';'."""
    blocks = []
    position = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        if body[position:match.start()].strip():
            sys.exit(f"unparsed text before net {match.group(1)}")
        blocks.append((match.group(1), match.group(0)))
        position = match.end()
    if body[position:].strip():
        sys.exit("unparsed text after the last net")
    return blocks


def header_and_wiring(block):
    """The net's connections and options, and its wiring statements after + ROUTED."""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", block)
    if not match:
        return block.rstrip().rstrip(";").rstrip(), None
    if match.group(1) != "ROUTED":
        sys.exit(f"wiring of type {match.group(1)} is not handled: {block[:80]}")
    return block[:match.start()].rstrip(), block[match.end():].rstrip().rstrip(";")


def layer_widths(lef_path):
    widths = {}
    text = open(lef_path).read()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.M)
        if "TYPE ROUTING" in match.group(2) and width:
            widths[match.group(1)] = float(width.group(1))
    return widths


def ndr_widths(text, units):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
            rules[match.group(1)] = {layer: int(width) for layer, width in
                                     re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}
    return rules


def special_wiring(name, wiring, widths, units, rule):
    """Regular wiring as special wiring statements; each path ends at a via, as the
    layout's DEF writes them."""
    tokens = re.findall(r"\(|\)|[^\s()]+", wiring)
    statements = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
        layer = tokens[index]
        index += 1
        taper = False
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if tokens[index] == "TAPER":
                taper = True
                index += 1
            else:
                sys.exit(f"net {name}: {tokens[index]} in its wiring is not handled")
        width = round(widths[layer] * units) if taper or rule is None else rule[layer]
        points = []
        last = None
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    sys.exit(f"net {name}: point {' '.join(values)} is not handled")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    sys.exit(f"net {name}: unparsed RECT")
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
                statements.append(("rect", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index += 7
            elif token in DEF_KEYWORDS:
                sys.exit(f"net {name}: {token} in its wiring is not handled")
            else:
                if index + 1 < len(tokens) and tokens[index + 1] != "NEW":
                    sys.exit(f"net {name}: the path goes on after via {token}")
                statements.append(("via", layer, last, token))
                index += 1
        for start, end in zip(points, points[1:]):
            statements.append(("wire", layer, width, start, end))
        if len(points) == 1 and not any(s[0] in ("via", "rect") and s[1] == layer and
                                        (s[2] == points[0] if s[0] == "via" else True) for s in statements):
            sys.exit(f"net {name}: a single point without a via or patch")
    return statements


def write_special(name, header, statements):
    lines = [header]
    first = True
    for statement in statements:
        lead = "+ ROUTED" if first else "NEW"
        if statement[0] == "wire":
            _, layer, width, (x1, y1), (x2, y2) = statement
            lines.append(f"      {lead} {layer} {width} ( {x1} {y1} ) ( {x2} {y2} )")
            first = False
        elif statement[0] == "via":
            _, layer, (x, y), via = statement
            lines.append(f"      {lead} {layer} 0 ( {x} {y} ) {via}")
            first = False
    for statement in statements:
        if statement[0] == "rect":
            _, layer, (x1, y1, x2, y2) = statement
            lines.append(f"      + ROUTED + RECT {layer} ( {min(x1, x2)} {min(y1, y2)} ) ( {max(x1, x2)} {max(y1, y2)} )")
    return "\n".join(lines) + " ;\n"


def read_changed(path):
    names = {line.strip() for line in open(path) if line.strip()}
    if not names:
        sys.exit(f"{path} lists no changed net")
    return names


def def_name(name):
    """odb's net name as the DEF writes it: brackets and the like escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def hold(args):
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(args.tech_lef)
    rules = ndr_widths(text, units)
    changed = {def_name(name) for name in read_changed(args.changed)}
    before, body, after = split_sections(text, "NETS")
    kept = []
    special = []
    seen = set()
    for name, block in net_blocks(body):
        seen.add(name)
        if name in changed:
            kept.append(block.rstrip() + "\n")
            continue
        header, wiring = header_and_wiring(block)
        rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        rule = rules[rule_name.group(1)] if rule_name else None
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
        statements = special_wiring(name, wiring, widths, units, rule) if wiring else []
        special.append(write_special(name, header, statements))
    missing = changed - seen
    if missing:
        sys.exit(f"changed nets not in the DEF: {sorted(missing)[:5]}")
    before_special, special_body, between = split_sections(before, "SPECIALNETS")
    count = len(net_blocks(special_body)) + len(special)
    text = (before_special + f"SPECIALNETS {count} ;\n" + special_body + "".join(special) + between
            + f"NETS {len(kept)} ;\n" + "".join(kept) + after)
    open(args.out, "w").write(text)
    print(f"eco2_def hold: {len(special)} nets held as special, {len(kept)} nets left to route")


def splice(args):
    changed = {def_name(name) for name in read_changed(args.changed)}
    routed_text = open(args.routed).read()
    _, routed_body, _ = split_sections(routed_text, "NETS")
    routed = {}
    single = set()
    for name, block in net_blocks(routed_body):
        if name in changed:
            header, wiring = header_and_wiring(block)
            if wiring is None:
                # a net left with its driver alone has nothing to route
                if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) < 2:
                    single.add(name)
                    continue
                sys.exit(f"the router left {name} unrouted")
            routed[name] = wiring
    missing = changed - set(routed) - single
    if missing:
        sys.exit(f"changed nets missing from the routed DEF: {sorted(missing)[:5]}")
    text = open(args.def_path).read()
    before, body, after = split_sections(text, "NETS")
    blocks = []
    for name, block in net_blocks(body):
        if name in changed and name not in single:
            header, wiring = header_and_wiring(block)
            if wiring is not None:
                sys.exit(f"{name} still has wires in the patched DEF")
            block = f"{header}\n      + ROUTED {routed[name].strip()} ;"
        blocks.append(block.rstrip() + "\n")
    open(args.out, "w").write(before + f"NETS {len(blocks)} ;\n" + "".join(blocks) + after)
    print(f"eco2_def splice: wiring of {len(routed)} changed nets spliced in; "
          f"{len(single)} left with one pin and no wire: {' '.join(sorted(single))}")


def wiring_by_net(path):
    text = open(path).read()
    _, body, _ = split_sections(text, "NETS")
    result = {}
    for name, block in net_blocks(body):
        _, wiring = header_and_wiring(block)
        result[name] = " ".join(wiring.split()) if wiring else ""
    return result


def compare(args):
    before = wiring_by_net(args.before)
    after = wiring_by_net(args.after)
    changed = {def_name(name) for name in read_changed(args.changed)}
    differ = {name for name in set(before) | set(after) if before.get(name) != after.get(name)}
    beyond = sorted(differ - changed)
    layers = defaultdict(int)
    for name in differ:
        for wiring in (before.get(name, ""), after.get(name, "")):
            for token in re.findall(r"\b(M\d|V\d\d|VIA\d\d\S*)\b", wiring):
                layers[token if token.startswith("M") else "V" + token[3:5] if token.startswith("VIA") else token] += 1
    print(f"eco2_def compare: {len(differ)} nets with other wiring, {len(changed & differ)} of the "
          f"{len(changed)} changed nets, {len(beyond)} beyond them")
    print("eco2_def compare: layers in the changed wiring: " + " ".join(sorted(layers)))
    for name in beyond[:20]:
        print(f"eco2_def compare: rerouted beyond the changed nets: {name}")
    if args.max_beyond is not None and len(beyond) > args.max_beyond:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--max-beyond", type=int)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
