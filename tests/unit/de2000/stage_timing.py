#!/usr/bin/env python3
# =============================================================================
# stage_timing.py
# Worst register arrival per pipeline stage of dsu_de2000
# =============================================================================

import re
import sys

# register stage of each unit instance, for its table and result registers
UNIT_STAGES = {
    "u_sl": (3, 4), "u_g": (7, 8), "u_tw": (17, 18), "u_rs": (18, 19), "u_rc": (18, 19),
    "u_sc": (18, 19), "u_q": (21, 22), "u_sin": (18, 20), "u_chroma_root": (4, 5),
    "u_product_root": (19, 20), "u_final_root": (28, 29),
}

# registers that take the name of a net they drive
NET_STAGES = {
    "beta_product": 17, "rc_far": 17, "phi": 17, "product_sum": 17, "sh_y": 20, "g_clamp": 6,
    "high_l": 24, "high_c": 24, "high_h": 24, "low_l": 24, "low_c": 24, "low_h": 24,
    "high_a": 1, "high_b": 1, "low_a": 1, "low_b": 1, "delta_e": 30, "rc_index": 17,
    "rc_fraction": 17, "rc_middle": 16, "stage16_kept_value": 16, "stage16_shift_value": 16,
}

CORDIC_NETS = {
    "hue": 15, "hue_zero": 15, "hue_axis_b": 15, "hue_chain": 11, "residual": 16,
    "x_end": 15, "shift_end": 15, "x_last": 15, "y_last": 15, "coarse": 13, "line_base": 14, "line_slope": 14,
    "line_step": 14, "recip": 15, "mirror_late": 14,
}

LINES = {"shift_line": (4, 2), "norm_a_line": (15, 2), "norm_b_line": (15, 2), "negative_a_line": (1, 2),
         "negative_b_line": (1, 2), "zero_line": (1, 2), "axis_a_line": (1, 2), "axis_b_line": (1, 2),
         "shift_q_line": (3, 24)}


def stage_of(name, term_bits):
    bit = re.search(r"\[(\d+)\]$", name)
    bit = int(bit.group(1)) if bit else 0
    base = re.sub(r"\[\d+\]$", "", name)
    base = re.sub(r"front\[\d\]\.", "", base)
    match = re.match(r"stage(\d+)_", base)
    if match:
        return int(match.group(1))
    unit = base.split("/")[0]
    if unit in UNIT_STAGES:
        table, result = UNIT_STAGES[unit]
        if base.endswith("/value") or base.endswith("pair_value") or base.endswith("/pair"):
            return result
        if "sum_product" in base or "sum_negate" in base:
            return table + 1
        if "full.normal" in base or "pair_normal" in base or base.endswith("/fraction"):
            return table - 1
        return table
    if unit == "u_cordic":
        local = base.split("/", 1)[1]
        match = re.match(r"(rotate|accumulate)\[(\d)\]", local)
        if match:
            return 10 + int(match.group(2))
        match = re.match(r"(decision_chain|hue_chain)\[(\d)\]", local)
        if match:
            return 10 + int(match.group(2))
        if local.endswith("_delay"):
            width = 4 if local.startswith("shift") else 1
            return 11 + bit // width
        return CORDIC_NETS.get(local, 0)
    if base in LINES:
        width, first = LINES[base]
        return first + bit // width
    if base == "term_l_line":
        return 7 + bit // term_bits
    return NET_STAGES.get(base, 0)


def main():
    path, frac = sys.argv[1], int(sys.argv[2])
    worst = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 4 or "/D" not in fields[0]:
            continue
        name = re.sub(r"\$_[A-Z0-9_]+_/D$", "", fields[0]).replace("/D", "")
        arrival = float(fields[3])
        stage = stage_of(name, frac + 11)
        if stage not in worst or arrival > worst[stage][0]:
            worst[stage] = (arrival, name)
    print(f"{'stage':>5s} {'arrival ns':>10s}  endpoint")
    for stage in sorted(worst):
        arrival, name = worst[stage]
        label = "?" if stage == 0 else str(stage)
        print(f"{label:>5s} {arrival:10.2f}  {name}")


if __name__ == "__main__":
    main()
