import sys

reduce_root = len(sys.argv) < 2 or sys.argv[1] != "no-reduction"


def add_mod(x, y):
    total = (x + y) & 0x1FF
    return (total - 139) & 0xFF if total >= 139 else total & 0xFF


# values that phi, delta, held_root and phase can take: reset 0, reduced root, 0 on restart, add_mod of two values
values = {0}
for root in range(256):
    values.add(root - 139 if reduce_root and root >= 139 else root)
while True:
    grown = values | {add_mod(x, y) for x in values for y in values}
    if grown == values:
        break
    values = grown
print(f"phase values reachable from reset: {min(values)} to {max(values)}, {len(values)} values")
sys.exit(0 if max(values) < 139 else 1)
