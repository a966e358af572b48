import sys
from pathlib import Path
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from prach_model.tables import zc_phases, subcarrier_of_bin

lead_steps = int(sys.argv[1]) if len(sys.argv) > 1 else 69


def add_mod(x, y):
    total = (x + y) & 0x1FF
    return (total - 139) & 0xFF if total >= 139 else total & 0xFF


def phases(root, reload_phi):
    held = root - 139 if root >= 139 else root
    phi, delta = 0, held
    for _ in range(lead_steps):
        phi, delta = add_mod(phi, delta), add_mod(delta, held)
    out = []
    at_restart = None
    for bin_index in range(256):
        if bin_index <= 69 or bin_index >= 187:
            out.append(phi)
            phi, delta = add_mod(phi, delta), add_mod(delta, held)
        elif bin_index == 186:
            at_restart = (phi, delta, held)
            phi = 0 if reload_phi else phi
            delta = held
    return out, at_restart


bad = 0
for root in range(256):
    rtl, (phi, delta, held) = phases(root, True)
    mutant, _ = phases(root, False)
    model = zc_phases(root % 139)
    expected = [model[subcarrier_of_bin(b)] for b in range(256) if subcarrier_of_bin(b) is not None]
    if phi != 0 or delta != held or rtl != mutant or rtl != expected:
        bad += 1
        print(f"root {root}: phi {phi}, delta {delta} at bin 186, held root {held}, "
              f"mutant equal {rtl == mutant}, model equal {rtl == expected}")
print(f"{256 - bad} of 256 roots: phi 0 and delta equal to the root at bin 186, the same 139 phases with and without the reload of phi, equal to the model")
sys.exit(1 if bad else 0)
