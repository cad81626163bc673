#!/usr/bin/env python3
# ============================================================================
# grid_drop.py
# Hand-model static drop of the M6 and M7 mesh
# ============================================================================

import os
import re
import sys

import numpy

# ----------------------------------------------------------------------------
# Planned outline and macro band (specification, section 9)
# ----------------------------------------------------------------------------

CORE_WIDTH   = 249.048
CORE_HEIGHT  = 155.52
BAND_HEIGHT  = 84.0

# Columns from west to east, width in um, power in mW (0 for cells)
BAND = [
    ("stage 1",          8.334, 0.0),
    ("session 0",       33.250, 4.0),
    ("session channel", 49.0,   0.0),
    ("session 1",       33.250, 4.0),
    ("prefix 0",        16.720, 2.5),
    ("prefix channel",  25.0,   0.0),
    ("prefix 1",        16.720, 2.5),
    ("policer 0",       16.720, 2.5),
    ("policer channel", 25.0,   0.0),
    ("policer 1",       16.720, 2.5),
    ("stage 2",          8.334, 0.0),
]

# ----------------------------------------------------------------------------
# Load, supply and bumps (specification, section 10)
# ----------------------------------------------------------------------------

CELL_POWER_MW = 27.0
SUPPLY_V      = 0.63
BUMP_PITCH    = 40.0

# Name, M6 width, M6 pitch over the logic band, M6 pitch over the macro
# band, M7 width, M7 pitch and bump footprint, all in um and each pitch for
# one net
MESHES = [
    ("A",   0.544, 3.072,  3.072, 0.544, 3.072, 16.0),
    ("B",   0.288, 5.4,   10.8,   0.544, 3.0,   16.0),
    ("C",   0.544, 6.144,  6.144, 0.544, 3.072, 16.0),
    ("C10", 0.544, 6.144,  6.144, 0.544, 3.072, 10.0),
]

NODE = 1.0
COARSE_STEP = 4.0


