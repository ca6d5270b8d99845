#!/usr/bin/env python3
"""Checks the reference model against the hand-worked cases in tests/cases."""

import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import spe_model as spe  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class CaseError(Exception):
    pass


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def equal(self, where, name, got, expected):
        self.checks += 1
        if got != expected:
            self.failures += 1
            print(f"FAIL {where}: {name} is {got!r}, expected {expected!r}")


def rows(name, fields):
    path = CASES / name
    if not path.is_file():
        raise CaseError(f"{path}: missing")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != fields:
            raise CaseError(f"{path}: header {reader.fieldnames}")
        result = []
        for number, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                raise CaseError(f"{path}:{number}: wrong field count")
            result.append((f"{name}:{number}", row))
    if not result:
        raise CaseError(f"{path}: no rows")
    return result


def number(text):
    return int(text, 0)


def optional(text):
    return None if text == "-" else number(text)


def volume_of(row):
    return spe.Volume(base=number(row["base"]),
                      size=number(row["size"]),
                      members=number(row["members"]),
                      chunk_shift=number(row["chunk_shift"]),
                      raid6=bool(number(row["raid6"])),
                      degraded=bool(number(row.get("degraded", "0"))),
                      failed=number(row.get("failed", "0")))


# GEOMETRY

def check_geometry(check):
    fields = ["raid6", "members", "chunk_shift", "base", "size", "degraded",
              "failed", "lba", "chunk", "offset", "stripe", "index", "parity",
              "q", "member", "member_sector", "inside", "readers"]
    for where, row in rows("geometry.csv", fields):
        volume = volume_of(row)
        location = spe.locate(volume, number(row["lba"]))
        for name in ["chunk", "offset", "stripe", "index", "parity",
                     "member", "member_sector"]:
            check.equal(where, name, getattr(location, name),
                        number(row[name]))
        check.equal(where, "q", location.q, optional(row["q"]))
        check.equal(where, "inside",
                    spe.stripe_inside(volume, location.stripe),
                    bool(number(row["inside"])))
        if spe.needs_rebuild(volume, location):
            readers = spe.rebuild_members(volume, location.stripe)
        else:
            readers = [location.member]
        check.equal(where, "readers", readers,
                    [number(m) for m in row["readers"].split(";")])


def check_volumes(check):
    fields = ["word", "accepted", "raid6", "members", "chunk_shift", "base",
              "size", "degraded", "failed"]
    for where, row in rows("volumes.csv", fields):
        word = number(row["word"])
        volume = spe.Volume.from_word(word)
        check.equal(where, "accepted", spe.volume_write_accepted(word),
                    bool(number(row["accepted"])))
        check.equal(where, "decode", volume, volume_of(row))
        check.equal(where, "encode", volume.word(), word & ~(1 << 63))


# REQUESTS

def command_text(command):
    return (f"{command.member}@{command.address}"
            f"/{int(command.rebuild)}/{command.missing}")


def check_requests(check):
    fields = ["case", "raid6", "members", "chunk_shift", "base", "size",
              "degraded", "failed", "start", "end", "slots", "chunks"]
    requests = {}
    for where, row in rows("requests.csv", fields):
        request = spe.split_request(0, volume_of(row), number(row["start"]))
        requests[row["case"]] = request
        check.equal(where, "end", request.end_lba, number(row["end"]))
        check.equal(where, "slots", len(request.slots), number(row["slots"]))
        chunks = " ".join(f"{c.member}:{c.member_sector}:{c.sectors}"
                          f":{int(c.rebuild)}" for c in request.chunks)
        check.equal(where, "chunks", chunks, row["chunks"])
        check.equal(where, "chunk flags",
                    [(c.first, c.last) for c in request.chunks],
                    [(i == 0, i == len(request.chunks) - 1)
                     for i in range(len(request.chunks))])
        check.equal(where, "slot flags",
                    sum(s.first for s in request.slots)
                    + sum(s.last for s in request.slots), 2)

    fields = ["case", "slot", "lba", "sector_slot", "first", "last",
              "commands"]
    for where, row in rows("slots.csv", fields):
        if row["case"] not in requests:
            raise CaseError(f"{where}: unknown case {row['case']}")
        slot = requests[row["case"]].slots[number(row["slot"])]
        check.equal(where, "lba", slot.lba, number(row["lba"]))
        check.equal(where, "sector_slot", slot.sector_slot,
                    number(row["sector_slot"]))
        check.equal(where, "first", slot.first, bool(number(row["first"])))
        check.equal(where, "last", slot.last, bool(number(row["last"])))
        check.equal(where, "commands",
                    " ".join(command_text(c) for c in slot.commands),
                    row["commands"])


