#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import boot_cases  # noqa: E402

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "boot_model.py")
BLOCK = 65536


def read_image(path, flash_bytes):
    with open(path, "rb") as stream:
        data = stream.read()
    if len(data) > flash_bytes:
        raise ValueError(f"{path} is {len(data)} bytes, the flash holds {flash_bytes}")
    return data + b"\xff" * (flash_bytes - len(data))


def read_dump(path, flash_bytes):
    data = bytearray()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("@"):
                raise ValueError(f"{path}:{number}: address records are not expected")
            value = int(line, 16)
            if value > 0xFF:
                raise ValueError(f"{path}:{number}: {line} is not a byte")
            data.append(value)
    if len(data) != flash_bytes:
        raise ValueError(f"{path} holds {len(data)} bytes, expected {flash_bytes}")
    return bytes(data)


def used_end(data, start, stop):
    end = stop
    while end > start and data[end - 1] == 0xFF:
        end -= 1
    return end


# STARTING FLASH
# By default the new image with an older image (its golden bitstream) in the
# field slot, the old_image case of the boot model.
def command_start(args):
    flash_bytes = args.flash_mbit * 1024 * 1024 // 8
    image = read_image(args.image, flash_bytes)
    cases, _ = boot_cases.build_cases(image, args.golden_addr)
    chosen = [(data, what) for name, _, what, data in cases if name == args.case]
    if not chosen:
        raise ValueError(f"no boot case {args.case}")
    start, what = chosen[0]
    with open(args.out, "wb") as stream:
        stream.write(start)
    print(f"starting flash {args.out}: {what}, field slot used to "
          f"0x{used_end(start, 0, args.golden_addr):06x}")
    return 0


# FLASH AFTER THE UPGRADE
def command_check(args):
    flash_bytes = args.flash_mbit * 1024 * 1024 // 8
    start = read_image(args.start, flash_bytes)
    image = read_image(args.image, flash_bytes)
    final = read_dump(args.dump, flash_bytes)
    with open(args.out, "wb") as stream:
        stream.write(final)
    errors = []

    used = used_end(image, 0, args.golden_addr)
    erased = -(-used // BLOCK) * BLOCK
    written = -(-used // 256) * 256
    if final[:written] != image[:written]:
        bad = sum(1 for a, b in zip(final[:written], image[:written]) if a != b)
        errors.append(f"field slot differs from the new image in {bad} of {written} bytes")
    if final[written:erased] != b"\xff" * (erased - written):
        errors.append(f"erased tail 0x{written:06x}..0x{erased:06x} is not erased")
    if final[erased:args.golden_addr] != start[erased:args.golden_addr]:
        errors.append(f"field slot above 0x{erased:06x}, not erased by the upgrade, changed")
    if final[args.golden_addr:] != start[args.golden_addr:]:
        bad = sum(1 for a, b in zip(final[args.golden_addr:], start[args.golden_addr:]) if a != b)
        errors.append(f"{bad} bytes changed at or above the golden address")
    left = used_end(final, erased, args.golden_addr)
    print(f"field slot written to 0x{written:06x}, erased to 0x{erased:06x}, "
          f"older image left to 0x{max(left, erased):06x}")

    result = subprocess.run([sys.executable, MODEL, args.out, "--flash-mbit", str(args.flash_mbit)],
                            capture_output=True, text=True, timeout=600)
    with open(args.out + ".log", "w") as stream:
        stream.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    booted = lines[-1].split()[1] if lines and lines[-1].startswith("boot ") else None
    if result.returncode != 0 or booted != "field":
        errors.append(f"boot model gives boot {booted}, exit {result.returncode}, "
                      f"expected boot field (see {args.out}.log)")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print(f"pass golden slot, spare slot and jump table unchanged, boot {booted} "
          f"from the upgraded flash")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("start", "check"):
        command = commands.add_parser(name)
        command.add_argument("--image", required=True, help="flash image with the new field slot")
        command.add_argument("--golden-addr", required=True, type=lambda text: int(text, 0))
        command.add_argument("--flash-mbit", type=int, default=128)
        command.add_argument("--out", required=True)
    commands.choices["start"].add_argument("--case", default="old_image")
    commands.choices["check"].add_argument("--start", required=True)
    commands.choices["check"].add_argument("--dump", required=True)
    args = parser.parse_args()
    try:
        return command_start(args) if args.command == "start" else command_check(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
