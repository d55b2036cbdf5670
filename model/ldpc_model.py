import numpy as np

CORE_COLUMNS = 64
LAYERS = 448
MAX_CIRCULANTS = 2048
MAX_LAYER_DEGREE = 8
FIELD_SHIFT_BITS = 5

# OCTONION BASIS
TRIPLES = ((1, 2, 3), (1, 4, 5), (1, 7, 6), (2, 4, 6), (2, 5, 7), (3, 4, 7), (3, 6, 5))


def octonion_table():
    """Return (sign, index) with e_i e_j = sign[i][j] e_index[i][j]."""
    sign = np.zeros((8, 8), dtype=np.int64)
    index = np.zeros((8, 8), dtype=np.int64)
    for i in range(8):
        sign[0][i], index[0][i] = 1, i
        sign[i][0], index[i][0] = 1, i
    for i in range(1, 8):
        sign[i][i], index[i][i] = -1, 0
    for i, j, k in TRIPLES:
        for a, b, c in ((i, j, k), (j, k, i), (k, i, j)):
            sign[a][b], index[a][b] = 1, c
            sign[b][a], index[b][a] = -1, c
    return sign, index


OCT_SIGN, OCT_INDEX = octonion_table()


def octonion_product(left, right):
    """Exact product left * right over the last axis (length 8) of integer arrays."""
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    shape = np.broadcast_shapes(left.shape, right.shape)
    product = np.zeros(shape, dtype=np.int64)
    for i in range(8):
        for j in range(8):
            product[..., OCT_INDEX[i][j]] += OCT_SIGN[i][j] * left[..., i] * right[..., j]
    return product


# NUMBER FORMATS
def sat(x, width):
    limit = (1 << (width - 1)) - 1
    return np.clip(x, -limit, limit)


def rnd(x, k):
    """Divide by 2^k, rounding half away from zero."""
    x = np.asarray(x, dtype=np.int64)
    magnitude = (np.abs(x) + (1 << (k - 1))) >> k
    return np.where(x < 0, -magnitude, magnitude)


# FRONT END
def scale_divisor(norm, gain):
    norm = np.asarray(norm, dtype=np.int64)
    quotient = (np.int64(gain) << 16) // np.maximum(norm, 1)
    return np.where(gain >= norm, 65535, quotient)


def front_end_llr(samples, coeffs, gain, norm_of="coeffs"):
    """Per-vector LLRs before saturation: rnd(p_k D, 24), shape (vectors, 8).

    M is the coefficients' squared norm; norm_of="samples" gives the first version, which
    took the quadratures' squared norm instead.
    """
    samples = np.asarray(samples, dtype=np.int64)
    coeffs = np.asarray(coeffs, dtype=np.int64)
    product = octonion_product(coeffs, samples)
    source = {"coeffs": coeffs, "samples": samples}[norm_of]
    norm = np.sum(source * source, axis=-1)
    divisor = scale_divisor(norm, gain)
    return rnd(product * divisor[..., None], 24)


def front_end(samples, coeffs, gain, syndrome, lanes, norm_of="coeffs"):
    """Core LLRs (64, Z) and signed degree-one LLRs (448, Z) of one frame."""
    raw = front_end_llr(samples, coeffs, gain, norm_of).reshape(-1)
    core_bits = CORE_COLUMNS * lanes
    core = sat(raw[:core_bits], 8).reshape(CORE_COLUMNS, lanes)
    degree_one = sat(raw[core_bits:], 6).reshape(LAYERS, lanes)
    syndrome = np.asarray(syndrome, dtype=np.int64).reshape(LAYERS, lanes)
    degree_one = np.where(syndrome == 1, -degree_one, degree_one)
    return core, degree_one


# BOX-PLUS
CORRECTION = np.array([3, 2, 2, 2, 1, 1, 1, 1, 1] + [0] * 247, dtype=np.int64)


def correction(x):
    return CORRECTION[np.minimum(x, len(CORRECTION) - 1)]