def check_commands(check):
    fields = ["member", "address", "epoch", "slot", "rebuild", "missing",
              "members", "raid6", "word"]
    for where, row in rows("commands.csv", fields):
        command = spe.Command(number(row["member"]), number(row["address"]),
                              bool(number(row["rebuild"])),
                              number(row["missing"]))
        volume = spe.Volume(0, 0, number(row["members"]), 0,
                            bool(number(row["raid6"])))
        check.equal(where, "word",
                    spe.command_word(command, number(row["epoch"]),
                                     number(row["slot"]), volume),
                    number(row["word"]))
    check.equal("completion_tag", "tag", spe.completion_tag(15, 511, 7),
                0xFFFF)
    check.equal("completion_tag", "tag", spe.completion_tag(1, 2, 3), 0x1013)


def check_prefetch(check):
    fields = ["raid6", "members", "chunk_shift", "base", "size", "start",
              "active", "issued", "end", "counted"]
    for where, row in rows("prefetch.csv", fields):
        request, end, counted = spe.map_prefetch(
            volume_of(row), number(row["start"]), bool(number(row["active"])))
        check.equal(where, "issued", request is not None,
                    bool(number(row["issued"])))
        check.equal(where, "end", end, number(row["end"]))
        check.equal(where, "counted", counted, bool(number(row["counted"])))


# STREAM DETECTOR

def parse_result(words, where):
    if words[0] in ("open", "hit") and len(words) == 2:
        return (words[0], int(words[1]))
    if words == ["dropped"]:
        return ("dropped", None)
    raise CaseError(f"{where}: bad result {' '.join(words)}")


def check_detector(check):
    path = CASES / "detector.txt"
    if not path.is_file():
        raise CaseError(f"{path}: missing")
    detector = None
    steps = 0
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        where = f"detector.txt:{line_number}"
        action, _, expected = line.partition("->")
        words = action.split()
        expected = expected.split()
        try:
            if words[0] == "config":
                detector = spe.StreamDetector(*[int(w) for w in words[1:5]])
                continue
            if detector is None:
                raise CaseError(f"{where}: config must come first")
            steps += 1

            if words[0] == "read":
                volume, lba, count = (int(w) for w in words[1:4])
                age_tick = words[4:] == ["age"]
                got = detector.step((volume, lba, count), age_tick)
                check.equal(where, "read", got, parse_result(expected, where))
            elif words[0] == "age":
                detector.step(None, True)
            elif words[0] == "scan":
                offer = detector.scan()
                got = "none" if offer is None else (
                    f"offer {offer.entry} {offer.generation} "
                    f"{offer.volume} {offer.start_lba}")
                check.equal(where, "scan", got, " ".join(expected))
            elif words[0] == "write_back":
                entry, generation, end = (int(w) for w in words[1:4])
                try:
                    detector.write_back(entry, generation, end)
                    got = "ok"
                except AssertionError:
                    got = "error"
                check.equal(where, "write_back", got,
                            " ".join(expected) or "ok")
            elif words[0] == "volume_write":
                detector.volume_write(int(words[1]))
            elif words[0] == "expect":
                entry = detector.entries[int(words[1])]
                for pair in words[2:]:
                    name, value = pair.split("=")
                    check.equal(where, name, int(getattr(entry, name)),
                                int(value))
            else:
                raise CaseError(f"{where}: unknown step {words[0]}")
        except (ValueError, IndexError, AttributeError) as error:
            raise CaseError(f"{where}: {error}") from error
    if steps == 0:
        raise CaseError(f"{path}: no steps")


# REVISIONS

def check_registers(check):
    for revision in spe.REVISIONS:
        where = f"revision {revision}"
        registers = spe.Registers(revision)
        check.equal(where, "register 7", registers.read(7), revision)
        registers.write(7, 0xFF)
        check.equal(where, "register 7 after a write", registers.read(7),
                    revision)
        check.equal(where, "counters after a write of register 7",
                    [registers.read(index) for index in range(8, 16)],
                    [0] * 8)
        registers.write(1, 0x10000)
        check.equal(where, "register 1 written with 0x10000",
                    registers.read(1), 0)


