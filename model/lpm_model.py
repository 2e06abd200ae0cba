#!/usr/bin/env python3
"""Reference model of the Sabzevar-LPM tables, with a lookup that reads only the table words."""

import argparse
import sys
from collections import namedtuple

DPT_ENTRIES = 4096
DPT_WORDS = 512
NODES_PER_LEVEL = 256
LEAVES = 16384
LEAF_WORDS = 2048
LEVELS = 4

TABLE_DPT = 0
TABLE_LEAF = 5

ENTRY_MISS = 0
ENTRY_NODE = 1
ENTRY_LEAF = 2

MASK16 = (1 << 16) - 1
MASK17 = (1 << 17) - 1
MASK64 = (1 << 64) - 1
MASK162 = (1 << 162) - 1

UPDATE_DIGITS = 44
KEY_DIGITS = 14

Route = namedtuple("Route", "prefix length nexthop")
Result = namedtuple("Result", "hit nexthop leaf bank level trace")


class CapacityError(Exception):
    pass


class RouteError(Exception):
    pass


# addresses and prefixes

def parse_address(text):
    text = text.strip()
    if text.lower().startswith("0x"):
        value = int(text, 16)
    elif "." in text:
        parts = text.split(".")
        if len(parts) != 4:
            raise ValueError(f"bad address {text!r}")
        value = 0
        for part in parts:
            octet = int(part)
            if not 0 <= octet <= 255:
                raise ValueError(f"bad address {text!r}")
            value = (value << 8) | octet
    else:
        value = int(text)
    if not 0 <= value < 1 << 32:
        raise ValueError(f"address {text!r} out of range")
    return value


def format_address(value):
    return ".".join(str((value >> shift) & 0xFF) for shift in (24, 16, 8, 0))


def prefix_mask(length):
    return ((1 << length) - 1) << (32 - length)


def route_text(route):
    return f"{format_address(route.prefix)}/{route.length} 0x{route.nexthop:04x}"


def parse_route(line):
    fields = line.split()
    if len(fields) != 2 or "/" not in fields[0]:
        raise RouteError(f"bad route line {line!r}")
    address, length = fields[0].split("/")
    return Route(parse_address(address), int(length), int(fields[1], 0))


def read_routes(path):
    routes = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                routes.append(parse_route(line))
    return routes


# route set

class RouteSet:
    """Route list indexed by (length, prefix bits) for the builder and the plain match."""

    def __init__(self, routes):
        self.routes = list(routes)
        self.exact = {}
        self.inner = set()
        for route in self.routes:
            if not 0 <= route.length <= 32:
                raise RouteError(f"bad length in {route_text(route)}")
            if route.prefix & ~prefix_mask(route.length) & 0xFFFFFFFF:
                raise RouteError(f"host bits set in {route_text(route)}")
            if not 0 <= route.nexthop <= MASK16:
                raise RouteError(f"next hop out of range in {route_text(route)}")
            key = (route.length, route.prefix >> (32 - route.length))
            if key in self.exact:
                raise RouteError(f"duplicate prefix {route_text(route)}")
            self.exact[key] = route
            for length in range(route.length):
                self.inner.add((length, route.prefix >> (32 - length)))

    def has_longer(self, prefix, length):
        return (length, prefix >> (32 - length)) in self.inner

    def covering(self, prefix, length):
        for shorter in range(length, -1, -1):
            route = self.exact.get((shorter, prefix >> (32 - shorter)))
            if route is not None:
                return route
        return None

    def longest_match(self, key):
        return self.covering(key, 32)


# table image

def leaf_location(index):
    return ((index >> 6) << 3) | (index & 7), (index >> 3) & 7


def level_position(level, key):
    if level == 1:
        return (key >> 14) & 63
    if level == 2:
        return (key >> 8) & 63
    if level == 3:
        return (key >> 2) & 63
    return (key & 3) << 4


def popcount(value):
    return bin(value).count("1")


