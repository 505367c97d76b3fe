# AHB-Lite register file, fabric side

from dataclasses import dataclass

ID_VALUE = 0x53525500
CTRL_RESET = 0x00000003

OFFSET_ID = 0x000
OFFSET_CTRL = 0x004
OFFSET_STATUS = 0x008
OFFSET_ERROR = 0x00C
OFFSET_ERROR_TAG = 0x010
OFFSET_ABORT = 0x014
OFFSET_DRAINED = 0x018
OFFSET_DROPPED = 0x01C
OFFSET_LIMIT = 0x020

HSIZE_WORD = 2
HTRANS_NONSEQ = 2
STATUS_SYNC_BUSY = 1 << 6

# The command handshake's round trip is a coarse figure, not the RTL's.
HANDSHAKE_CYCLES = 4

COMMAND_REGISTERS = {OFFSET_CTRL: "ctrl", OFFSET_ERROR: "error_clear", OFFSET_ABORT: "abort"}


@dataclass
class Transfer:
    offset: int
    write: bool
    error: bool


@dataclass
class CoreStatus:
    status: int = 0x21
    error: int = 0
    error_tag: int = 0
    drained: int = 0
    dropped: int = 0


class AhbRegisters:
    def __init__(self, lanes=16, handshake_cycles=HANDSHAKE_CYCLES):
        self.lanes = lanes
        self.handshake_cycles = handshake_cycles
        self.core = CoreStatus()
        self.edges = 0
        self.commands = []
        self.reads = []
        self.assert_reset()

    # Clear everything that hresetn clears asynchronously
    def assert_reset(self):
        self.sync_first = 0
        self.sync_second = 0
        self.ctrl = CTRL_RESET
        self.transfer = None
        self.error_phase = 0
        self.handshake = []
        self.busy_until = -1
        self.hreadyout = 1
        self.hresp = 0
        self.hrdata = 0

    @property
    def fabric_reset(self):
        return not self.sync_second

    def sync_busy(self):
        return bool(self.handshake) or self.edges < self.busy_until

    def status(self):
        return (self.core.status & ~STATUS_SYNC_BUSY) | (STATUS_SYNC_BUSY if self.sync_busy() else 0)

    # Send a command to the core, one at a time and in order
    def send(self, name, value):
        self.handshake.append((name, value))

    def step_handshake(self):
        if self.handshake and self.edges >= self.busy_until:
            name, value = self.handshake.pop(0)
            self.commands.append((self.edges, name, value))
            self.busy_until = self.edges + self.handshake_cycles

    def read(self, offset):
        values = {
            OFFSET_ID: ID_VALUE | (self.lanes & 0xFF),
            OFFSET_CTRL: self.ctrl,
            OFFSET_STATUS: self.status(),
            OFFSET_ERROR: self.core.error,
            OFFSET_ERROR_TAG: self.core.error_tag,
            OFFSET_DRAINED: self.core.drained,
            OFFSET_DROPPED: self.core.dropped,
        }
        return values.get(offset, 0)

    def write(self, offset, value):
        if offset == OFFSET_CTRL:
            self.ctrl = value & 0x3
            self.send("ctrl", self.ctrl)
        elif offset == OFFSET_ERROR:
            self.send("error_clear", value & 0xF)
        elif offset == OFFSET_ABORT:
            self.send("abort", value & 0x3)

    # Decide whether the data phase can end in the coming cycle
    def ready_next(self):
        transfer = self.transfer
        if transfer is None:
            return 1
        if transfer.error:
            return int(self.error_phase == 2)
        if self.fabric_reset:
            return 0
        if transfer.write and transfer.offset in COMMAND_REGISTERS and self.sync_busy():
            return 0
        return 1

    # Advance one rising edge of hclk with the inputs sampled there
    def edge(self, hresetn=1, hsel=0, haddr=0, htrans=0, hwrite=0, hsize=HSIZE_WORD, hready=1,
             hwdata=0):
        if not hresetn:
            self.assert_reset()
            self.edges += 1
            return
        self.edges += 1

        # End the data phase that was ready in the cycle before this edge
        if self.transfer is not None and self.hreadyout:
            transfer = self.transfer
            if not transfer.error:
                if transfer.write:
                    self.write(transfer.offset, hwdata)
                else:
                    self.reads.append((self.edges, transfer.offset, self.hrdata))
            self.transfer = None
            self.error_phase = 0

        # Take an address phase
        if hsel and htrans & HTRANS_NONSEQ and hready:
            offset = haddr & 0xFFC
            error = hsize != HSIZE_WORD or offset >= OFFSET_LIMIT
            self.transfer = Transfer(offset=offset, write=bool(hwrite), error=error)
            self.error_phase = 1 if error else 0
        elif self.transfer is not None and self.transfer.error:
            self.error_phase = 2

        # Release the synchronized fabric reset after two edges
        released = self.sync_first and not self.sync_second
        self.sync_second = self.sync_first
        self.sync_first = 1
        if released:
            self.send("ctrl", self.ctrl)

        self.step_handshake()

        # Drive the outputs for the coming cycle
        self.hreadyout = self.ready_next()
        self.hresp = int(self.transfer is not None and self.transfer.error)
        self.hrdata = self.read(self.transfer.offset) if self.transfer and not self.transfer.write else 0