def steps(timer, cycles):
    return [cycle for cycle in range(cycles) if timer.step()]


def check_age_timer(check):
    # Interval 4 from reset steps in every fourth cycle. Interval 0 steps at
    # cycle 65,535 on revision 0 only, and after 70,000 cycles the count
    # stands at 4,464 on both, so interval 16 steps in the first cycle.
    for revision, at_zero in ((0, [65535]), (1, [])):
        where = f"revision {revision}"
        timer = spe.AgeTimer(4, revision)
        check.equal(where, "steps at interval 4", steps(timer, 16),
                    [3, 7, 11, 15])
        timer = spe.AgeTimer(0, revision)
        check.equal(where, "steps at interval 0", steps(timer, 70000),
                    at_zero)
        check.equal(where, "count at interval 0", timer.count, 4464)
        timer.interval = 16
        check.equal(where, "steps at interval 16 after 0", steps(timer, 40),
                    [0, 16, 32])


def check_age_off(check):
    # Twelve entries are opened at age limit 1 and interval 0 and left idle
    # for 65,600 cycles. Revision 0 ages them in cycle 65,535, so a new
    # stream replaces entry 0 and the stream of entry 0 then reopens in
    # entry 1. Revision 1 keeps every entry.
    outcomes = {0: (("open", 0), ("open", 1), 0),
                1: (("dropped", None), ("hit", 0), 1)}
    for revision, (new_stream, old_stream, not_tracked) in outcomes.items():
        where = f"revision {revision}"
        detector = spe.StreamDetector(12, 2, 1, 16, interval=0,
                                      revision=revision)
        for index in range(12):
            check.equal(where, "fill",
                        detector.clock((0, 1000 + 3000 * index, 1)),
                        ("open", index))
        for _ in range(65600):
            detector.clock()
        check.equal(where, "new stream", detector.clock((0, 50000, 1)),
                    new_stream)
        check.equal(where, "reads not tracked", detector.not_tracked,
                    not_tracked)
        check.equal(where, "stream of entry 0", detector.clock((0, 1001, 1)),
                    old_stream)


# DELIVERY

def check_delivery(check):
    fields = ["map_generation", "header_generation", "slot_generations",
              "timeout_slot", "stale", "end_after"]
    for where, row in rows("delivery.csv", fields):
        got = spe.request_end(number(row["map_generation"]),
                              number(row["header_generation"]),
                              [number(g) for g in
                               row["slot_generations"].split(";")],
                              optional(row["timeout_slot"]))
        check.equal(where, "outcome", got,
                    (bool(number(row["stale"])), optional(row["end_after"])))

    fields = ["volume", "start", "stale", "end_after", "beats", "header",
              "data_beats", "last_kind", "last_flag", "flagged"]
    volume = spe.Volume(base=0, size=1, members=3, chunk_shift=0)
    for where, row in rows("beats.csv", fields):
        request = spe.split_request(number(row["volume"]), volume,
                                    number(row["start"]))
        data = [[slot * 8 + beat for beat in range(8)]
                for slot in range(len(request.slots))]
        beats = spe.request_beats(request, data, bool(number(row["stale"])),
                                  optional(row["end_after"]))
        data_beats = [b for b in beats if b[0] == spe.KIND_DATA]
        check.equal(where, "beats", len(beats), number(row["beats"]))
        check.equal(where, "header", beats[0][:2],
                    (spe.KIND_HEADER, number(row["header"])))
        check.equal(where, "data_beats", len(data_beats),
                    number(row["data_beats"]))
        check.equal(where, "data order", [b[1] for b in data_beats],
                    list(range(len(data_beats))))
        check.equal(where, "last beat", (beats[-1][0], beats[-1][2]),
                    (number(row["last_kind"]), number(row["last_flag"])))
        check.equal(where, "flagged", sum(b[2] for b in beats),
                    number(row["flagged"]))


def main():
    check = Checker()
    try:
        check_geometry(check)
        check_volumes(check)
        check_requests(check)
        check_commands(check)
        check_prefetch(check)
        check_detector(check)
        check_registers(check)
        check_age_timer(check)
        check_age_off(check)
        check_delivery(check)
    except (CaseError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR {error}")
        return 2
    print(f"{check.checks} checks, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
