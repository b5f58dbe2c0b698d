import numpy as np

PORTS = 8
TONES = 3072
PHASES = 4096


def make_tones(seed, paths=(), noise=64.0, interferer=0.0, comb_offset=0,
               dead_ports=(), copies=()):
    """Complex port-by-tone samples, quantized to 16 bits.

    paths: (delay in taps, amplitude in LSB per tone and port) pairs.
    noise, interferer: rms amplitude in LSB of the white noise and of the
    interferer, which has one random spatial signature and random QPSK
    symbols on every tone. copies: (source, destination) port pairs.
    """
    rng = np.random.default_rng(seed)
    k = np.arange(TONES)

    x = np.zeros((PORTS, TONES), dtype=complex)
    srs = (k % 4) == comb_offset
    for delay, amplitude in paths:
        port_phase = np.exp(2j * np.pi * rng.random(PORTS))
        response = np.exp(-2j * np.pi * k * delay / PHASES)
        x[:, srs] += amplitude * port_phase[:, None] * response[None, srs]

    x += noise / np.sqrt(2) * (rng.standard_normal((PORTS, TONES))
                               + 1j * rng.standard_normal((PORTS, TONES)))

    if interferer:
        signature = np.exp(2j * np.pi * rng.random(PORTS))
        symbols = np.exp(1j * np.pi / 4 * (2 * rng.integers(0, 4, TONES) + 1))
        x += interferer * signature[:, None] * symbols[None, :]

    x_re = np.clip(np.round(x.real), -32768, 32767).astype(np.int64)
    x_im = np.clip(np.round(x.imag), -32768, 32767).astype(np.int64)

    for port in dead_ports:
        x_re[port] = 0
        x_im[port] = 0
    for source, destination in copies:
        x_re[destination] = x_re[source]
        x_im[destination] = x_im[source]
    return x_re, x_im
