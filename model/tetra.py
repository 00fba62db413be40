# ----------------------------------------------------------------------------
# tetra.py
# Bit-exact tetrahedral interpolation through a colour table
# ----------------------------------------------------------------------------

"""Colour table and tetrahedral interpolation of the DSU.

A table holds 9 x 9 x 9 node words. Node n = 81 r + 9 g + b is stored in
bank n mod 4 at word n div 4 (DSU interface specification, section 4.3).
interpolate() returns L*, a*, b* in units of 1/128, exactly as section 5.1
defines them.
"""

from model.stream import NODE_COUNT, decode_node

AXIS_STEP = (81, 9, 1)


def node_index(red, green, blue):
    return 81 * red + 9 * green + blue


def node_bank(node):
    return node % 4


def node_word(node):
    return node // 4


def macro_address(node):
    """(macro, address) of a node: banks 0 and 1 in macro 0, odd bank at 256."""
    bank = node % 4
    return bank >> 1, ((bank & 1) << 8) | (node >> 2)


def fraction_order(fractions):
    """Axes sorted by fraction, largest first, ties to the earlier axis."""
    return sorted(range(3), key=lambda axis: (-fractions[axis], axis))


def tetrahedron(rgb):
    """Nodes c0 to c3 and fractions f1 >= f2 >= f3 of an (R, G, B) code."""
    index = [component >> 5 for component in rgb]
    fractions = [component & 31 for component in rgb]
    order = fraction_order(fractions)
    c0 = node_index(*index)
    c1 = c0 + AXIS_STEP[order[0]]
    c2 = c1 + AXIS_STEP[order[1]]
    c3 = c0 + sum(AXIS_STEP)
    return (c0, c1, c2, c3), tuple(fractions[axis] for axis in order)


class ColourTable:
    """One colour table, node words as written (only bits 29:0 are read).

    The tables are not cleared by reset and start unknown in the hardware.
    The model starts them at zero, so a testbench must write every node it
    reads.
    """

    def __init__(self):
        self.nodes = [0] * NODE_COUNT

    def write(self, node, data):
        self.nodes[node] = data & 0xFFFFFFFF

    def interpolate(self, rgb):
        return interpolate(self.nodes, rgb)


def interpolate(nodes, rgb):
    """(L, a, b) of an (R, G, B) code, in units of 1/128, exactly."""
    (c0, c1, c2, c3), (f1, f2, f3) = tetrahedron(rgb)
    values = [decode_node(nodes[node]) for node in (c0, c1, c2, c3)]
    result = []
    for component in range(3):
        v0, v1, v2, v3 = (value[component] for value in values)
        result.append(32 * v0 + (v1 - v0) * f1 + (v2 - v1) * f2 + (v3 - v2) * f3)
    return tuple(result)
