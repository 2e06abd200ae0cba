#!/usr/bin/env python3
"""Write the testbench's route tables and expected lookups into tests/cases."""

import argparse
import os
import random
import sys

import lpm_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

WORKLOAD_KEYS = 16384
WORKLOAD_WORD_LIMIT = 1500
LATENCY_KEYS = 64


def address(text):
    return model.parse_address(text)


def prefix(text):
    base, length = text.split("/")
    return address(base), int(length)


def assign_nexthops(rng, prefixes, zero=()):
    """Distinct random nonzero next hops, except zero on the prefixes listed."""
    values = rng.sample(range(1, 1 << 16), len(prefixes))
    return [model.Route(base, length, 0 if (base, length) in zero else value)
            for (base, length), value in zip(prefixes, values)]


def last_address(route):
    return route.prefix | (~model.prefix_mask(route.length) & 0xFFFFFFFF)


# directed case

# nested chain down to 181.80.0.0/12, one DPT leaf route at each length 1 to 12
CHAIN_BASE = address("181.80.0.0")

DIRECTED_PREFIXES = [
    # DPT leaves, one shared leaf per route, and a level-1 node under the /8
    "10.0.0.0/8", "10.64.0.0/10", "50.16.0.0/12",
    "10.1.0.0/16", "10.1.1.0/24", "10.200.0.0/13",

    # node under the chain's /12: pushed leaves fill every position, and
    # 181.95.255.255 takes position 63 at levels 1 to 3
    "181.81.0.0/16", "181.95.255.255/32",

    # level 1 and 2 leaves with misses at both levels, no covering route
    "20.0.0.0/13", "20.8.0.0/14", "20.12.0.0/18", "20.12.70.0/23",
    "20.13.0.0/16", "20.13.5.0/24", "20.13.7.128/25", "20.13.9.0/26",
    "20.14.200.0/21",

    # level 3 and 4: host routes, a /31, pushed leaves and level-4 misses
    "30.1.2.0/32", "30.1.2.1/32", "30.1.2.2/32", "30.1.2.3/32",
    "30.1.2.4/31", "30.1.2.9/32", "30.1.2.64/26", "30.1.2.128/25",
    "30.1.2.130/31", "30.1.2.200/30", "30.1.3.0/24", "30.1.3.77/32",
]

DIRECTED_ZERO = {prefix("20.13.5.0/24")}

# A level-1 node under 60.0.0.0/12 with children at positions 0 to 49, so
# that a walk through position 48 or 49 adds three full child quarters of 16.
# Each child holds one /24 at its own level-2 position, so a walk into the
# wrong child misses or finds another next hop.
FULL_QUARTER_BASE = address("60.0.0.0")
FULL_QUARTER_POSITIONS = range(50)

# hand-picked keys with the level at which each lookup ends and whether it hits
DIRECTED_KEYS = {
    (0, False): ["0.0.0.0", "0.0.0.1", "30.16.0.0", "127.255.255.255", "100.1.2.3"],
    (1, False): ["20.15.0.1", "20.12.128.0", "20.12.255.255", "30.9.0.0", "30.0.0.0"],
    (2, False): ["20.12.80.1", "20.12.69.255", "20.12.72.0", "30.1.4.0", "30.1.1.255"],
    (3, False): ["30.1.2.20", "30.1.2.12", "30.1.2.63"],
    (4, False): ["30.1.2.6", "30.1.2.7", "30.1.2.8", "30.1.2.10", "30.1.2.11"],
    (1, True): ["181.95.0.0", "181.81.128.0"],
    (2, True): ["20.13.5.0", "20.13.5.255", "20.13.5.77"],
    (3, True): ["181.95.255.0"],
    (4, True): ["181.95.255.255", "181.95.255.254"],
}

# allocation starts chosen so that a level-2 child range and a leaf range wrap
DIRECTED_LEVEL_START = (250, 253, 255, 254)
DIRECTED_LEAF_START = model.LEAVES - 40


def directed_routes(rng, default_route):
    prefixes = [(CHAIN_BASE & model.prefix_mask(length), length) for length in range(1, 13)]
    prefixes += [prefix(text) for text in DIRECTED_PREFIXES]
    prefixes += [(FULL_QUARTER_BASE | (position << 14) | ((number + 1) << 8), 24)
                 for number, position in enumerate(FULL_QUARTER_POSITIONS)]
    if default_route:
        prefixes.append((0, 0))
    return assign_nexthops(rng, prefixes, DIRECTED_ZERO)


