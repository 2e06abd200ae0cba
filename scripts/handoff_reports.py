#!/usr/bin/env python3
"""Sign-off runs behind the hand-off: their verdicts, a summary of each, and the manifest."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys
import textwrap

CORNERS = ["SS", "TT", "FF"]
RUN_FILES = ["layout/final.v"] + [f"parasitics/{corner}.spef" for corner in CORNERS]

# Database units per um in the IR scripts' source shapes
SOURCE_UNITS = 1000


class Missing(Exception):
    pass


class Refused(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        raise Missing(f"{where} has no '{key}'")
    return mapping[key]


def load_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    try:
        with open(path) as file:
            return json.load(file)
    except json.JSONDecodeError as error:
        raise Missing(f"{path} can't be read: {error}")


def fail(messages):
    for message in messages:
        print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


# Pending list
def read_pending(path):
    if not os.path.isfile(path):
        raise Missing(f"the pending list {path} is missing")
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, reason = (line.split(None, 1) + [""])[:2]
            if ":" not in key:
                continue
            parts = key.split(":", 2)
            if not all(parts) or not reason.strip():
                raise Missing(f"{path} line {number} can't be read: {line[:80]}")
            rows.append({"key": key, "name": parts[0], "check": parts[1],
                         "item": parts[2] if len(parts) == 3 else None, "reason": reason.strip()})
    return rows


# A row's name is a configuration's file name, which covers all its
# variants, or a run name; either may hold a *
def row_covers(row, run, check, item):
    if not (fnmatch.fnmatchcase(run, row["name"]) or fnmatch.fnmatchcase(run, row["name"] + "-*")):
        return False
    if row["check"] != check:
        return False
    return row["item"] is None or (item is not None and fnmatch.fnmatchcase(item, row["item"]))


def failed_items(report, where):
    failed = []
    for check, entry in need(report, "checks", where).items():
        items = [item for item in entry.get("items", []) if item.get("status") not in ("pass", "n/a")]
        for item in items:
            failed.append((check, need(item, "name", f"{where} check {check}"), item.get("text", "")))
        if need(entry, "status", f"{where} check {check}") not in ("pass", "n/a") and not items:
            failed.append((check, None, f"check {entry['status']} without a failed item"))
    return failed


# A level's item that is open only because a block's own run is open, on
# rows that the pending list holds for that block: the block's run, which
# the item names, is checked by the same rule
BLOCK_OPEN = re.compile(r"^(\S+/report\.json) says (OPEN|FAIL)$")


def open_block(check, text, pending_path):
    found = BLOCK_OPEN.match(text or "")
    if check != "levels" or not found:
        return None
    block_run = os.path.dirname(found.group(1))
    try:
        pending_rows(load_report(block_run), block_run, pending_path)
    except Refused as error:
        raise Refused(f"is open on block run {os.path.basename(block_run)}, which {error}")
    return os.path.basename(block_run)


# A run that ends OPEN, or FAIL under the release bars, is delivered only
# when every item that failed stands on the pending list
def pending_rows(report, run, pending_path):
    name = need(report, "name", run)
    verdict = need(report, "verdict", run)
    if verdict not in ("OPEN", "FAIL"):
        raise Refused(f"ends {verdict}, not PASS")
    if need(report, "not_run", run):
        raise Refused(f"ends {verdict} and left out {', '.join(report['not_run'])}")
    failed = failed_items(report, run)
    if not failed:
        raise Refused(f"ends {verdict}, not PASS, and names no failed item")
    rows = read_pending(pending_path)
    listed = []
    unlisted = []
    for check, item, text in failed:
        label = f"{check}/{item}" if item else check
        block = open_block(check, text, pending_path)
        if block:
            listed.append({"item": label, "text": text, "row": f"{block} (the block's own rows)",
                           "reason": "the block's run is open on rows of the pending list", "block": block})
            continue
        covering = [row for row in rows if row_covers(row, name, check, item)]
        if not covering:
            unlisted.append(label)
            continue
        listed.append({"item": label, "text": text, "row": covering[0]["key"], "reason": covering[0]["reason"]})
    if unlisted:
        shown = ", ".join(unlisted[:4]) + (", ..." if len(unlisted) > 4 else "")
        raise Refused(f"ends {verdict}, not PASS, on items that {pending_path} does not list ({shown})")
    return listed


# Verdicts and inputs of one revision's runs
def check_runs(args):
    problems = []
    runs = []
    for level in args.levels:
        name = f"{level}-{args.revision}"
        run = os.path.join(args.signoff, name)
        try:
            report = load_report(run)
            if need(report, "name", run) != name:
                problems.append(f"{run} holds the run {report['name']}, not {name}")
                continue
            verdict = need(report, "verdict", run)
            pending = [] if verdict == "PASS" else pending_rows(report, run, args.pending)
            for path, digest in sorted(need(report, "inputs", run).items()):
                if not os.path.isfile(path):
                    problems.append(f"{path}, an input of sign-off run {name}, is missing")
                elif sha256(path) != digest:
                    problems.append(f"{path} has changed since sign-off run {name} judged it")
            for relative in RUN_FILES:
                if not os.path.isfile(os.path.join(run, relative)):
                    problems.append(f"{os.path.join(run, relative)} is missing")
            runs.append({"level": level, "name": name, "verdict": verdict, "pending": pending,
                         "report": sha256(os.path.join(run, "report.json"))})
        except Refused as error:
            problems.append(f"sign-off run {name} {error}")
        except Missing as error:
            problems.append(f"sign-off run {name}: {error}")
    if problems:
        fail(problems)
    text = json.dumps({"revision": args.revision, "runs": runs}, indent=1, sort_keys=True) + "\n"
    if not os.path.isfile(args.stamp) or open(args.stamp).read() != text:
        os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
        with open(args.stamp, "w") as file:
            file.write(text)
    for entry in runs:
        digest = entry["report"][:12]
        if not entry["pending"]:
            print(f"handoff: {entry['level']} from sign-off run {entry['name']} (PASS, report.json {digest})")
            continue
        print(f"handoff: {entry['level']} from sign-off run {entry['name']} ({entry['verdict']}, "
              f"report.json {digest}), NOT SIGNED OFF")
        for row in entry["pending"]:
            print(f"handoff:   {row['item']}: {row['text']}, pending as {row['row']}")


def print_digest(args):
    try:
        inputs = need(load_report(args.run), "inputs", args.run)
    except Missing as error:
        fail([str(error)])
    if args.path not in inputs:
        fail([f"{args.path} is not an input of the run in {args.run}"])
    print(inputs[args.path])


# Summary of one level's run
def check_items(report, check):
    checks = need(report, "checks", "report.json")
    entry = need(checks, check, "report.json checks")
    items = need(entry, "items", f"check {check}")
    if not items:
        raise Missing(f"check {check} has no items")
    return entry, {item["name"]: item for item in items}


def figure(report, name):
    return need(need(report, "figures", "report.json"), name, "report.json figures")


def read_facts(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    with open(path) as file:
        return [line.rstrip("\n").split("\t") for line in file]


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^(key|res)\d_", r"\1N_", base)


def port_budgets(facts):
    budgets = {}
    references = {}
    for row in facts:
        if row[0] == "reference" and len(row) >= 4:
            references[row[1]] = (row[2], float(row[3]))
        if row[0] != "sdc" or row[1] not in ("set_input_delay", "set_output_delay"):
            continue
        words = row[2:]
        value = float(words[0])
        clock = words[words.index("-clock") + 1].split(":", 1)[1] if "-clock" in words else "-"
        port = words[-1].split(":", 1)[1]
        direction = "in" if row[1] == "set_input_delay" else "out"
        key = (port_group(port), direction, clock)
        entry = budgets.setdefault(key, {"ports": set(), "max": None, "min": None})
        entry["ports"].add(port)
        for bound in ("max", "min"):
            if f"-{bound}" in words or ("-max" not in words and "-min" not in words):
                entry[bound] = value if entry[bound] is None else (max if bound == "max" else min)(entry[bound], value)
    return budgets, references


def worst_port_slacks(facts, check):
    worst = {}
    for row in facts:
        if row[0] != "slack" or len(row) < 7 or row[2] not in (check, f"output {check}"):
            continue
        slack = float(row[4])
        port = row[5] if row[2].startswith("output") else row[6]
        if "/" in port:
            continue
        if port not in worst or slack < worst[port]:
            worst[port] = slack
    return worst


def ir_sources(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    match = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not match:
        raise Missing(f"{path} names no supply sources")
    shapes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
    if not shapes:
        raise Missing(f"{path} names no supply sources")
    layers = sorted({shape[0] for shape in shapes})
    sizes = sorted({(int(x1) - int(x0), int(y1) - int(y0)) for _, x0, y0, x1, y1 in shapes})
    size_text = ", ".join(f"{width / SOURCE_UNITS:g} x {height / SOURCE_UNITS:g} um" for width, height in sizes[:3])
    return f"{len(shapes)} shapes on {'/'.join(layers)} ({size_text})"


def ir_log(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    values = {}
    with open(path) as file:
        for line in file:
            key, _, value = line.partition(":")
            values[key.strip()] = value.strip()
    numbers = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop", "Average IR drop"):
        match = re.match(r"(-?[\d.]+(?:[eE][+-]?\d+)?) [WV]$", need(values, key, path))
        if not match:
            raise Missing(f"{path} gives '{values[key]}' for {key}")
        numbers[key] = float(match.group(1))
    return numbers


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def clock_order(entry):
    parts = entry[0].split("/")
    if len(parts) != 4:
        return (entry[0],)
    _, mode, corner, clock = parts
    return (parts[0], mode, clock, CORNERS.index(corner) if corner in CORNERS else len(CORNERS))


def ns_ps(value):
    return f"{float(value) * 1000:+.1f}"


def pending_lines(name, verdict, pending_path, rows):
    out = [f"NOT SIGNED OFF: sign-off run {name} ends {verdict}, and every item that failed stands "
           f"on the pending list ({pending_path})"]
    for row in rows:
        out.append(f"  {row['item']}: {row['text']}, pending as {row['row']}")
        out += textwrap.wrap(row["reason"], width=96, initial_indent="    ", subsequent_indent="    ")
    return out


def summarize(run, level, revision, pending_path):
    report = load_report(run)
    name = need(report, "name", run)
    verdict = need(report, "verdict", run)
    out = [
        f"Sabzevar-LPM hand-off: {level}, {revision} revision",
        f"Sign-off run {name} in {run}, verdict {verdict}, sign-off version {report.get('version', '?')}",
        f"report.json sha256 {sha256(os.path.join(run, 'report.json'))}",
        "",
    ]
    if verdict != "PASS":
        out += pending_lines(name, verdict, pending_path, pending_rows(report, run, pending_path))
        out.append("")
    out += [
        f"Die {figure(report, 'die_width_um'):g} x {figure(report, 'die_height_um'):g} um "
        f"({figure(report, 'die_area_um2'):,.1f} um2), {figure(report, 'placed_cells'):,} placed cells, "
        f"utilization {figure(report, 'utilisation_pct'):.1f}%",
        "",
    ]

    # Setup and hold
    slack_entry, slack_items = check_items(report, "slack")
    modes = sorted({key.split("/")[1] for key in slack_items if key.startswith("setup/")})
    if not modes:
        raise Missing("check slack has no setup items")
    rows = []
    for mode in modes:
        for corner in CORNERS:
            for check in ("setup", "hold", "output_setup", "output_hold"):
                item = need(slack_items, f"{check}/{mode}/{corner}", "check slack")
                match = re.match(r"(-?[\d.eE+-]+) ns \([^)]*\), (.*)$", item["text"])
                if not match:
                    raise Missing(f"check slack item {item['name']} can't be read: {item['text']}")
                rows.append([mode, corner, check.replace("_", " "), ns_ps(match.group(1)), item["status"], match.group(2)])
    out.append("Setup and hold, worst path of each mode and corner (slack in ps)")
    out += table(rows, ["Mode", "Corner", "Check", "Slack", "Status", "Path"])
    out += [f"Note: {note}" for note in slack_entry.get("notes", [])]
    out.append("")

    # Port budgets
    sdc_entry, sdc_items = check_items(report, "sdc")
    for mode in modes:
        facts_setup = read_facts(os.path.join(run, "timing", mode, "SS", "sta.tsv"))
        facts_hold = read_facts(os.path.join(run, "timing", mode, "FF", "sta.tsv"))
        budgets, references = port_budgets(facts_setup)
        if not budgets:
            raise Missing(f"timing/{mode}/SS/sta.tsv sets no port delays")
        setup = worst_port_slacks(facts_setup, "setup")
        hold = worst_port_slacks(facts_hold, "hold")
        rows = []
        for (group, direction, clock), entry in sorted(budgets.items()):
            ports = entry["ports"]
            worst_setup = min((setup[port] for port in ports if port in setup), default=None)
            worst_hold = min((hold[port] for port in ports if port in hold), default=None)
            rows.append([
                group, direction, len(ports), clock, f"{entry['max'] * 1000:.0f}", f"{entry['min'] * 1000:.0f}",
                "-" if worst_setup is None else ns_ps(worst_setup), "-" if worst_hold is None else ns_ps(worst_hold),
            ])
        statuses = [f"{key} {sdc_items[key]['status']}" for key in (f"input_delay/{mode}", f"output_delay/{mode}")
                    if key in sdc_items]
        out.append(f"Port budgets, mode {mode} (ps; slack of the worst endpoint path that starts or ends at the ports)")
        out += table(rows, ["Ports", "Dir", "Bits", "Clock", "Max", "Min", "Setup SS", "Hold FF"])
        for clock, (pin, arrival) in sorted(references.items()):
            out.append(f"Budgets on {clock} count from {pin}, at the mean arrival of the port registers "
                       f"({arrival * 1000:.1f} ps at SS)")
        out.append("A dash: no endpoint's worst path starts or ends at these ports")
        out.append(f"Sign-off's sdc check: {', '.join(statuses) if statuses else 'no port delay items'}")
        out.append("")

    # Clocks at the port registers
    clock_entry, clock_items = check_items(report, "clocks")
    rows = []
    for key, item in sorted(clock_items.items(), key=clock_order):
        if not key.startswith("port_skew/"):
            continue
        _, mode, corner, clock = key.split("/")
        match = re.match(r"([\d.eE+-]+) ns \(at most ([\d.eE+-]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+)",
                         item["text"])
        if not match:
            raise Missing(f"check clocks item {key} can't be read: {item['text']}")
        skew, limit, pin, at, mean, over, count = match.groups()
        rows.append([mode, corner, clock, f"{float(mean) * 1000:.1f}", f"{float(skew) * 1000:.1f}",
                     f"{float(limit) * 1000:.1f}", count, item["status"], pin])
    if not rows:
        raise Missing("check clocks has no port_skew items")
    out.append("Clock latency and skew at the port registers (ps; skew is the largest gap from the mean)")
    out += table(rows, ["Mode", "Corner", "Clock", "Mean latency", "Skew", "Limit", "Registers", "Status", "Farthest"])
    out.append(f"Whole tree: latency {figure(report, 'clock_latency_ns') * 1000:.1f} ps, "
               f"skew {figure(report, 'clock_skew_ns') * 1000:.1f} ps, "
               f"clock slew {figure(report, 'clock_slew_ps'):.1f} ps")
    out.append("")

    # Static IR drop
    ir_entry, ir_items = check_items(report, "ir")
    power = figure(report, "power_mw")
    macros = figure(report, "macro_power_mw")
    rows = []
    for key, item in sorted(ir_items.items()):
        if not key.startswith("drop/"):
            continue
        net = key.split("/", 1)[1]
        match = re.match(r"([\d.eE+-]+) % \(at most ([\d.eE+-]+)\), ([\d.]+) mV at (.*)$", item["text"])
        if not match:
            raise Missing(f"check ir item {key} can't be read: {item['text']}")
        log = ir_log(os.path.join(run, "ir", f"{net}.log"))
        rows.append([net, f"{float(match.group(1)):.3f}", match.group(3), match.group(2),
                     f"{log['Average IR drop'] * 1000:.2f}", item["status"], match.group(4),
                     ir_sources(os.path.join(run, "ir", f"{net}.tcl"))])
    if not rows:
        raise Missing("check ir has no drop items")
    out.append(f"Static IR drop at {power:.1f} mW (workload at TT), of which {macros:.1f} mW in macros")
    out += table(rows, ["Rail", "Drop %", "Worst mV", "Limit %", "Mean mV", "Status", "Worst point", "Fed at"])
    out += [f"Note: {note}" for note in ir_entry.get("notes", [])]
    power_entry = need(need(report, "checks", "report.json"), "power", "report.json checks")
    out += [f"Note: {note}" for note in power_entry.get("notes", [])]
    out.append("")

    # Levels below
    checks = need(report, "checks", "report.json")
    if "levels" in checks and checks["levels"].get("status") != "n/a":
        out.append("Partitions")
        out += [f"  {item['name']}: {item['text']}" for item in checks["levels"].get("items", [])]
        out.append("")
    return "\n".join(out)


def write_summary(args):
    try:
        text = summarize(args.run, args.level, args.revision, args.pending)
    except Refused as error:
        fail([f"{args.run} {error}"])
    except Missing as error:
        fail([f"{args.run}: {error}"])
    except (ValueError, IndexError, KeyError, TypeError) as error:
        fail([f"{args.run}: a report line can't be read ({type(error).__name__}: {error})"])
    with open(args.out, "w") as file:
        file.write(text)
    print(f"handoff: {args.out} from {args.run}")


# Manifest of one revision
def write_manifest(args):
    problems = []
    try:
        with open(args.stamp) as file:
            runs = need(json.load(file), "runs", args.stamp)
    except (OSError, json.JSONDecodeError, Missing) as error:
        fail([f"the hand-off's check of the runs can't be read: {error}"])
    stamped = {entry["name"]: entry["report"] for entry in runs}
    judged = {}
    for name, digest in stamped.items():
        path = os.path.join(args.signoff, name, "report.json")
        if not os.path.isfile(path) or sha256(path) != digest:
            problems.append(f"sign-off run {name} has changed since the hand-off checked it")
            continue
        for source, value in load_report(os.path.join(args.signoff, name))["inputs"].items():
            judged.setdefault(source, []).append((name, value))

    # The pending rows must still read as they did when the runs were checked
    open_runs = [entry for entry in runs if entry["pending"]]
    if open_runs:
        try:
            rows = {row["key"]: row["reason"] for row in read_pending(args.pending)}
        except Missing as error:
            fail([str(error)])
        for entry in open_runs:
            for row in entry["pending"]:
                # A block's rows are those of its own run's entry
                if row.get("block"):
                    continue
                if rows.get(row["row"]) != row["reason"]:
                    problems.append(f"{args.pending} row {row['row']} has changed since the hand-off checked it")

    entries = []
    with open(args.sources) as file:
        for line in file:
            shipped, source, origin = line.rstrip("\n").split("\t")
            path = os.path.join(args.dir, shipped)
            if not os.path.isfile(path):
                problems.append(f"{shipped} was not written")
                continue
            digest = sha256(path)
            for name, value in judged.get(source, []):
                if value != digest:
                    problems.append(f"{shipped} differs from the {source} that sign-off run {name} judged")
            entries.append((shipped, digest, origin, source))

    listed = {entry[0] for entry in entries}
    for root, _, files in os.walk(args.dir):
        for file_name in files:
            shipped = os.path.relpath(os.path.join(root, file_name), args.dir)
            if shipped != "MANIFEST.txt" and shipped not in listed:
                problems.append(f"{shipped} in {args.dir} comes from no listed source")
    if problems:
        fail(problems)

    lines = [
        "# Written by make handoff (scripts/handoff_reports.py); one line a file",
        f"# Revision {args.revision}; sign-off runs " + ", ".join(
            f"{name} (report.json {digest[:12]})" for name, digest in sorted(stamped.items())),
    ]
    for entry in open_runs:
        lines.append(f"# NOT SIGNED OFF: sign-off run {entry['name']} ends {entry['verdict']} "
                     f"on items of the pending list ({args.pending})")
        for row in entry["pending"]:
            lines.append(f"#   {row['row']}: {row['text']}; {row['reason']}")
    lines.append("# file\tsha256\trun\tsource")
    lines += ["\t".join(entry) for entry in sorted(entries)]
    with open(os.path.join(args.dir, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff: {len(entries)} files listed in {os.path.join(args.dir, 'MANIFEST.txt')}")
    where = f"release {args.release}, {args.revision} revision in {args.dir}"
    if open_runs:
        rows = ", ".join(row["row"] for entry in open_runs for row in entry["pending"])
        print(f"handoff: {where}, NOT SIGNED OFF (pending: {rows})")
    else:
        print(f"handoff: {where}, from PASS runs of every level")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--pending", default="signoff/pending")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check")
    check.add_argument("--revision", required=True)
    check.add_argument("--stamp", required=True)
    check.add_argument("levels", nargs="+")

    digest = commands.add_parser("digest")
    digest.add_argument("--run", required=True)
    digest.add_argument("path")

    summary = commands.add_parser("summary")
    summary.add_argument("--run", required=True)
    summary.add_argument("--level", required=True)
    summary.add_argument("--revision", required=True)
    summary.add_argument("--out", required=True)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--release", required=True)
    manifest.add_argument("--revision", required=True)
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--sources", required=True)
    manifest.add_argument("--stamp", required=True)

    args = parser.parse_args()
    {"check": check_runs, "digest": print_digest, "summary": write_summary, "manifest": write_manifest}[args.command](args)


if __name__ == "__main__":
    main()
