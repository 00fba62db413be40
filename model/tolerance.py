# ----------------------------------------------------------------------------
# tolerance.py
# Tolerance test, severity and score word
# ----------------------------------------------------------------------------

"""Tolerance test of the DSU (interface specification, section 5.3)."""


def distance(delta_e, frac_bits):
    """Delta E truncated to 4 fraction bits, 12 bits."""
    return delta_e >> (frac_bits - 4)


def judge(delta_e, frac_bits, tolerance, gain):
    """(defect, severity, score16) of one pixel.

    delta_e is the unsigned delta E with 8 integer and frac_bits fraction
    bits. A pixel that is not over tolerance has severity 0.
    """
    if not 0 <= delta_e < 1 << (8 + frac_bits):
        raise ValueError("delta E out of range")
    d = distance(delta_e, frac_bits)
    defect = d > tolerance
    severity = min(255, ((d - tolerance) * gain) >> 4) if defect else 0
    score = (int(defect) << 15) | (delta_e >> (frac_bits - 7))
    return defect, severity, score
