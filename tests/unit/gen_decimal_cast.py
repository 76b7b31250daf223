#!/usr/bin/env python3
# ============================================================================
# gen_decimal_cast.py : decimal caster vectors from the reference model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

from csvref.casts import cast_decimal
from csvref.codes import NullReason

SEED     = 20261221
RANDOM   = 24000
INT64    = 1 << 63
MASK64   = (1 << 64) - 1


# ---------------------------------------------------------------- named edges
def edge_cases():
    cases = []

    # ties at 18 digits, both signs, both parities
    for text in ("0.123456789012345675", "0.123456789012345665", "123456789012345677.5",
                 "123456789012345678.5", "99999999999999999.5", "0.999999999999999995",
                 "0.5", "1.5", "2.5", "3.5", "0.05", "0.15", "0.25"):
        for sign in ("", "-", "+"):
            for scale in range(0, 19):
                cases.append((sign + text, scale))

    # tie followed by a sticky digit far away
    for text in ("2.500000000000000001", "2.49999999999999999", "2.5000000000000000000000000001",
                 "0.0000000000000000005", "0.0000000000000000015", "0.00000000000000000050",
                 "0.000000000000000000500000000001", "-0.00000000000000000050000000001"):
        for scale in (0, 1, 17, 18):
            cases.append((text, scale))

    # carries across powers of ten
    for digits in range(1, 19):
        nines = "9" * digits
        for text in (nines + ".5", nines + ".4", nines + ".50", "0." + nines + "5",
                     "0." + nines + "4", "-" + nines + ".5", "-0." + nines + "5",
                     "1" + "0" * (digits - 1) + ".5"):
            for scale in (0, 1, digits % 19, 18 - digits % 19):
                cases.append((text, scale))

    # signed 64-bit edges at every scale
    for scale in range(0, 19):
        for bound in (INT64 - 1, INT64, INT64 + 1, -INT64, -INT64 - 1, -INT64 + 1):
            magnitude = str(abs(bound))
            sign = "-" if bound < 0 else ""
            if scale:
                text = magnitude[:-scale] + "." + magnitude[-scale:] if len(magnitude) > scale \
                    else "0." + magnitude.rjust(scale, "0")
            else:
                text = magnitude
            cases.append((sign + text, scale))
            for tail in ("4", "5", "50", "51", "49999999", "000001"):
                point = "" if "." in text else "."
                cases.append((sign + text + point + tail, scale))
    for text in ("9223372036854775806.5", "9223372036854775807.4", "9223372036854775807.5",
                 "-9223372036854775808.5", "-9223372036854775808.4", "-9223372036854775807.5",
                 "-9223372036854775808.50001", "-9223372036854775809", "9223372036854775808",
                 "92233720368547758070", "18446744073709551616", "18446744073709551615",
                 "36893488147419103232", "99999999999999999999999999999999"):
        for scale in (0, 1):
            cases.append((text, scale))

    # scale 0 and 18 with leading zeros and long digit strings
    for text in ("0", "-0", "+0", "-0.00", "00", "007", "0000000000000000000000000000000",
                 "00000000000000000000000000000001", "0000000000000000000000000000001.5",
                 "-000000000000000000000000000002.5", "1.", ".5", "-.5", "+.5", "-1.",
                 "0.00000000000000000000000000001", "1234567890123456789012345678901",
                 "1.234567890123456789012345678901", "12345678901234567.89012345678901",
                 "000000000000009.223372036854775807", "9.2233720368547758075",
                 "9.2233720368547758065", "-9.2233720368547758085", "-9.2233720368547758075"):
        for scale in (0, 1, 9, 17, 18):
            cases.append((text, scale))

    # grammar errors
    for text in ("+", "-", ".", "+.", "-.", "..", "1..2", "1.2.3", ".1.", "--1", "++1", "+-1",
                 "1-", "1+", "1 ", " 1", "1e5", "1E5", "0x10", "1,5", "1_000", "a", "1a",
                 "\"1\"", "1.5-", "-1.-", "12/3", ":", "/", "1:", "\x00", "1\x00", "9" * 31 + "x",
                 "-" + "1" * 30 + ".", "." + "1" * 31, "1" * 31 + ".", "+" + "1" * 31,
                 "." * 32, "-" * 32, "1" * 30 + "..", "\t1", "1\r", "\xff1"):
        for scale in (0, 18):
            cases.append((text, scale))

    # a field longer than its 32-byte slot never reaches the caster
    return [(text, scale) for text, scale in cases if len(text) <= 32]


