import sys

reduce_root = len(sys.argv) < 2 or sys.argv[1] != "no-reduction"


def add_mod(x, y):
    total = (x + y) & 0x1FF
    return (total - 139) & 0xFF if total >= 139 else total & 0xFF


def first_delta(step):
    if step == 0:
        return 0
    if step & 1:
        return step >> 1
    return ((step + 138) >> 1) & 0xFF


# search of every root from its start, as far as a clear may cut it
steps = {0}
values = {0}
endless = []
for root in range(256):
    reduced = root - 139 if reduce_root and root >= 139 else root
    values.add(reduced)
    if reduced == 0:
        continue
    held, phi = 1, reduced
    for _ in range(256):
        steps.add(held)
        values.add(phi)
        if phi == 138:
            break
        held, phi = (held + 1) & 0xFF, add_mod(phi, reduced)
    else:
        endless.append(root)

# held_step, phi, delta and phase: reset 0, the start and search values, 0 and the first difference on
# a restart, and add_mod of two values
values |= steps | {first_delta(step) for step in steps}
while True:
    grown = values | {add_mod(x, y) for x in values for y in values}
    if grown == values:
        break
    values = grown

folded = {(139 - phase) & 0x7F if phase > 69 else phase for phase in values}
print(f"steps found: {min(steps)} to {max(steps)}; values reachable from reset: {min(values)} to {max(values)}, "
      f"{len(values)} values; table entries read: {min(folded)} to {max(folded)}")
if endless:
    print(f"roots whose search never reads 138: {endless[:8]}{' ...' if len(endless) > 8 else ''}")
sys.exit(0 if max(values) < 139 and max(folded) <= 69 and not endless else 1)
