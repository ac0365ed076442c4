#!/usr/bin/env python3
import argparse
import sys

PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])
PAD = 256          # erased bytes ahead of each bitstream, as Diamond writes them
JUMP_REGION = 256  # jump table at the end of the flash


def slot_start(image, address, name, errors):
    start = address + PAD
    if image[address:start] != b"\xff" * PAD:
        errors.append(f"{name}: the {PAD} bytes at 0x{address:06x} are not erased")
    where = image.find(PREAMBLE, start, start + 1024)
    if where < 0:
        errors.append(f"{name}: no preamble in the first 1 KiB after 0x{start:06x}")
    return where


def used_end(image, start, stop):
    end = stop
    while end > start and image[end - 1] == 0xFF:
        end -= 1
    return end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True)
    parser.add_argument("--golden-addr", required=True, type=lambda text: int(text, 0))
    parser.add_argument("--flash-mbit", required=True, type=int)
    args = parser.parse_args()

    image = open(args.image, "rb").read()
    flash_bytes = args.flash_mbit * 1024 * 1024 // 8
    errors = []

    if len(image) > flash_bytes:
        errors.append(f"image is {len(image)} bytes, the flash holds {flash_bytes}")
    if args.golden_addr % 65536:
        errors.append("golden address is not on a 64 KiB erase block")

    # Field slot at 0, golden slot at the golden address
    slot_start(image, 0, "field", errors)
    field_end = used_end(image, 0, min(args.golden_addr, len(image)))
    if field_end > args.golden_addr:
        errors.append("field image runs into the golden region")
    golden_preamble = slot_start(image, args.golden_addr, "golden", errors)
    golden_end = used_end(image, args.golden_addr, min(len(image), flash_bytes - JUMP_REGION))

    # Jump table in the last bytes of the flash
    tail = image[flash_bytes - JUMP_REGION:flash_bytes] if len(image) >= flash_bytes else b""
    if PREAMBLE not in tail:
        errors.append(f"no jump table in the last {JUMP_REGION} bytes of the flash")

    print(f"image {len(image)} bytes, flash {flash_bytes} bytes")
    print(f"field slot 0x000000, used to 0x{field_end:06x}")
    print(f"golden slot 0x{args.golden_addr:06x}, preamble at "
          f"{'none' if golden_preamble < 0 else hex(golden_preamble)}, used to 0x{golden_end:06x}")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print("pass multiboot layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
