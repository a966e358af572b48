import sys
from pathlib import Path
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from prach_model.tables import zc_phases, zc_step, subcarrier_of_bin

lead_steps = int(sys.argv[1]) if len(sys.argv) > 1 else 69

# edge of the segment's start is 0, element n of the sequence reaches stage 8 for edge 10 + n
FIRST_ELEMENT_EDGE = 10
LAST_EDGE = FIRST_ELEMENT_EDGE + 9 * 256


def add_mod(x, y):
    total = (x + y) & 0x1FF
    return (total - 139) & 0xFF if total >= 139 else total & 0xFF


def first_delta(step):
    if step == 0:
        return 0
    if step & 1:
        return step >> 1
    return ((step + 138) >> 1) & 0xFF


def segment(root, reload_phi):
    reduced = root - 139 if root >= 139 else root

    # start
    held = 0 if reduced == 0 else 1
    phi = reduced
    search = reduced != 0
    lead = lead_steps if reduced == 0 else 0
    delta = 0
    phase = 0

    phases = []
    at_restart = None
    search_end = 0 if reduced == 0 else None
    for edge in range(1, LAST_EDGE + 1):
        element = edge - FIRST_ELEMENT_EDGE
        spectrum = 0 <= element and element // 256 == 4
        bin_index = element % 256
        step = spectrum and (bin_index <= 69 or bin_index >= 187)
        restart = spectrum and bin_index == 186
        if search:
            if phi == 138:
                search = False
                phi = 0
                delta = first_delta(held)
                lead = lead_steps
                search_end = edge
            else:
                held = (held + 1) & 0xFF
                phi = add_mod(phi, reduced)
            continue
        taken = phi
        if lead or step:
            phi, delta = add_mod(phi, delta), add_mod(delta, held)
        elif restart:
            at_restart = (phi, delta, first_delta(held))
            phi = 0 if reload_phi else phi
            delta = first_delta(held)
        if lead:
            lead -= 1
            if step:
                return None
        if step:
            phase = taken
            phases.append(phase)
    return phases, at_restart, held, search_end


bad = 0
latest = 0
for root in range(256):
    rtl = segment(root, True)
    mutant = segment(root, False)
    if rtl is None:
        bad += 1
        print(f"root {root}: the lead is still running at the first step of pass 4")
        continue
    phases, (phi, delta, delta_0), held, search_end = rtl
    latest = max(latest, search_end + lead_steps)
    model = zc_phases(root % 139)
    expected = [model[subcarrier_of_bin(b)] for b in range(256) if subcarrier_of_bin(b) is not None]
    if held != zc_step(root) or phi != 0 or delta != delta_0 or phases != mutant[0] or phases != expected:
        bad += 1
        print(f"root {root}: step {held} (model {zc_step(root)}), phi {phi} and delta {delta} at bin 186 "
              f"(restart loads 0 and {delta_0}), mutant equal {phases == mutant[0]}, model equal {phases == expected}")
print(f"{256 - bad} of 256 roots: the search finds the model's step and the lead ends by edge {latest}; "
      f"phi 0 and delta the first difference at bin 186, the same 139 phases with and without the reload of phi, "
      f"equal to the model")
sys.exit(1 if bad else 0)