class TableImage:
    """Word images of one lane's DPT and level tables and of the leaf table."""

    def __init__(self):
        self.dpt = [0] * DPT_WORDS
        self.levels = {level: [0] * NODES_PER_LEVEL for level in range(1, LEVELS + 1)}
        self.leaf = [0] * LEAF_WORDS

    # staged updates

    def apply(self, table, index, data):
        if table == TABLE_DPT:
            self.dpt[index & (DPT_WORDS - 1)] = data & ((1 << 128) - 1)
        elif 1 <= table <= LEVELS:
            self.levels[table][index & (NODES_PER_LEVEL - 1)] = data & MASK162
        elif table == TABLE_LEAF:
            self.leaf[index & (LEAF_WORDS - 1)] = data & ((1 << 128) - 1)
        else:
            raise ValueError(f"table {table} is not writable")

    def updates(self):
        """Nonzero words as (table, index, data), leaves first and the DPT last."""
        staged = [(TABLE_LEAF, index, data) for index, data in enumerate(self.leaf) if data]
        for level in range(LEVELS, 0, -1):
            staged += [(level, index, data) for index, data in enumerate(self.levels[level]) if data]
        staged += [(TABLE_DPT, index, data) for index, data in enumerate(self.dpt) if data]
        return staged

    def load_lines(self):
        return [encode_update(*update) for update in self.updates()]

    @classmethod
    def from_load_lines(cls, lines):
        image = cls()
        for line in lines:
            image.apply(*decode_update(line))
        return image

    @classmethod
    def from_load_file(cls, path):
        return cls.from_load_lines(read_hex_lines(path, UPDATE_DIGITS))

    # field access

    def dpt_entry(self, top):
        return (self.dpt[top >> 3] >> (16 * (top & 7))) & MASK16

    def node(self, level, index):
        word = self.levels[level][index]
        return {
            "child_bitmap": (word >> 64) & MASK64,
            "leaf_bitmap": word & MASK64,
            "child_base": (word >> 145) & MASK17,
            "leaf_base": (word >> 128) & MASK17,
        }

    def nexthop(self, index):
        word, entry = leaf_location(index)
        return (self.leaf[word] >> (16 * entry)) & MASK16

    # lookup

    def lookup(self, key):
        top = key >> 20
        entry = self.dpt_entry(top)
        kind = entry >> 14
        trace = [f"dpt[0x{top:03x}] = 0x{entry:04x}"]
        if kind == ENTRY_LEAF:
            return self._hit(entry & (LEAVES - 1), 0, trace)
        if kind != ENTRY_NODE:
            return Result(False, 0, None, 0, 0, trace)

        return self.walk(1, entry & (NODES_PER_LEVEL - 1), key, trace)

    def walk(self, first_level, node, key, trace=None):
        """The lookup from a node of the given level down."""
        trace = [] if trace is None else trace
        for level in range(first_level, LEVELS + 1):
            fields = self.node(level, node)
            position = level_position(level, key)
            mask = (2 << position) - 1
            trace.append(f"level {level} node {node} position {position}")
            if level < LEVELS and (fields["child_bitmap"] >> position) & 1:
                rank = popcount(fields["child_bitmap"] & mask)
                node = (fields["child_base"] + rank - 1) % NODES_PER_LEVEL
                continue
            if (fields["leaf_bitmap"] >> position) & 1:
                rank = popcount(fields["leaf_bitmap"] & mask)
                return self._hit((fields["leaf_base"] + rank - 1) % LEAVES, level, trace)
            return Result(False, 0, None, 0, level, trace)
        raise AssertionError("level 4 never descends")

    def _hit(self, leaf, level, trace):
        word, entry = leaf_location(leaf)
        trace.append(f"leaf {leaf} bank {leaf & 7} word {word >> 3} entry {entry}")
        return Result(True, self.nexthop(leaf), leaf, leaf & 7, level, trace)


# hex formats

def encode_update(table, index, data):
    return f"{(table << 173) | (index << 162) | data:0{UPDATE_DIGITS}x}"


def decode_update(line):
    value = int(line, 16)
    return value >> 173, (value >> 162) & 0x7FF, value & MASK162


def encode_key(key, result):
    value = (key << 24) | (result.bank << 17) | (int(result.hit) << 16) | result.nexthop
    return f"{value:0{KEY_DIGITS}x}"


def decode_key(line):
    value = int(line, 16)
    return {
        "key": value >> 24,
        "reserved": (value >> 20) & 0xF,
        "bank": (value >> 17) & 7,
        "hit": (value >> 16) & 1,
        "nexthop": value & MASK16,
    }


def read_hex_lines(path, digits):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("//")[0].strip()
            if not line:
                continue
            if len(line) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {len(line)}")
            lines.append(line)
    return lines


# builder

class Ring:
    """Circular allocator. Consecutive ranges may wrap past the top index."""

    def __init__(self, name, size, start):
        self.name = name
        self.size = size
        self.next = start % size
        self.used = 0

    def take(self, count):
        if self.used + count > self.size:
            raise CapacityError(
                f"{self.name} full: {self.used} of {self.size} used, {count} more needed")
        base = self.next
        self.next = (self.next + count) % self.size
        self.used += count
        return base


BuildStats = namedtuple("BuildStats", "nodes leaves dpt_leaves child_wraps leaf_wraps")


