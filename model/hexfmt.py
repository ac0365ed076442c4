from .core import Entry


def word(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(z, bits):
    return (word(z[0], bits) << bits) | word(z[1], bits)


def unpack_complex(value, bits):
    return (signed(value >> bits, bits), signed(value, bits))


def hex_complex(z, bits):
    return "%0*x" % ((2 * bits + 3) // 4, pack_complex(z, bits))


# HANDOFF ENTRY, as rtl/common/entry.vh

ENTRY_W = 338
ENTRY_FIELDS = (("pi", 0), ("rh", 144), ("g", 288))
E_EXP = 324
E_TAG = 330


def pack_entry(entry, index):
    value = 0
    for i, z in enumerate(entry.pi):
        value |= pack_complex(z, 18) << (36 * i)
    for i, z in enumerate(entry.rh):
        value |= pack_complex(z, 18) << (144 + 36 * i)
    value |= pack_complex(entry.g, 18) << 288
    value |= word(entry.E, 6) << E_EXP
    value |= word(index, 8) << E_TAG
    return value


def unpack_entry(value):
    pi = tuple(unpack_complex(value >> (36 * i), 18) for i in range(4))
    rh = tuple(unpack_complex(value >> (144 + 36 * i), 18) for i in range(4))
    g = unpack_complex(value >> 288, 18)
    E = (value >> E_EXP) & 0x3F
    tag = (value >> E_TAG) & 0xFF
    return Entry(E, pi, rh, g), tag


def hex_entry(entry, index):
    return "%085x" % pack_entry(entry, index)
