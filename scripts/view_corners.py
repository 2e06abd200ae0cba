#!/usr/bin/env python3
"""Check that a level's timing views differ by corner as the corners do.

A view written with several corners loaded can give the fast corner the
slow corner's clock to output, which hides hold misses in the level that
reads it. For one level this reads the fast, typical and slow views, takes
every delay arc (clock to output and combinational, rise and fall), and
evaluates each table at one common point: an input transition of --slew ps
and a load of --load fF, by bilinear interpolation inside the table's own
indices. Each arc must then be faster at the fast corner than at the typical
one, and faster there than at the slow one.

It fails on a missing or unread view, on an arc that one view has and
another lacks, on a view without delay arcs, and on any arc out of order.
"""

import argparse
import re
import sys

CORNERS = ("fast", "typical", "slow")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational",
               "combinational_rise", "combinational_fall")
TABLES = ("cell_rise", "cell_fall")


class LibertyError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse(text):
    """Liberty as nested groups: (name, args, attributes, children)."""
    toks = tokens(text)
    pos = 0

    def group(name, args):
        nonlocal pos
        attrs, children = {}, []
        while pos < len(toks):
            tok = toks[pos]
            if tok == "}":
                pos += 1
                return (name, args, attrs, children)
            word = tok
            pos += 1
            if pos >= len(toks):
                break
            if toks[pos] == ":":
                pos += 1
                value = []
                while pos < len(toks) and toks[pos] != ";":
                    value.append(toks[pos])
                    pos += 1
                pos += 1
                attrs[word] = " ".join(value).strip('"')
            elif toks[pos] == "(":
                pos += 1
                inner = []
                while pos < len(toks) and toks[pos] != ")":
                    if toks[pos] != ",":
                        inner.append(toks[pos].strip('"'))
                    pos += 1
                pos += 1
                if pos < len(toks) and toks[pos] == "{":
                    pos += 1
                    children.append(group(word, inner))
                else:
                    if pos < len(toks) and toks[pos] == ";":
                        pos += 1
                    attrs.setdefault(word, inner)
            else:
                raise LibertyError(f"unexpected token {toks[pos]!r} after {word!r}")
        raise LibertyError(f"group {name} is not closed")

    while pos < len(toks) and toks[pos] != "{":
        pos += 1
    if pos >= len(toks):
        raise LibertyError("no library group")
    pos += 1
    return group("library", [])


def numbers(strings):
    out = []
    for s in strings:
        for part in s.split(","):
            part = part.strip()
            if part:
                out.append(float(part))
    return out


def templates(lib):
    out = {}
    for child in lib[3]:
        if child[0] == "lu_table_template":
            attrs = child[2]
            variables = [attrs.get("variable_1"), attrs.get("variable_2")]
            indices = [numbers(attrs.get("index_1", [])), numbers(attrs.get("index_2", []))]
            out[child[1][0]] = (variables, indices)
    return out


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    i = 0
    while i < len(axis) - 2 and axis[i + 1] < value:
        i += 1
    lo, hi = axis[i], axis[i + 1]
    frac = 0.0 if hi == lo else (value - lo) / (hi - lo)
    frac = min(max(frac, 0.0), 1.0)
    return i, i + 1, frac


def evaluate(table, tmpl, slew, load):
    variables, default_indices = tmpl
    attrs = table[2]
    idx = [numbers(attrs["index_1"]) if "index_1" in attrs else default_indices[0],
           numbers(attrs["index_2"]) if "index_2" in attrs else default_indices[1]]
    flat = numbers(attrs.get("values", []))
    if not flat:
        raise LibertyError(f"table {table[0]} has no values")
    point = []
    for var in variables:
        if var is None:
            continue
        if "transition" in var:
            point.append(slew)
        elif "capacitance" in var:
            point.append(load)
        else:
            raise LibertyError(f"table variable {var} not read")
    if len(point) == 1:
        axis = idx[0]
        if len(flat) != len(axis):
            raise LibertyError(f"table {table[0]}: {len(flat)} values on {len(axis)} points")
        a, b, f = interpolate(axis, point[0])
        return flat[a] + f * (flat[b] - flat[a])
    rows, cols = idx[0], idx[1]
    if len(flat) != len(rows) * len(cols):
        raise LibertyError(f"table {table[0]}: {len(flat)} values on {len(rows)}x{len(cols)}")
    a, b, f = interpolate(rows, point[0])
    c, d, g = interpolate(cols, point[1])
    v = lambda r, k: flat[r * len(cols) + k]
    top = v(a, c) + g * (v(a, d) - v(a, c))
    bottom = v(b, c) + g * (v(b, d) - v(b, c))
    return top + f * (bottom - top)