def kit_sheet_resistance(layer):
    """Ohm per square from the kit's layer resistance and minimum width."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    with open(os.path.join(platform, "setRC.tcl")) as handle:
        rc = handle.read()
    with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as handle:
        lef = handle.read()

    match = re.search(rf"-layer {layer} -resistance (\S+)", rc)
    if match is None:
        sys.exit(f"grid_drop: no resistance for {layer} in setRC.tcl")
    ohm_per_um = float(match.group(1)) * 1000.0

    match = re.search(rf"LAYER {layer}\s.*?\bWIDTH ([0-9.]+) ;", lef, re.S)
    if match is None:
        sys.exit(f"grid_drop: no width for {layer} in the technology LEF")
    return ohm_per_um * float(match.group(1))


# ----------------------------------------------------------------------------
# Grid of nodes and load
# ----------------------------------------------------------------------------

columns = int(round(CORE_WIDTH / NODE)) + 1
rows    = int(round(CORE_HEIGHT / NODE)) + 1
x, y    = numpy.meshgrid(numpy.arange(columns) * NODE, numpy.arange(rows) * NODE, indexing="ij")
in_band = y < BAND_HEIGHT

power   = numpy.zeros_like(x)
macro   = numpy.zeros_like(x, dtype=bool)
start   = 0.0
for name, width, milliwatts in BAND:
    inside = in_band & (x >= start) & (x < start + width)
    if milliwatts > 0.0:
        power[inside] = milliwatts * 1000.0 / (width * BAND_HEIGHT)
        macro |= inside
    start += width
if abs(start - CORE_WIDTH) > 0.01:
    sys.exit(f"grid_drop: band is {start:.3f} um wide, core {CORE_WIDTH:.3f} um")

cell_nodes = ~macro
power[cell_nodes] = CELL_POWER_MW * 1000.0 / (cell_nodes.sum() * NODE * NODE)
current = power * 1e-6 / SUPPLY_V * NODE * NODE


def feeds(x_offset, y_offset, parity, footprint):
    """Nodes under the footprint of each bump of one net."""
    fed = numpy.zeros_like(x, dtype=bool)
    for i in range(-2, int(CORE_WIDTH / BUMP_PITCH) + 3):
        for j in range(-2, int(CORE_HEIGHT / BUMP_PITCH) + 3):
            if (i + j) % 2 != parity:
                continue
            centre_x = x_offset + i * BUMP_PITCH
            centre_y = y_offset + j * BUMP_PITCH
            fed |= (numpy.abs(x - centre_x) <= footprint / 2) & (numpy.abs(y - centre_y) <= footprint / 2)
    return fed


def drop(conductance_x, conductance_y, fed):
    """Conjugate-gradient solve of the sheet, held at 0 V under the bumps."""
    free      = ~fed
    edge_x    = 0.5 * (conductance_x[1:, :] + conductance_x[:-1, :])
    edge_y    = 0.5 * (conductance_y[:, 1:] + conductance_y[:, :-1])
    load      = numpy.where(free, current, 0.0)

    def apply(voltage):
        voltage = numpy.where(free, voltage, 0.0)
        result  = numpy.zeros_like(voltage)
        step    = voltage[1:, :] - voltage[:-1, :]
        result[1:, :]  += edge_x * step
        result[:-1, :] -= edge_x * step
        step    = voltage[:, 1:] - voltage[:, :-1]
        result[:, 1:]  += edge_y * step
        result[:, :-1] -= edge_y * step
        return numpy.where(free, result, 0.0)

    voltage   = numpy.zeros_like(load)
    residual  = load.copy()
    direction = residual.copy()
    norm      = (residual * residual).sum()
    limit     = 1e-14 * norm
    for _ in range(20000):
        product   = apply(direction)
        alpha     = norm / (direction * product).sum()
        voltage  += alpha * direction
        residual -= alpha * product
        new_norm  = (residual * residual).sum()
        if new_norm < limit:
            break
        direction = residual + new_norm / norm * direction
        norm      = new_norm
    return voltage


# ----------------------------------------------------------------------------
# Worst lattice offset for each mesh
# ----------------------------------------------------------------------------

m6_sheet = kit_sheet_resistance("M6")
m7_sheet = kit_sheet_resistance("M7")
print(f"M6 {m6_sheet:.3f} ohm/sq, M7 {m7_sheet:.3f} ohm/sq, "
      f"load {(current.sum() * SUPPLY_V * 1000.0):.1f} mW")
print(f"{'mesh':<6} {'Rx logic':>9} {'Rx band':>8} {'Ry':>6} {'drop mV':>8} {'% of V':>7}  offset, worst point")

for name, m6_width, m6_pitch, m6_band_pitch, m7_width, m7_pitch, footprint in MESHES:
    sheet_x = numpy.where(in_band, m6_sheet * m6_band_pitch / m6_width, m6_sheet * m6_pitch / m6_width)
    sheet_y = m7_sheet * m7_pitch / m7_width
    conductance_x = 1.0 / sheet_x
    conductance_y = numpy.full_like(x, 1.0 / sheet_y)

    # Coarse scan of the lattice offset, then a 1 um scan around the worst
    worst = (0.0, None)
    candidates = [(a, b, p) for a in numpy.arange(0.0, BUMP_PITCH, COARSE_STEP)
                  for b in numpy.arange(0.0, BUMP_PITCH, COARSE_STEP) for p in (0, 1)]
    for _ in range(2):
        for x_offset, y_offset, parity in candidates:
            fed = feeds(x_offset, y_offset, parity, footprint)
            if not fed.any():
                continue
            voltage = drop(conductance_x, conductance_y, fed)
            value   = voltage.max()
            if value > worst[0]:
                node  = numpy.unravel_index(voltage.argmax(), voltage.shape)
                worst = (value, (x_offset, y_offset, parity), (x[node], y[node]))
        centre_x, centre_y, parity = worst[1]
        candidates = [(a % BUMP_PITCH, b % BUMP_PITCH, parity)
                      for a in numpy.arange(centre_x - COARSE_STEP + 1.0, centre_x + COARSE_STEP, 1.0)
                      for b in numpy.arange(centre_y - COARSE_STEP + 1.0, centre_y + COARSE_STEP, 1.0)]

    millivolts = worst[0] * 1000.0
    print(f"{name:<6} {m6_sheet * m6_pitch / m6_width:9.2f} {m6_sheet * m6_band_pitch / m6_width:8.2f} "
          f"{sheet_y:6.2f} {millivolts:8.2f} {millivolts / SUPPLY_V / 10.0:6.2f}%  "
          f"x {worst[1][0]:.0f} um, y {worst[1][1]:.0f} um, parity {worst[1][2]}, "
          f"at x {worst[2][0]:.0f} um, y {worst[2][1]:.0f} um")
