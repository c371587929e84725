import numpy as np

PIXEL_MAX = 4095
TILE = 32
LEVELS = 3
MAX_FRAMES = 16
TAPS = (1, 4, 6, 4, 1)

COEF_BITS = 14
CODE_BITS = 14
FRAME_BITS = 4
CODE_LSB = 14
FRAME_LSB = 28
LARGEST_CODE = 10239

# STATUS FLAGS
DEPTH_MISMATCH = 1
TRUNCATED = 2
DROPPED = 4
LONG_STACK = 8


def clamp_index(i, n):
    return min(max(i, 0), n - 1)


def clamp_pixel(v):
    return np.clip(v, 0, PIXEL_MAX)


# REDUCE AND EXPAND

def reduce(level):
    level = np.asarray(level, dtype=np.int64)
    n = level.shape[0]
    m = n // 2
    out = np.zeros((m, m), dtype=np.int64)
    for y in range(m):
        for x in range(m):
            total = 0
            for i in range(-2, 3):
                for j in range(-2, 3):
                    total += TAPS[i + 2] * TAPS[j + 2] * int(level[clamp_index(2 * y + i, n), clamp_index(2 * x + j, n)])
            out[y, x] = (total + 128) >> 8
    return out


def expand_taps(y, m):
    h = y >> 1
    if y % 2 == 0:
        return [(clamp_index(h - 1, m), 1), (clamp_index(h, m), 6), (clamp_index(h + 1, m), 1)]
    return [(clamp_index(h, m), 4), (clamp_index(h + 1, m), 4)]


def expand(level):
    level = np.asarray(level, dtype=np.int64)
    m = level.shape[0]
    n = 2 * m
    out = np.zeros((n, n), dtype=np.int64)
    for y in range(n):
        rows = expand_taps(y, m)
        for x in range(n):
            columns = expand_taps(x, m)
            total = 0
            for row, row_weight in rows:
                for column, column_weight in columns:
                    total += row_weight * column_weight * int(level[row, column])
            out[y, x] = (total + 32) >> 6
    return out


def gaussian_levels(tile):
    levels = [np.asarray(tile, dtype=np.int64)]
    for _ in range(LEVELS):
        levels.append(reduce(levels[-1]))
    return levels


def laplacian_levels(tile):
    gauss = gaussian_levels(tile)
    laplace = [gauss[k] - expand(gauss[k + 1]) for k in range(LEVELS)]
    return laplace, gauss[LEVELS]


# ENERGY AND CODE

def window(n, y, x):
    return [(clamp_index(y + i, n), clamp_index(x + j, n)) for i in (-1, 0, 1) for j in (-1, 0, 1)]


def energies(coef):
    coef = np.asarray(coef, dtype=np.int64)
    n = coef.shape[0]
    squares = coef * coef
    out = np.zeros((n, n), dtype=np.int64)
    for y in range(n):
        for x in range(n):
            out[y, x] = sum(int(squares[q]) for q in window(n, y, x))
    return out


def energy_code(energy):
    energy = int(energy)
    if energy < 0 or energy >= 1 << 28:
        raise ValueError("energy out of range: %d" % energy)
    if energy < 512:
        return energy
    top = energy.bit_length() - 1
    return ((top - 8) << 9) | ((energy >> (top - 9)) & 511)


def energy_codes(coef):
    return np.vectorize(energy_code, otypes=[np.int64])(energies(coef))


# CHANGE-ORDER MARGINS
# A stored code is compared through its margin, a fraction of the stored energy added at mantissa
# precision: an eighth in change order CO-1 (Rev B) and a quarter in CO-3 (Rev C). Callers name the
# fraction, and True stands for CO-1's eighth.
MARGIN_SHIFTS = {"eighth": 3, "quarter": 2}
REVISION_MARGINS = {"A": None, "B": "eighth", "C": "quarter"}


def margin_shift(margin):
    if margin is True:
        margin = "eighth"
    if margin not in MARGIN_SHIFTS:
        raise ValueError("unknown margin: %r" % (margin,))
    return MARGIN_SHIFTS[margin]


def margin_code(code, margin="eighth"):
    shift = margin_shift(margin)
    code = int(code)
    if code < 0 or code > LARGEST_CODE:
        raise ValueError("code out of range: %d" % code)

    # Codes up to 1023 equal their energy, so a sum of up to 638 is already its own code.
    if code < 512:
        return code + (code >> shift)

    exponent = code >> 9
    mantissa = 512 | (code & 511)
    total = mantissa + (mantissa >> shift)
    if total >= 1024:
        total >>= 1
        exponent += 1
    return (exponent << 9) | (total & 511)


def margin_codes(codes, margin="eighth"):
    codes = np.asarray(codes, dtype=np.int64)

    # The eighth calls margin_code with the code alone, so that a one-argument rule put in its place
    # (tests/cases/gen_cases.py) still reaches every comparison.
    if margin_shift(margin) == MARGIN_SHIFTS["eighth"]:
        return np.vectorize(margin_code, otypes=[np.int64])(codes)
    return np.vectorize(lambda code: margin_code(code, margin), otypes=[np.int64])(codes)


# SELECTION

def votes(new_codes, stored_codes):
    new_codes = np.asarray(new_codes, dtype=np.int64)
    stored_codes = np.asarray(stored_codes, dtype=np.int64)
    n = new_codes.shape[0]
    greater = new_codes > stored_codes
    out = np.zeros((n, n), dtype=np.int64)
    for y in range(n):
        for x in range(n):
            out[y, x] = sum(int(greater[q]) for q in window(n, y, x))
    return out


