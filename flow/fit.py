#!/usr/bin/env python3
import re
import sys

LINE = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
NEEDED = ("TRELLIS_COMB", "TRELLIS_FF", "MULT18X18D", "DP16KD", "TRELLIS_IO", "EHXPLLL")


def main(path):
    with open(path) as handle:
        text = handle.read()
    if "Device utilisation:" not in text:
        print(f"FAIL {path}: no device utilisation section")
        return 1
    section = text.split("Device utilisation:", 1)[1]
    used = {}
    for line in section.splitlines()[1:]:
        if not line.strip() or line.strip() == "Info:":
            break
        match = LINE.search(line)
        if not match:
            print(f"FAIL unparsed utilisation line: {line.strip()}")
            return 1
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    status = 0
    for kind in NEEDED:
        if kind not in used:
            print(f"FAIL {kind} missing from the utilisation section")
            status = 1
    for kind, (count, available) in sorted(used.items()):
        verdict = "over" if count > available else "fits"
        if count > available:
            status = 1
        print(f"{kind:<14}{count:>8} of {available:<8}{100 * count // max(available, 1):>4}%  {verdict}")
    print("fit: the design fits the device" if status == 0 else "FAIL the design does not fit the device")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