def directed_keys(rng, routes):
    keys = [address(text) for texts in DIRECTED_KEYS.values() for text in texts]

    # for each chain length, a key whose longest match is that length
    for length in range(1, 12):
        keys.append(CHAIN_BASE ^ (1 << (31 - length)))
    keys.append(CHAIN_BASE | 0x000ABCDE)

    for route in routes:
        first = route.prefix
        last = last_address(route)
        keys += [first, last, rng.randint(first, last)]
        keys += [(first - 1) & 0xFFFFFFFF, (last + 1) & 0xFFFFFFFF]

    keys += [rng.getrandbits(32) for _ in range(40)]
    unique = []
    for key in keys:
        if key not in unique:
            unique.append(key)
    return unique


def full_quarter_keys(image, keys, quarter):
    """Keys that leave a level-1 node through a child above a full child
    quarter, and that would end elsewhere if that quarter's count lost its
    top bit and sent them to the child 16 places lower."""
    found = []
    for key in keys:
        entry = image.dpt_entry(key >> 20)
        if entry >> 14 != model.ENTRY_NODE:
            continue
        fields = image.node(1, entry & (model.NODES_PER_LEVEL - 1))
        children = fields["child_bitmap"]
        position = model.level_position(1, key)
        if position < 16 * quarter + 16 or not (children >> position) & 1:
            continue
        if (children >> (16 * quarter)) & 0xFFFF != 0xFFFF:
            continue
        rank = model.popcount(children & ((2 << position) - 1))
        wrong = (fields["child_base"] + rank - 1 - 16) % model.NODES_PER_LEVEL
        if image.walk(2, wrong, key)[:2] != image.lookup(key)[:2]:
            found.append(key)
    return found


def check_directed(image, stats, keys, default_route):
    problems = []
    outcomes = set()
    level4_positions = set()
    for key in keys:
        result = image.lookup(key)
        outcomes.add((result.level, result.hit))
        if result.hit and result.level == 4:
            level4_positions.add((key & 3) << 4)
    if not default_route:
        for (level, hit), texts in DIRECTED_KEYS.items():
            for text in texts:
                result = image.lookup(address(text))
                if (result.level, result.hit) != (level, hit):
                    problems.append(f"{text} ends at level {result.level} with hit "
                                    f"{int(result.hit)}, not level {level} with hit {int(hit)}")
    wanted_hits = {(level, True) for level in range(5)}
    wanted_misses = set() if default_route else {(level, False) for level in range(5)}
    missing = (wanted_hits | wanted_misses) - outcomes
    if missing:
        problems.append(f"no key ends at {sorted(missing)}")
    if level4_positions != {0, 16, 32, 48}:
        problems.append(f"level-4 hits only at positions {sorted(level4_positions)}")
    if not stats.child_wraps or not stats.leaf_wraps:
        problems.append("no child or leaf range wraps")
    if not any(result.hit and result.nexthop == 0 for result in map(image.lookup, keys)):
        problems.append("no hit with next hop zero")
    for quarter in range(3):
        count = len(full_quarter_keys(image, keys, quarter))
        if count < 4:
            problems.append(f"{count} keys pass a level-1 child above a full quarter {quarter}, "
                            f"at least 4 wanted")
    return problems


# workload case

