"""Reference model of the SPI frames and registers of the TPS monitor."""

import argparse
import sys
from dataclasses import dataclass, field

# rising edges of spi_sclk, numbered from 1 at the start of a frame
EDGE_READ_REQUEST = 8
EDGE_READ_LOAD = 16
EDGE_WRITE = 24
WRITE_FRAME_BITS = 24
READ_FRAME_BITS = 32

# clk_sys cycles
WRITE_LATENCY_MAX = 10
READ_ANSWER_MAX = 40
BIN_TIMEOUT = 32

CHIP_ID = 0x5450


@dataclass(frozen=True)
class Field:
    name: str
    msb: int
    lsb: int

    @property
    def mask(self):
        return ((1 << (self.msb - self.lsb + 1)) - 1) << self.lsb


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: str
    reset: int
    fields: tuple = field(default_factory=tuple)

    @property
    def mask(self):
        bits = 0
        for item in self.fields:
            bits |= item.mask
        return bits

    @property
    def readable(self):
        return self.access in ("R", "RW", "RC")

    @property
    def stored(self):
        return self.access == "RW"


def _f(name, msb, lsb=None):
    return Field(name, msb, msb if lsb is None else lsb)


REGISTERS = (
    Register(0x00, "CHIP_ID", "R", CHIP_ID, (_f("id", 15, 0),)),
    Register(0x01, "CONTROL", "RW", 0x0010, (
        _f("run", 1, 0), _f("soft_reset", 2), _f("tps_test", 3),
        _f("auto_reacquire", 4), _f("fft_hold", 5))),
    Register(0x02, "MODE_SET", "RW", 0x0000, (_f("mode_8k", 0), _f("guard", 2, 1))),
    Register(0x03, "TIMING_SET", "RW", 0x0000, (_f("timing", 15, 0),)),
    Register(0x04, "FREQ_SET", "RW", 0x0000, (_f("freq", 15, 0),)),
    Register(0x05, "INT_SET", "RW", 0x0000, (_f("int", 7, 0),)),
    Register(0x06, "WAKE_MASK", "RW", 0x00FF, (_f("mask", 7, 0),)),
    Register(0x07, "LOCK_CFG", "RW", 0x0004, (_f("lock_limit", 3, 0),)),
    Register(0x08, "BIST_CTRL", "W", 0x0000, (_f("start", 0),)),
    Register(0x09, "BIST_STATUS", "R", 0x0000, (_f("busy", 0), _f("done", 1), _f("pass", 2))),
    Register(0x0A, "BIST_FAIL", "R", 0x0000, (_f("fail", 11, 0),)),
    Register(0x0B, "TEST_TPS", "W", 0x0000, (_f("bit", 0),)),
    Register(0x0C, "FFT_BIN_ADDR", "RW", 0x0000, (_f("bin", 12, 0),)),
    Register(0x0D, "FFT_BIN_RE", "R", 0x0000, (_f("re", 15, 0),)),
    Register(0x0E, "FFT_BIN_IM", "R", 0x0000, (_f("im", 15, 0),)),
    Register(0x0F, "FFT_CYCLES", "R", 0x0000, (_f("cycles", 15, 0),)),
    Register(0x10, "STATUS", "R", 0x0000, (
        _f("state", 1, 0), _f("peak_lock", 2), _f("int_found", 3), _f("tps_sync", 4),
        _f("block_valid", 5), _f("wake_pending", 6), _f("fft_held", 7))),
    Register(0x11, "EVENTS", "RC", 0x0000, (
        _f("block_decoded", 0), _f("block_failed", 1), _f("sync_lost", 2),
        _f("restarted", 3), _f("wake", 4), _f("fft_started", 5))),
    Register(0x12, "DET_MODE", "R", 0x0000, (_f("mode_8k", 0), _f("guard", 2, 1))),
    Register(0x13, "DET_TIMING", "R", 0x0000, (_f("timing", 15, 0),)),
    Register(0x14, "DET_FREQ", "R", 0x0000, (_f("freq", 15, 0),)),
    Register(0x15, "DET_INT", "R", 0x0000, (_f("int", 7, 0),)),
    Register(0x16, "FINE_FREQ", "R", 0x0000, (_f("freq", 15, 0),)),
    Register(0x17, "FFT_COUNT", "R", 0x0000, (_f("count", 15, 0),)),
    Register(0x18, "TPS_FIELDS0", "R", 0x0000, (_f("s17_s32", 15, 0),)),
    Register(0x19, "TPS_FIELDS1", "R", 0x0000, (_f("s33_s48", 15, 0),)),
    Register(0x1A, "TPS_FIELDS2", "R", 0x0000, (_f("s49_s53", 15, 11), _f("frame", 1, 0))),
    Register(0x1B, "TPS_ERRORS", "R", 0x0000, (_f("corrected", 1, 0), _f("failures", 15, 8))),
    Register(0x1C, "SAMPLE_COUNT", "R", 0x0000, (_f("count", 15, 0),)),
    Register(0x1D, "WAKE_CTRL", "W", 0x0000, (_f("release", 0),)),
    Register(0x1E, "SCRATCH", "RW", 0x0000, (_f("scratch", 15, 0),)),
)

