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

# REGISTER RING
RING_NODE_ID = 0x5A
RING_DELAY = 8
RING_SPACING = 8                 # frames for this node at least this many ring cycles apart finish in time
RING_EDGE_CYCLES = 12            # core cycles round the closing or the opening in which either answer is allowed
RING_CUT_CYCLES = 48             # core cycles in which an access of a frame cut short finishes
RESET_CLEAR_CYCLES = 6           # core cycles from RST in which the core logic resets
EVENT_SLACK = 3                  # core cycles between an event at the pins and its register
READ_ONLY = {0x00: "ID", 0x01: "CONFIG", 0x02: "EPOCH", 0x04: "STORES", 0x05: "DRAINS", 0x06: "PROBES",
             0x07: "CHECKS", 0x08: "CONFLICTS", 0x09: "RETRIES"}
WRITABLE = {0x03: "ERRORS", 0x0F: "SCRATCH"}
ID_VALUE = 0xB7
VERSIONS = 32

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
        self.epoch_history = []          # cycle, O, S, rollback in progress, from that cycle on
        self.error_sets = []             # cycle, error bit
        self.reset_core(None)

    # RESETS

    def reset_core(self, cycle):
        self.reset_cycle = cycle
        self.open_cycle = None
        self.clear()

    def clear(self, cycle=None):
        self.cleared = True
        self.versions = []
        self.oldest = 0                  # O
        self.store_epoch = -1            # S
        self.commit = None               # commit not yet processed: cycle, epoch, operations with its code
        self.rollbacks = []              # epoch, conflict cycle, check cycle, handshake cycle or None
        self.probe_taken = {}            # bank -> cycles with a probe sent to it
        self.checks = {}                 # result cycle -> check
        self.note_epochs(cycle if cycle is not None else -1)

    def note_epochs(self, cycle, rollback=None):
        active = self.current_rollback() is not None if rollback is None else rollback
        self.epoch_history.append((cycle, self.oldest, self.store_epoch, active))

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
            self.clear(self.reset_cycle + CLOSE_DELAY)
        if self.commit is None or cycle < self.commit["cycle"] + COMMIT_DELAY:
            return
        commit = self.commit
        self.commit = None
        processed = commit["cycle"] + COMMIT_DELAY
        if commit["epoch"] != self.oldest:
            self.error_sets.append((processed, 0))
            return
        last = commit["cycle"] + COMMIT_DELAY - 1
        for rollback in self.rollbacks:
            if rollback["epoch"] <= commit["epoch"] and self.overlaps(rollback, commit["cycle"], last):
                self.error_sets.append((processed, 1))
                return
        if commit["same_code"]:
            raise StimulusError("operation of cycle %d carries the code of epoch %d, committed in cycle %d"
                                % (commit["same_code"][0], commit["epoch"], commit["cycle"]))
        self.oldest += 1
        self.note_epochs(processed)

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
        self.note_epochs(cycle)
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
        self.note_epochs(result_cycle, True)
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
        self.note_epochs(cycle + 1, False)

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


# REGISTER RING

COUNTERS = {0x04: "STORES", 0x05: "DRAINS", 0x06: "PROBES", 0x07: "CHECKS", 0x08: "CONFLICTS", 0x09: "RETRIES"}


class Change:
    """A register change somewhere between two core cycles, or, for a ring access, at its place among the
    accesses. A doubtful change may not have happened at all."""

    def __init__(self, earliest, latest, value, sure=True, order=None):
        self.earliest = earliest
        self.latest = latest
        self.value = value
        self.sure = sure
        self.order = order


def possible_values(changes, first, last, order, initial):
    """Values a register may show to a read performed between cycles first and last, as access number order."""
    def may_precede_read(change):
        if change.order is not None and order is not None:
            return change.order < order
        return change.earliest <= last

    def precedes_read(change):
        if change.order is not None and order is not None:
            return change.order < order
        return change.latest < first

    def follows(later, change):
        if later.order is not None and change.order is not None:
            return later.order > change.order
        return later.earliest > change.latest

    values = set()
    if not any(change.sure and precedes_read(change) for change in changes):
        values.add(initial)
    for change in changes:
        if not may_precede_read(change):
            continue
        if any(other.sure and follows(other, change) and precedes_read(other) for other in changes):
            continue
        values.add(change.value)
    return values


