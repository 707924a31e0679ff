# Draws runs/ir_corner.png: the worst static drop of one rail, left before and right
# after, in the die corner at x 433 to 513 um and y 0 to 48 um, green to red at 0 to 40 mV.
# python3 scripts/ir_corner.py BEFORE.voltage.csv AFTER.voltage.csv VDD runs/ir_corner.png
import struct
import sys
import zlib

import numpy as np
import pandas as pd

def load(path, net):
    d = pd.read_csv(path)
    nominal = 0.7 if net == "VDD" else 0.0
    d["drop"] = (nominal - d.Voltage).abs() * 1000
    return d
def grid(d, x0, x1, y0, y1, dx=1.0, dy=0.54):
    nx, ny = int((x1 - x0) / dx), int((y1 - y0) / dy)
    g = np.zeros((ny, nx))
    s = d[(d["X location"] >= x0) & (d["X location"] < x1) & (d["Y location"] >= y0) & (d["Y location"] < y1)]
    ix = ((s["X location"] - x0) / dx).astype(int).clip(0, nx - 1)
    iy = ((s["Y location"] - y0) / dy).astype(int).clip(0, ny - 1)
    np.maximum.at(g, (iy.values, ix.values), s["drop"].values)
    return g[::-1]
def colour(v, vmax):
    t = np.clip(v / vmax, 0, 1)
    r = (255 * np.clip(2 * t, 0, 1)).astype(np.uint8)
    gch = (255 * np.clip(2 - 2 * t, 0, 1) * (t > 0)).astype(np.uint8)
    b = (80 * (t == 0)).astype(np.uint8)
    return np.stack([r, gch, b], axis=-1)
def png(path, rgb):
    h, w, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[y].tobytes() for y in range(h))
    chunk = lambda t, d: struct.pack(">I", len(d)) + t + d + struct.pack(">I", zlib.crc32(t + d) & 0xffffffff)
    open(path, "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", w, h, 8, 2, 0, 0, 0)) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
before, after, net, out = sys.argv[1:5]
x0, x1, y0, y1, vmax = 433.0, 513.0, 0.0, 48.0, 40.0
maps = [grid(load(p, net), x0, x1, y0, y1) for p in (before, after)]
scale = 3
tiles = [np.kron(colour(m, vmax), np.ones((scale, scale, 1), dtype=np.uint8)) for m in maps]
gap = np.full((tiles[0].shape[0], 12, 3), 255, dtype=np.uint8)
png(out, np.concatenate([tiles[0], gap, tiles[1]], axis=1))
for name, m in zip(("before", "after"), maps):
    print(f"{name}: worst {m.max():.1f} mV in the corner window")
