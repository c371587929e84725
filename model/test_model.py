import hashlib
import sys
from contextlib import contextmanager
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import ffe_model as model  # noqa: E402


# CHECKS

def check_one_frame_identity():
    failures = []
    rng = np.random.default_rng(11)
    tiles = [rng.integers(0, 4096, (32, 32)) for _ in range(6)]
    tiles.append(np.zeros((32, 32), dtype=np.int64))
    tiles.append(np.full((32, 32), 4095))
    tiles.append(np.indices((32, 32)).sum(axis=0) % 2 * 4095)
    for index, tile in enumerate(tiles):
        output, state = model.fuse_stack([tile])
        if not np.array_equal(output, tile):
            failures.append("tile %d: %d pixels differ" % (index, np.count_nonzero(output != tile)))
        if any(state["clamps"]):
            failures.append("tile %d: clamps %s in a one-frame stack" % (index, state["clamps"]))
    return failures


def check_energy_code():
    failures = []
    for energy in range(1024):
        if model.energy_code(energy) != energy:
            failures.append("code(%d) = %d, not exact" % (energy, model.energy_code(energy)))
            break
    rng = np.random.default_rng(12)
    samples = set(range(1 << 16))
    for top in range(9, 28):
        samples.update({(1 << top) - 1, 1 << top, (1 << top) + 1})
        samples.update(int(value) for value in rng.integers(1 << top, 1 << (top + 1), 2000))
    samples.add((1 << 28) - 1)
    previous = -1
    for energy in sorted(samples):
        code = model.energy_code(energy)
        if code < previous:
            failures.append("code falls at %d (%d after %d)" % (energy, code, previous))
            break
        if code >= 1 << model.CODE_BITS:
            failures.append("code(%d) = %d needs more than 14 bits" % (energy, code))
            break
        if code >= 512:
            top = (code >> 9) + 8
            floor_value = (512 + (code & 511)) << (top - 9)
            if not floor_value <= energy < floor_value + (1 << (top - 9)) or energy - floor_value > energy * 0.002:
                failures.append("code(%d) = %d decodes to %d" % (energy, code, floor_value))
                break
        previous = code
    if model.energy_code((1 << 28) - 1) != 10239:
        failures.append("largest code %d, not 10239" % model.energy_code((1 << 28) - 1))
    return failures


