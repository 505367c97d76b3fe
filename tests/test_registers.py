# AHB-Lite registers and the fabric reset

from model.registers import (CTRL_RESET, HSIZE_WORD, OFFSET_ABORT, OFFSET_CTRL, OFFSET_DROPPED,
                             OFFSET_ERROR, OFFSET_ERROR_TAG, OFFSET_ID, OFFSET_STATUS,
                             STATUS_SYNC_BUSY, AhbRegisters)

TIMEOUT = 64


def settle(registers):
    while registers.sync_busy() or registers.fabric_reset:
        registers.edge()


# Run one transfer and return its wait states, error response and read data
def transfer(registers, address, write=False, value=0, hsize=HSIZE_WORD, first_edge=None):
    reads = len(registers.reads)
    (first_edge or registers.edge)(hsel=1, haddr=address, htrans=2, hwrite=int(write), hsize=hsize)
    waits = 0
    error = registers.hresp
    while not registers.hreadyout:
        waits += 1
        assert waits < TIMEOUT, "data phase never ended"
        registers.edge(hwdata=value)
        error |= registers.hresp
    registers.edge(hwdata=value)
    data = registers.reads[-1][2] if len(registers.reads) > reads else None
    return waits, error, data


def test_write_in_the_first_cycle_after_hresetn_rises_takes_effect():
    registers = AhbRegisters()
    for _ in range(3):
        registers.edge(hresetn=0)
    assert registers.hreadyout == 1
    print("hresetn released; CTRL write in the first cycle")
    waits, error, _ = transfer(registers, OFFSET_CTRL, write=True, value=0)
    print(f"write completed after {waits} wait states")
    assert waits >= 1 and not error
    assert registers.ctrl == 0
    assert [(name, value) for _, name, value in registers.commands] == [("ctrl", CTRL_RESET), ("ctrl", 0)]
    settle(registers)
    _, _, data = transfer(registers, OFFSET_CTRL)
    assert data == 0


def test_no_transfer_is_taken_while_hresetn_is_low():
    registers = AhbRegisters()
    registers.edge(hresetn=0, hsel=1, haddr=OFFSET_CTRL, htrans=2, hwrite=1)
    registers.edge(hresetn=0, hwdata=0)
    assert registers.hreadyout == 1
    settle(registers)
    assert registers.ctrl == CTRL_RESET
    assert [name for _, name, _ in registers.commands] == ["ctrl"]


def test_registers_read_their_fields():
    registers = AhbRegisters()
    settle(registers)
    registers.core.error = 0x5
    registers.core.error_tag = 0x1ABCD
    registers.core.dropped = 7
    assert transfer(registers, OFFSET_ID) == (0, 0, 0x53525510)
    assert transfer(registers, OFFSET_ERROR)[2] == 0x5
    assert transfer(registers, OFFSET_ERROR_TAG)[2] == 0x1ABCD
    assert transfer(registers, OFFSET_DROPPED)[2] == 7
    assert transfer(registers, OFFSET_ABORT)[2] == 0
    assert transfer(registers, OFFSET_STATUS)[2] == 0x21

    # Ignore address bits 1 and 0
    assert transfer(registers, OFFSET_CTRL | 2)[2] == CTRL_RESET


def test_bad_transfers_get_the_error_response():
    registers = AhbRegisters()
    settle(registers)
    assert transfer(registers, OFFSET_CTRL, write=True, value=0, hsize=1)[:2] == (1, 1)
    assert transfer(registers, 0x020, write=True, value=0)[:2] == (1, 1)
    assert registers.ctrl == CTRL_RESET
    assert [name for _, name, _ in registers.commands] == ["ctrl"]


def test_read_only_write_is_ignored():
    registers = AhbRegisters()
    settle(registers)
    assert transfer(registers, OFFSET_ID, write=True, value=0)[:2] == (0, 0)
    assert transfer(registers, OFFSET_ID)[2] == 0x53525510


def test_commands_reach_the_core_in_order():
    registers = AhbRegisters()
    settle(registers)
    first = transfer(registers, OFFSET_ABORT, write=True, value=0b10)
    assert registers.status() & STATUS_SYNC_BUSY
    second = transfer(registers, OFFSET_ERROR, write=True, value=0xF)
    third = transfer(registers, OFFSET_CTRL, write=True, value=0b01)
    print(f"wait states: {first[0]}, {second[0]}, {third[0]}")
    assert first[0] == 0 and second[0] > 0 and third[0] > 0
    settle(registers)
    assert [(name, value) for _, name, value in registers.commands] == [
        ("ctrl", CTRL_RESET), ("abort", 0b10), ("error_clear", 0xF), ("ctrl", 0b01)]
    assert not registers.status() & STATUS_SYNC_BUSY
