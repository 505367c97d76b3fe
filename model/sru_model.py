# Bielefeld-SRU cycle model

from collections import deque
from dataclasses import dataclass, field
from typing import Callable, Optional

from .fp import MASK32, bf16_pack, fp32_add
from .layout import (BANK_WORDS, BANKS, FP32, GROUPS, LANES, ROWS_PER_GROUP, SPILL,
                     OutAddr, Tag, beat_element, decode_tag, drain_beats_per_group, drain_order,
                     drain_reads, element_location, encode_out_addr, decode_out_addr)
from .ownership import RELEASE_GROUP, ErrorFlags, Outcome, Ownership

QUEUE_DEPTH = 16
WRITE_LATENCY = 8
EGRESS_LATENCY = 6
EGRESS_CREDITS = 7
HAZARD_GAP = 4
IDLE_LIMIT = 4096


class DeadlockError(RuntimeError):
    pass


@dataclass
class EgressBeat:
    cycle: int
    data: tuple
    addr: int
    serial: int

    @property
    def address(self):
        return decode_out_addr(self.addr)

    @property
    def value(self):
        return sum(word << (32 * lane) for lane, word in enumerate(self.data))


@dataclass
class DrainedTile:
    serial: int
    buffer: int
    tile: int
    format: int
    beats: list = field(default_factory=list)

    @property
    def complete(self):
        return bool(self.beats) and self.beats[-1].address.last == 1


@dataclass
class RunResult:
    egress: list
    tiles: list
    error: int
    error_tag: int
    dropped: int
    drained: int
    cycles: int
    issue_cycles: dict
    outcomes: dict
    head_waits: int
    ingress_stalls: int
    status: int
    group_reads: list
    aborts: list


@dataclass
class Operation:
    tag: Tag
    data: tuple
    issue_cycle: int


@dataclass
class GroupRead:
    buffer: int
    context: object
    beats: deque


