import sys

# as in the RTL, or with a sequencer that does not stop after pass 8, to see the check fail
variant = sys.argv[1] if len(sys.argv) > 1 else "rtl"

# control registers of prach_engine, all 0 after rst_n:
# sequence valid, pass, count; issue valid, pass; valid_pipe[8:1]; combine pass, count;
# valid_9..11, pass_9..11, count_9..11; pow_last; busy
RESET = (0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)


def step(state, start, clear):
    (sv, sp, sc, iv, ip, vp, cp, cc, v9, v10, v11, p9, p10, p11, c9, c10, c11, last, busy) = state
    if not (start or busy or clear):
        return state
    begin = start and not clear and not busy

    if clear:
        nsv, nsp, nsc = 0, sp, sc
    elif begin:
        nsv, nsp, nsc = 1, 0, 0
    elif sv:
        nsc = (sc + 1) & 0xFF
        nsp, nsv = ((sp + 1) & 0xF, int(sp != 8 or variant == "no-stop")) if sc == 255 else (sp, sv)
    else:
        nsv, nsp, nsc = sv, sp, sc

    niv, nip = (0, ip) if clear else (sv, sp)
    nvp = 0 if clear else ((vp << 1) | iv) & 0xFF
    if clear or not (vp >> 7) & 1:
        ncp, ncc = 0, 0
    else:
        total = ((cp << 8) | cc) + 1
        ncp, ncc = (total >> 8) & 0xF, total & 0xFF

    if clear:
        nv9, nv10, nv11 = 0, 0, 0
        np9, np10, np11, nc9, nc10, nc11 = p9, p10, p11, c9, c10, c11
    else:
        nv9, nv10, nv11 = (vp >> 7) & 1, v9, v10
        np9, np10, np11, nc9, nc10, nc11 = cp, p9, p10, cc, c9, c10

    nlast = 0 if clear else int(v11 and p11 == 8 and c11 == 255)
    if clear:
        nbusy = 0
    elif begin:
        nbusy = 1
    elif last:
        nbusy = 0
    else:
        nbusy = busy
    return (nsv, nsp, nsc, niv, nip, nvp, ncp, ncc, nv9, nv10, nv11, np9, np10, np11, nc9, nc10, nc11, nlast, nbusy)


# every state reachable from reset under any start and clear in any cycle
seen = {RESET}
frontier = [RESET]
passes = set()
while frontier:
    following = []
    for state in frontier:
        passes.add(state[13])
        if state[13] == 12:
            print(f"pass_11 reaches 12 after {len(seen)} states")
            sys.exit(1)
        for start in (0, 1):
            for clear in (0, 1):
                successor = step(state, start, clear)
                if successor not in seen:
                    seen.add(successor)
                    following.append(successor)
    frontier = following
    if len(seen) > 5_000_000:
        print("more than 5,000,000 states")
        sys.exit(1)
print(f"{len(seen)} states reachable; pass_11 takes {sorted(passes)}")
sys.exit(0 if 12 not in passes else 1)
