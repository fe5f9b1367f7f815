#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# refusal_rate.py : address table refusal rate under bounded relocation
# -----------------------------------------------------------------------------

import argparse
import random
import sys
import textwrap

RELOCATE_LIMIT = 16
SEARCH_DEPTH = 16
LOADS = (0.50, 0.75, 0.90, 1.00)

# Search rules: distinct hashes, and a second search in the reverse order.
# The misplacing rule exists only for the self-test.
RULES = {
    "released": (False, False),
    "distinct": (True, False),
    "second":   (False, True),
    "both":     (True, True),
    "misplace": (False, False),
}
CANDIDATES = ("distinct", "second", "both")

# LLID count and hash width of each design
HASH_BITS = {512: 9, 1024: 10}

failures = 0


def report(item, passed, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {item:<14} {message}")
    if not passed:
        failures += 1


# -----------------------------------------------------------------------------
# Hashes
# -----------------------------------------------------------------------------
def mac_hash(mac, bits):
    """h0 and h1 of a 48-bit MAC: its chunks of the hash width from bit 0 up,
    the last one zero-filled, folded plainly and with chunk k rotated left by
    k places."""
    mask = (1 << bits) - 1
    h0 = 0
    h1 = 0
    for k in range((48 + bits - 1) // bits):
        chunk = (mac >> (bits * k)) & mask
        h0 ^= chunk
        h1 ^= ((chunk << k) | (chunk >> (bits - k))) & mask
    return h0, h1


def places_of(mac, bits, distinct=False):
    """The four places in the search order; with distinct hashes an h1 equal
    to h0 is taken as h0 XOR 1."""
    h0, h1 = mac_hash(mac, bits)
    if distinct and h1 == h0:
        h1 = h0 ^ 1
    return ((0, h0), (1, h0), (0, h1), (1, h1))


# -----------------------------------------------------------------------------
# Address table
# -----------------------------------------------------------------------------
class AddressTable:
    def __init__(self, llids, rule="released"):
        self.bits = HASH_BITS[llids]
        self.rule = rule
        self.distinct, self.second = RULES[rule]
        self.ways = ([None] * (1 << self.bits), [None] * (1 << self.bits))
        self.places = {}
        self.accepted = 0
        self.longest = 0
        self.second_placed = 0
        self.refusal = None
        self.closing = None

    def occupant(self, place):
        return self.ways[place[0]][place[1]]

    def search(self, mac, reverse):
        """The path of places whose occupants move, ending at a free place,
        or None with the cause in self.refusal. Each mover's places are taken
        in the search order, or in the reverse order."""
        path = []
        mover = mac
        while True:
            candidates = self.places[mover][::-1] if reverse else self.places[mover]
            free = next((place for place in candidates if self.occupant(place) is None), None)
            if free is not None:
                return path, free
            if len(path) == RELOCATE_LIMIT:
                self.refusal = "limit"
                return None
            victim = next((place for place in candidates if place not in path), None)
            if victim is None:
                self.refusal = "closed"
                self.closing = mover
                return None
            path.append(victim)
            mover = self.occupant(victim)

    def insert(self, mac):
        """Places a new MAC, relocating at most RELOCATE_LIMIT occupants.
        The whole path is found before anything moves, so a refusal changes
        nothing. Returns False on a refusal."""
        mine = places_of(mac, self.bits, self.distinct)
        for place in mine:
            if self.occupant(place) == mac:
                return True
        self.places[mac] = mine

        found = self.search(mac, reverse=False)
        if found is None and self.second:
            first_refusal, first_closing = self.refusal, self.closing
            found = self.search(mac, reverse=True)
            if found is None:
                self.refusal, self.closing = first_refusal, first_closing
            else:
                self.second_placed += 1
        if found is None:
            del self.places[mac]
            return False
        path, free = found

        # Moves from the free end of the path
        target = free
        for place in reversed(path):
            self.ways[target[0]][target[1]] = self.occupant(place)
            target = place
        if self.rule == "misplace" and not path:
            target = (target[0], target[1] ^ 2)
        self.ways[target[0]][target[1]] = mac
        self.accepted += 1
        self.longest = max(self.longest, len(path))
        return True

    def nearest_free(self, mac):
        """Moves to the nearest free place for a MAC that is not in the table,
        by a breadth-first search over places of at most SEARCH_DEPTH moves,
        or None if none lies within them."""
        start = places_of(mac, self.bits, self.distinct)
        if any(self.occupant(place) is None for place in start):
            return 0
        seen = set(start)
        level = list(dict.fromkeys(start))
        for moves in range(1, SEARCH_DEPTH + 1):
            following = []
            for place in level:
                for other in self.places[self.occupant(place)]:
                    if other in seen:
                        continue
                    if self.occupant(other) is None:
                        return moves
                    seen.add(other)
                    following.append(other)
            level = following
        return None

    def entries(self):
        for way, column in enumerate(self.ways):
            for index, mac in enumerate(column):
                if mac is not None:
                    yield way, index, mac

    def snapshot(self):
        return (tuple(self.ways[0]), tuple(self.ways[1]))


def table_faults(entries, bits, accepted, distinct=False):
    """Faults of a table: an entry away from its own four places, a MAC held
    twice, or an entry count other than the accepted ONUs'."""
    faults = []
    seen = {}
    count = 0
    for way, index, mac in entries:
        count += 1
        if (way, index) not in places_of(mac, bits, distinct):
            faults.append(f"MAC {mac:012x} at way {way}, index {index} not one of its places")
        if mac in seen:
            faults.append(f"MAC {mac:012x} at way {way}, index {index} and at way {seen[mac][0]}, "
                          f"index {seen[mac][1]}")
        seen[mac] = (way, index)
    if count != accepted:
        faults.append(f"{count} entries for {accepted} accepted ONUs")
    return faults


# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
def vector_macs(count, seed):
    """Zero, all ones and a walking one, then random MACs."""
    macs = [0, (1 << 48) - 1] + [1 << bit for bit in range(48)]
    generator = random.Random(seed)
    while len(macs) < count:
        macs.append(generator.getrandbits(48))
    return macs[:count]


def check_vectors(path, llids):
    """Vectors of the RTL as lines of MAC, h0 and h1 in hex."""
    bits = HASH_BITS[llids]
    item = f"hash_{llids}"
    try:
        with open(path) as stream:
            lines = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        report(item, False, f"cannot read {path}: {error}")
        return 0

    wrong = []
    for fields in lines:
        try:
            mac, h0, h1 = (int(field, 16) for field in fields)
        except ValueError:
            wrong.append(f"unreadable line: {' '.join(fields)}")
            continue
        expected = mac_hash(mac, bits)
        if (h0, h1) != expected:
            wrong.append(f"MAC {mac:012x}: vector h0 {h0:03x} h1 {h1:03x}, model h0 {expected[0]:03x} "
                         f"h1 {expected[1]:03x}")
    passed = lines and not wrong
    report(item, passed, f"{len(lines) - len(wrong)} of {len(lines)} vectors of {path} match "
           f"the {bits}-bit hashes")
    for line in wrong[:5]:
        print(f"      {line}")
    return len(lines) if passed else 0


# -----------------------------------------------------------------------------
# Fills
# -----------------------------------------------------------------------------
def fill(llids, trials, seed, rule="released"):
    """Offers llids ONUs of distinct random MACs to an empty table in each
    trial, with no deregistration, and counts the refusals up to each load.
    Every refusal is followed by a breadth-first search for a free place."""
    bits = HASH_BITS[llids]
    distinct = RULES[rule][0]
    checkpoints = [round(load * llids) for load in LOADS]
    refused = {point: 0 for point in checkpoints}
    failed_fills = {point: 0 for point in checkpoints}
    longest = 0
    causes = {"limit": 0, "closed": 0, "one index": 0, "retry": 0, "second": 0, "unreachable": 0,
              "nearest": {}, "refused": []}
    faults = []
    generator = random.Random(seed)

    for trial in range(trials):
        table = AddressTable(llids, rule)
        offered = set()
        order = []
        waiting = []
        count = 0
        for onu in range(1, llids + 1):
            mac = generator.getrandbits(48)
            while mac in offered:
                mac = generator.getrandbits(48)
            offered.add(mac)
            order.append(mac)

            crowded = all(table.occupant(place) is not None for place in places_of(mac, bits, distinct))
            before = table.snapshot() if crowded else None
            if not table.insert(mac):
                count += 1
                waiting.append(mac)
                causes[table.refusal] += 1
                if table.refusal == "closed":
                    h0, h1 = mac_hash(table.closing, bits)
                    causes["one index"] += h0 == h1
                moves = table.nearest_free(mac)
                if moves is None:
                    causes["unreachable"] += 1
                else:
                    causes["nearest"][moves] = causes["nearest"].get(moves, 0) + 1
                causes["refused"].append((trial, onu, mac, moves))
                if before is None:
                    faults.append(f"trial {trial}: MAC {mac:012x} refused with a free place")
                elif table.snapshot() != before:
                    faults.append(f"trial {trial}: the refusal of MAC {mac:012x} changed the table")
            if onu in refused:
                refused[onu] += count
                failed_fills[onu] += count > 0

        if table.accepted + count != llids:
            faults.append(f"trial {trial}: {table.accepted} accepted and {count} refused of {llids}")

        # Refused ONUs retry once, in order, on the full table.
        causes["retry"] += sum(table.insert(mac) for mac in waiting)
        causes["second"] += table.second_placed
        faults += [f"trial {trial}: {fault}"
                   for fault in table_faults(table.entries(), bits, table.accepted, distinct)]
        longest = max(longest, table.longest)

    report(f"fills_{llids}_{rule}", not faults, f"{trials:,} fills of {llids:,} ONUs under the {rule} rule, "
           f"every entry at one of its places, no MAC twice, entries equal to accepted ONUs, refusals "
           f"change nothing")
    for fault in faults[:5]:
        print(f"      {fault}")
    return [(point, refused[point], failed_fills[point]) for point in checkpoints], longest, causes


def format_rate(count, total):
    if count == 0:
        return f"0 of {total:,}"
    return f"{count:,} of {total:,} ({100.0 * count / total:.3g}%)"


def nearest_text(causes):
    """The refusals by the moves to the nearest free place."""
    parts = [f"{count} within {moves}" for moves, count in sorted(causes["nearest"].items())]
    if causes["unreachable"]:
        parts.append(f"{causes['unreachable']} with none within {SEARCH_DEPTH}")
    return ", ".join(parts) if parts else "none"


def write_report(path, results, trials, seed, checked):
    text = [
        "Refusal rate of the address table",
        "=================================",
        "",
        textwrap.fill(f"Each size was filled {trials:,} times from an empty table with ONUs of distinct "
                      f"random MAC addresses (seed {seed}), as many ONUs as LLIDs, with no deregistration "
                      f"and at most {RELOCATE_LIMIT} moves a search. The load is the share of the LLIDs "
                      f"offered, so at full load the table holds one entry for every two places. The "
                      f"refusals up to each load are listed below for the released search rule and for "
                      f"the candidates of the derivative's revision B: distinct hashes (an h1 equal to "
                      f"h0 taken as h0 XOR 1), a second search in the reverse order after a failed "
                      f"one, and both.", 78),
        "",
    ]

    rows = [("LLIDs", "Rule", "Load", "ONUs", "ONUs refused", "Fills with a refusal")]
    for (llids, rule), (points, longest, causes) in results.items():
        for point, refused, failed in points:
            rows.append((f"{llids:,}", rule, f"{100 * point // llids}%", f"{point:,}",
                         format_rate(refused, point * trials), format_rate(failed, trials)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule_line = "  ".join("=" * width for width in widths)
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text += [rule_line, table[0], rule_line] + table[1:] + [rule_line, ""]

    text.append(textwrap.fill(f"After every refusal a breadth-first search of at most {SEARCH_DEPTH} moves "
                              f"looked for a free place that the rule missed. The refusals by the moves "
                              f"to the nearest free place:", 78))
    text.append("")
    for (llids, rule), (points, longest, causes) in results.items():
        text.append(f"- {llids:,} LLIDs, {rule}: {nearest_text(causes)}")
    text.append("")

    for (llids, rule), (points, longest, causes) in results.items():
        vectors = f"{checked[(llids, rule)]} vectors of the RTL" if checked.get((llids, rule)) \
            else "no vectors of the RTL"
        second = f" The second search placed {causes['second']} ONUs that the first refused." \
            if RULES[rule][1] else ""
        text.append(textwrap.fill(
            f"At {llids:,} LLIDs under the {rule} rule the longest relocation took {longest} moves."
            f"{second} Of the {causes['limit'] + causes['closed']} refusals, {causes['limit']} ended at "
            f"the limit of {RELOCATE_LIMIT} moves and {causes['closed']} at a mover whose four places "
            f"were all on the path, {causes['one index']} of them at a MAC whose hashes are equal. "
            f"Retried once on the full table, {causes['retry']} of them were placed. The "
            f"{HASH_BITS[llids]}-bit hashes were checked against {vectors}.", 78))
        text.append("")

    with open(path, "w") as stream:
        stream.write("\n".join(text))


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
# The fills of the report. Distinct hashes are derived from the hashes that
# the RTL's vectors confirm.
DEFAULT_FILLS = ["512:released", "1024:released"] + [f"1024:{rule}" for rule in CANDIDATES]


def trace_fill(llids, rule, seed):
    """Replays fills of 1,000 trials from the seed until the second search
    places an ONU, and prints that fill's MACs up to it, with the place
    taken and the MACs with equal hashes among them."""
    bits = HASH_BITS[llids]
    distinct = RULES[rule][0]
    generator = random.Random(seed)
    for trial in range(1000):
        table = AddressTable(llids, rule)
        offered = set()
        order = []
        for onu in range(1, llids + 1):
            mac = generator.getrandbits(48)
            while mac in offered:
                mac = generator.getrandbits(48)
            offered.add(mac)
            order.append(mac)
            placed_before = table.second_placed
            table.insert(mac)
            if table.second_placed > placed_before:
                place = next((way, index) for way, index, entry in table.entries() if entry == mac)
                print(f"# fill {trial} of seed {seed}, {llids} LLIDs, {rule} rule: ONU {onu} is placed by "
                      f"the second search at way {place[0]}, index {place[1]}")
                for number, entry in enumerate(order, 1):
                    h0, h1 = mac_hash(entry, bits)
                    note = "  # equal hashes" if h0 == h1 else ""
                    print(f"{entry:012x}{note}")
                return 0
    print(f"refusal_rate: no second-search placement in 1,000 fills of seed {seed}")
    return 1


def llid_count(text):
    value = int(text)
    if value not in HASH_BITS:
        raise argparse.ArgumentTypeError(f"LLID count {value} is not one of {sorted(HASH_BITS)}")
    return value


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    macs = commands.add_parser("macs", help="MACs for the RTL's vectors, one a line in hex")
    macs.add_argument("--count", type=int, default=512)
    macs.add_argument("--seed", type=int, required=True)

    vectors = commands.add_parser("vectors", help="check vectors of the RTL")
    vectors.add_argument("--llids", type=llid_count, required=True)
    vectors.add_argument("file")

    table = commands.add_parser("table", help="check a table given as lines of way, index and MAC, "
                                "and a line of the accepted count")
    table.add_argument("--llids", type=llid_count, required=True)
    table.add_argument("file")

    run = commands.add_parser("run", help="check the vectors, fill both sizes and write the report")
    run.add_argument("--vectors", nargs="+", default=[], metavar="LLIDS=FILE")
    run.add_argument("--fills", nargs="+", default=DEFAULT_FILLS, metavar="LLIDS:RULE")
    run.add_argument("--trials", type=int, default=200)
    run.add_argument("--seed", type=int, required=True)
    run.add_argument("--report", required=True)

    trace = commands.add_parser("trace", help="the MACs of the first fill in which the second search "
                                "places an ONU, and the MACs with equal hashes in it")
    trace.add_argument("--llids", type=llid_count, default=1024)
    trace.add_argument("--rule", choices=sorted(RULES), default="second")
    trace.add_argument("--seed", type=int, required=True)
    arguments = parser.parse_args()

    if arguments.command == "macs":
        for mac in vector_macs(arguments.count, arguments.seed):
            print(f"{mac:012x}")
        return 0

    if arguments.command == "vectors":
        check_vectors(arguments.file, arguments.llids)

    elif arguments.command == "trace":
        return trace_fill(arguments.llids, arguments.rule, arguments.seed)

    elif arguments.command == "table":
        entries = []
        accepted = None
        with open(arguments.file) as stream:
            for fields in (line.split() for line in stream if line.strip() and not line.startswith("#")):
                if fields[0] == "accepted":
                    accepted = int(fields[1])
                else:
                    entries.append((int(fields[0]), int(fields[1]), int(fields[2], 16)))
        if accepted is None:
            sys.exit(f"refusal_rate: no accepted line in {arguments.file}")
        faults = table_faults(entries, HASH_BITS[arguments.llids], accepted)
        report(f"table_{arguments.llids}", not faults, f"{len(entries)} entries of {arguments.file}")
        for fault in faults:
            print(f"      {fault}")

    else:
        # Every fill's hashes must be confirmed by vectors of the RTL.
        files = {}
        for value in arguments.vectors:
            llids, _, path = value.partition("=")
            files[llid_count(llids)] = path
        fills = []
        for value in arguments.fills:
            llids, _, rule = value.partition(":")
            if rule not in RULES:
                parser.error(f"unknown rule {rule}")
            fills.append((llid_count(llids), rule))
        confirmed = {}
        for llids in sorted({llids for llids, rule in fills}):
            if llids in files:
                confirmed[llids] = check_vectors(files[llids], llids)
            else:
                report(f"hash_{llids}", False, "no vectors of the RTL given")
        checked = {(llids, rule): confirmed.get(llids) for llids, rule in fills}
        results = {(llids, rule): fill(llids, arguments.trials, arguments.seed, rule) for llids, rule in fills}
        write_report(arguments.report, results, arguments.trials, arguments.seed, checked)
        print(f"refusal_rate: report in {arguments.report}")

    print(f"refusal_rate: {'FAIL' if failures else 'PASS'}" + (f" at {failures} items" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
