# ----------------------------------------------------------------------------
# stream.py
# Pixel stream word and configuration write encoders
# ----------------------------------------------------------------------------

"""Encoders and decoders for the DSU pixel stream.

A word is a 56-bit integer. Bits 55:52 give its kind, and the layout of the
rest follows the kind (DSU interface specification, section 3.1).
"""

from collections import namedtuple

# ----------------------------------------------------------------------------
# Word kinds and address map
# ----------------------------------------------------------------------------

KIND_PIXEL = 0
KIND_START = 1
KIND_END = 2
KIND_CONFIG = 3

TOL_ADDRESS = 0x00000
MIN_AREA_ADDRESS = 0x00010
MIN_PEAK_ADDRESS = 0x00011
SCAN_NODE_ADDRESS = 0x01000
REF_NODE_ADDRESS = 0x02000

NODE_COUNT = 729
REGION_COUNT = 16

TOLERANCE_RESET = 0xFFF
GAIN_RESET = 0x10
MIN_AREA_RESET = 1
MIN_PEAK_RESET = 0

WORD_MASK = (1 << 56) - 1

Word = namedtuple("Word", "kind region scan reference address data")

# ----------------------------------------------------------------------------
# Encoders
# ----------------------------------------------------------------------------


def pixel_word(region, scan, reference):
    """Pixel word from a region tag and two (R, G, B) tuples of 8-bit codes."""
    word = (KIND_PIXEL << 52) | ((region & 0xF) << 48)
    for shift, value in zip((40, 32, 24, 16, 8, 0), tuple(scan) + tuple(reference)):
        word |= (value & 0xFF) << shift
    return word


def start_word(payload=0):
    return (KIND_START << 52) | (payload & ((1 << 52) - 1))


def end_word(payload=0):
    return (KIND_END << 52) | (payload & ((1 << 52) - 1))


def config_word(address, data):
    return (KIND_CONFIG << 52) | ((address & 0xFFFFF) << 32) | (data & 0xFFFFFFFF)


def reserved_word(kind, payload=0):
    if not 4 <= kind <= 15:
        raise ValueError("reserved kinds are 4 to 15")
    return (kind << 52) | (payload & ((1 << 52) - 1))


def tol_data(tolerance, gain):
    """Data of a TOL[i] write: tolerance (x16) in 11:0, gain (x16) in 23:16."""
    return (tolerance & 0xFFF) | ((gain & 0xFF) << 16)


def tol_write(region, tolerance, gain):
    return config_word(TOL_ADDRESS + region, tol_data(tolerance, gain))


def min_area_write(area):
    return config_word(MIN_AREA_ADDRESS, area & 0xFFFFF)


def min_peak_write(peak):
    return config_word(MIN_PEAK_ADDRESS, peak & 0xFF)


def node_data(lightness, a, b):
    """Node word from L*, a*, b* in units of 0.25 (a* and b* signed)."""
    for value, low, high in ((lightness, 0, 1023), (a, -512, 511), (b, -512, 511)):
        if not low <= value <= high:
            raise ValueError("node component %d out of range" % value)
    return (lightness << 20) | ((a & 0x3FF) << 10) | (b & 0x3FF)


def node_write(table, node, data):
    """Write of node n of table 'scan' or 'reference'."""
    base = SCAN_NODE_ADDRESS if table == "scan" else REF_NODE_ADDRESS
    if not 0 <= node < NODE_COUNT:
        raise ValueError("node %d out of range" % node)
    return config_word(base + node, data)


# ----------------------------------------------------------------------------
# Decoders
# ----------------------------------------------------------------------------


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_node(data):
    """(L*, a*, b*) in units of 0.25 from the low 30 bits of a node word."""
    return ((data >> 20) & 0x3FF, signed((data >> 10) & 0x3FF, 10), signed(data & 0x3FF, 10))


def decode(word):
    word &= WORD_MASK
    scan = ((word >> 40) & 0xFF, (word >> 32) & 0xFF, (word >> 24) & 0xFF)
    reference = ((word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF)
    return Word(kind=word >> 52, region=(word >> 48) & 0xF, scan=scan, reference=reference,
                address=(word >> 32) & 0xFFFFF, data=word & 0xFFFFFFFF)


def config_target(address):
    """Register a configuration address names, or None when it is unmapped.

    The result is ('tol', region), ('min_area', None), ('min_peak', None),
    ('scan', node) or ('reference', node).
    """
    if address < REGION_COUNT:
        return ("tol", address)
    if address == MIN_AREA_ADDRESS:
        return ("min_area", None)
    if address == MIN_PEAK_ADDRESS:
        return ("min_peak", None)
    if SCAN_NODE_ADDRESS <= address < SCAN_NODE_ADDRESS + NODE_COUNT:
        return ("scan", address - SCAN_NODE_ADDRESS)
    if REF_NODE_ADDRESS <= address < REF_NODE_ADDRESS + NODE_COUNT:
        return ("reference", address - REF_NODE_ADDRESS)
    return None
