#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys

PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])
PAD = 256                    # erased bytes ahead of each bitstream in the flash
SLOT_BYTES = 4 * 1024 * 1024
GOLDEN_NAME = "repeater_top_golden.bit"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def load_table(path, image="golden"):
    with open(path, newline="") as stream:
        rows = [row for row in csv.DictReader(stream) if row["image"] == image]
    if len(rows) != 1:
        raise ValueError(f"{path} holds {len(rows)} rows for image {image}, expected 1")
    row = rows[0]
    if len(row["commit"]) != 40 or len(row["sha256"]) != 64:
        raise ValueError(f"{path}: the commit and the SHA-256 must be given in full")
    row["bytes"] = int(row["bytes"].replace(",", ""))
    return row


def bitstream_errors(path, sha256, size=None):
    if not os.path.isfile(path):
        return [f"no bitstream at {path}"]
    errors = []
    found = digest(path)
    if found != sha256.lower():
        errors.append(f"{path} has SHA-256 {found}, expected {sha256.lower()}")
    if size is not None and os.path.getsize(path) != size:
        errors.append(f"{path} is {os.path.getsize(path)} bytes, expected {size}")
    return errors


def expected(args):
    row = load_table(args.table)
    if args.sha256:
        return args.sha256, None
    return row["sha256"], row["bytes"]


# BITSTREAM CHECK
def command_bit(args):
    sha256, size = expected(args)
    errors = bitstream_errors(args.bit, sha256, size)
    for error in errors:
        print(f"FAIL golden bitstream: {error}")
    if errors:
        return 1
    print(f"pass golden bitstream {args.bit}: {os.path.getsize(args.bit)} bytes, SHA-256 {sha256}")
    return 0


# SLOT CHECK
# ecpmulti rewrites every bitstream uncompressed and adds a BOOTADDR word
# that points to the next slot, so a slot never equals its file byte for
# byte. Both are unpacked by ecpunpack instead, and the configurations must
# be equal apart from that one word.
BOOT_WORD = "word: BOOTADDR "
def slot_bytes(image, address):
    stop = min(address + SLOT_BYTES, len(image))
    if image[address:address + PAD] != b"\xff" * PAD:
        raise ValueError(f"the {PAD} bytes at 0x{address:06x} are not erased")
    if image.find(PREAMBLE, address + PAD, address + PAD + 1024) < 0:
        raise ValueError(f"no preamble in the slot at 0x{address:06x}")
    end = stop
    while end > address and image[end - 1] == 0xFF:
        end -= 1
    return image[address + PAD:end]


def unpack(path, out):
    config = os.path.join(out, os.path.basename(path) + ".config")
    log = os.path.join(out, os.path.basename(path) + ".unpack.log")
    result = subprocess.run(["ecpunpack", "--input", path, "--textcfg", config],
                            capture_output=True, text=True, timeout=900)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ValueError(f"ecpunpack failed on {path} (exit {result.returncode}, see {log})")
    with open(config) as stream:
        return stream.read().splitlines()


def command_slot(args):
    os.makedirs(args.out, exist_ok=True)
    with open(args.image, "rb") as stream:
        image = stream.read()
    status = 0
    try:
        reference = unpack(args.bit, args.out)
    except ValueError as error:
        print(f"FAIL golden bitstream: {error}")
        return 1
    if any(line.startswith(BOOT_WORD) for line in reference):
        print(f"FAIL {args.bit} carries a BOOTADDR word of its own")
        return 1
    for address in args.address:
        name = f"slot-{address:06x}.bit"
        path = os.path.join(args.out, name)
        try:
            with open(path, "wb") as stream:
                stream.write(slot_bytes(image, address))
            lines = unpack(path, args.out)
        except ValueError as error:
            print(f"FAIL slot 0x{address:06x} of {args.image}: {error}")
            status = 1
            continue
        boot = [line[len(BOOT_WORD):] for line in lines if line.startswith(BOOT_WORD)]
        lines = [line for line in lines if not line.startswith(BOOT_WORD)]
        if len(boot) > 1 or lines != reference:
            differ = len(set(lines) ^ set(reference))
            print(f"FAIL slot 0x{address:06x} of {args.image}: configuration differs from "
                  f"{args.bit} ({differ} distinct lines, {len(boot)} BOOTADDR words)")
            status = 1
        else:
            print(f"pass slot 0x{address:06x} holds the configuration of {args.bit} "
                  f"({len(reference)} lines, BOOTADDR {boot[0] if boot else 'none'})")
    return status


# REGISTER FILE OF A NETLIST
# yosys names every derived module after its parameters, so the synthesis
# log shows the TAPS and IMAGE that the netlist's register file was built
# with. The design has one register file, so exactly one must be derived.
DERIVED = "Generating RTLIL representation for module `$paramod\\reg_file\\"


def command_netlist(args):
    with open(args.log) as stream:
        derived = [line.strip() for line in stream if line.startswith(DERIVED)]
    wanted = f"TAPS=8'{args.taps:08b}\\IMAGE=8'{args.image:08b}'."
    found = [line[len(DERIVED):] for line in derived]
    if found != [wanted]:
        print(f"FAIL {args.log}: reg_file derived as {found or 'nothing'}, expected {wanted}")
        return 1
    print(f"pass {args.log}: reg_file derived once with {wanted[:-1]}, "
          f"BUILD 0x{args.image << 8 | args.taps:08x}")
    return 0


