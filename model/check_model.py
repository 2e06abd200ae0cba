#!/usr/bin/env python3
"""Check the table lookup of lpm_model against a plain longest-prefix match."""

import argparse
import glob
import os
import random
import sys
import time

import lpm_model as model


def random_routes(rng):
    """Routes clustered around a few bases so that the trie goes deep and stays in capacity."""
    routes = {}
    clusters = rng.randint(1, 6)
    count = rng.choice((1, 4, 20, 60, 150))
    nexthops = rng.sample(range(1 << 16), count + 2)
    bases = [rng.getrandbits(32) for _ in range(clusters)]
    for _ in range(count):
        base = rng.choice(bases)
        spread = rng.choice((2, 8, 14, 20, 26, 32))
        address = base ^ rng.getrandbits(spread)
        length = rng.choice((
            rng.randint(1, 12), rng.randint(13, 18), rng.randint(19, 24),
            rng.randint(25, 30), rng.randint(31, 32), rng.randint(16, 24)))
        prefix = address & model.prefix_mask(length)
        routes.setdefault((prefix, length), None)
    if count <= 60 and rng.random() < 0.25:
        routes.setdefault((0, 0), None)
    result = [model.Route(prefix, length, nexthops[number])
              for number, (prefix, length) in enumerate(sorted(routes))]
    return result


def probe_keys(rng, routes, extra):
    keys = set()
    for route in routes:
        first = route.prefix
        last = route.prefix | (~model.prefix_mask(route.length) & 0xFFFFFFFF)
        keys.update((first, last, rng.randint(first, last)))
        keys.add((first - 1) & 0xFFFFFFFF)
        keys.add((last + 1) & 0xFFFFFFFF)
        keys.add(first ^ rng.getrandbits(rng.choice((4, 10, 16, 22))))
    keys.update(rng.getrandbits(32) for _ in range(extra))
    return sorted(keys)


def compare(image, route_set, keys, label, outcomes):
    failures = []
    for key in keys:
        result = image.lookup(key)
        outcomes[result.level, result.hit] = outcomes.get((result.level, result.hit), 0) + 1
        route = route_set.longest_match(key)
        want = (route is not None, route.nexthop if route else 0)
        got = (result.hit, result.nexthop)
        if got != want or (result.hit and result.bank != result.leaf % 8):
            failures.append(f"{label}: {model.format_address(key)} expected "
                            f"hit {int(want[0])} next hop 0x{want[1]:04x}, model gives "
                            f"{model.describe(key, result)}")
    return failures


def check_random(sets, seed):
    rng = random.Random(seed)
    failures = []
    keys_checked = 0
    wraps = [0, 0]
    over = 0
    outcomes = {}
    for number in range(sets):
        routes = random_routes(rng)
        route_set = model.RouteSet(routes)
        level_start = tuple(rng.randrange(model.NODES_PER_LEVEL) for _ in range(model.LEVELS))
        leaf_start = rng.choice((0, rng.randrange(model.LEAVES), model.LEAVES - rng.randint(1, 70)))
        try:
            built, stats = model.build_tables(route_set, level_start, leaf_start)
        except model.CapacityError:
            over += 1
            continue
        wraps[0] += stats.child_wraps
        wraps[1] += stats.leaf_wraps

        # lookups run on the image read back from its own load lines
        image = model.TableImage.from_load_lines(built.load_lines())
        keys = probe_keys(rng, routes, 300)
        keys_checked += len(keys)
        failures += compare(image, route_set, keys, f"set {number}", outcomes)
    print(f"random sets: {sets - over} built, {over} over capacity, {keys_checked} keys, "
          f"{wraps[0]} child ranges and {wraps[1]} leaf ranges wrapped, "
          f"{len(failures)} mismatches")
    for level in range(model.LEVELS + 1):
        where = "dpt" if level == 0 else f"level {level}"
        hits = outcomes.get((level, True), 0)
        misses = outcomes.get((level, False), 0)
        print(f"    ending at {where:8} {hits:7} hits {misses:7} misses")
        if not hits or not misses:
            failures.append(f"random sets: no hit or no miss ending at {where}")
    if over > sets // 10:
        failures.append(f"random sets: {over} of {sets} over capacity, too few checked")
    if not wraps[0] or not wraps[1]:
        failures.append("random sets: no wrapped child or leaf range was exercised")
    return failures


