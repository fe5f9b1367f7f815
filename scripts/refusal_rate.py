#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# refusal_rate.py : address table refusal rate under bounded relocation
# -----------------------------------------------------------------------------

import argparse
import random
import sys
import textwrap

RELOCATE_LIMIT = 16
LOADS = (0.50, 0.75, 0.90, 1.00)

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


def places_of(mac, bits):
    h0, h1 = mac_hash(mac, bits)
    return ((0, h0), (1, h0), (0, h1), (1, h1))


# -----------------------------------------------------------------------------
# Address table
# -----------------------------------------------------------------------------
class AddressTable:
    def __init__(self, llids):
        self.bits = HASH_BITS[llids]
        self.ways = ([None] * (1 << self.bits), [None] * (1 << self.bits))
        self.places = {}
        self.accepted = 0
        self.longest = 0
        self.refusal = None
        self.closing = None

    def occupant(self, place):
        return self.ways[place[0]][place[1]]

    def insert(self, mac):
        """Places a new MAC, relocating at most RELOCATE_LIMIT occupants.
        The whole path is found before anything moves, so a refusal changes
        nothing. Returns False on a refusal."""
        mine = places_of(mac, self.bits)
        for place in mine:
            if self.occupant(place) == mac:
                return True
        self.places[mac] = mine

        path = []
        mover = mac
        while True:
            candidates = self.places[mover]
            free = next((place for place in candidates if self.occupant(place) is None), None)
            if free is not None:
                break
            if len(path) == RELOCATE_LIMIT:
                del self.places[mac]
                self.refusal = "limit"
                return False
            victim = next((place for place in candidates if place not in path), None)
            if victim is None:
                del self.places[mac]
                self.refusal = "closed"
                self.closing = mover
                return False
            path.append(victim)
            mover = self.occupant(victim)

        # Moves from the free end of the path
        target = free
        for place in reversed(path):
            self.ways[target[0]][target[1]] = self.occupant(place)
            target = place
        self.ways[target[0]][target[1]] = mac
        self.accepted += 1
        self.longest = max(self.longest, len(path))
        return True

    def entries(self):
        for way, column in enumerate(self.ways):
            for index, mac in enumerate(column):
                if mac is not None:
                    yield way, index, mac

    def snapshot(self):
        return (tuple(self.ways[0]), tuple(self.ways[1]))


def table_faults(entries, bits, accepted):
    """Faults of a table: an entry away from its own four places, a MAC held
    twice, or an entry count other than the accepted ONUs'."""
    faults = []
    seen = {}
    count = 0
    for way, index, mac in entries:
        count += 1
        if (way, index) not in places_of(mac, bits):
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
def fill(llids, trials, seed):
    """Offers llids ONUs of distinct random MACs to an empty table in each
    trial, with no deregistration, and counts the refusals up to each load."""
    bits = HASH_BITS[llids]
    checkpoints = [round(load * llids) for load in LOADS]
    refused = {point: 0 for point in checkpoints}
    failed_fills = {point: 0 for point in checkpoints}
    longest = 0
    causes = {"limit": 0, "closed": 0, "one index": 0, "retry": 0}
    faults = []
    generator = random.Random(seed)

    for trial in range(trials):
        table = AddressTable(llids)
        offered = set()
        waiting = []
        count = 0
        for onu in range(1, llids + 1):
            mac = generator.getrandbits(48)
            while mac in offered:
                mac = generator.getrandbits(48)
            offered.add(mac)

            crowded = all(table.occupant(place) is not None for place in places_of(mac, bits))
            before = table.snapshot() if crowded else None
            if not table.insert(mac):
                count += 1
                waiting.append(mac)
                causes[table.refusal] += 1
                if table.refusal == "closed":
                    h0, h1 = mac_hash(table.closing, bits)
                    causes["one index"] += h0 == h1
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
        faults += [f"trial {trial}: {fault}" for fault in table_faults(table.entries(), bits, table.accepted)]
        longest = max(longest, table.longest)

    report(f"fills_{llids}", not faults, f"{trials:,} fills of {llids:,} ONUs, every entry at one of its "
           f"places, no MAC twice, entries equal to accepted ONUs, refusals change nothing")
    for fault in faults[:5]:
        print(f"      {fault}")
    return [(point, refused[point], failed_fills[point]) for point in checkpoints], longest, causes


def format_rate(count, total):
    if count == 0:
        return f"0 of {total:,}"
    return f"{count:,} of {total:,} ({100.0 * count / total:.3g}%)"


def write_report(path, results, trials, seed, checked):
    text = [
        "Refusal rate of the address table",
        "=================================",
        "",
        textwrap.fill(f"Each size was filled {trials:,} times from an empty table with ONUs of distinct "
                      f"random MAC addresses (seed {seed}), as many ONUs as LLIDs, with no deregistration "
                      f"and at most {RELOCATE_LIMIT} moves a search. The load is the share of the LLIDs "
                      f"offered, so at full load the table holds one entry for every two places. The "
                      f"refusals up to each load are listed below.", 78),
        "",
    ]

    rows = [("LLIDs", "Places", "Load", "ONUs", "ONUs refused", "Fills with a refusal")]
    for llids, (points, longest, causes) in results.items():
        for point, refused, failed in points:
            rows.append((f"{llids:,}", f"{2 * llids:,}", f"{100 * point // llids}%", f"{point:,}",
                         format_rate(refused, point * trials), format_rate(failed, trials)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text += [rule, table[0], rule] + table[1:] + [rule, ""]

    for llids, (points, longest, causes) in results.items():
        vectors = f"{checked[llids]} vectors of the RTL" if checked.get(llids) else "no vectors of the RTL"
        text.append(textwrap.fill(
            f"At {llids:,} LLIDs the longest relocation took {longest} moves. Of the "
            f"{causes['limit'] + causes['closed']} refusals, {causes['limit']} ended at the limit of "
            f"{RELOCATE_LIMIT} moves and {causes['closed']} at a mover whose four places were all on the "
            f"path, {causes['one index']} of them at a MAC whose h0 equals its h1, which has two places "
            f"only. Retried once on the full table, {causes['retry']} of them were placed. The "
            f"{HASH_BITS[llids]}-bit hashes were checked against {vectors}.", 78))
        text.append("")

    with open(path, "w") as stream:
        stream.write("\n".join(text))


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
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
    run.add_argument("--trials", type=int, default=200)
    run.add_argument("--seed", type=int, required=True)
    run.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if arguments.command == "macs":
        for mac in vector_macs(arguments.count, arguments.seed):
            print(f"{mac:012x}")
        return 0

    if arguments.command == "vectors":
        check_vectors(arguments.file, arguments.llids)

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
        # Every size is filled, and one whose hashes no RTL has confirmed fails.
        files = {}
        for value in arguments.vectors:
            llids, _, path = value.partition("=")
            files[llid_count(llids)] = path
        checked = {}
        for llids in sorted(HASH_BITS):
            if llids in files:
                checked[llids] = check_vectors(files[llids], llids)
            else:
                report(f"hash_{llids}", False, "no vectors of the RTL given")
        results = {llids: fill(llids, arguments.trials, arguments.seed) for llids in sorted(HASH_BITS)}
        write_report(arguments.report, results, arguments.trials, arguments.seed, checked)
        print(f"refusal_rate: report in {arguments.report}")

    print(f"refusal_rate: {'FAIL' if failures else 'PASS'}" + (f" at {failures} items" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
