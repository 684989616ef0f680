import argparse
import sys

ADDRESSES = 1024

# march c-, each element as (address order, operations); an operation is (kind, background bit)
MARCH = (
    ("up", (("w", 0),)),
    ("up", (("r", 0), ("w", 1))),
    ("up", (("r", 1), ("w", 0))),
    ("down", (("r", 0), ("w", 1))),
    ("down", (("r", 1), ("w", 0))),
    ("up", (("r", 0),)),
)

# sequencer cycles around the operations: one from the start strobe to the first operation,
# five from the last operation until the collars' flags are taken, one to report
LEAD_CYCLES = 1
DRAIN_CYCLES = 5
REPORT_CYCLES = 1


def expected_bit(background, address):
    return background ^ (address & 1)


def expected_word(background, address, bits):
    return ((1 << bits) - 1) if expected_bit(background, address) else 0


def operations():
    for element, (order, ops) in enumerate(MARCH):
        addresses = range(ADDRESSES) if order == "up" else range(ADDRESSES - 1, -1, -1)
        for address in addresses:
            for kind, background in ops:
                yield element, kind, address, background


def operation_count():
    return sum(len(ops) for _, ops in MARCH) * ADDRESSES


def bist_cycles():
    return LEAD_CYCLES + (operation_count() - 1) + DRAIN_CYCLES + REPORT_CYCLES


def run(words, bits, stuck=None):
    """March one RAM of `words` words; stuck is (address, bit, value) or None. Returns True on pass."""
    memory = [0] * words
    passed = True
    for _, kind, address, background in operations():
        if address >= words:
            continue
        if kind == "w":
            memory[address] = expected_word(background, address, bits)
        else:
            data = memory[address]
            if stuck is not None and stuck[0] == address:
                data = data & ~(1 << stuck[1]) | (stuck[2] << stuck[1])
            if data != expected_word(background, address, bits):
                passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", action="store_true", help="print the BIST time in cycles and nothing else")
    parser.add_argument("--ops", help="write the bus operations in order, one hex word each: write, background, address")
    args = parser.parse_args()
    if args.ops:
        with open(args.ops, "w") as out:
            for _, kind, address, background in operations():
                out.write(f"{(kind == 'w') << 11 | background << 10 | address:03x}\n")
    if args.cycles:
        print(bist_cycles())
        return 0
    print(f"operations {operation_count()}")
    print(f"bist_cycles {bist_cycles()}")
    print(f"time_us_at_103MHz {bist_cycles() / 103.0:.1f}")
    checks = [
        ("1024x64 good", run(1024, 64), True),
        ("256x32 good", run(256, 32), True),
        ("1024x64 stuck-at-0 bit 63 address 1023", run(1024, 64, (1023, 63, 0)), False),
        ("256x32 stuck-at-1 bit 17 address 200", run(256, 32, (200, 17, 1)), False),
    ]
    failed = 0
    for name, result, wanted in checks:
        ok = result == wanted
        failed += not ok
        print(f"{name}: {'pass' if result else 'fail'} ({'as expected' if ok else 'WRONG'})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
