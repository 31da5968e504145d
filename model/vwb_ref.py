#!/usr/bin/env python3

import argparse
import sys

PROBE_LATENCY = 7
CHECK_LATENCY = 7
RETRY_RUN = 4
COMMIT_DELAY = 8                 # a commit accepted in cycle a is processed at edge a+8
CLOSE_DELAY = 4
DRAIN_FREE_WINDOW = 8
LINE_ADDR_BITS = 34

MISS = "MISS"
FORWARD = "FORWARD"
WAIT = "WAIT"
RETRY = "RETRY"


class Mismatch(Exception):
    pass


class StimulusError(Exception):
    pass


def bank_of(line):
    fold = 0
    for group in range(0, LINE_ADDR_BITS, 3):
        fold ^= (line >> group) & 7
    return fold


def chunk_of(data, chunk):
    return (data >> (128 * chunk)) & ((1 << 128) - 1)


class Version:
    def __init__(self, index, line, epoch, data, cycle):
        self.index = index
        self.line = line
        self.epoch = epoch               # absolute epoch number, never wraps
        self.data = data
        self.accepted = cycle
        self.gone = None                 # first cycle from which no operation may see it
        self.maybe_from = None           # first cycle from which an operation may miss it
        self.drained = False
        self.squashed = False


class Buffer:
    # Epochs are absolute numbers here, so the model cannot share a wrap bug with the RTL. Every method takes
    # the cycle of the transfer at the pins, and answers are sets, because the specification leaves windows.

    def __init__(self, proposed=False):
        self.proposed = proposed
        self.reset_core(None)

    # RESETS

    def reset_core(self, cycle):
        self.reset_cycle = cycle
        self.open_cycle = None
        self.clear()

    def clear(self):
        self.cleared = True
        self.versions = []
        self.oldest = 0                  # O
        self.store_epoch = -1            # S
        self.commit = None               # commit not yet processed: cycle, epoch, operations with its code
        self.rollbacks = []              # epoch, conflict cycle, check cycle, handshake cycle or None
        self.probe_taken = {}            # bank -> cycles with a probe sent to it
        self.checks = {}                 # result cycle -> check

    def close(self, cycle):
        # The ports close and the state is lost only a few edges after RST, so transfers up to then still count.
        self.reset_cycle = cycle
        self.open_cycle = None
        self.cleared = False

    def reset_ring(self, cycle):
        pass

    def open(self, cycle):
        self.open_cycle = cycle

    def closed(self, cycle):
        if self.reset_cycle is None or cycle < self.reset_cycle:
            return False
        return self.open_cycle is None or cycle < self.open_cycle

    def surely_closed(self, cycle):
        # RST is the first cycle with rst_n sampled low, and the ports close at the third or fourth edge after it
        return self.closed(cycle) and cycle >= self.reset_cycle + CLOSE_DELAY

    # EPOCH DECODE

    def advance(self, cycle):
        if not self.cleared and cycle >= self.reset_cycle + CLOSE_DELAY:
            self.clear()
        if self.commit is None or cycle < self.commit["cycle"] + COMMIT_DELAY:
            return
        commit = self.commit
        self.commit = None
        if commit["epoch"] != self.oldest:
            return
        last = commit["cycle"] + COMMIT_DELAY - 1
        for rollback in self.rollbacks:
            if rollback["epoch"] <= commit["epoch"] and self.overlaps(rollback, commit["cycle"], last):
                return
        if commit["same_code"]:
            raise StimulusError("operation of cycle %d carries the code of epoch %d, committed in cycle %d"
                                % (commit["same_code"][0], commit["epoch"], commit["cycle"]))
        self.oldest += 1

    def decode_operation(self, code, cycle):
        # An operation with the code of a pending commit's epoch is a stimulus error only if the commit then
        # moves O, because an ignored or dropped commit leaves the code meaning the same epoch.
        commit = self.commit
        if commit is not None and cycle > commit["cycle"] and code == commit["epoch"] % 4:
            commit["same_code"].append(cycle)
        return self.oldest + ((code - self.oldest) % 4)

    # ROLLBACKS

    @staticmethod
    def overlaps(rollback, first, last):
        end = rollback["end"]
        return rollback["start"] <= last and (end is None or end >= first)

    def rollback_at(self, cycle):
        for rollback in self.rollbacks:
            if self.overlaps(rollback, cycle, cycle):
                return rollback
        return None

    def current_rollback(self):
        if self.rollbacks and self.rollbacks[-1]["end"] is None:
            return self.rollbacks[-1]
        return None

    # STORES

    def store(self, line, code, data, cycle):
        if self.closed(cycle):
            if self.surely_closed(cycle):
                raise Mismatch("store accepted while the ports are closed")
            return None
        if self.rollback_at(cycle) is not None:
            return None
        if self.store_epoch > self.oldest + 2:
            raise Mismatch("store accepted behind a store of epoch %d beyond the window (O = %d)"
                           % (self.store_epoch, self.oldest))
        step = (code - self.store_epoch) % 4
        epoch = self.store_epoch + step
        self.store_epoch = epoch
        version = Version(len(self.versions), line, epoch, data, cycle)
        self.versions.append(version)
        return version

    # VISIBILITY

    def seen(self, version, cycle):
        """'yes', 'maybe' or 'no' for an operation accepted in cycle."""
        if cycle < version.accepted:
            return "no"
        if version.gone is not None and cycle >= version.gone:
            return "no"
        if cycle < version.accepted + 2:
            return "maybe"
        if version.maybe_from is not None and cycle >= version.maybe_from:
            return "maybe"
        return "yes"

    def candidates(self, line, cycle, older_than=None, same_or_younger=None):
        certain = []
        possible = []
        for version in self.versions:
            if version.line != line:
                continue
            if older_than is not None and not version.epoch < older_than:
                continue
            if same_or_younger is not None and not version.epoch >= same_or_younger:
                continue
            state = self.seen(version, cycle)
            if state == "yes":
                certain.append(version)
            elif state == "maybe":
                possible.append(version)
        return certain, possible

    # PROBES

    def probe_retry(self, number, addr, seq, cycle, other_bank):
        """RETRY for a probe of cycle, decided when its answer is due: 'must', 'may' or 'never'."""
        bank = bank_of(addr >> 6)
        if seq is None:
            return "must"
        if self.closed(cycle):
            # st_ready is registered from the open state, so the probe port may open one cycle before OPEN
            return "may" if self.open_cycle is not None and cycle == self.open_cycle - 1 else "must"
        if number == 1 and other_bank == bank:
            return "must"
        taken = self.probe_taken.get(bank, set())
        if all(cycle - back in taken for back in range(1, RETRY_RUN + 1)):
            return "must"
        rollback = self.rollback_at(cycle)
        if rollback is not None and seq >= rollback["epoch"]:
            return "must"
        for rollback in self.rollbacks:
            if rollback["check"] < cycle < rollback["start"] and seq >= rollback["epoch"]:
                return "may"
        return "never"

    def probe(self, addr, seq, cycle):
        """Allowed normal answers: a set of (status, data)."""
        line = addr >> 6
        chunk = (addr >> 4) & 3
        certain, possible = self.candidates(line, cycle, older_than=seq)
        youngest = max(certain, key=lambda v: v.index) if certain else None
        selected = [youngest] + [v for v in possible if youngest is None or v.index > youngest.index]
        answers = set()
        for version in selected:
            if version is None:
                answers.add((MISS, 0))
            else:
                answers.add((WAIT, 0))
                answers.add((FORWARD, chunk_of(version.data, chunk)))
        return answers

    def note_probe_sent(self, addr, cycle):
        bank = bank_of(addr >> 6)
        self.probe_taken.setdefault(bank, set()).add(cycle)

    # CHECKS

    def check(self, line, seq, cycle):
        """Allowed values of (conflict, wait)."""
        younger, younger_possible = self.candidates(line, cycle, same_or_younger=seq)
        older, older_possible = self.candidates(line, cycle, older_than=seq)
        conflict = {True} if younger else ({False, True} if younger_possible else {False})
        wait = {True} if older else ({False, True} if older_possible else {False})
        if self.proposed and (seq != self.oldest or self.store_epoch < seq):
            wait = {True}
        return conflict, wait

    def start_rollback(self, epoch, check_cycle, result_cycle):
        current = self.current_rollback()
        if current is not None:
            if current["epoch"] <= epoch:
                return
            current["end"] = result_cycle - 1
        if epoch < self.oldest:
            raise Mismatch("rollback of committed epoch %d (O = %d)" % (epoch, self.oldest))
        self.rollbacks.append({"epoch": epoch, "start": result_cycle, "check": check_cycle, "end": None})
        for version in self.versions:
            if version.epoch >= epoch and not version.squashed and not version.drained:
                version.squashed = True
                if version.maybe_from is None or version.maybe_from > check_cycle + 1:
                    version.maybe_from = check_cycle + 1
                version.gone = result_cycle

    # COMMITS AND REPLAY

    def commit_epoch(self, code, cycle):
        if self.surely_closed(cycle):
            raise Mismatch("commit accepted while the ports are closed")
        if self.commit is not None:
            raise Mismatch("commit accepted while an earlier commit is still in the commit pipeline")
        if self.store_epoch < self.oldest - 1:
            raise Mismatch("commit accepted while the store pointer lags O by more than one")
        self.commit = {"cycle": cycle, "epoch": self.oldest + ((code - self.oldest) % 4), "same_code": []}

    def replay(self, code, cycle):
        rollback = self.current_rollback()
        if rollback is None:
            raise Mismatch("replay handshake without a rollback")
        epoch = rollback["epoch"]
        if code != epoch % 4:
            raise Mismatch("rp_epoch %d, rolled-back epoch %d" % (code, epoch))
        waiting = [check["cycle"] for check in self.checks.values() if check["cycle"] < cycle]
        if waiting:
            raise Mismatch("replay handshake before the result of the check of cycle %d" % min(waiting))
        rollback["end"] = cycle
        self.store_epoch = epoch - 1

    # DRAIN

    def drain(self, line, data, cycle):
        bank = bank_of(line)
        for version in self.versions:
            if bank_of(version.line) != bank or version.drained or version.squashed:
                continue
            if version.line != line or version.data != data:
                raise Mismatch("bank %d drains line %x, expected line %x of epoch %d (store in cycle %d)"
                               % (bank, line, version.line, version.epoch, version.accepted))
            if version.epoch >= self.oldest:
                raise Mismatch("line %x of uncommitted epoch %d drained" % (line, version.epoch))
            version.drained = True
            version.maybe_from = cycle
            version.gone = cycle + DRAIN_FREE_WINDOW
            return version
        raise Mismatch("line %x drained but no version of bank %d is buffered" % (line, bank))

    def undrained(self):
        return [v for v in self.versions if not v.drained and not v.squashed and v.epoch < self.oldest]