def check_leaf_layout():
    failures = []
    seen = set()
    for word in range(model.LEAF_WORDS):
        for entry in range(8):
            index = ((word >> 3) << 6) | (entry << 3) | (word & 7)
            seen.add(index)
            if model.leaf_location(index) != (word, entry):
                failures.append(f"leaf layout: index {index} not at word {word} entry {entry}")
    if len(seen) != model.LEAVES:
        failures.append("leaf layout: words do not cover every leaf index once")
    print(f"leaf layout: {model.LEAF_WORDS} words, {len(failures)} mismatches")
    return failures


def capacity_sets():
    full_level1 = [model.Route((top << 20) | (1 << 19), 13, 1) for top in range(256)]
    over_level1 = full_level1 + [model.Route((256 << 20) | (1 << 19), 13, 1)]
    over_level2 = [model.Route((5 << 20) | (node << 14) | (1 << 13), 19, 2) for node in range(64)]
    over_level2 += [model.Route((6 << 20) | (node << 14) | (1 << 13), 19, 2) for node in range(64)]
    over_level2 += [model.Route((7 << 20) | (node << 14) | (1 << 13), 19, 2) for node in range(64)]
    over_level2 += [model.Route((8 << 20) | (node << 14) | (1 << 13), 19, 2) for node in range(65)]
    over_leaves = [model.Route(0, 0, 3)] + full_level1
    return [
        ("256 level-1 nodes", full_level1, False),
        ("257 level-1 nodes", over_level1, True),
        ("257 level-2 nodes", over_level2, True),
        ("16,385 leaves", over_leaves, True),
    ]


def check_capacity():
    failures = []
    for label, routes, must_fail in capacity_sets():
        try:
            model.build_tables(routes)
            raised = None
        except model.CapacityError as error:
            raised = str(error)
        if must_fail and raised is None:
            failures.append(f"capacity: {label} was built without an error")
        if not must_fail and raised is not None:
            failures.append(f"capacity: {label} refused ({raised})")
        print(f"capacity: {label}: {'refused, ' + raised if raised else 'built'}")
    return failures


HEADER = "// Generated by model/generate_cases.py from seed "
LOAD_ORDER = {model.TABLE_LEAF: 0, 4: 1, 3: 2, 2: 3, 1: 4, model.TABLE_DPT: 5}


def check_cases(directory):
    """The committed case files must agree with the model and with their own route lists."""
    failures = []
    loads = sorted(glob.glob(os.path.join(directory, "*.load.hex")))
    if not loads:
        return [f"cases: no load images in {directory}"]
    for load in loads:
        name = os.path.basename(load)[:-len(".load.hex")]
        paths = {kind: os.path.join(directory, f"{name}.{kind}")
                 for kind in ("load.hex", "keys.hex", "routes.txt")}
        missing = [path for path in paths.values() if not os.path.exists(path)]
        if missing:
            failures.append(f"cases: {name}: missing {missing}")
            continue
        for path in paths.values():
            with open(path) as handle:
                if not handle.readline().startswith(HEADER):
                    failures.append(f"cases: {path}: first line is not the generator's comment")

        lines = model.read_hex_lines(paths["load.hex"], model.UPDATE_DIGITS)
        updates = [model.decode_update(line) for line in lines]
        order = [LOAD_ORDER.get(table, 9) for table, _, _ in updates]
        if order != sorted(order) or max(order) > 5:
            failures.append(f"cases: {name}: load words out of order")
        if any(data == 0 for _, _, data in updates):
            failures.append(f"cases: {name}: load image lists a zero word")
        image = model.TableImage.from_load_lines(lines)
        route_set = model.RouteSet(model.read_routes(paths["routes.txt"]))

        keys = model.read_hex_lines(paths["keys.hex"], model.KEY_DIGITS)
        mismatches = 0
        for line in keys:
            fields = model.decode_key(line)
            result = image.lookup(fields["key"])
            route = route_set.longest_match(fields["key"])
            want = (1, route.nexthop) if route else (0, 0)
            if (line != model.encode_key(fields["key"], result) or fields["reserved"]
                    or (fields["hit"], fields["nexthop"]) != want):
                mismatches += 1
                failures.append(f"cases: {name}: {line} disagrees, model gives "
                                f"{model.describe(fields['key'], result)}")
        print(f"cases: {name}: {len(lines)} load words, {len(keys)} keys, "
              f"{len(route_set.routes)} routes, {mismatches} mismatches")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sets", type=int, default=200, help="random route sets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "tests", "cases"))
    arguments = parser.parse_args()

    start = time.monotonic()
    failures = check_leaf_layout()
    failures += check_capacity()
    failures += check_random(arguments.sets, arguments.seed)
    failures += check_cases(os.path.normpath(arguments.cases))

    for failure in failures[:20]:
        print(failure)
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more")
    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failures "
          f"in {time.monotonic() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