def check_residual_mean():
    failures = []
    cases = [
        ([0, 1, 2, 3, 4, 5], 2, [0, 1, 1, 2, 2, 3]),
        ([3, 4, 5, 6, 7, 8], 3, [1, 1, 2, 2, 2, 3]),
        ([65520, 65519, 8, 7], 16, [4095, 4095, 1, 0]),
        ([4095, 0, 2047, 2048], 1, [4095, 0, 2047, 2048]),
    ]
    for sums, count, expected in cases:
        got = [int(v) for v in model.residual_mean(np.array(sums), count)]
        if got != expected:
            failures.append("mean of %s over %d: %s, expected %s" % (sums, count, got, expected))
    rng = np.random.default_rng(13)
    frames = [rng.integers(0, 4096, (32, 32)) for _ in range(3)]
    _, state = model.fuse_stack(frames)
    tops = sum(model.gaussian_levels(frame)[3] for frame in frames)
    if not np.array_equal(state["residual"], (2 * tops + 3) // 6):
        failures.append("fuse_stack residual is not the rounded mean of G3")
    return failures


def check_vote_example():
    # Stored codes are all 10. The new codes are greater in the top-left 2x2 except
    # the centre, which ties. Counting clamped duplicates, the votes are worked out
    # by hand, and (0, 1) and (1, 0) sit exactly on the threshold of five.
    failures = []
    stored = np.full((3, 3), 10)
    new = np.array([[11, 11, 9], [11, 10, 9], [9, 9, 9]])
    expected_votes = np.array([[8, 5, 2], [5, 3, 1], [2, 1, 0]])
    got = model.votes(new, stored)
    if not np.array_equal(got, expected_votes):
        failures.append("votes %s, expected %s" % (got.tolist(), expected_votes.tolist()))
    fused = model.FusedLevel(3)
    fused.coef[:, :] = -7
    fused.code[:, :] = 10
    fused.frame[:, :] = 2
    coef = np.arange(9).reshape(3, 3) + 100
    result, replace = model.select(fused, coef, new, 3)
    expected_replace = expected_votes >= 5
    if not np.array_equal(replace, expected_replace):
        failures.append("replaced %s, expected %s" % (replace.tolist(), expected_replace.tolist()))
    if not np.array_equal(result.coef, np.where(expected_replace, coef, -7)):
        failures.append("fused coefficients wrong")
    if not np.array_equal(result.frame, np.where(expected_replace, 3, 2)):
        failures.append("fused frame indices wrong")
    if not np.array_equal(result.code, np.where(expected_replace, new, 10)):
        failures.append("fused codes wrong")
    return failures


def check_stack_framing():
    failures = []
    rng = np.random.default_rng(14)
    tiles = [rng.integers(0, 4096, (32, 32)) for _ in range(19)]
    cut = model.tile_to_quads(rng.integers(0, 4096, (32, 32)))[:100]
    last = [False, False, True] + [False] * 16 + [False]
    stacks = model.split_stacks(tiles + [cut], last, 3)
    lengths = [len(frames) for frames, _ in stacks]
    flags = [flag for _, flag in stacks]
    expected_flags = [0, model.LONG_STACK | model.DEPTH_MISMATCH, model.TRUNCATED | model.DEPTH_MISMATCH]
    if lengths != [3, 16, 1]:
        failures.append("stack lengths %s, expected [3, 16, 1]" % lengths)
    if flags != expected_flags:
        failures.append("flags %s, expected %s" % (flags, expected_flags))
    if stacks and len(stacks[-1][0]) == 1:
        padded = model.tile_to_quads(stacks[-1][0][0])
        if padded[:100] != cut or any(padded[100:]):
            failures.append("cut tile is not padded with zero pixels")
    return failures


# Margin of CO-1 worked by hand from the rule: exact codes below 512, a carry into
# exponent 1, mantissa carries at exponents 1, 3 and 5, and exponent 19, the largest that an
# energy reaches (9 * 4095^2 has code 9791). Code 10239 is the largest code of all.
MARGIN_EXAMPLES = [
    (0, 0), (7, 7), (8, 9), (100, 112), (455, 511),
    (456, 513), (511, 574),
    (512, 576), (910, 1023), (911, 1024), (1023, 1087),
    (1934, 2047), (1935, 2048), (3071, 3135),
    (9728, 9792), (9791, 9862), (10239, 10303),
]


def check_margin_code():
    failures = []
    for code, expected in MARGIN_EXAMPLES:
        got = model.margin_code(code)
        if got != expected:
            failures.append("margin(%d) = %d, expected %d" % (code, got, expected))

    # The same rule on energies, over every code that an energy reaches: the stored code's
    # lower bound plus an eighth at mantissa precision, coded again
    for code in range(model.energy_code(9 * 4095 ** 2) + 1):
        if code < 512:
            energy = code + (code >> 3)
        else:
            exponent = code >> 9
            mantissa = 512 | (code & 511)
            energy = (mantissa + (mantissa >> 3)) << (exponent - 1)
        if model.margin_code(code) != model.energy_code(energy):
            failures.append("margin(%d) = %d, code of %d is %d" % (code, model.margin_code(code), energy, model.energy_code(energy)))
            break
    if model.energy_code(9 * 4095 ** 2) != 9791:
        failures.append("largest energy code %d, not 9791" % model.energy_code(9 * 4095 ** 2))
    return failures


def check_margin_vote_example():
    # Stored codes are all 1935, whose margin is 2048. New codes of 2049 count and 2048
    # does not, so the votes are those of the plain example above. Without the margin
    # every position would be replaced.
    failures = []
    stored = np.full((3, 3), 1935)
    new = np.array([[2049, 2049, 2048], [2049, 2048, 2048], [2048, 2048, 2048]])
    fused = model.FusedLevel(3)
    fused.coef[:, :] = -7
    fused.code[:, :] = stored
    fused.frame[:, :] = 2
    coef = np.arange(9).reshape(3, 3) + 100
    expected_replace = np.array([[8, 5, 2], [5, 3, 1], [2, 1, 0]]) >= 5
    result, replace = model.select(fused, coef, new, 3, margin=True)
    if not np.array_equal(replace, expected_replace):
        failures.append("with margin replaced %s, expected %s" % (replace.tolist(), expected_replace.tolist()))
    if not np.array_equal(result.code, np.where(expected_replace, new, 1935)):
        failures.append("with margin fused codes wrong")
    _, replace = model.select(fused, coef, new, 3)
    if not replace.all():
        failures.append("without margin %d positions kept" % np.count_nonzero(~replace))
    return failures


# Margin of CO-3 worked by hand in the same way, with a quarter: codes below 4 keep their value,
# 410 is the first exact code whose sum carries into exponent 1, and from a mantissa of 820 on
# (codes 820, 1844) the sum carries out of the mantissa.
QUARTER_EXAMPLES = [
    (0, 0), (3, 3), (4, 5), (100, 125), (409, 511),
    (410, 512), (511, 638),
    (512, 640), (819, 1023), (820, 1024), (1023, 1151),
    (1843, 2047), (1844, 2048), (3071, 3199),
    (9728, 9856), (9791, 9934), (10239, 10367),
]


def check_quarter_code():
    failures = []
    for code, expected in QUARTER_EXAMPLES:
        got = model.margin_code(code, "quarter")
        if got != expected:
            failures.append("quarter margin(%d) = %d, expected %d" % (code, got, expected))

    # The same rule on energies, over every code that an energy reaches
    for code in range(model.energy_code(9 * 4095 ** 2) + 1):
        if code < 512:
            energy = code + (code >> 2)
        else:
            exponent = code >> 9
            mantissa = 512 | (code & 511)
            energy = (mantissa + (mantissa >> 2)) << (exponent - 1)
        if model.margin_code(code, "quarter") != model.energy_code(energy):
            failures.append("quarter margin(%d) = %d, code of %d is %d" % (code, model.margin_code(code, "quarter"), energy, model.energy_code(energy)))
            break

    # Each revision's margin by name, and True as CO-1's eighth
    for code, expected in MARGIN_EXAMPLES:
        if model.margin_code(code, True) != expected or model.margin_code(code, model.REVISION_MARGINS["B"]) != expected:
            failures.append("Rev B margin(%d) is not the eighth" % code)
            break
    for code, expected in QUARTER_EXAMPLES:
        if model.margin_code(code, model.REVISION_MARGINS["C"]) != expected:
            failures.append("Rev C margin(%d) is not the quarter" % code)
            break
    if model.REVISION_MARGINS["A"] is not None:
        failures.append("Rev A has a margin")
    return failures


def check_quarter_vote_example():
    # Stored codes are all 1844, whose quarter margin is 2048 and eighth margin 1946. With the
    # quarter, new codes of 2049 count and 2048 does not, so the votes are those of the plain
    # example. With the eighth every position would be replaced.
    failures = []
    stored = np.full((3, 3), 1844)
    new = np.array([[2049, 2049, 2048], [2049, 2048, 2048], [2048, 2048, 2048]])
    fused = model.FusedLevel(3)
    fused.coef[:, :] = -7
    fused.code[:, :] = stored
    fused.frame[:, :] = 2
    coef = np.arange(9).reshape(3, 3) + 100
    expected_replace = np.array([[8, 5, 2], [5, 3, 1], [2, 1, 0]]) >= 5
    result, replace = model.select(fused, coef, new, 3, margin="quarter")
    if not np.array_equal(replace, expected_replace):
        failures.append("with quarter replaced %s, expected %s" % (replace.tolist(), expected_replace.tolist()))
    if not np.array_equal(result.code, np.where(expected_replace, new, 1844)):
        failures.append("with quarter fused codes wrong")
    _, replace = model.select(fused, coef, new, 3, margin="eighth")
    if not replace.all():
        failures.append("with eighth %d positions kept" % np.count_nonzero(~replace))
    return failures


# Digest of Rev A's results on two stacks, taken from the model before CO-1 was added
REV_A_DIGEST = "51f2ae06fd92e398e513c4f54d7d9dea3b57e9dd67526894d3d1ed419c1fece7"


# Digest of Rev B's results on the same stacks, taken from the model before CO-3 was added
REV_B_DIGEST = "301a41008f8ecd0ec677c1d3308984bcc892ba1a7e2f2b9137fed7b24cf55bd4"


def digest_stacks():
    rng = np.random.default_rng(15)
    base = rng.integers(0, 4096, (32, 32))
    stacks = [[rng.integers(2048 - a, 2048 + a + 1, (32, 32)) for a in (300, 900, 2047, 600, 1500)]]
    stacks.append([np.clip(2048 + (base - 2048) * k // 16, 0, 4095) for k in (12, 13, 14, 15, 16)])
    return stacks


def stack_digest(**options):
    digest = hashlib.sha256()
    for frames in digest_stacks():
        output, state = model.fuse_stack(frames, **options)
        digest.update(np.asarray(output, dtype=np.int64).tobytes())
        for level in state["levels"]:
            digest.update(level.words().astype(np.int64).tobytes())
        digest.update(np.asarray(state["residual"], dtype=np.int64).tobytes())
    return digest.hexdigest()


def check_margin_off_is_rev_a():
    failures = []
    if stack_digest() != REV_A_DIGEST:
        failures.append("default results differ from Rev A")
    if stack_digest(margin=False) != REV_A_DIGEST:
        failures.append("results with the margin off differ from Rev A")
    if stack_digest(margin=True) == REV_A_DIGEST:
        failures.append("results with the margin on equal Rev A")
    return failures


def check_margins_by_revision():
    failures = []
    if stack_digest(margin=True) != REV_B_DIGEST or stack_digest(margin="eighth") != REV_B_DIGEST:
        failures.append("results with the eighth differ from Rev B")
    quarter = stack_digest(margin="quarter")
    if quarter in (REV_A_DIGEST, REV_B_DIGEST):
        failures.append("results with the quarter equal Rev A or Rev B")
    return failures


# MUTANTS
# Each check is run once more with the model broken in the way the check must catch,
# and that run has to fail.

def collapse_rounding_off(fused_coefs, residual):
    level = np.asarray(residual, dtype=np.int64)
    for k in reversed(range(model.LEVELS)):
        level = model.clamp_pixel(np.asarray(fused_coefs[k]) + ((model.expand(level) * 64 - 1) >> 6))
    return level, [0, 0, 0]


def energy_code_shifted(energy):
    energy = int(energy)
    if energy < 512:
        return energy
    top = energy.bit_length() - 1
    return ((top - 8) << 9) | ((energy >> (top - 8)) & 511)


def residual_mean_truncated(sums, count):
    return np.asarray(sums, dtype=np.int64) // count


def margin_code_shifted_below_512(code):
    exponent = code >> 9
    mantissa = code if code < 512 else 512 | (code & 511)
    total = mantissa + (mantissa >> 3)
    if total >= (512 if code < 512 else 1024):
        total >>= 1
        exponent += 1
    return (exponent << 9) | (total & 511)


def margin_code_none(code):
    return int(code)


MARGIN_SELECT = model.select


def select_margin_always(fused, coef, codes, frame, margin=False):
    return MARGIN_SELECT(fused, coef, codes, frame, True)


MARGIN_CODE = model.margin_code


def margin_code_eighth_always(code, margin="eighth"):
    return MARGIN_CODE(code)


def margin_code_quarter_always(code, margin="eighth"):
    return MARGIN_CODE(code, "quarter")


STRICT_VOTES = model.votes


def votes_greater_or_equal(new_codes, stored_codes):
    return STRICT_VOTES(np.asarray(new_codes) + 1, stored_codes)


@contextmanager
def patched(name, replacement):
    original = getattr(model, name)
    setattr(model, name, replacement)
    try:
        yield
    finally:
        setattr(model, name, original)


CHECKS = [
    ("one-frame stack returns its input", check_one_frame_identity, "collapse", collapse_rounding_off),
    ("energy code exact, monotonic, largest 10239", check_energy_code, "energy_code", energy_code_shifted),
    ("residual rounded mean", check_residual_mean, "residual_mean", residual_mean_truncated),
    ("hand-worked 3x3 vote", check_vote_example, "votes", votes_greater_or_equal),
    ("stack framing and flags", check_stack_framing, "MAX_FRAMES", 15),
    ("CO-1 margin on hand-worked codes", check_margin_code, "margin_code", margin_code_shifted_below_512),
    ("CO-1 hand-worked 3x3 vote at the margin", check_margin_vote_example, "margin_code", margin_code_none),
    ("CO-1 off reproduces Rev A", check_margin_off_is_rev_a, "select", select_margin_always),
    ("CO-3 quarter margin on hand-worked codes", check_quarter_code, "margin_code", margin_code_eighth_always),
    ("CO-3 hand-worked 3x3 vote at the quarter", check_quarter_vote_example, "margin_code", margin_code_eighth_always),
    ("Margins by revision: eighth reproduces Rev B", check_margins_by_revision, "margin_code", margin_code_quarter_always),
]


def main():
    failed = 0
    for title, check, name, mutant in CHECKS:
        failures = check()
        for failure in failures:
            print("  " + failure)
        with patched(name, mutant):
            caught = check()
        verdict = "PASS" if not failures else "FAIL"
        label = getattr(mutant, "__name__", "%s = %r" % (name, mutant))
        seen = "fails on mutant %s" % label if caught else "MUTANT NOT CAUGHT (%s)" % label
        print("%s  %s  (%s)" % (verdict, title, seen))
        if failures or not caught:
            failed += 1
    print("MODEL TESTS %s" % ("PASS" if failed == 0 else "FAIL (%d)" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