# TRACE CHECKER

class TraceChecker:
    def __init__(self, proposed=False):
        self.buffer = Buffer(proposed)
        self.probes = {}                 # (number, answer cycle) -> probe
        self.checks = {}                 # result cycle -> check
        self.probe_bank = {}             # cycle -> bank of probe 0
        self.count = 0

    def run(self, lines):
        records = []
        for order, text in enumerate(lines):
            if not text.startswith("TRACE "):
                continue
            fields = text.split()
            records.append((int(fields[1]), self.rank(fields[2]), order, fields, text.rstrip()))
        records.sort()
        for cycle, _, _, fields, text in records:
            try:
                self.step(cycle, fields)
            except (Mismatch, StimulusError) as problem:
                raise type(problem)("%s: %s" % (text, problem))
        for key, probe in sorted(self.probes.items(), key=lambda item: item[0][1]):
            raise Mismatch("probe %d of cycle %d never answered" % (key[0], probe["cycle"]))
        for cycle, check in sorted(self.checks.items()):
            raise Mismatch("check of cycle %d never answered" % check["cycle"])
        return self.count

    @staticmethod
    def rank(kind):
        order = ["RST", "OPEN", "PA", "SR", "DR", "PR", "SC", "EC", "ST", "RP"]
        return order.index(kind) if kind in order else len(order)

    def step(self, cycle, fields):
        kind = fields[2]
        buffer = self.buffer
        self.count += 1
        buffer.advance(cycle)
        if kind == "RST":
            if fields[3] == "core":
                self.core_reset(cycle)
            else:
                buffer.reset_ring(cycle)
        elif kind == "OPEN":
            buffer.open(cycle)
        elif kind == "ST":
            buffer.store(int(fields[3], 16), int(fields[4]), int(fields[5], 16), cycle)
        elif kind == "PR":
            self.probe(cycle, int(fields[3]), int(fields[4], 16), int(fields[5]))
        elif kind == "PA":
            self.answer(cycle, int(fields[3]), fields[4], int(fields[5], 16))
        elif kind == "SC":
            self.check(cycle, int(fields[3], 16), int(fields[4]))
        elif kind == "SR":
            self.result(cycle, fields[3] == "1", fields[4] == "1")
        elif kind == "EC":
            buffer.commit_epoch(int(fields[3]), cycle)
        elif kind == "RP":
            buffer.replay(int(fields[3]), cycle)
        elif kind == "DR":
            buffer.drain(int(fields[3], 16), int(fields[4], 16), cycle)
        else:
            raise Mismatch("unknown trace record %s" % kind)

    def core_reset(self, cycle):
        buffer = self.buffer
        closing = cycle + CLOSE_DELAY
        for key, probe in self.probes.items():
            if key[1] >= closing:
                probe["allowed"] = {(RETRY, 0)}
                continue
            allowed = self.probe_allowed(probe, key[1]) if probe["allowed"] is None else probe["allowed"]
            probe["allowed"] = allowed | {(RETRY, 0)}
        for result, check in self.checks.items():
            if result >= closing:
                check["allowed"] = {(False, False)}
            else:
                if check["allowed"] is None and check["seq"] is not None:
                    conflicts, waits = buffer.check(check["line"], check["seq"], check["cycle"])
                    check["allowed"] = {(c, w) for c in conflicts for w in waits}
                check["allowed"] = (check["allowed"] or set()) | {(False, False)}
            check["seq"] = None
        buffer.close(cycle)

    def probe(self, cycle, number, addr, code):
        buffer = self.buffer
        if number == 0:
            self.probe_bank[cycle] = bank_of(addr >> 6)
        seq = None if buffer.closed(cycle) and not buffer.cleared else buffer.decode_operation(code, cycle)
        self.probes[(number, cycle + PROBE_LATENCY)] = {"cycle": cycle, "number": number, "addr": addr,
                                                       "seq": seq, "allowed": None}

    def probe_allowed(self, probe, cycle):
        buffer = self.buffer
        other_bank = self.probe_bank.get(probe["cycle"]) if probe["number"] == 1 else None
        retry = buffer.probe_retry(probe["number"], probe["addr"], probe["seq"], probe["cycle"], other_bank)
        allowed = set() if retry == "must" else buffer.probe(probe["addr"], probe["seq"], probe["cycle"])
        if retry != "never":
            allowed.add((RETRY, 0))
        return allowed

    def answer(self, cycle, number, status, data):
        probe = self.probes.pop((number, cycle), None)
        if probe is None:
            if status != MISS or data != 0:
                raise Mismatch("probe %d answers %s in a cycle without a probe" % (number, status))
            return
        allowed = probe["allowed"] if probe["allowed"] is not None else self.probe_allowed(probe, cycle)
        if (status, data) not in allowed:
            raise Mismatch("probe %d of cycle %d (address %x) answered %s %x, allowed %s"
                           % (number, probe["cycle"], probe["addr"], status, data, describe(allowed)))
        if status != RETRY and probe["allowed"] is None:
            self.buffer.note_probe_sent(probe["addr"], probe["cycle"])

    def check(self, cycle, line, code):
        buffer = self.buffer
        if buffer.rollback_at(cycle) is not None:
            raise Mismatch("check accepted while a rollback is in progress (sc_ready must be low)")
        if buffer.surely_closed(cycle):
            raise Mismatch("check accepted while the ports are closed")
        if buffer.closed(cycle):
            allowed = {(False, False)}
            seq = None
        else:
            seq = buffer.decode_operation(code, cycle)
            allowed = None
        record = {"cycle": cycle, "line": line, "seq": seq, "allowed": allowed}
        self.checks[cycle + CHECK_LATENCY] = record
        buffer.checks[cycle + CHECK_LATENCY] = record

    def result(self, cycle, conflict, wait):
        buffer = self.buffer
        check = self.checks.pop(cycle, None)
        buffer.checks.pop(cycle, None)
        if check is None:
            if conflict or wait:
                raise Mismatch("sc_conflict or sc_wait in a cycle without a check result")
            return
        if check["allowed"] is not None and (conflict, wait) in check["allowed"]:
            return
        if check["seq"] is None:
            raise Mismatch("check of cycle %d answered %d %d, allowed 0 0" % (check["cycle"], conflict, wait))
        conflicts, waits = buffer.check(check["line"], check["seq"], check["cycle"])
        if conflict not in conflicts or wait not in waits:
            raise Mismatch("check of cycle %d (line %x, epoch %d) answered conflict %d wait %d, allowed %s %s"
                           % (check["cycle"], check["line"], check["seq"], conflict, wait,
                              sorted(int(v) for v in conflicts), sorted(int(v) for v in waits)))
        if conflict:
            buffer.start_rollback(check["seq"], check["cycle"], cycle)


def describe(allowed):
    return ", ".join(sorted("%s %x" % item for item in allowed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--proposed", action="store_true", help="include the proposed sc_wait rule")
    arguments = parser.parse_args()
    with open(arguments.trace) as handle:
        lines = handle.readlines()
    checker = TraceChecker(arguments.proposed)
    try:
        count = checker.run(lines)
    except (Mismatch, StimulusError) as problem:
        print("MISMATCH %s" % problem)
        return 1
    if count == 0:
        print("MISMATCH no TRACE records in %s" % arguments.trace)
        return 1
    print("trace ok: %d records, %d committed versions still buffered" % (count, len(checker.buffer.undrained())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
