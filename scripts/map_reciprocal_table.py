import numpy as np, sys
LO, HI = 49152, 81920
SEG, M, S, K, J = 10, 9, 1, 9, 8
dq = np.arange(LO, HI, dtype=np.int64)
R = (2.0**34) / dq
r = (1 << 34) // dq
t = dq - LO
i = t >> SEG
f = t & ((1 << SEG) - 1)
f2 = ((f >> S) ** 2) >> K
coefs = []
for s in range(32):
    sel = i == s
    fs = f[sel].astype(float); f2s = f2[sel].astype(float); Rs = R[sel]
    A = np.stack([np.ones_like(fs), -fs, f2s], 1)
    sol, *_ = np.linalg.lstsq(A, Rs * 2**M, rcond=None)
    best = None
    for C1 in range(int(round(sol[1])) - 4, int(round(sol[1])) + 5):
        for C2 in range(int(round(sol[2])) - 4, int(round(sol[2])) + 5):
            base = -C1 * f[sel] + C2 * f2[sel]
            lo = np.max(np.ceil(Rs * 2**M - base))
            hi = np.min(np.floor(Rs * 2**M - base + 2**M - 1e-9))
            c0 = int(np.ceil(lo / 2**J)) * 2**J
            if c0 <= hi and (best is None or hi - lo > best[0]):
                best = (hi - lo, c0, C1, C2)
    assert best
    coefs.append(best[1:])
c = np.array(coefs, dtype=np.int64)
r0 = (c[i, 0] - c[i, 1] * f + c[i, 2] * f2) >> M
assert np.all((r0 - r >= 0) & (r0 - r <= 1))
low = (r0 * dq) & ((1 << 18) - 1)
delta = (low != 0) & ((low >> 17) == 0)
assert np.all(r0 - delta == r)
print('# checked', file=sys.stderr)
fh = sys.stdout
for s, (a, b, g) in enumerate(coefs):
    fh.write(f"      5'd{s}: segment = {{20'd{a >> J}, 12'd{b}, 8'd{g}}};\n")