class RingChecker:
    """Frames of the register ring against the core state that the buffer model keeps. Ring bytes carry their
    ring cycle and the core cycle under way, and the frames are judged once the whole trace is read."""

    def __init__(self, buffer):
        self.buffer = buffer
        self.bytes_in = {}               # ring cycle -> core cycle, byte
        self.bytes_out = {}
        self.ring_resets = []            # ring cycle of the fall, of the rise or None
        self.core_resets = []            # RST cycle, OPEN cycle or None
        self.events = {name: [] for name in COUNTERS.values()}
        self.last_cycle = 0
        self.accesses = 0

    def record(self, kind, cycle, ring_cycle, value):
        self.last_cycle = max(self.last_cycle, cycle)
        if kind == "RI":
            self.bytes_in[ring_cycle] = (cycle, value)
        elif kind == "RO":
            self.bytes_out[ring_cycle] = (cycle, value)
        elif value == 0:
            self.ring_resets.append([ring_cycle, None])
        elif self.ring_resets and self.ring_resets[-1][1] is None:
            self.ring_resets[-1][1] = ring_cycle

    def core_reset(self, cycle):
        self.core_resets.append([cycle, None])

    def core_open(self, cycle):
        if self.core_resets and self.core_resets[-1][1] is None:
            self.core_resets[-1][1] = cycle

    def event(self, name, cycle):
        self.events[name].append(cycle)
        self.last_cycle = max(self.last_cycle, cycle)

    # FRAMES

    def frames(self):
        frames = []
        current = None
        for ring_cycle in sorted(self.bytes_in):
            cycle, value = self.bytes_in[ring_cycle]
            if current is None or ring_cycle != current[-1][0] + 1 or len(current) == 4:
                current = []
                frames.append(current)
            current.append((ring_cycle, cycle, value))
        return frames

    def disturbed(self, ring_cycle):
        for fall, rise in self.ring_resets:
            if fall - RING_DELAY - 1 <= ring_cycle and (rise is None or ring_cycle <= rise + 4):
                return True
        return False

    def cycles_per_ring_cycle(self):
        stamps = sorted(self.bytes_in.items())
        if len(stamps) < 2 or stamps[-1][0] == stamps[0][0]:
            return 4.0
        return (stamps[-1][1][0] - stamps[0][1][0]) / (stamps[-1][0] - stamps[0][0])

    def core_state(self, first, last):
        """'open', 'closed' or 'either' for an access performed between the two core cycles."""
        for rst, opened in self.core_resets:
            closing = rst + CLOSE_DELAY
            if opened is not None and opened + RING_EDGE_CYCLES < first:
                continue
            if closing - RING_EDGE_CYCLES > last:
                continue
            if closing + RING_EDGE_CYCLES <= first and (opened is None or last + RING_EDGE_CYCLES < opened):
                return "closed"
            return "either"
        return "open"

    # REGISTERS

    def counter(self, name, value, first, last):
        start = None
        settled = None
        for rst, opened in self.core_resets:
            if rst <= last:
                start = rst - EVENT_SLACK
                settled = (opened if opened is not None else last) + EVENT_SLACK
        low = high = 0
        for cycle in self.events[name]:
            if start is not None and cycle < start:
                continue
            if cycle - EVENT_SLACK > last:
                continue
            high += 1
            if (start is None or cycle > settled) and cycle + EVENT_SLACK <= first:
                low += 1
        return high - low >= 255 or (value - low) % 256 <= high - low, "%d to %d mod 256" % (low, high)

    def epoch_fields(self, first, last):
        history = sorted(self.buffer.epoch_history, key=lambda entry: entry[0])
        chosen = [entry for entry in history if first - EVENT_SLACK <= entry[0] <= last + EVENT_SLACK]
        before = [entry for entry in history if entry[0] < first - EVENT_SLACK]
        if before:
            chosen.append(before[-1])
        fields = (set(), set(), set(), set())
        for _, oldest, store_epoch, rollback in chosen:
            distance = store_epoch - oldest
            fields[0].add(int(rollback))
            fields[1].add(oldest % 4)
            fields[2].add(store_epoch % 4)
            fields[3].add(distance + 1 if 0 <= distance <= 2 else 0)
        return fields

    def reset_changes(self):
        return [Change(rst, rst + RESET_CLEAR_CYCLES, 0) for rst, _ in self.core_resets]

    def read_allowed(self, address, value, first, last, order, writes):
        name = READ_ONLY.get(address) or WRITABLE.get(address)
        if address == 0x00:
            return value == ID_VALUE, "%02x" % ID_VALUE
        if address == 0x01:
            return value == VERSIONS, "%02x" % VERSIONS
        if address == 0x02:
            fields = self.epoch_fields(first, last)
            parts = ((value >> 6) & 1, (value >> 4) & 3, (value >> 2) & 3, value & 3)
            good = not value & 0x80 and all(part in field for part, field in zip(parts, fields))
            return good, "rollback %s, O %s, S %s, open %s" % tuple(sorted(field) for field in fields)
        if address in COUNTERS:
            return self.counter(name, value, first, last)
        if address == 0x03:
            bits = []
            for bit in range(2):
                changes = self.reset_changes()
                changes += [Change(cycle, cycle + EVENT_SLACK, 1) for cycle, flag in self.buffer.error_sets
                            if flag == bit]
                changes += [Change(change.earliest, change.latest, 0, change.sure, change.order)
                            for change, data in writes[0x03] if (data >> bit) & 1]
                bits.append(possible_values(changes, first, last, order, 0))
            good = not value & 0xFC and all((value >> bit) & 1 in bits[bit] for bit in range(2))
            return good, "bit 0 in %s, bit 1 in %s" % (sorted(bits[0]), sorted(bits[1]))
        changes = self.reset_changes() + [change for change, _ in writes[0x0F]]
        values = possible_values(changes, first, last, order, 0)
        return value in values, " or ".join("%02x" % v for v in sorted(values))

    # JUDGEMENT

    def finish(self):
        ratio = self.cycles_per_ring_cycle()
        writes = {0x03: [], 0x0F: []}
        reads = []
        last_claim = None
        order = 0
        for ring_cycle, (_, value) in sorted(self.bytes_out.items()):
            if ring_cycle - RING_DELAY not in self.bytes_in and not self.disturbed(ring_cycle - RING_DELAY):
                raise Mismatch("ring byte %02x left in ring cycle %d with none due" % (value, ring_cycle))
        for frame in self.frames():
            start = frame[0][0]
            data = [value for _, _, value in frame]
            disturbed = any(self.disturbed(ring_cycle) for ring_cycle, _, _ in frame)
            ours = len(data) >= 2 and data[0] == RING_NODE_ID and not data[1] & 0x40
            whole = ours and len(data) == 4
            answer = []
            for ring_cycle, cycle, value in frame:
                out = self.bytes_out.get(ring_cycle + RING_DELAY)
                if out is None:
                    if not disturbed and cycle + (RING_DELAY + 1) * ratio < self.last_cycle:
                        raise Mismatch("ring byte %02x of ring cycle %d did not leave %d ring cycles later"
                                       % (value, ring_cycle, RING_DELAY))
                    answer = None
                    break
                answer.append(out[1])
            if answer is not None and not disturbed:
                self.judge_passing(frame, data, answer, whole)
            if not ours:
                continue
            close = last_claim is not None and start - last_claim < RING_SPACING
            last_claim = start
            order += 1
            address = data[1] & 0x3F
            write = bool(data[1] & 0x80)
            if write and len(data) < 3:
                continue
            first = frame[2][1] if write else frame[1][1]
            if whole and answer is not None:
                last = self.bytes_out[frame[2][0] + RING_DELAY][0]
            else:
                last = first + RING_CUT_CYCLES
            state = self.core_state(first, last)
            known = address in READ_ONLY or address in WRITABLE
            refused = not known or (write and address in READ_ONLY) or state == "closed"
            doubtful = disturbed or close or state == "either"
            if disturbed or not whole or answer is None:
                if write and address in WRITABLE and not refused:
                    writes[address].append((Change(first, last + EVENT_SLACK, data[2], not doubtful, order), data[2]))
                continue
            status = answer[3]
            text = "ring frame %02x %02x %02x %02x of ring cycle %d" % (tuple(data) + (start,))
            if status == 0 and refused:
                raise Mismatch("%s answered done, expected error (%s)"
                               % (text, "core closed" if state == "closed" else "address or access refused"))
            if status == 1 and not (refused or doubtful):
                raise Mismatch("%s answered error, expected done" % text)
            if status == 1 and answer[2] != data[2]:
                raise Mismatch("%s answered error with data %02x, expected %02x" % (text, answer[2], data[2]))
            if write:
                if status == 0 and answer[2] != data[2]:
                    raise Mismatch("%s: write answered %02x, expected the written %02x" % (text, answer[2], data[2]))
                if address in WRITABLE and not refused:
                    writes[address].append((Change(first, last + EVENT_SLACK, data[2], status == 0, order), data[2]))
            elif status == 0:
                reads.append((text, address, answer[2], first, last, order))
        for text, address, value, first, last, order in reads:
            good, expected = self.read_allowed(address, value, first, last, order, writes)
            if not good:
                raise Mismatch("%s (core cycles %d to %d) read %02x, expected %s"
                               % (text, first, last, value, expected))
            self.accesses += 1

    @staticmethod
    def judge_passing(frame, data, answer, whole):
        for position, (ring_cycle, _, value) in enumerate(frame):
            if whole and position == 1:
                expected = {value | 0x40}
            elif whole and position == 2:
                continue
            elif whole and position == 3:
                expected = {0, 1}
            else:
                expected = {value}
            if answer[position] not in expected:
                raise Mismatch("ring byte %02x of ring cycle %d left as %02x, expected %s"
                               % (value, ring_cycle, answer[position], " or ".join("%02x" % v for v in expected)))