def workload_routes(rng):
    """Routes in nine /8 regions. Short routes mostly avoid the deeper
    nodes, because a covering route pushes a leaf into every free position
    below it and the leaf table would overflow."""
    prefixes = set()

    def add(base, length):
        prefixes.add((base & model.prefix_mask(length), length))

    def place(base, length, room, taken, nested):
        """A route of the given length in room bits below base, outside taken positions unless nested."""
        for _ in range(100):
            candidate = base | (rng.getrandbits(length - (32 - room)) << (32 - length))
            covers = {position for position in taken
                      if (position ^ candidate) & model.prefix_mask(length) == 0}
            if nested or not covers:
                add(candidate, length)
                return

    regions = rng.sample(range(1, 224), 9)
    for number, region in enumerate(regions):
        region_base = region << 24
        # the one /8 route covers only two level-1 blocks
        blocks = rng.sample(range(16), 2 if number == 0 else 6)
        block_bases = [region_base | (block << 20) for block in blocks]
        if number == 0:
            add(region_base, 8)
        for _ in range(rng.randint(1, 3)):
            place(region_base, rng.randint(9, 12), 24, block_bases, rng.random() < 0.05)

        for block_base in block_bases:
            nodes = rng.sample(range(64), 4)
            node_bases = [block_base | (node << 14) for node in nodes]

            # level-1 leaves, mostly /16
            for _ in range(rng.randint(1, 4)):
                length = rng.choice((13, 14, 15, 16, 16, 16, 17, 18))
                place(block_base, length, 20, node_bases, rng.random() < 0.1)

            for node_base in node_bases:
                slash24 = rng.sample(range(64), rng.randint(5, 11))
                slash24_bases = [node_base | (position << 8) for position in slash24]
                for _ in range(rng.randint(0, 2)):
                    length = rng.choice((19, 20, 21, 22, 22, 23, 23, 23))
                    place(node_base, length, 14, slash24_bases, rng.random() < 0.3)
                for base in slash24_bases:
                    add(base, 24)

                # deeper routes, mostly in a /24 that is not itself a route
                if rng.random() < 0.6:
                    if rng.random() < 0.1:
                        deep_base = rng.choice(slash24_bases)
                    else:
                        free = sorted(set(range(64)) - set(slash24))
                        deep_base = node_base | (rng.choice(free) << 8)
                    for _ in range(rng.randint(1, 3)):
                        length = rng.choice((25, 26, 27, 28, 28, 29, 29, 30, 30))
                        add(deep_base | (rng.getrandbits(length - 24) << (32 - length)), length)
                    if rng.random() < 0.5:
                        host_base = deep_base | (rng.getrandbits(6) << 2)
                        for low in rng.sample(range(4), rng.randint(1, 3)):
                            add(host_base | low, 32)
                        if rng.random() < 0.3:
                            add(host_base, 31)

    ordered = sorted(prefixes)
    zero = {rng.choice([item for item in ordered if item[1] == 24])}
    return assign_nexthops(rng, ordered, zero)


def workload_keys(rng, routes):
    keys = []
    for _ in range(WORKLOAD_KEYS):
        if rng.random() < 0.1:
            keys.append(rng.getrandbits(32))
        else:
            route = rng.choice(routes)
            keys.append(rng.randint(route.prefix, last_address(route)))
    return keys


# latency case

def latency_routes(rng):
    prefixes = [(address("40.0.0.0") | (block << 16), 16) for block in range(16)]
    prefixes += [prefix("40.3.7.0/24"), prefix("40.3.7.96/27"), prefix("40.3.7.9/32")]
    return assign_nexthops(rng, prefixes)


def latency_keys(rng, routes, image):
    # eight keys per bank, in bank order 0 to 7 repeated, so any four
    # consecutive keys use four different banks; the deep routes go first
    # so that some keys walk every level
    per_bank = LATENCY_KEYS // 8
    by_bank = {bank: [] for bank in range(8)}
    candidates = [address("40.3.7.9"), address("40.3.7.100")]
    while min(len(keys) for keys in by_bank.values()) < per_bank:
        if candidates:
            key = candidates.pop(0)
        else:
            route = rng.choice(routes)
            key = rng.randint(route.prefix, last_address(route))
        result = image.lookup(key)
        keys = by_bank[result.bank]
        if result.hit and len(keys) < per_bank and key not in keys:
            keys.append(key)
    return [by_bank[bank][round_] for round_ in range(per_bank) for bank in range(8)]


# files

def write_case(name, seed, note, routes, image, keys, directory):
    header = f"// Generated by model/generate_cases.py from seed {seed} ({note}); do not edit.\n"
    paths = {}

    paths["routes"] = os.path.join(directory, f"{name}.routes.txt")
    with open(paths["routes"], "w") as handle:
        handle.write(header)
        for route in sorted(routes, key=lambda item: (item.prefix, item.length)):
            handle.write(model.route_text(route) + "\n")

    load_lines = image.load_lines()
    paths["load"] = os.path.join(directory, f"{name}.load.hex")
    with open(paths["load"], "w") as handle:
        handle.write(header)
        handle.writelines(line + "\n" for line in load_lines)

    paths["keys"] = os.path.join(directory, f"{name}.keys.hex")
    with open(paths["keys"], "w") as handle:
        handle.write(header)
        for key in keys:
            handle.write(model.encode_key(key, image.lookup(key)) + "\n")
    return paths


