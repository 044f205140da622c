# =============================================================================
# weightset.py : weight sets loaded by register writes in tests
# =============================================================================

import numpy as np

from . import datapath, registers, tables

# The alternate set starts a new zone at every output up to 15, so a short
# ping passes through all sixteen of them.
ALTERNATE_PEDESTAL = 0.35
ALTERNATE_FOCUS = (0.20, 0.22, 0.24, 0.26, 0.28, 0.30, 0.33, 0.36, 0.40, 0.45, 0.50, 0.60,
                   0.75, 1.00, 1.50, None)
ALTERNATE_GAIN_START = 1300
ALTERNATE_GAIN_STEP = 37


def tapered_weights(focus, phase, pedestal):
    """Quantized weights focused at a range (None for the far field) with a cosine taper."""
    index = tables.ARC_INDEX
    taper = pedestal + (1 - pedestal) * np.cos(2 * np.pi * (index - 63.5) / tables.ARC)
    if focus is None:
        delay = -tables.RADIUS * np.cos(tables.look_angle(phase) - tables.ARC_ANGLE)
    else:
        delay = tables.element_distance(focus, phase)[0] - focus
    exact = tables.WEIGHT_SCALE * taper * np.exp(1j * tables.WAVENUMBER * delay)
    real = np.round(exact.real).astype(np.int64)
    imag = np.round(exact.imag).astype(np.int64)
    assert np.all(np.hypot(real, imag) <= 32767)
    return real, imag


def alternate_set():
    """(weight_real, weight_imag, edges, gain) of one bank."""
    real = np.zeros((tables.ZONES, 2, tables.ARC), dtype=np.int64)
    imag = np.zeros_like(real)
    for zone, focus in enumerate(ALTERNATE_FOCUS):
        for phase in (0, 1):
            real[zone, phase], imag[zone, phase] = tapered_weights(focus, phase, ALTERNATE_PEDESTAL)
    edges = np.arange(tables.ZONES, dtype=np.int64)
    gain = np.minimum(65535, ALTERNATE_GAIN_START + ALTERNATE_GAIN_STEP * np.arange(512))
    return real, imag, edges, gain.astype(np.int64)


def generated_set(bank=0):
    memory = datapath.Memory()
    return memory.weight_real[bank], memory.weight_imag[bank], memory.edges[bank], memory.gain[bank]


SETS = {"alternate": alternate_set, "generated": generated_set}


def load_writes(name, bank):
    """Write operations [op, address, data] that load a whole bank with a named set."""
    real, imag, edges, gain = SETS[name]()
    writes = []
    for zone in range(tables.ZONES):
        for phase in (0, 1):
            for k in range(tables.ARC):
                writes.append([registers.WRITE, registers.weight_address(bank, zone, phase, k),
                               registers.weight_word(real[zone, phase, k], imag[zone, phase, k])])
    for index in range(512):
        writes.append([registers.WRITE, registers.gain_address(bank, index), int(gain[index])])
    for zone in range(tables.ZONES):
        writes.append([registers.WRITE, registers.edge_address(bank, zone), int(edges[zone])])
    return writes