class FusedLevel:
    """Entries of one level: coefficient, energy code and frame index."""

    def __init__(self, n):
        self.coef = np.zeros((n, n), dtype=np.int64)
        self.code = np.zeros((n, n), dtype=np.int64)
        self.frame = np.zeros((n, n), dtype=np.int64)

    def copy(self):
        other = FusedLevel(self.coef.shape[0])
        other.coef = self.coef.copy()
        other.code = self.code.copy()
        other.frame = self.frame.copy()
        return other

    def words(self):
        coef = self.coef & ((1 << COEF_BITS) - 1)
        return (self.frame << FRAME_LSB) | (self.code << CODE_LSB) | coef


def select(fused, coef, codes, frame, margin=False):
    if frame == 0:
        result = FusedLevel(coef.shape[0])
        result.coef = np.array(coef, dtype=np.int64)
        result.code = np.array(codes, dtype=np.int64)
        result.frame[:, :] = 0
        return result, np.ones(coef.shape, dtype=bool)
    stored = margin_codes(fused.code, margin) if margin else fused.code
    replace = votes(codes, stored) >= 5
    result = fused.copy()
    result.coef[replace] = coef[replace]
    result.code[replace] = codes[replace]
    result.frame[replace] = frame
    return result, replace


# RESIDUAL

def residual_mean(sums, count):
    sums = np.asarray(sums, dtype=np.int64)
    return (sums + count // 2) // count


# COLLAPSE

def collapse(fused_coefs, residual):
    """Returns G0' and the number of clamped values at each level (L0, L1, L2)."""
    level = np.asarray(residual, dtype=np.int64)
    clamps = [0] * LEVELS
    for k in reversed(range(LEVELS)):
        raw = np.asarray(fused_coefs[k], dtype=np.int64) + expand(level)
        clamps[k] = int(np.count_nonzero((raw < 0) | (raw > PIXEL_MAX)))
        level = clamp_pixel(raw)
    return level, clamps


# STACK

def fuse_stack(frames, margin=False):
    """Fuses 1 to 16 tiles. Returns the output tile and a dict of the fused state.

    With margin set ("eighth" or True for CO-1, "quarter" for CO-3), a stored code is compared
    through margin_code.
    """
    if not 1 <= len(frames) <= MAX_FRAMES:
        raise ValueError("a stack holds 1 to 16 frames")
    fused = [None] * LEVELS
    residual_sums = None
    replaced = [[] for _ in range(LEVELS)]
    for frame, tile in enumerate(frames):
        tile = np.asarray(tile, dtype=np.int64)
        if tile.shape != (TILE, TILE) or tile.min() < 0 or tile.max() > PIXEL_MAX:
            raise ValueError("a frame is a 32x32 tile of 12-bit pixels")
        laplace, top = laplacian_levels(tile)
        for k in range(LEVELS):
            fused[k], mask = select(fused[k], laplace[k], energy_codes(laplace[k]), frame, margin)
            replaced[k].append(mask)
        residual_sums = top.copy() if residual_sums is None else residual_sums + top
    mean = residual_mean(residual_sums, len(frames))
    output, clamps = collapse([level.coef for level in fused], mean)
    return output, {"levels": fused, "residual": mean, "clamps": clamps, "replaced": replaced}


def split_stacks(tiles, last_flags, depth):
    """Stack framing: ends on in_last_frame or after 16 frames; a short tile is padded with 0.

    tiles is a list of 256-quad lists (or 32x32 arrays); a list shorter than 256 quads is a
    tile cut by a new tile start. depth is the programmed depth (1 to 16). Returns a list of
    (frames, flags).
    """
    stacks = []
    frames = []
    flags = 0
    for tile, last in zip(tiles, last_flags):
        truncated = False
        if not isinstance(tile, np.ndarray) or tile.shape != (TILE, TILE):
            quads = list(tile)
            truncated = len(quads) < 256
            quads = quads + [0] * (256 - len(quads))
            tile = quads_to_tile(quads)
        frames.append(tile)
        if truncated:
            flags |= TRUNCATED
        if len(frames) == MAX_FRAMES and not last and not truncated:
            flags |= LONG_STACK
        if last or truncated or len(frames) == MAX_FRAMES:
            if len(frames) != depth:
                flags |= DEPTH_MISMATCH
            stacks.append((frames, flags))
            frames = []
            flags = 0
    return stacks


# QUAD PACKING

def tile_to_quads(tile):
    tile = np.asarray(tile, dtype=np.int64)
    quads = []
    for row in range(TILE // 2):
        for column in range(TILE // 2):
            y = 2 * row
            x = 2 * column
            quads.append(int(tile[y, x]) | int(tile[y, x + 1]) << 12 | int(tile[y + 1, x]) << 24 | int(tile[y + 1, x + 1]) << 36)
    return quads


def quads_to_tile(quads):
    tile = np.zeros((TILE, TILE), dtype=np.int64)
    for index, quad in enumerate(quads):
        y = 2 * (index // (TILE // 2))
        x = 2 * (index % (TILE // 2))
        tile[y, x] = quad & 0xFFF
        tile[y, x + 1] = (quad >> 12) & 0xFFF
        tile[y + 1, x] = (quad >> 24) & 0xFFF
        tile[y + 1, x + 1] = (quad >> 36) & 0xFFF
    return tile