# REBUILD FROM THE RELEASE COMMIT
def extract(repo, commit, source):
    """The files of commit in the new folder source, through a .part folder."""
    check = subprocess.run(["git", "-C", repo, "cat-file", "-e", commit + "^{commit}"], capture_output=True)
    if check.returncode != 0:
        print(f"FAIL commit {commit} is not in the repository at {repo}")
        return False
    partial = source + ".part"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    archive = subprocess.Popen(["git", "-C", repo, "archive", "--format=tar", commit], stdout=subprocess.PIPE)
    unpacked = subprocess.run(["tar", "-x", "-C", partial], stdin=archive.stdout)
    archive.stdout.close()
    if archive.wait() != 0 or unpacked.returncode != 0:
        print(f"FAIL git archive of {commit} into {partial}")
        return False
    os.rename(partial, source)
    print(f"extracted {commit} into {source}")
    return True


def command_extract(args):
    row = load_table(args.table)
    source = os.path.abspath(args.out)
    if os.path.exists(source):
        print(f"FAIL {source} exists already")
        return 1
    return 0 if extract(args.repo, row["commit"], source) else 1


# The commit is extracted with git archive and built by its own make pack
# in a clean environment, so neither the working tree nor the variables of
# the calling make can reach the build.
def command_rebuild(args):
    row = load_table(args.table)
    out = os.path.abspath(args.out)
    target = os.path.join(out, GOLDEN_NAME)
    source = os.path.join(out, "src")
    log = os.path.join(out, "pack.log")
    status_file = os.path.join(out, "pack.status")
    built = os.path.join(source, row["bitstream"])
    os.makedirs(out, exist_ok=True)

    if os.path.exists(target):
        errors = bitstream_errors(target, row["sha256"], row["bytes"])
        if not errors:
            print(f"pass reused {target}: SHA-256 {row['sha256']}")
            return 0
        print(f"removed {target}: {errors[0]}")
        os.remove(target)

    if not os.path.exists(source):
        if not extract(args.repo, row["commit"], source):
            return 1
    elif not os.path.exists(status_file):
        print(f"FAIL {source} exists without {status_file}: a rebuild is running there or was "
              "stopped. Wait for it, or remove the folder to start again.")
        return 1

    if not os.path.exists(status_file):
        environment = {name: os.environ[name] for name in ("PATH", "HOME", "TMPDIR", "LANG")
                       if name in os.environ}
        command = [args.make, "-C", source, args.goal, "BUILD=build"]
        print(f"running {' '.join(command)}, log in {log}")
        sys.stdout.flush()
        with open(log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, stdin=subprocess.DEVNULL)
        with open(status_file, "w") as stream:
            stream.write(f"{result.returncode}\n")

    with open(status_file) as stream:
        code = stream.read().strip()
    if code != "0":
        print(f"FAIL make {args.goal} of {row['commit']} exited {code or 'without a status'} "
              f"(see {log})")
        return 1
    errors = bitstream_errors(built, row["sha256"], row["bytes"])
    for error in errors:
        print(f"FAIL rebuilt bitstream: {error}")
    if errors:
        return 1
    shutil.copyfile(built, target + ".part")
    os.rename(target + ".part", target)
    print(f"pass {target}: from make {args.goal} of {row['commit']} in {source}, "
          f"SHA-256 {row['sha256']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    bit = commands.add_parser("bit", help="compare a bitstream with the committed hash")
    bit.add_argument("--bit", required=True)
    bit.add_argument("--table", required=True)
    bit.add_argument("--sha256", help="expected hash instead of the table's, for tests")

    slot = commands.add_parser("slot", help="compare flash slots with a bitstream")
    slot.add_argument("--image", required=True)
    slot.add_argument("--bit", required=True)
    slot.add_argument("--address", required=True, action="append", type=lambda text: int(text, 0))
    slot.add_argument("--out", required=True)

    netlist = commands.add_parser("netlist", help="parameters of reg_file in a synthesis log")
    netlist.add_argument("--log", required=True)
    netlist.add_argument("--taps", required=True, type=int)
    netlist.add_argument("--image", required=True, type=int)

    rebuild = commands.add_parser("rebuild", help="rebuild the golden bitstream from its commit")
    rebuild.add_argument("--table", required=True)
    rebuild.add_argument("--out", required=True)
    rebuild.add_argument("--repo", default=".")
    rebuild.add_argument("--make", default="make")
    rebuild.add_argument("--goal", default="pack")

    extract_files = commands.add_parser("extract", help="the files of the golden commit, not built")
    extract_files.add_argument("--table", required=True)
    extract_files.add_argument("--out", required=True)
    extract_files.add_argument("--repo", default=".")

    args = parser.parse_args()
    try:
        return {"bit": command_bit, "slot": command_slot, "netlist": command_netlist,
                "rebuild": command_rebuild, "extract": command_extract}[args.command](args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
