# Threshold-voltage swaps of the final layout by flavour change, cell type and unit
import collections
import re
import sys

UNITS = [
    (r"^g_dec_lane\[\d+\]\.", "decode lanes"),
    (r"^g_enc_lane\[\d+\]\.", "encode lanes"),
    (r"^g_lane_port\[\d+\]\.", "lane page ports"),
    (r"^g_page_bank\[\d+\]\.", "page banks"),
    (r"^g_ct_bank\[\d+\]\.", "count-table banks"),
    (r"^u_xbar\.", "page crossbar"),
    (r"^u_ct_xbar\.", "count-table crossbar"),
    (r"^u_dict\.", "dictionary unit"),
    (r"^u_packer\.", "packer"),
    (r"^u_media_rx\.", "media receive"),
    (r"^u_media_tx\.", "media transmit"),
    (r"^u_page_ctl\.", "page control"),
    (r"^u_schedule\.", "lane schedule"),
    (r"^u_ctl_regs\.", "control registers"),
    (r"^u_core_reset\.", "core reset"),
    (r"^u_ctl_reset\.", "control reset"),
    (r"^hold\d+$", "hold buffers"),
    (r"^(rebuffer|split|load_slew|wire)\d+$", "repair buffers"),
    (r"^(input|output)\d+$", "port buffers"),
]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
MASTER = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return "gates named by synthesis, no unit"


def table(title, counts, total):
    print(title)
    for key, count in counts.most_common():
        print(f"  {key:<40} {count:>7} {100.0 * count / total:6.1f}%")
    print()


def main():
    path = sys.argv[1]
    changes = collections.Counter()
    types = collections.Counter()
    units = collections.Counter()
    registers = 0
    with open(path) as swaps:
        for number, line in enumerate(swaps, 1):
            fields = line.split()
            matches = [MASTER.match(field) for field in fields[1:]]
            if len(fields) != 3 or not all(matches) or matches[0].group(1) != matches[1].group(1):
                sys.exit(f"FAIL swaps: line {number} of {path} is not an instance and two twins: {line.strip()}")
            base = matches[0].group(1)
            changes[f"{matches[0].group(2)} to {matches[1].group(2)}"] += 1
            types[base] += 1
            units[unit_of(fields[0])] += 1
            registers += bool(REGISTER.match(base))
    total = sum(changes.values())
    if total == 0:
        sys.exit(f"FAIL swaps: {path} lists no swap")
    print(f"{total} cells swapped, {registers} of them registers")
    print()
    table("By flavour", changes, total)
    table("By unit", units, total)
    table("By cell type", types, total)


main()
