# Tile buffer ownership and error flags

from dataclasses import dataclass, field
from enum import Enum
from typing import Optional

from .layout import BEATS, BEATS_PER_GROUP, GROUPS, SPILL

ERROR_REPEAT = 1 << 0
ERROR_EMPTY = 1 << 1
ERROR_TILE = 1 << 2
ERROR_SLICE = 1 << 3

RELEASE_GROUP = "group"
RELEASE_BUFFER = "buffer"


class Outcome(Enum):
    ISSUE = "issue"
    WAIT = "wait"
    DROP = "drop"


@dataclass
class DrainContext:
    tile: int
    format: int
    last_op: int
    serial: int
    closed: bool = False
    groups_read: int = 0


@dataclass
class FillContext:
    tile: int
    format: int
    slice_op: Optional[int] = None
    slice_last: Optional[int] = None
    slice_beats: set = field(default_factory=set)
    context: Optional[DrainContext] = None


@dataclass
class Buffer:
    fill: Optional[FillContext] = None
    drain: Optional[DrainContext] = None
    pending: Optional[DrainContext] = None
    landed: list = field(default_factory=lambda: [0] * GROUPS)
    in_flight: int = 0
    abort_pending: bool = False
    just_closed: bool = False


class Ownership:
    def __init__(self, release=RELEASE_GROUP):
        if release not in (RELEASE_GROUP, RELEASE_BUFFER):
            raise ValueError(f"unknown release rule {release!r}")
        self.release = release
        self.buffers = [Buffer(), Buffer()]
        self.serial = 0

    # Decide the head beat's outcome
    def check(self, tag):
        buffer = self.buffers[tag.buffer]
        if buffer.abort_pending:
            return Outcome.WAIT, 0
        context = buffer.drain
        if context is not None and context.closed:
            if self.release == RELEASE_BUFFER or context.groups_read <= tag.group:
                return Outcome.WAIT, 0

        fill = buffer.fill
        if fill is None:
            if tag.op == SPILL:
                return self._closing_wait(buffer, tag)
            return Outcome.DROP, ERROR_EMPTY
        if tag.tile != fill.tile:
            return Outcome.DROP, ERROR_TILE
        if tag.beat in fill.slice_beats:
            return Outcome.DROP, ERROR_REPEAT
        if fill.slice_beats and (tag.op != fill.slice_op or tag.last != fill.slice_last):
            return Outcome.DROP, ERROR_SLICE
        return self._closing_wait(buffer, tag)

    # Hold a closing beat until its own tile has the drain context
    def _closing_wait(self, buffer, tag):
        fill = buffer.fill
        if fill is None or not fill.slice_beats:
            return Outcome.ISSUE, 0
        if fill.slice_last and len(fill.slice_beats) == BEATS - 1 and buffer.drain is not fill.context:
            return Outcome.WAIT, 0
        return Outcome.ISSUE, 0

    # Apply an issued beat to the fill and drain contexts
    def issue(self, tag):
        buffer = self.buffers[tag.buffer]
        if buffer.fill is None:
            buffer.fill = FillContext(tile=tag.tile, format=tag.format)
        fill = buffer.fill

        if not fill.slice_beats:
            fill.slice_op = tag.op
            fill.slice_last = tag.last
            if tag.last:
                self.serial += 1
                context = DrainContext(tile=fill.tile, format=fill.format, last_op=tag.op,
                                       serial=self.serial)
                fill.context = context
                if buffer.drain is None and not buffer.just_closed:
                    buffer.drain = context
                else:
                    buffer.pending = context

        fill.slice_beats.add(tag.beat)
        buffer.in_flight += 1

        if len(fill.slice_beats) == BEATS:
            if fill.slice_last:
                fill.context.closed = True
                buffer.fill = None
            else:
                fill.slice_beats = set()

    # Count a landed write
    def land(self, tag):
        buffer = self.buffers[tag.buffer]
        buffer.in_flight -= 1
        if buffer.in_flight < 0:
            raise AssertionError("write landed that was never issued")
        if tag.last:
            buffer.landed[tag.group] += 1
            if buffer.landed[tag.group] > BEATS_PER_GROUP:
                raise AssertionError(f"row group {tag.group} of buffer {tag.buffer} overfilled")

    # Report the row groups that are ready to drain
    def ready(self, index):
        buffer = self.buffers[index]
        context = buffer.drain
        if context is None:
            return 0
        # Count released row groups as full, since their counts restart at release
        full = [count == BEATS_PER_GROUP or group < context.groups_read
                for group, count in enumerate(buffer.landed)]
        if context.last_op == SPILL:
            bits = sum(1 << group for group in range(GROUPS) if full[group])
        elif context.closed and all(full):
            bits = (1 << GROUPS) - 1
        else:
            bits = 0
        return bits & ~((1 << context.groups_read) - 1)

    def next_ready(self, index):
        context = self.buffers[index].drain
        if context is None or context.groups_read >= GROUPS:
            return False
        return bool(self.ready(index) >> context.groups_read & 1)

    # Pick the next row group at a row-group boundary
    def choose(self, current):
        other = 1 - current
        for index, need_closed in ((current, True), (other, True), (current, False), (other, False)):
            if self.next_ready(index) and (self.buffers[index].drain.closed or not need_closed):
                return index
        return None

    # Release a row group once the drain has read it
    def group_read(self, index):
        buffer = self.buffers[index]
        context = buffer.drain
        group = context.groups_read
        context.groups_read += 1
        buffer.landed[group] = 0
        if context.groups_read == GROUPS:
            # A held context takes over at once, so its ready row groups follow without a gap
            if buffer.pending is not None:
                buffer.drain = buffer.pending
                buffer.pending = None
            else:
                buffer.drain = None
                buffer.just_closed = True
            return True
        return False

    # Open a held drain context once the old one has been closed a cycle by an abort
    def advance(self):
        for buffer in self.buffers:
            if buffer.just_closed:
                buffer.just_closed = False
            elif buffer.drain is None and buffer.pending is not None:
                buffer.drain = buffer.pending
                buffer.pending = None

    # Discard a buffer's tiles once its writes have landed
    def request_abort(self, index):
        self.buffers[index].abort_pending = True

    def try_abort(self, index):
        buffer = self.buffers[index]
        if not buffer.abort_pending or buffer.in_flight:
            return False
        buffer.fill = None
        buffer.drain = None
        buffer.pending = None
        buffer.landed = [0] * GROUPS
        buffer.abort_pending = False
        buffer.just_closed = True
        return True

    # Report the fill and drain status bits
    def fill_open(self, index):
        return self.buffers[index].fill is not None

    def draining(self, index):
        context = self.buffers[index].drain
        return context is not None and (self.ready(index) != 0 or context.groups_read > 0)


class ErrorFlags:
    def __init__(self):
        self.error = 0
        self.tag = None
        self.dropped = 0

    # Record a drop, with a clear written in the same cycle
    # The clear applies first, so a drop in the cycle that empties the
    # register still sets its bit and takes the tag.
    def update(self, drop_bit=0, drop_tag=None, clear=0):
        remaining = self.error & ~clear
        if drop_bit:
            if remaining == 0 or self.tag is None:
                self.tag = drop_tag
            self.error = remaining | drop_bit
            self.dropped = (self.dropped + 1) & 0xFFFF
        else:
            self.error = remaining
            if self.error == 0:
                self.tag = None

    def error_tag(self):
        if self.tag is None:
            return 0
        return (1 << 16) | self.tag