# TRACE CHECKER

class TraceChecker:
    def __init__(self, proposed=False):
        self.buffer = Buffer(proposed)
        self.probes = {}                 # (number, answer cycle) -> probe
        self.checks = {}                 # result cycle -> check
        self.probe_bank = {}             # cycle -> bank of probe 0
        self.count = 0
        self.ring = RingChecker(self.buffer)
        self.power_up = None             # first RST: outputs are not judged until the reset has gone through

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
        self.ring.finish()
        return self.count

    @staticmethod
    def rank(kind):
        order = ["RST", "OPEN", "PA", "SR", "DR", "PR", "SC", "EC", "ST", "RP", "RR", "RI", "RO"]
        return order.index(kind) if kind in order else len(order)

    def step(self, cycle, fields):
        kind = fields[2]
        buffer = self.buffer
        self.count += 1
        self.ring.last_cycle = max(self.ring.last_cycle, cycle)
        buffer.advance(cycle)
        if kind == "RST":
            if fields[3] == "core":
                if self.power_up is None:
                    self.power_up = cycle
                self.core_reset(cycle)
                self.ring.core_reset(cycle)
            else:
                buffer.reset_ring(cycle)
        elif kind == "OPEN":
            buffer.open(cycle)
            self.ring.core_open(cycle)
        elif kind in ("RI", "RO", "RR"):
            self.ring.record(kind, cycle, int(fields[3]), int(fields[4], 16))
        elif kind == "ST":
            self.ring.event("STORES", cycle)
            buffer.store(int(fields[3], 16), int(fields[4]), int(fields[5], 16), cycle)
        elif kind == "PR":
            self.probe(cycle, int(fields[3]), int(fields[4], 16), int(fields[5]))
        elif kind == "PA":
            self.answer(cycle, int(fields[3]), fields[4], int(fields[5], 16))
        elif kind == "SC":
            self.ring.event("CHECKS", cycle)
            self.check(cycle, int(fields[3], 16), int(fields[4]))
        elif kind == "SR":
            self.result(cycle, fields[3] == "1", fields[4] == "1")
        elif kind == "EC":
            buffer.commit_epoch(int(fields[3]), cycle)
        elif kind == "RP":
            buffer.replay(int(fields[3]), cycle)
        elif kind == "DR":
            self.ring.event("DRAINS", cycle)
            buffer.drain(int(fields[3], 16), int(fields[4], 16), cycle)
        else:
            raise Mismatch("unknown trace record %s" % kind)

    def powering_up(self, cycle):
        return self.power_up is not None and cycle < self.power_up + 2 * CLOSE_DELAY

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
            if (status != MISS or data != 0) and not self.powering_up(cycle):
                raise Mismatch("probe %d answers %s in a cycle without a probe" % (number, status))
            return
        self.ring.event("RETRIES" if status == RETRY else "PROBES", cycle)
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
            if (conflict or wait) and not self.powering_up(cycle):
                raise Mismatch("sc_conflict or sc_wait in a cycle without a check result")
            return
        if conflict:
            self.ring.event("CONFLICTS", cycle)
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
    print("trace ok: %d records, %d register reads, %d committed versions still buffered"
          % (count, checker.ring.accesses, len(checker.buffer.undrained())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
