#!/usr/bin/env python3
"""Held register-port registers have no reset: their flops' RESET_B is tied high."""
import re
import sys
from pathlib import Path

# register, expected bit count
HELD = {"addr_held": 14, "we_held": 1, "wdata_held": 32, "core_rdata": 32}


def main():
    if len(sys.argv) != 2:
        print("usage: check_held_registers.py NETLIST")
        return 2
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"FAIL held registers: no netlist {path}")
        return 1
    text = path.read_text()

    cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
    tie_nets = set()
    for master, _, pins in cells:
        if master.startswith("sg13g2_tiehi"):
            tie_nets.update(net.strip() for net in re.findall(r"\.L_HI\(([^)]*)\)", pins))

    found = {name: 0 for name in HELD}
    faults = []
    for master, instance, pins in cells:
        leaf = instance.lstrip("\\").split(".")[-1]
        match = re.fullmatch(r"(\w+)\[\d+\]_reg|(\w+)_reg", leaf)
        if not match:
            continue
        name = match[1] or match[2]
        if name not in HELD:
            continue
        found[name] += 1
        reset = re.search(r"\.RESET_B\(([^)]*)\)", pins)
        if reset is None:
            faults.append(f"{instance} ({master}) has no RESET_B pin")
        elif reset[1].strip() not in tie_nets and reset[1].strip() != "1'h1":
            faults.append(f"{instance} RESET_B on {reset[1].strip()}")

    for name, bits in HELD.items():
        if found[name] != bits:
            faults.append(f"{name}: {found[name]} flops, {bits} expected")
    for fault in faults:
        print(f"  {fault}")
    print(f"{'FAIL' if faults else 'PASS'} held registers: {sum(found.values())} flops checked")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