# ---------------------------------------------------------------- random values
def random_case(rng):
    kind = rng.random()
    scale = rng.randint(0, 18)
    if kind < 0.55:
        whole = rng.randint(0, 19 - scale) if rng.random() < 0.85 else rng.randint(0, 20)
        fraction = rng.randint(0, 20)
        if whole + fraction == 0:
            whole = 1
        sign = rng.choice(("", "", "-", "+"))
        zeros = "0" * rng.choice((0, 0, 0, rng.randint(1, 10)))
        text = sign + zeros + "".join(rng.choice("0123456789") for _ in range(whole))
        if fraction or rng.random() < 0.2:
            text += "." + "".join(rng.choice("0123456789") for _ in range(fraction))
        return text[:32], scale

    if kind < 0.75:
        # forced tie: the first dropped digit is 5, the rest zero or one sticky digit
        whole = "".join(rng.choice("0123456789") for _ in range(rng.randint(0, 18 - scale)))
        kept = "".join(rng.choice("0123456789") for _ in range(scale))
        dropped = "5" + "0" * rng.randint(0, 8)
        if rng.random() < 0.3:
            dropped = dropped[:-1] + rng.choice("123456789") if len(dropped) > 1 else dropped + "1"
        sign = rng.choice(("", "-"))
        text = sign + (whole or "0") + "." + kept + dropped
        return text[:32], scale

    if kind < 0.88:
        # near the signed 64-bit range
        bound = rng.choice((INT64 - 1, INT64, -INT64, -INT64 - 1))
        value = bound + rng.randint(-3, 3)
        magnitude = str(abs(value)).rjust(scale + 1, "0")
        text = ("-" if value < 0 else "") + magnitude[:len(magnitude) - scale]
        if scale:
            text += "." + magnitude[len(magnitude) - scale:]
        if rng.random() < 0.5:
            text += ("" if scale else ".") + rng.choice(("4", "5", "6", "50", "500000001"))
        return text[:32], scale

    # grammar noise
    alphabet = "0123456789" * 3 + ".+- e,/:\"\x00a"
    text = "".join(rng.choice(alphabet) for _ in range(rng.randint(1, 32)))
    return text, scale


# ---------------------------------------------------------------- output
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--plant", action="store_true", help="corrupt one expected value")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    cases = edge_cases() + [random_case(rng) for _ in range(RANDOM)]

    lines = []
    for number, (text, scale) in enumerate(cases):
        raw = text.encode("latin-1")
        if not 1 <= len(raw) <= 32:
            raise ValueError(f"case {number}: length {len(raw)}")
        reason, value = cast_decimal(raw, scale)

        # bytes past the length are filled with noise in a quarter of the cases
        padding = bytes(rng.randrange(256) for _ in range(32 - len(raw))) \
            if rng.random() < 0.25 else bytes(32 - len(raw))
        field = int.from_bytes(raw + padding, "little")

        # mostly full rate, sometimes an idle gap
        gap = 0 if rng.random() < 0.8 else rng.randint(1, 6)
        lines.append(f"{gap:x} {len(raw):x} {scale:x} {field:064x} {int(reason):x} {value & MASK64:016x}")

    if arguments.plant:
        index = len(lines) // 2
        fields = lines[index].split()
        fields[5] = f"{int(fields[5], 16) ^ 1:016x}" if fields[4] == "0" else fields[5]
        fields[4] = fields[4] if fields[4] == "0" else f"{int(fields[4], 16) ^ 7:x}"
        lines[index] = " ".join(fields)

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "vectors.hex").write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors, {sum(1 for l in lines if l.split()[4] != '0')} null")


if __name__ == "__main__":
    sys.exit(main())
