#!/usr/bin/env python3
# Tap list check against the model

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import numerics


def model_words(powers, taps):
    entries = numerics.taps(powers, taps)
    words = []
    for slot in range(taps):
        if slot < len(entries):
            power, bin_index = entries[slot]
            words.append(power | (bin_index << 32) | (1 << 48))
        else:
            words.append(0)
    return words


def main():
    if len(sys.argv) != 2:
        print("usage: check_taps.py DUMP")
        return 1

    checked = 0
    mismatches = 0
    with open(sys.argv[1]) as dump:
        for line in dump:
            fields = line.split()
            taps = int(fields[0])
            powers = [int(field, 16) for field in fields[1:1 + numerics.POINTS]]
            words = [int(field, 16) for field in fields[1 + numerics.POINTS:]]

            # compare the bench's expected words with the model's
            expected = model_words(powers, taps)
            if len(powers) != numerics.POINTS or words != expected:
                mismatches += 1
                if mismatches <= 5:
                    print(f"  profile {checked}: bench {[hex(w) for w in words]}")
                    print(f"  profile {checked}: model {[hex(w) for w in expected]}")
            checked += 1
            if checked % 100 == 0:
                print(f"  {checked} profiles checked, {mismatches} mismatches")

    if checked == 0 or mismatches != 0:
        print(f"FAIL {checked} profiles, {mismatches} mismatches")
        return 1
    print(f"PASS {checked} profiles agree with numerics.taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