def verify_written(paths):
    """Read the files back as the testbench would and compare with a plain longest match."""
    problems = []
    image = model.TableImage.from_load_file(paths["load"])
    route_set = model.RouteSet(model.read_routes(paths["routes"]))
    for line in model.read_hex_lines(paths["keys"], model.KEY_DIGITS):
        fields = model.decode_key(line)
        route = route_set.longest_match(fields["key"])
        result = image.lookup(fields["key"])
        want = (1, route.nexthop) if route else (0, 0)
        if (fields["hit"], fields["nexthop"]) != want or model.encode_key(fields["key"], result) != line:
            problems.append(f"{paths['keys']}: {line} disagrees with the route list")
    return problems


def summary(name, routes, image, stats, keys):
    updates = image.updates()
    words = {table: sum(1 for update in updates if update[0] == table) for table in range(6)}
    results = [image.lookup(key) for key in keys]
    hits = [result for result in results if result.hit]
    banks = [sum(1 for result in hits if result.bank == bank) for bank in range(8)]
    lengths = {}
    for route in routes:
        lengths[route.length] = lengths.get(route.length, 0) + 1
    print(f"{name}: {len(routes)} routes, {len(updates)} load words "
          f"(leaf {words[5]}, level 4 to 1 {words[4]} {words[3]} {words[2]} {words[1]}, "
          f"DPT {words[0]})")
    print(f"    nodes per level {list(stats.nodes)}, {stats.leaves} leaves "
          f"({stats.dpt_leaves} from the DPT), wrapped ranges: "
          f"{stats.child_wraps} child, {stats.leaf_wraps} leaf")
    print(f"    {len(keys)} keys, {len(hits)} hits, {len(keys) - len(hits)} misses, "
          f"{sum(1 for result in hits if result.nexthop == 0)} hits with next hop 0")
    print(f"    hit banks 0 to 7: {banks}")
    ends = [sum(1 for result in results if result.level == level) for level in range(5)]
    print(f"    lookups ending at DPT and levels 1 to 4: {ends}")
    print(f"    route lengths: " + " ".join(f"/{length}:{count}" for length, count in sorted(lengths.items())))
    return len(updates), banks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=CASES_DIR, help="case directory")
    arguments = parser.parse_args()
    directory = os.path.normpath(arguments.output)
    os.makedirs(directory, exist_ok=True)
    problems = []

    # directed, without and with a default route
    for name, default_route in (("directed", False), ("directed_default", True)):
        seed = 1
        rng = random.Random(seed)
        routes = directed_routes(rng, default_route)
        image, stats = model.build_tables(routes, DIRECTED_LEVEL_START, DIRECTED_LEAF_START)
        keys = directed_keys(rng, routes)
        note = "directed routes" + (" with a default route" if default_route else "")
        paths = write_case(name, seed, note, routes, image, keys, directory)
        summary(name, routes, image, stats, keys)
        problems += [f"{name}: {problem}" for problem in check_directed(image, stats, keys, default_route)]
        problems += verify_written(paths)

    # workload
    seed = 2
    rng = random.Random(seed)
    routes = workload_routes(rng)
    image, stats = model.build_tables(routes)
    keys = workload_keys(rng, routes)
    paths = write_case("workload", seed, "random clustered routes", routes, image, keys, directory)
    words, banks = summary("workload", routes, image, stats, keys)
    if words > WORKLOAD_WORD_LIMIT:
        problems.append(f"workload: {words} load words, more than {WORKLOAD_WORD_LIMIT}")
    if max(banks) > 1.1 * min(banks):
        problems.append(f"workload: hit banks not close to uniform {banks}")
    problems += verify_written(paths)

    # latency
    seed = 3
    rng = random.Random(seed)
    routes = latency_routes(rng)
    image, stats = model.build_tables(routes)
    keys = latency_keys(rng, routes, image)
    paths = write_case("latency", seed, "small table, keys in bank order", routes, image, keys, directory)
    summary("latency", routes, image, stats, keys)
    problems += verify_written(paths)

    for problem in problems:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
