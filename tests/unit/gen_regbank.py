#!/usr/bin/env python3
# ============================================================================
# gen_regbank.py : QSPI register transfers and expected reads
# ============================================================================

import argparse
import sys
from pathlib import Path

ID, VERSION, CONTROL, STATUS, ERROR, IRQ_ENABLE = 0x0000, 0x0001, 0x0002, 0x0003, 0x0004, 0x0005
SLOT_ENABLE, LAST_ABORT, LAST_LOST, LINK_STATE, RX_EYE = 0x0006, 0x0007, 0x0008, 0x0009, 0x000A
COUNTER = 0x0010

# levels the bench drives on the regbank inputs
STATUS_VALUE     = 0xA5
LAST_ABORT_VALUE = 0x0123_0A07
LAST_LOST_VALUE  = 0x0456_0D02
LINK_STATE_VALUE = 0x0010_0018
SLOT_BUSY        = 0x8
EYE_TAPS         = 0x13
COUNTER_VALUES   = [0x1000_0000 + 0x0101_0101 * index for index in range(16)]

EVENTS = {"abort": 0, "lost": 1, "link_lost": 2, "bad_ack": 5, "eye": 6}


def slot_address(slot):
    return 0x0100 + 0x200 * slot


def column_address(slot, column):
    return 0x0200 + 0x200 * slot + column


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected read")
    arguments = parser.parse_args()

    script = []

    def write(address, data):
        script.append(f"W {address:04x} {data:08x}")

    def read(address, expect):
        script.append(f"R {address:04x} {expect:08x}")

    def pulses(name, count):
        script.append(f"P {name} {count}")

    # reset values and constant registers
    read(ID, 0x4353_5631)
    read(VERSION, 0x0001_0001)
    read(CONTROL, 0)
    read(ERROR, 0)
    read(IRQ_ENABLE, 0)
    read(LAST_ABORT, LAST_ABORT_VALUE)
    read(LAST_LOST, LAST_LOST_VALUE)
    read(LINK_STATE, LINK_STATE_VALUE)
    read(STATUS, STATUS_VALUE)
    read(RX_EYE, EYE_TAPS)
    script.append("I 0")

    # read and write back to back
    write(IRQ_ENABLE, 0x15)
    read(IRQ_ENABLE, 0x15)
    write(IRQ_ENABLE, 0x2A)
    read(IRQ_ENABLE, 0x2A)
    write(IRQ_ENABLE, 0x7F)
    read(IRQ_ENABLE, 0x7F)

    # write strobes: each bit its own pulse, and CONTROL reads zero
    write(CONTROL, 1 << 0)
    pulses("rx", 1)
    write(CONTROL, 1 << 1)
    pulses("tx", 1)
    write(CONTROL, 1 << 2)
    pulses("core", 1)
    write(CONTROL, (1 << 0) | (1 << 2))
    pulses("rx", 2)
    pulses("core", 2)
    pulses("tx", 1)
    read(CONTROL, 0)
    pulses("ctrl", 0)

    # a core reset command during a core reset is refused and flagged,
    # while the other commands of the same write go out
    script.append("B 1")
    read(STATUS, 0x100 | STATUS_VALUE)
    write(CONTROL, (1 << 0) | (1 << 2))
    pulses("rx", 3)
    pulses("core", 2)
    read(ERROR, 0x80)
    write(IRQ_ENABLE, 0x80)
    script.append("I 1")
    write(ERROR, 0x80)
    read(ERROR, 0x00)
    script.append("I 0")
    write(IRQ_ENABLE, 0x7F)
    script.append("B 0")
    read(STATUS, STATUS_VALUE)
    write(CONTROL, 1 << 2)
    pulses("core", 3)

    # sticky errors, write one to clear, interrupt
    script.append("I 0")
    for name in EVENTS:
        script.append(f"E {name}")
    read(ERROR, 0x67)
    script.append("I 1")
    write(ERROR, 0x05)
    read(ERROR, 0x62)
    script.append("I 1")
    write(ERROR, 0x00)
    read(ERROR, 0x62)
    write(IRQ_ENABLE, 0x01)
    script.append("I 0")
    write(IRQ_ENABLE, 0x40)
    script.append("I 1")
    write(IRQ_ENABLE, 0x20)
    script.append("I 1")
    write(ERROR, 0x20)
    read(ERROR, 0x42)
    script.append("I 0")
    write(ERROR, 0x7F)
    read(ERROR, 0x00)
    script.append("I 0")

    # schema writes and their read-back, then enables
    write(slot_address(0), 0x0000_0004)
    pulses("schema", 1)
    script.append(f"Q {slot_address(0):04x} 00000004")
    write(column_address(0, 1), 0xA2)
    script.append(f"Q {column_address(0, 1):04x} 000000a2")
    write(slot_address(2), 0x0001_0002)
    read(slot_address(0), 0x0000_0004)
    read(column_address(0, 1), 0xA2)
    read(column_address(0, 2), 0)
    read(slot_address(2), 0x0001_0002)
    script.append(f"K {column_address(0, 1):04x} 000000a2")
    write(SLOT_ENABLE, 0x5)
    pulses("slot", 1)
    script.append("T 15")
    read(SLOT_ENABLE, (SLOT_BUSY << 8) | 0x5)

    # refused writes: slot 0 is enabled and slot 3 busy
    write(column_address(0, 2), 0x80)
    read(ERROR, 0x08)
    read(column_address(0, 2), 0)
    write(ERROR, 0x08)
    read(ERROR, 0x00)
    write(column_address(3, 255), 0x80)
    pulses("schema", 5)
    read(ERROR, 0x08)
    read(column_address(3, 255), 0)

    # slot 3 has no input columns, so its enable is refused
    write(slot_address(1), 0x0001_0003)
    script.append(f"Q {slot_address(1):04x} 00010003")
    write(column_address(1, 2), 0xA2)
    script.append(f"Q {column_address(1, 2):04x} 000000a2")
    write(SLOT_ENABLE, 0xF)
    script.append("T 25")
    read(ERROR, 0x18)
    read(SLOT_ENABLE, (SLOT_BUSY << 8) | 0x7)
    write(ERROR, 0x18)
    read(ERROR, 0x00)

    # counters come from the snapshot
    write(CONTROL, 1 << 8)
    pulses("snap", 1)
    for index in range(11):
        read(COUNTER + index, COUNTER_VALUES[index])

    # transfers cut by CS_N rising have no effect
    for nibbles in (1, 2, 5, 6, 9, 13):
        script.append(f"C {IRQ_ENABLE:04x} 0000000c {nibbles}")
        read(IRQ_ENABLE, 0x20)
    script.append(f"C {CONTROL:04x} 00000002 13")
    pulses("tx", 1)
    script.append(f"D {ID:04x} 7")
    read(ID, 0x4353_5631)
    pulses("writes", 0)

    # a ctrl reset ends a transfer without effect and restores reset values,
    # while schemas and enables stay in the store
    script.append(f"Z {IRQ_ENABLE:04x} 00000011 9")
    read(IRQ_ENABLE, 0)
    read(ERROR, 0)
    read(slot_address(1), 0x0001_0003)
    read(column_address(1, 2), 0xA2)
    read(SLOT_ENABLE, (SLOT_BUSY << 8) | 0x7)
    write(IRQ_ENABLE, 0x07)
    read(IRQ_ENABLE, 0x07)
    write(CONTROL, 1 << 3)
    pulses("ctrl", 1)

    # a write whose first SCK edge is in the first cycle after a ctrl reset
    script.append(f"F {IRQ_ENABLE:04x} 00000015")
    read(IRQ_ENABLE, 0x15)

    # A ctrl reset swept across the answer of a schema write. Some resets
    # fall after the store took the write and before its answer returned.
    write(SLOT_ENABLE, 0x0)
    script.append("T 2")
    read(SLOT_ENABLE, SLOT_BUSY << 8)
    for delay in range(0, 320, 10):
        script.append(f"Y {column_address(2, delay // 10):04x} {0x40 + delay // 10:08x} {delay}")
    for delay in range(0, 320, 40):
        script.append(f"Y {slot_address(2):04x} {0x0001_0000 + 10 + delay // 10:08x} {delay}")
    script.append("H 3")

    if arguments.plant:
        for index, line in enumerate(script):
            if line.startswith("R 0005"):
                fields = line.split()
                fields[2] = f"{int(fields[2], 16) ^ 0x40:08x}"
                script[index] = " ".join(fields)
                break

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "script.txt").write_text("\n".join(script) + "\n")
    levels = [STATUS_VALUE, LAST_ABORT_VALUE, LAST_LOST_VALUE, LINK_STATE_VALUE, SLOT_BUSY, EYE_TAPS]
    (arguments.out / "levels.hex").write_text("".join(f"{value:08x}\n" for value in levels + COUNTER_VALUES))
    print(f"{len(script)} steps")


if __name__ == "__main__":
    sys.exit(main())