def boxplus_direct(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    mag_a, mag_b = np.abs(a), np.abs(b)
    magnitude = np.minimum(mag_a, mag_b) + correction(mag_a + mag_b) - correction(np.abs(mag_a - mag_b))
    magnitude = np.maximum(magnitude, 0)
    negative = (a < 0) != (b < 0)
    return np.where(negative, -magnitude, magnitude)


_RANGE = np.arange(-127, 128)
BOXPLUS_TABLE = boxplus_direct(_RANGE[:, None], _RANGE[None, :])


def boxplus(a, b):
    return BOXPLUS_TABLE[np.asarray(a) + 127, np.asarray(b) + 127]


# CODE TABLE
def table_word(column, shift, mark):
    return (int(mark) << 11) | (int(shift) << 6) | int(column)


def table_fields(word):
    return word & 0x3F, (word >> 6) & 0x1F, (word >> 11) & 1


def check_table(words, count, lanes):
    """Return (code, layer) of the first table error, (0, 0) for a well-formed table."""
    if count == 0 or count > MAX_CIRCULANTS:
        return 4, 0
    layer = 0
    columns = set()
    for index in range(count):
        column, shift, mark = table_fields(words[index])
        final = index == count - 1
        codes = []
        if column in columns:
            codes.append(1)
        if len(columns) == MAX_LAYER_DEGREE:
            codes.append(2)
        if shift >= lanes:
            codes.append(3)
        if mark and layer == LAYERS:
            codes.append(4)
        if final and (not mark or layer != LAYERS - 1):
            codes.append(4)
        if codes:
            return min(codes), layer
        columns.add(column)
        if mark:
            layer += 1
            columns = set()
    return 0, 0


def table_layers(words, count):
    """Split a well-formed table into layers of (circulant, column, shift)."""
    layers, current = [], []
    for index in range(count):
        column, shift, mark = table_fields(words[index])
        current.append((index, column, shift))
        if mark:
            layers.append(current)
            current = []
    return layers


# LAYERED DECODER
def decode(core_llr, degree_one, layers, iterations, lanes):
    """Layered decoding of a batch of frames.

    core_llr has shape (..., 64, Z) and degree_one (..., 448, Z). Returns the final
    posteriors with the shape of core_llr and, if asked, the posteriors after each iteration.
    """
    posterior = np.array(core_llr, dtype=np.int64)
    degree_one = np.asarray(degree_one, dtype=np.int64)
    circulants = sum(len(layer) for layer in layers)
    messages = np.zeros(posterior.shape[:-2] + (circulants, lanes), dtype=np.int64)
    lane = np.arange(lanes)
    gathers = [[(index, column, (lane + shift) % lanes) for index, column, shift in layer] for layer in layers]
    history = []

    for _ in range(iterations):
        for number, layer in enumerate(gathers):
            degree = len(layer)

            # Q and forward totals
            edges, forward = [], [degree_one[..., number, :]]
            for index, column, gather in layer:
                q = sat(posterior[..., column, gather] - messages[..., index, :], 8)
                edges.append(q)
                forward.append(boxplus(forward[-1], q))

            # backward totals and extrinsics
            backward = edges[degree - 1]
            for k in range(degree - 1, -1, -1):
                if k == degree - 1:
                    extrinsic = forward[k]
                else:
                    extrinsic = boxplus(forward[k], backward)
                    backward = boxplus(edges[k], backward)
                index, column, gather = layer[k]
                message = sat(extrinsic, 5)
                messages[..., index, :] = message
                posterior[..., column, gather] = sat(edges[k] + message, 8)
        history.append(posterior.copy())
    return posterior, history


def decisions(posterior):
    """Hard decisions of the core variables in frame order, 1 for a negative posterior."""
    return (np.asarray(posterior) < 0).astype(np.int64).reshape(posterior.shape[:-2] + (-1,))


def decision_beats(bits):
    """Pack core decisions into 64-bit beats, bit i of beat m is variable 64 m + i."""
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, 64)
    weights = [1 << i for i in range(64)]
    return [sum(weight for weight, bit in zip(weights, row) if bit) for row in bits.tolist()]


# FRAME
def run_frame(words, count, samples, coeffs, syndrome, gain, iterations, lanes):
    """Decision beats and status fields of one frame, as seen at m_dec."""
    code, layer = check_table(words, count, lanes)
    if code:
        beats = [0] * lanes
        return {"beats": beats, "code": code, "layer": layer, "iterations": 0}
    core, degree_one = front_end(samples, coeffs, gain, syndrome, lanes)
    posterior, _ = decode(core, degree_one, table_layers(words, count), iterations, lanes)
    beats = decision_beats(decisions(posterior))
    return {"beats": beats, "code": 0, "layer": 0, "iterations": iterations}


def status_word(result, framing=0, dropped=0, frame_number=0):
    word = result["code"] | (framing << 4) | (dropped << 5)
    word |= result["iterations"] << 16
    word |= result["layer"] << 32
    word |= (frame_number & 0xFFFF) << 48
    return word