BY_ADDRESS = {reg.address: reg for reg in REGISTERS}
BY_NAME = {reg.name: reg for reg in REGISTERS}

EVENT_BITS = {item.name: item.lsb for item in BY_NAME["EVENTS"].fields}


def _bits(value, width):
    return [(value >> (width - 1 - index)) & 1 for index in range(width)]


def command_byte(address, read):
    if not 0 <= address < 0x80:
        raise ValueError("address out of range: %r" % address)
    return (0x80 if read else 0x00) | address


def write_frame(address, data):
    """MOSI bits of a write frame, first bit first."""
    return _bits(command_byte(address, False), 8) + _bits(data & 0xFFFF, 16)


def read_frame(address):
    """MOSI bits of a read frame; the dummy byte and data slots are sent as 0."""
    return _bits(command_byte(address, True), 8) + [0] * 24


def decode_read(miso_bits):
    """Read data from the MISO bits sampled at rising edges 1 to 32."""
    if len(miso_bits) < READ_FRAME_BITS:
        raise ValueError("a read frame needs 32 MISO samples")
    value = 0
    for bit in miso_bits[EDGE_READ_LOAD:READ_FRAME_BITS]:
        value = (value << 1) | (bit & 1)
    return value


def decode_frame(mosi_bits):
    """What a frame asks of the register file: ('write', addr, data), ('read', addr) or None."""
    if len(mosi_bits) < EDGE_READ_REQUEST:
        return None
    command = 0
    for bit in mosi_bits[:8]:
        command = (command << 1) | (bit & 1)
    address = command & 0x7F
    if command & 0x80:
        return ("read", address)
    if len(mosi_bits) < EDGE_WRITE:
        return None
    data = 0
    for bit in mosi_bits[8:EDGE_WRITE]:
        data = (data << 1) | (bit & 1)
    return ("write", address, data)


def guard_samples(mode_8k, guard):
    size = 8192 if mode_8k else 2048
    return size >> (5 - guard)


def window_start(corr_end, mode_8k, guard):
    """timing_start loaded at a correlator peak."""
    return (corr_end + 1 + guard_samples(mode_8k, guard)) & 0xFFFF


