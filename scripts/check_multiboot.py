#!/usr/bin/env python3
import argparse
import sys

PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])
PAD = 256          # erased bytes ahead of each bitstream, as Diamond writes them
JUMP_REGION = 256  # jump table at the end of the flash
JUMP = 0x7E        # jump command, followed by three zero bytes and the read word
SPI_READ = 0x03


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


def jump_target(tail, errors):
    where = tail.find(PREAMBLE)
    if where < 0:
        errors.append(f"no jump table in the last {JUMP_REGION} bytes of the flash")
        return None
    command = tail.find(bytes([JUMP, 0, 0, 0]), where + len(PREAMBLE))
    word = tail[command + 4:command + 8] if command >= 0 else b""
    if len(word) != 4 or word[0] != SPI_READ:
        errors.append("jump table holds no jump command with a read address")
        return None
    return int.from_bytes(word[1:], "big")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True)
    parser.add_argument("--golden-addr", required=True, type=lambda text: int(text, 0))
    parser.add_argument("--spare-addr", required=True, type=lambda text: int(text, 0))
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
    golden_end = used_end(image, args.golden_addr, min(args.spare_addr, len(image)))
    spare_preamble = slot_start(image, args.spare_addr, "spare", errors)
    # The copies differ only in their boot address word, so their lengths are compared
    spare_end = used_end(image, args.spare_addr, min(len(image), flash_bytes - JUMP_REGION))
    if golden_preamble >= 0 and spare_preamble >= 0 and \
            spare_end - spare_preamble != golden_end - golden_preamble:
        errors.append("spare slot does not hold an image of the golden image's length")

    # Jump table in the last bytes of the flash
    tail = image[flash_bytes - JUMP_REGION:flash_bytes]
    target = jump_target(tail, errors)
    if target is not None and target != args.golden_addr:
        errors.append(f"jump table points to 0x{target:06x}, not to the golden slot")

    print(f"image {len(image)} bytes, flash {flash_bytes} bytes")
    print(f"field slot 0x000000, used to 0x{field_end:06x}")
    print(f"golden slot 0x{args.golden_addr:06x}, preamble at "
          f"{'none' if golden_preamble < 0 else hex(golden_preamble)}, used to 0x{golden_end:06x}")
    print(f"spare slot 0x{args.spare_addr:06x}, jump table to "
          f"{'none' if target is None else hex(target)}")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print("pass multiboot layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