def delay_arcs(path, slew, load):
    with open(path) as handle:
        lib = parse(handle.read())
    tmpls = templates(lib)
    arcs = {}
    cells = [c for c in lib[3] if c[0] == "cell"]
    if not cells:
        raise LibertyError("no cell group")
    for cell in cells:
        pins = [p for p in cell[3] if p[0] == "pin"]
        for bus in (b for b in cell[3] if b[0] == "bus"):
            pins += [p for p in bus[3] if p[0] == "pin"]
        for pin in pins:
            seen = {}
            for timing in (t for t in pin[3] if t[0] == "timing"):
                kind = timing[2].get("timing_type", "combinational")
                if kind not in DELAY_TYPES:
                    continue
                related = timing[2].get("related_pin", "")
                base = (pin[1][0], related, kind)
                seen[base] = seen.get(base, 0) + 1
                for table in (t for t in timing[3] if t[0] in TABLES):
                    tname = table[1][0] if table[1] else "scalar"
                    if tname not in tmpls:
                        raise LibertyError(f"{pin[1][0]}: template {tname} not in the view")
                    key = base + (seen[base], table[0])
                    arcs[key] = evaluate(table, tmpls[tname], slew, load)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="level name, e.g. lpm_leaf")
    parser.add_argument("--dir", required=True, help="folder with LEVEL_fast.lib and the rest")
    parser.add_argument("--slew", type=float, default=20.0, help="input transition, ps")
    parser.add_argument("--load", type=float, default=1.0, help="output load, fF")
    args = parser.parse_args()

    views = {}
    try:
        for corner in CORNERS:
            path = f"{args.dir}/{args.level}_{corner}.lib"
            views[corner] = delay_arcs(path, args.slew, args.load)
    except (OSError, LibertyError, ValueError, IndexError, KeyError) as err:
        print(f"view corners: {args.level}: {corner} view not read: {err}", file=sys.stderr)
        return 1

    keys = set(views["fast"])
    faults = []
    for corner in CORNERS[1:]:
        if set(views[corner]) != keys:
            only = sorted(set(views[corner]) ^ keys)[:5]
            faults.append(f"arcs differ between fast and {corner}, e.g. {only}")
    if not keys:
        faults.append("no delay arc in the fast view")
    order = 0
    clock_out = {c: [] for c in CORNERS}
    for key in sorted(keys):
        if any(key not in views[c] for c in CORNERS):
            continue
        f, t, s = (views[c][key] for c in CORNERS)
        if key[2] in ("rising_edge", "falling_edge"):
            for c in CORNERS:
                clock_out[c].append(views[c][key])
        if not f < t < s:
            order += 1
            if order <= 10:
                faults.append(f"{key[0]} from {key[1]} ({key[2]} {key[4]}): "
                              f"fast {f:.1f}, typical {t:.1f}, slow {s:.1f} ps")
    if order > 10:
        faults.append(f"... {order} arcs out of order in all")

    print(f"view corners: {args.level}: {len(keys)} delay arcs at {args.slew:g} ps, {args.load:g} fF")
    for c in CORNERS:
        values = clock_out[c]
        if values:
            print(f"  {c:8s} clock to output {min(values):7.1f} to {max(values):7.1f} ps"
                  f" over {len(values)} arcs")
    if faults:
        for fault in faults:
            print(f"view corners: {args.level}: {fault}", file=sys.stderr)
        print(f"view corners: {args.level}: FAIL")
        return 1
    print(f"view corners: {args.level}: PASS (every arc fast < typical < slow)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