class Registers:
    """Register file contents as the SPI sees them, without clock-level timing."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.stored = {reg.address: reg.reset for reg in REGISTERS if reg.stored}
        self.events = 0
        self.wake_n = 1
        self.fft_count = 0
        self.tps_failures = 0
        self.status = {reg.address: reg.reset for reg in REGISTERS if reg.access == "R"}
        self.strobes = []

    def write(self, address, data):
        reg = BY_ADDRESS.get(address)
        if reg is None:
            return
        data &= reg.mask
        if reg.stored:
            self.stored[address] = data
        elif reg.name == "BIST_CTRL" and data & 1:
            self.strobes.append("bist_start")
        elif reg.name == "TEST_TPS":
            if self.stored[0x01] & 0x08:
                self.strobes.append(("test_valid", data & 1))
        elif reg.name == "WAKE_CTRL" and data & 1:
            self.wake_n = 1

    def read(self, address):
        reg = BY_ADDRESS.get(address)
        if reg is None or not reg.readable:
            return 0
        if reg.stored:
            return self.stored[address]
        if reg.name == "EVENTS":
            value = self.events
            self.events = 0
            return value
        if reg.name == "CHIP_ID":
            return CHIP_ID
        if reg.name == "FFT_COUNT":
            return self.fft_count
        if reg.name == "TPS_ERRORS":
            return (self.status[address] & 0x00FF) | (self.tps_failures << 8)
        return self.status[address]

    def event(self, name):
        """A hardware event; one in the cycle of an EVENTS read stays set after that read."""
        self.events |= 1 << EVENT_BITS[name]
        if name == "fft_started":
            self.fft_count = (self.fft_count + 1) & 0xFFFF
        if name == "block_failed":
            self.tps_failures = min(self.tps_failures + 1, 255)
        if name == "wake":
            self.wake_n = 0

    def release_with_event(self):
        """WAKE_CTRL release and wake_event in one cycle: wake_n stays low."""
        self.write(0x1D, 1)
        self.event("wake")


def emit_sv(path):
    lines = ["localparam int REGISTER_COUNT = %d;" % len(REGISTERS)]
    addresses = ", ".join("7'h%02X" % reg.address for reg in REGISTERS)
    resets = ", ".join("16'h%04X" % reg.reset for reg in REGISTERS)
    masks = ", ".join("16'h%04X" % (reg.mask if reg.readable else 0) for reg in REGISTERS)
    kinds = ", ".join('"%s"' % reg.access for reg in REGISTERS)
    names = ", ".join('"%s"' % reg.name for reg in REGISTERS)
    lines.append("localparam logic [6:0] REGISTER_ADDRESS [REGISTER_COUNT] = '{%s};" % addresses)
    lines.append("localparam logic [15:0] REGISTER_RESET [REGISTER_COUNT] = '{%s};" % resets)
    lines.append("localparam logic [15:0] REGISTER_MASK [REGISTER_COUNT] = '{%s};" % masks)
    lines.append("localparam string REGISTER_ACCESS [REGISTER_COUNT] = '{%s};" % kinds)
    lines.append("localparam string REGISTER_NAME [REGISTER_COUNT] = '{%s};" % names)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_check():
    assert decode_frame(write_frame(0x1E, 0xBEEF)) == ("write", 0x1E, 0xBEEF)
    assert decode_frame(read_frame(0x11)) == ("read", 0x11)
    assert decode_frame(write_frame(0x1E, 0xBEEF)[:23]) is None
    assert decode_read([0] * 16 + _bits(0xA5C3, 16)) == 0xA5C3
    assert window_start(0xFFF0, 0, 0) == (0xFFF0 + 65) & 0xFFFF
    assert window_start(100, 1, 3) == 100 + 2049
    regs = Registers()
    assert regs.read(0x01) == 0x0010 and regs.read(0x06) == 0x00FF
    regs.write(0x01, 0xFFFF)
    assert regs.read(0x01) == 0x003F
    regs.event("restarted")
    assert regs.read(0x11) == 0x0008 and regs.read(0x11) == 0
    regs.release_with_event()
    assert regs.wake_n == 0
    return True


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--emit-sv", metavar="PATH", help="write the register table as a SystemVerilog include")
    parser.add_argument("--check", action="store_true", help="run the model's own consistency checks")
    args = parser.parse_args(argv)
    if args.check:
        self_check()
        print("model check passed")
    if args.emit_sv:
        emit_sv(args.emit_sv)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
