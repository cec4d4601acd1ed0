# Tabor-BFU reference model

import argparse
import json
import math
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

HOSTS = 4
CELLS = 256
CELL_BYTES = 64
BEAT_BYTES = 32
L_MAX = 1536
CUTOFF = 248
QUEUE_DEPTH = 16
CREDIT_MAX = 4095
COUNTER_MODULUS = 1 << 32
FULL_KEEP = (1 << BEAT_BYTES) - 1

ADDRESS_CONFIG = 0x0000
ADDRESS_ENABLE = 0x0004
ADDRESS_BAD_FRAMES = 0x0008
ADDRESS_CLEAR = 0x000C
ADDRESS_THRESHOLD = 0x0010
ADDRESS_CUTOFFS = 0x0020
ADDRESS_CREDIT = 0x1000
ADDRESS_DROPS = 0x2000
HOST_STRIDE = 0x100
CLEAR_BAD_FRAMES = 1 << 4


class ModelError(Exception):
    pass


class ConservationError(AssertionError):
    pass


# Events

@dataclass
class Frame:
    length: int
    mask: int
    beats: list


@dataclass
class Credit:
    host: int
    ring: int
    count: int


@dataclass
class RegisterWrite:
    address: int
    value: int


@dataclass
class Stall:
    host: int


@dataclass
class Take:
    host: int
    beats: int


@dataclass
class Resume:
    host: int


@dataclass
class Cutoff:
    host: int


@dataclass
class ResetCore:
    pass


def enable(value):
    return RegisterWrite(ADDRESS_ENABLE, value)


def threshold(host, value):
    return RegisterWrite(ADDRESS_THRESHOLD + 4 * host, value)


def clear(value):
    return RegisterWrite(ADDRESS_CLEAR, value)


# Beats and writes

@dataclass
class Beat:
    data: bytes
    keep: int
    last: bool
    user: bool

    def word(self):
        return int.from_bytes(self.data, "little")

    def is_terminator(self):
        return self.last and self.user and self.keep == 0 and not any(self.data)


TERMINATOR = Beat(bytes(BEAT_BYTES), 0, True, True)


@dataclass
class DmaWrite:
    frame: int
    function: int
    length: int
    bad: bool
    beats: list = field(default_factory=list)
    status: str = "open"


@dataclass
class Descriptor:
    frame: int
    start: int
    cells: int
    functions: list
    length: int
    bad: bool
    payload: bytes
    copy: int = 0
    beat: int = 0
    write: DmaWrite | None = None


@dataclass
class Ledger:
    subscribed: int = 0
    complete: int = 0
    cut: int = 0
    dropped: int = 0
    cleared: int = 0


def payload_beats(length):
    return math.ceil(length / BEAT_BYTES)


def span_cells(length):
    return math.ceil(min(length, L_MAX) / CELL_BYTES)


def header_beat(length, function, bad):
    word = length | function << 16
    last = length == 0
    return Beat(word.to_bytes(BEAT_BYTES, "little"), FULL_KEEP, last, last and bad)


def metadata_word(length, mask):
    return length & 0xFFFF | mask << 64


def subscription_mask(subscriptions, functions):
    mask = 0
    for host, host_functions in subscriptions.items():
        for function in host_functions:
            mask |= 1 << (int(host) * functions + function)
    return mask


def pattern_beats(seed, count):
    return [bytes((seed * 31 + beat * 7 + index) & 0xFF for index in range(CELL_BYTES))
            for beat in range(count)]


class Host:
    def __init__(self, functions):
        self.enabled = False
        self.threshold = CUTOFF
        self.credits = [0] * functions
        self.drops = [0] * functions
        self.cutoffs = 0
        self.queue = deque()
        self.pushes = 0
        self.held = None
        self.held_write = None
        self.terminate = None
        self.ledger = [Ledger() for _ in range(functions)]


