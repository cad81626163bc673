# ============================================================================
# probe_free_tracks.py
# Probe, not a check: M6 and M7 routing tracks that a GDS of the block leaves
# free, for the Benitoite-SAV integration datasheet, section 3.4
# ============================================================================
#
# Run with the klayout module's Python:
#   $PYTHON_EXE scripts/probe_free_tracks.py build/sav/eco_final.gds
# A track is free where no shape on the layer (data types 0 and 251) lies
# within half a wire width and one wire spacing of its centre along the
# whole outline; the free length counts the parts of each track so clear.
# The outline (W, H), the top of the macro band with its halo (BAND_TOP)
# and the track grid (0.064 um pitch, first track 0.016 um) are this
# floorplan's, written in by hand: a changed floorplan needs them changed.
import sys, klayout.db as kdb
gds = sys.argv[1]
W, H = 244.998, 153.09
BAND_TOP = 88.160                     # macro band with its halo
HALF, SPACE = 0.016, 0.032            # half wire width, one wire spacing
layout = kdb.Layout(); layout.read(gds)
top = layout.top_cell(); dbu = layout.dbu
def rects(layer):
    out = []
    for dt in (0, 251):
        li = layout.find_layer(layer, dt)
        if li is None: continue
        it = top.begin_shapes_rec(li)
        while not it.at_end():
            b = it.shape().bbox().transformed(it.trans())
            out.append((b.left*dbu, b.bottom*dbu, b.right*dbu, b.top*dbu))
            it.next()
    return out
def count(layer, horizontal, n, first, pitch, length):
    blocked = [[] for _ in range(n)]
    for x0, y0, x1, y1 in rects(layer):
        lo, hi, a0, a1 = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        # track centre c is blocked where |c - shape| < half width + spacing
        i0 = max(0, int((lo - HALF - SPACE - first) / pitch) - 1)
        i1 = min(n - 1, int((hi + HALF + SPACE - first) / pitch) + 1)
        for i in range(i0, i1 + 1):
            c = first + i * pitch
            if c + HALF + SPACE > lo and c - HALF - SPACE < hi:
                blocked[i].append((a0 - SPACE, a1 + SPACE))
    free_tracks = []; free_len = 0.0
    for i, iv in enumerate(blocked):
        iv.sort(); used = 0.0; cur = None
        for a, b in iv:
            a = max(a, 0.0); b = min(b, length)
            if b <= a: continue
            if cur and a <= cur[1]: cur[1] = max(cur[1], b)
            else:
                if cur: used += cur[1] - cur[0]
                cur = [a, b]
        if cur: used += cur[1] - cur[0]
        free_len += length - used
        if not iv: free_tracks.append(first + i * pitch)
    return free_tracks, free_len / (n * length)
m6, f6 = count(60, True, 2392, 0.016, 0.064, W)
m7, f7 = count(70, False, 3828, 0.016, 0.064, H)
logic = [c for c in m6 if c > BAND_TOP]
print(f"M6 free tracks {len(m6)} (logic band {len(logic)}, macro band {len(m6)-len(logic)}), free length {100*f6:.1f}%")
print(f"M7 free tracks {len(m7)}, free length {100*f7:.1f}%")
print("M6 band free y:", [round(c,3) for c in m6 if c <= BAND_TOP][:80])