def build_tables(routes, level_start=(0, 0, 0, 0), leaf_start=0):
    """Build a TableImage from routes. Raises CapacityError when they do not fit."""
    route_set = routes if isinstance(routes, RouteSet) else RouteSet(routes)
    image = TableImage()
    leaf_ring = Ring("leaf table", LEAVES, leaf_start)
    node_rings = {level: Ring(f"level {level}", NODES_PER_LEVEL, level_start[level - 1])
                  for level in range(1, LEVELS + 1)}
    nexthops = {}
    child_wraps = 0
    leaf_wraps = 0

    # DPT; entries resolved by the same route share one leaf
    dpt_entries = [0] * DPT_ENTRIES
    route_leaf = {}
    pending = []
    for top in range(DPT_ENTRIES):
        prefix = top << 20
        if route_set.has_longer(prefix, 12):
            node = node_rings[1].take(1)
            dpt_entries[top] = (ENTRY_NODE << 14) | node
            pending.append((node, prefix))
            continue
        route = route_set.covering(prefix, 12)
        if route is None:
            continue
        if route not in route_leaf:
            route_leaf[route] = leaf_ring.take(1)
            nexthops[route_leaf[route]] = route.nexthop
        dpt_entries[top] = (ENTRY_LEAF << 14) | route_leaf[route]
    for top, entry in enumerate(dpt_entries):
        image.dpt[top >> 3] |= entry << (16 * (top & 7))

    # levels, breadth first so each node's children are consecutive
    for level in range(1, LEVELS + 1):
        following = []
        for node, prefix in pending:
            child_bitmap = 0
            leaf_bitmap = 0
            children = []
            leaves = []
            if level < LEVELS:
                length = 12 + 6 * level
                for position in range(64):
                    sub = prefix | (position << (32 - length))
                    if route_set.has_longer(sub, length):
                        child_bitmap |= 1 << position
                        children.append(sub)
                        continue
                    route = route_set.covering(sub, length)
                    if route is not None:
                        leaf_bitmap |= 1 << position
                        leaves.append(route.nexthop)
            else:
                for low in range(4):
                    route = route_set.covering(prefix | low, 32)
                    if route is not None:
                        leaf_bitmap |= 1 << (low << 4)
                        leaves.append(route.nexthop)

            child_base = 0
            if children:
                child_base = node_rings[level + 1].take(len(children))
                if child_base + len(children) > NODES_PER_LEVEL:
                    child_wraps += 1
                for rank, sub in enumerate(children):
                    following.append(((child_base + rank) % NODES_PER_LEVEL, sub))
            leaf_base = 0
            if leaves:
                leaf_base = leaf_ring.take(len(leaves))
                if leaf_base + len(leaves) > LEAVES:
                    leaf_wraps += 1
                for rank, nexthop in enumerate(leaves):
                    nexthops[(leaf_base + rank) % LEAVES] = nexthop

            image.levels[level][node] = ((child_base << 145) | (leaf_base << 128)
                                         | (child_bitmap << 64) | leaf_bitmap)
        pending = following

    for index, nexthop in nexthops.items():
        word, entry = leaf_location(index)
        image.leaf[word] |= nexthop << (16 * entry)

    stats = BuildStats(
        nodes=tuple(node_rings[level].used for level in range(1, LEVELS + 1)),
        leaves=leaf_ring.used,
        dpt_leaves=len(route_leaf),
        child_wraps=child_wraps,
        leaf_wraps=leaf_wraps,
    )
    return image, stats


# command line

def describe(key, result):
    if result.hit:
        where = "dpt" if result.level == 0 else f"level {result.level}"
        return (f"{format_address(key)} hit next hop 0x{result.nexthop:04x} "
                f"leaf {result.leaf} bank {result.bank} at {where}")
    where = "dpt" if result.level == 0 else f"level {result.level}"
    return f"{format_address(key)} miss at {where}"


def command_lookup(arguments):
    image = TableImage.from_load_file(arguments.load)
    for text in arguments.keys:
        key = parse_address(text)
        result = image.lookup(key)
        print(describe(key, result))
        if arguments.trace:
            for step in result.trace:
                print(f"    {step}")
    return 0


def command_verify(arguments):
    image = TableImage.from_load_file(arguments.load)
    failures = 0
    lines = read_hex_lines(arguments.keys, KEY_DIGITS)
    for line in lines:
        expected = decode_key(line)
        result = image.lookup(expected["key"])
        if line != encode_key(expected["key"], result):
            failures += 1
            print(f"mismatch {line}: model gives {encode_key(expected['key'], result)}, "
                  f"{describe(expected['key'], result)}")
    print(f"{len(lines)} keys, {failures} mismatches")
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sabzevar-LPM table and lookup model")
    commands = parser.add_subparsers(dest="command", required=True)

    lookup = commands.add_parser("lookup", help="look keys up in a load image")
    lookup.add_argument("--load", required=True, help="table image as staged updates (.load.hex)")
    lookup.add_argument("--trace", action="store_true", help="print every table read")
    lookup.add_argument("keys", nargs="+", help="dotted quad or 0x hex")
    lookup.set_defaults(run=command_lookup)

    verify = commands.add_parser("verify", help="check a keys file against a load image")
    verify.add_argument("--load", required=True)
    verify.add_argument("--keys", required=True)
    verify.set_defaults(run=command_verify)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