class Model:
    def __init__(self, functions=16):
        if not 8 <= functions <= 32:
            raise ValueError(f"functions per host must be 8 to 32, not {functions}")
        self.functions = functions
        self.stalled = [False] * HOSTS
        self.writes = [[] for _ in range(HOSTS)]
        self.frames = 0
        self._reset()

    def _reset(self):
        self.write_pointer = 0
        self.bad_frames = 0
        self.hosts = [Host(self.functions) for _ in range(HOSTS)]

    def run(self, events):
        for event in events:
            self.apply(event)
        return self

    def apply(self, event):
        if isinstance(event, Frame):
            self._frame(event)
        elif isinstance(event, Credit):
            self._credit(event)
        elif isinstance(event, RegisterWrite):
            self.write(event.address, event.value)
        elif isinstance(event, Stall):
            self.stalled[event.host] = True
        elif isinstance(event, Take):
            for _ in range(event.beats):
                if self.hosts[event.host].held is None:
                    break
                self._take(event.host)
        elif isinstance(event, Resume):
            self.stalled[event.host] = False
        elif isinstance(event, Cutoff):
            if not self.hosts[event.host].queue:
                raise ModelError(f"host {event.host} has no work, so it cannot be cut off")
            self._cut(event.host, disable=False)
        elif isinstance(event, ResetCore):
            self._reset_core()
        else:
            raise ModelError(f"unknown event {event!r}")
        self._settle()

    # Pointers and lag

    def lag(self, host):
        queue = self.hosts[host].queue
        return self.write_pointer - queue[0].start if queue else 0

    def free_pointer(self):
        return self.write_pointer - max(self.lag(host) for host in range(HOSTS))

    def subscriptions(self, mask, host):
        base = host * self.functions
        return [function for function in range(self.functions) if mask >> (base + function) & 1]

    # Ingress and admission

    def _frame(self, frame):
        number = self.frames
        self.frames += 1
        length = min(frame.length, L_MAX)
        span = span_cells(frame.length)
        bad = frame.length == 0 or frame.length > L_MAX or len(frame.beats) != span
        if bad:
            self.bad_frames = (self.bad_frames + 1) % COUNTER_MODULUS

        # Fill skipped cells with zeros
        cells = []
        for index in range(span):
            beat = bytes(frame.beats[index]) if index < len(frame.beats) else bytes(CELL_BYTES)
            if len(beat) != CELL_BYTES:
                raise ModelError(f"frame {number}: payload beat {index} is not {CELL_BYTES} bytes")
            cells.append(beat)
        payload = b"".join(cells)[:length]
        payload += bytes(payload_beats(length) * BEAT_BYTES - length)

        stored = False
        for index, host in enumerate(self.hosts):
            subscribed = self.subscriptions(frame.mask, index)
            if not subscribed or not host.enabled:
                continue
            for function in subscribed:
                host.ledger[function].subscribed += 1

            if self.lag(index) > host.threshold or len(host.queue) >= QUEUE_DEPTH:
                for function in subscribed:
                    self._drop(host, function, refund=False)
                continue

            admitted = []
            for function in subscribed:
                if host.credits[function] > 0:
                    host.credits[function] -= 1
                    admitted.append(function)
                else:
                    self._drop(host, function, refund=False)
            if not admitted:
                continue

            # Rotate the copy loop
            first = host.pushes % self.functions
            admitted.sort(key=lambda function: (function - first) % self.functions)
            host.queue.append(Descriptor(number, self.write_pointer, 1 + span, admitted,
                                         length, bad, payload))
            host.pushes += 1
            stored = True
            self._show(index)

        # Write the cells and test the cut-off at each one
        if stored:
            for _ in range(1 + span):
                self.write_pointer += 1
                for index in range(HOSTS):
                    if self.lag(index) >= CUTOFF:
                        self._cut(index, disable=False)

    def _credit(self, credit):
        host = self.hosts[credit.host]
        if credit.ring >= self.functions or not host.enabled:
            return
        count = credit.count & CREDIT_MAX
        host.credits[credit.ring] = min(CREDIT_MAX, host.credits[credit.ring] + count)

    def _drop(self, host, function, refund):
        host.ledger[function].dropped += 1
        host.drops[function] = (host.drops[function] + 1) % COUNTER_MODULUS
        if refund:
            host.credits[function] = min(CREDIT_MAX, host.credits[function] + 1)

    # Cut-off and disable

    def _cut(self, index, disable):
        host = self.hosts[index]
        refund = not disable
        if host.queue:
            head = host.queue[0]
            remaining = head.functions[head.copy:]
            if head.beat > 0:
                function = remaining.pop(0)
                head.write.status = "cut"
                host.ledger[function].cut += 1
                host.drops[function] = (host.drops[function] + 1) % COUNTER_MODULUS
                if refund:
                    host.credits[function] = min(CREDIT_MAX, host.credits[function] + 1)
                host.terminate = head.write
            for function in remaining:
                self._drop(host, function, refund)
            for descriptor in list(host.queue)[1:]:
                for function in descriptor.functions:
                    self._drop(host, function, refund)
            host.queue.clear()

        if disable:
            host.enabled = False
            host.credits = [0] * self.functions
        else:
            host.cutoffs = (host.cutoffs + 1) % COUNTER_MODULUS
        self._show(index)

    # DMA port

    def _show(self, index):
        host = self.hosts[index]
        if host.held is not None:
            return

        # Send the owed terminating beat first
        if host.terminate is not None:
            write = host.terminate
            host.terminate = None
            write.beats.append(TERMINATOR)
            host.held = TERMINATOR
            host.held_write = write
            return

        if not host.queue:
            return
        head = host.queue[0]
        function = head.functions[head.copy]
        if head.beat == 0:
            head.write = DmaWrite(head.frame, function, head.length, head.bad)
            self.writes[index].append(head.write)
        beat = self._copy_beat(head, function, head.beat)
        head.write.beats.append(beat)
        host.held = beat
        host.held_write = head.write
        head.beat += 1

        # Finish the copy at its tlast beat
        if beat.last:
            head.write.status = "complete"
            host.ledger[function].complete += 1
            head.copy += 1
            head.beat = 0
            head.write = None
            if head.copy == len(head.functions):
                host.queue.popleft()

    def _copy_beat(self, descriptor, function, index):
        if index == 0:
            return header_beat(descriptor.length, function, descriptor.bad)
        count = payload_beats(descriptor.length)
        offset = (index - 1) * BEAT_BYTES
        data = descriptor.payload[offset:offset + BEAT_BYTES]
        last = index == count
        keep = FULL_KEEP
        if last:
            keep = (1 << (descriptor.length - offset)) - 1
        return Beat(data, keep, last, last and descriptor.bad)

    def _take(self, index):
        host = self.hosts[index]
        if host.held is None:
            raise ModelError(f"host {index} has no beat to take")
        host.held = None
        host.held_write = None
        self._show(index)

    def _settle(self):
        for index in range(HOSTS):
            if self.stalled[index]:
                self._show(index)
            else:
                while self.hosts[index].held is not None:
                    self._take(index)

    # Reset of the clk_core logic

    def _reset_core(self):
        for index, host in enumerate(self.hosts):
            if host.held is not None:
                host.held_write.beats.pop()
                host.held_write.status = "abandoned"
            if host.terminate is not None:
                host.terminate.status = "abandoned"
            if host.queue and host.queue[0].write is not None:
                host.queue[0].write.status = "abandoned"
        self._reset()

    # Register port

    def write(self, address, value):
        address &= 0xFFFC
        value &= 0xFFFFFFFF
        if address == ADDRESS_ENABLE:
            for index, host in enumerate(self.hosts):
                on = bool(value >> index & 1)
                if host.enabled and not on:
                    self._cut(index, disable=True)
                host.enabled = on
        elif address == ADDRESS_CLEAR:
            for index, host in enumerate(self.hosts):
                if value >> index & 1:
                    host.drops = [0] * self.functions
                    host.cutoffs = 0
                    for ledger in host.ledger:
                        ledger.cleared = ledger.cut + ledger.dropped
            if value & CLEAR_BAD_FRAMES:
                self.bad_frames = 0
        elif ADDRESS_THRESHOLD <= address < ADDRESS_THRESHOLD + 4 * HOSTS:
            host = self.hosts[(address - ADDRESS_THRESHOLD) // 4]
            host.threshold = min(value & 0x1FF, CUTOFF)

    def read(self, address):
        address &= 0xFFFC
        if address == ADDRESS_CONFIG:
            return self.functions | HOSTS << 8 | CELLS << 16
        if address == ADDRESS_ENABLE:
            return sum(1 << index for index, host in enumerate(self.hosts) if host.enabled)
        if address == ADDRESS_BAD_FRAMES:
            return self.bad_frames
        if ADDRESS_THRESHOLD <= address < ADDRESS_THRESHOLD + 4 * HOSTS:
            return self.hosts[(address - ADDRESS_THRESHOLD) // 4].threshold
        if ADDRESS_CUTOFFS <= address < ADDRESS_CUTOFFS + 4 * HOSTS:
            return self.hosts[(address - ADDRESS_CUTOFFS) // 4].cutoffs
        for base, name in ((ADDRESS_CREDIT, "credits"), (ADDRESS_DROPS, "drops")):
            offset = address - base
            if 0 <= offset < HOSTS * HOST_STRIDE:
                function = (offset % HOST_STRIDE) // 4
                if function < self.functions:
                    return getattr(self.hosts[offset // HOST_STRIDE], name)[function]
                return 0
        return 0

    # Results

    def stream(self, index):
        beats = []
        for write in self.writes[index]:
            if write.status != "abandoned":
                beats.extend(write.beats)
        return beats

    def pending(self, index):
        counts = [0] * self.functions
        for descriptor in self.hosts[index].queue:
            for function in descriptor.functions[descriptor.copy:]:
                counts[function] += 1
        return counts

    def check(self):
        problems = []
        for index, host in enumerate(self.hosts):
            pending = self.pending(index)
            for function, ledger in enumerate(host.ledger):
                name = f"host {index} function {function}"
                ended = ledger.complete + ledger.cut + ledger.dropped
                if ledger.subscribed != ended + pending[function]:
                    problems.append(f"{name}: {ledger.subscribed} subscribed copies, but "
                                    f"{ended} ended and {pending[function]} pending")
                expected = (ledger.cut + ledger.dropped - ledger.cleared) % COUNTER_MODULUS
                if host.drops[function] != expected:
                    problems.append(f"{name}: DROPS reads {host.drops[function]}, "
                                    f"copies cut or dropped since the last clear are {expected}")
                if not 0 <= host.credits[function] <= CREDIT_MAX:
                    problems.append(f"{name}: credit count {host.credits[function]} out of range")
            if self.lag(index) >= CUTOFF:
                problems.append(f"host {index}: lag {self.lag(index)} at or over the cut-off")
            for problem in check_stream(self.stream(index), self.functions)[1]:
                problems.append(f"host {index}: {problem}")
        if problems:
            raise ConservationError("\n".join(problems))

    def summary(self):
        return {
            "write_pointer": self.write_pointer,
            "bad_frames": self.bad_frames,
            "cutoffs": {str(index): host.cutoffs for index, host in enumerate(self.hosts)},
            "drops": {str(index): nonzero(host.drops) for index, host in enumerate(self.hosts)},
            "credits": {str(index): nonzero(host.credits) for index, host in enumerate(self.hosts)},
            "writes": {str(index): [[write.frame, write.function, write.status, len(write.beats)]
                                    for write in self.writes[index]]
                       for index in range(HOSTS)},
        }


def nonzero(values):
    return {str(index): value for index, value in enumerate(values) if value}


# Beat stream checks

def check_stream(beats, functions):
    writes = []
    problems = []
    index = 0
    while index < len(beats):
        header = beats[index]
        word = header.word()
        length = word & 0x3FFF
        function = word >> 16 & 0x1F
        place = f"beat {index}"
        if header.keep != FULL_KEEP:
            problems.append(f"{place}: a write starts with tkeep {header.keep:#x}, not a header")
        if word & ~(0x3FFF | 0x1F << 16):
            problems.append(f"{place}: header has bits set outside its fields")
        if length > L_MAX:
            problems.append(f"{place}: header length {length} over L_MAX")
        if function >= functions:
            problems.append(f"{place}: header function {function} out of range")

        # Collect the body up to tlast
        body = []
        end = index
        while not beats[end].last and end + 1 < len(beats):
            end += 1
            body.append(beats[end])
        if not beats[end].last:
            writes.append((function, length, "open", beats[index:end + 1]))
            break

        expected = payload_beats(length)
        if length == 0:
            status = "complete"
            if not header.last or not header.user:
                problems.append(f"{place}: a length-0 write must be its header with tlast and tuser")
        elif header.last:
            status = "complete"
            problems.append(f"{place}: header of a {length}-byte write has tlast")
        elif body[-1].is_terminator():
            status = "cut"
            if len(body) - 1 >= expected:
                problems.append(f"{place}: terminating beat after all {expected} payload beats")
        else:
            status = "complete"
            if len(body) != expected:
                problems.append(f"{place}: {len(body)} payload beats for {length} bytes, "
                                f"not {expected}")
            for position, beat in enumerate(body[:-1]):
                if beat.keep != FULL_KEEP:
                    problems.append(f"{place}: payload beat {position} tkeep {beat.keep:#x}")
            if len(body) == expected:
                tail = length - (expected - 1) * BEAT_BYTES
                if body[-1].keep != (1 << tail) - 1:
                    problems.append(f"{place}: last beat tkeep {body[-1].keep:#x} for {tail} bytes")
        for position, beat in enumerate([header] + body):
            if beat.user and not beat.last:
                problems.append(f"{place}: tuser on beat {position} without tlast")
        writes.append((function, length, status, beats[index:end + 1]))
        index = end + 1
    return writes, problems


def same_beat(expected, seen):
    if (expected.keep, expected.last, expected.user) != (seen.keep, seen.last, seen.user):
        return False
    return all(expected.data[i] == seen.data[i] for i in range(BEAT_BYTES) if expected.keep >> i & 1)


# Case files

def parse_events(items, functions, numbering=None):
    numbering = numbering if numbering is not None else [0]
    events = []
    for item in items:
        if "repeat" in item:
            for _ in range(item["repeat"]):
                events.extend(parse_events(item["events"], functions, numbering))
            continue
        (kind, value), = item.items()
        if kind == "frame":
            length = value["length"]
            count = value.get("payload_beats", span_cells(length))
            mask = subscription_mask(value.get("functions", {}), functions)
            events.append(Frame(length, mask, pattern_beats(numbering[0], count)))
            numbering[0] += 1
        elif kind == "credit":
            events.append(Credit(*value))
        elif kind == "enable":
            events.append(enable(value))
        elif kind == "threshold":
            events.append(threshold(*value))
        elif kind == "clear":
            events.append(clear(value))
        elif kind == "stall":
            events.append(Stall(value))
        elif kind == "take":
            events.append(Take(*value))
        elif kind == "resume":
            events.append(Resume(value))
        elif kind == "cutoff":
            events.append(Cutoff(value))
        elif kind == "reset_core":
            events.append(ResetCore())
        else:
            raise ModelError(f"unknown event kind {kind!r}")
    return events


def run_case(case):
    model = Model(case.get("functions", 16))
    model.run(parse_events(case["events"], model.functions))
    model.check()
    return model


def compare(model, expect):
    seen = model.summary()
    mismatches = []
    for key in ("write_pointer", "bad_frames"):
        if key in expect and expect[key] != seen[key]:
            mismatches.append(f"{key}: expected {expect[key]}, model gives {seen[key]}")
    empty = {"cutoffs": 0, "drops": {}, "credits": {}, "writes": []}
    for key, default in empty.items():
        if key not in expect:
            continue
        for host in map(str, range(HOSTS)):
            wanted = expect[key].get(host, default)
            got = seen[key][host]
            if key == "writes":
                got = [write[:len(entry)] for write, entry in zip(got, wanted)] + got[len(wanted):]
                wanted = [list(entry) for entry in wanted]
            if wanted != got:
                mismatches.append(f"{key} of host {host}: expected {wanted}, model gives {got}")
    return mismatches


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Run Tabor-BFU model cases")
    parser.add_argument("cases", nargs="+", type=Path)
    options = parser.parse_args(arguments)
    failures = 0
    for path in options.cases:
        case = json.loads(path.read_text())
        print(f"model: {path.name}: {len(case['events'])} events")
        try:
            model = run_case(case)
        except (ModelError, ConservationError) as error:
            print(f"model: {path.name}: FAIL\n{error}")
            failures += 1
            continue
        mismatches = compare(model, case.get("expect", {}))
        for line in mismatches:
            print(f"model: {path.name}: {line}")
        print(f"model: {path.name}: {'FAIL' if mismatches else 'pass'}")
        failures += bool(mismatches)
    print(f"{len(options.cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