class SruModel:
    def __init__(self, release=RELEASE_GROUP, write_latency=WRITE_LATENCY,
                 queue_depth=QUEUE_DEPTH):
        self.ownership = Ownership(release)
        self.errors = ErrorFlags()
        self.write_latency = write_latency
        self.queue_depth = queue_depth
        self.banks = [[[0] * BANK_WORDS for _ in range(BANKS)] for _ in range(2)]
        self.queue = deque()
        self.in_flight = deque()
        self.last_issue = {}
        self.cycle = 0
        self.ingress_enable = True
        self.egress_enable = True
        self.current_buffer = 0
        self.group = None
        self.credits = EGRESS_CREDITS
        self.egress_queue = deque()
        self.egress = []
        self.tiles = {}
        self.drained = 0
        self.drained_pending = 0
        self.error_clear = 0
        self.issue_cycles = {}
        self.outcomes = {}
        self.head_waits = 0
        self.ingress_stalls = 0
        self.last_activity = 0
        self.drop = (0, None)
        self.group_reads = []
        self.aborts = []

    # Store and fetch elements through the bank map
    def read_element(self, buffer, row, column):
        bank, word, half = element_location(row, column)
        return (self.banks[buffer][bank][word] >> (32 * half)) & MASK32

    def write_element(self, buffer, row, column, value):
        bank, word, half = element_location(row, column)
        shift = 32 * half
        stored = self.banks[buffer][bank][word] & ~(MASK32 << shift)
        self.banks[buffer][bank][word] = stored | ((value & MASK32) << shift)

    # Land the writes issued a write latency ago
    def land_writes(self):
        while self.in_flight and self.in_flight[0][1].issue_cycle + self.write_latency < self.cycle:
            index, operation = self.in_flight.popleft()
            tag = operation.tag
            for lane in range(LANES):
                row, column = beat_element(tag.beat, lane)
                if tag.op == SPILL:
                    value = operation.data[lane]
                else:
                    value = fp32_add(self.read_element(tag.buffer, row, column), operation.data[lane])
                self.write_element(tag.buffer, row, column, value)
            self.ownership.land(tag)
            self.last_activity = self.cycle

    # Decide the beat at the queue head
    def step_head(self):
        if not self.queue:
            return
        index, tag, data = self.queue[0]
        outcome, error_bit = self.ownership.check(tag)

        # Hold a reduce that follows its element by fewer than four cycles
        if outcome is Outcome.ISSUE and tag.op != SPILL:
            previous = self.last_issue.get((tag.buffer, tag.beat))
            if previous is not None and self.cycle - previous < HAZARD_GAP:
                outcome = Outcome.WAIT

        if outcome is Outcome.WAIT:
            self.head_waits += 1
            return
        self.queue.popleft()
        self.outcomes[index] = (outcome, error_bit)
        self.last_activity = self.cycle
        if outcome is Outcome.DROP:
            self.drop = (error_bit, tag.word)
            return
        self.ownership.issue(tag)
        self.last_issue[(tag.buffer, tag.beat)] = self.cycle
        self.issue_cycles[index] = self.cycle
        self.in_flight.append((index, Operation(tag, data, self.cycle)))

    # Grant one drain read a cycle
    def step_drain(self):
        if not self.egress_enable or self.credits == 0:
            return
        if self.group is None:
            choice = self.ownership.choose(self.current_buffer)
            if choice is None:
                return
            context = self.ownership.buffers[choice].drain
            per_group = drain_beats_per_group(context.format)
            order = drain_order(context.format)
            first = context.groups_read * per_group
            self.group = GroupRead(choice, context, deque(order[first:first + per_group]))
            self.current_buffer = choice

        group = self.group
        row, segment = group.beats.popleft()
        self.check_drain_read(group.buffer, row)
        reads = drain_reads(group.context.format, row, segment)
        bank_words = {(bank, word): self.banks[group.buffer][bank][word] for bank, word, _ in reads}
        words = [(bank_words[(bank, word)] >> (32 * half)) & MASK32 for bank, word, half in reads]
        if group.context.format == FP32:
            data = tuple(words)
        else:
            halves = [bf16_pack(word) for word in words]
            data = tuple(halves[2 * lane] | (halves[2 * lane + 1] << 16) for lane in range(LANES))
        final = not group.beats and group.context.groups_read == GROUPS - 1
        address = OutAddr(segment=segment, row=row, tile=group.context.tile,
                          format=group.context.format, buffer=group.buffer,
                          last=int(final), first=int(row == 0 and segment == 0))
        self.credits -= 1
        self.egress_queue.append(EgressBeat(self.cycle + EGRESS_LATENCY, data,
                                            encode_out_addr(address), group.context.serial))
        self.tiles.setdefault(group.context.serial, DrainedTile(
            group.context.serial, group.buffer, group.context.tile, group.context.format))
        self.last_activity = self.cycle

        if not group.beats:
            self.group_reads.append((self.cycle, group.buffer, group.context.serial,
                                     group.context.groups_read))
            self.ownership.group_read(group.buffer)
            self.group = None

    # Catch a drain read of a row group that still has a write in flight
    def check_drain_read(self, buffer, row):
        for _, operation in self.in_flight:
            tag = operation.tag
            if tag.buffer == buffer and tag.group == row // ROWS_PER_GROUP:
                raise AssertionError(
                    f"drain read row {row} of buffer {buffer} with beat {tag.beat} in flight")

    # Send egress beats whose data has arrived
    def step_egress(self, out_ready):
        if self.drained_pending:
            self.drained = (self.drained + self.drained_pending) & 0xFFFF
            self.drained_pending = 0
        if not self.egress_queue or self.egress_queue[0].cycle > self.cycle or not out_ready:
            return
        beat = self.egress_queue.popleft()
        beat.cycle = self.cycle
        self.credits += 1
        self.egress.append(beat)
        self.tiles[beat.serial].beats.append(beat)
        if beat.address.last:
            self.drained_pending += 1
        self.last_activity = self.cycle

    # Take an abort once the buffer's writes have landed
    def step_aborts(self):
        for index in range(2):
            if self.ownership.try_abort(index):
                if self.group is not None and self.group.buffer == index:
                    self.group = None
                self.aborts.append((self.cycle, index))
                self.last_activity = self.cycle

    def apply_command(self, command):
        name, value = command
        if name == "abort":
            for index in range(2):
                if value >> index & 1:
                    self.ownership.request_abort(index)
        elif name == "error_clear":
            self.error_clear |= value
        elif name == "ingress_enable":
            self.ingress_enable = bool(value)
        elif name == "egress_enable":
            self.egress_enable = bool(value)
        else:
            raise ValueError(f"unknown command {name!r}")

    def status(self):
        own = self.ownership
        return (int(own.fill_open(0)) << 1 | int(own.draining(0)) << 2 | int(own.fill_open(1)) << 3
                | int(own.draining(1)) << 4 | int(not self.queue) << 5)

    def busy(self, source):
        return bool(source or self.queue or self.in_flight or self.group is not None
                    or self.egress_queue or self.drained_pending
                    or any(buffer.abort_pending for buffer in self.ownership.buffers)
                    or (self.egress_enable
                        and any(self.ownership.next_ready(index) for index in range(2))))

    # Run until every beat has been decided and every ready tile sent
    # A beat may carry a third item, the first cycle in which it is offered.
    def run(self, beats, commands=None, out_ready: Optional[Callable[[int], bool]] = None):
        source = deque()
        for index, (tag, data, *offer) in enumerate(beats):
            tag = tag if isinstance(tag, Tag) else decode_tag(tag)
            source.append((index, tag, tuple(data), offer[0] if offer else 0))
        commands = dict(commands or {})
        last_command = max(commands, default=-1)

        while self.busy(source) or self.cycle <= last_command:
            waiting = source and source[0][3] > self.cycle
            if self.cycle - self.last_activity > IDLE_LIMIT and self.cycle > last_command and not waiting:
                raise DeadlockError(self.describe())

            # Take this cycle's register commands
            for command in commands.get(self.cycle, ()):
                self.apply_command(command)

            # Sample registered state before anything moves
            room = self.ingress_enable and len(self.queue) < self.queue_depth
            self.drop = (0, None)

            self.land_writes()
            self.step_aborts()
            self.step_head()
            self.step_drain()
            self.step_egress(out_ready(self.cycle) if out_ready else True)

            # Take an offered beat into the queue
            if source and source[0][3] <= self.cycle:
                if room:
                    self.queue.append(source.popleft()[:3])
                    self.last_activity = self.cycle
                else:
                    self.ingress_stalls += 1

            self.errors.update(self.drop[0], self.drop[1], self.error_clear)
            self.error_clear = 0
            self.ownership.advance()
            self.cycle += 1

        # Let the drained count take the last tile
        if self.drained_pending:
            self.drained = (self.drained + self.drained_pending) & 0xFFFF
            self.drained_pending = 0

        tiles = sorted(self.tiles.values(), key=lambda tile: tile.beats[0].cycle if tile.beats else 0)
        return RunResult(egress=self.egress, tiles=tiles, error=self.errors.error,
                         error_tag=self.errors.error_tag(), dropped=self.errors.dropped,
                         drained=self.drained, cycles=self.cycle, issue_cycles=self.issue_cycles,
                         outcomes=self.outcomes, head_waits=self.head_waits,
                         ingress_stalls=self.ingress_stalls, status=self.status(),
                         group_reads=self.group_reads, aborts=self.aborts)

    def describe(self):
        head = self.queue[0][1] if self.queue else None
        return (f"no progress at cycle {self.cycle}: head {head}, queue {len(self.queue)}, "
                f"ready A {self.ownership.ready(0):04b} B {self.ownership.ready(1):04b}")


def run(beats, commands=None, release=RELEASE_GROUP, out_ready=None, **options):
    return SruModel(release=release, **options).run(beats, commands, out_ready)
