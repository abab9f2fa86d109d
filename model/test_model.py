#!/usr/bin/env python3
# ============================================================================
# test_model.py  Hand-computed checks of the reference model
# ============================================================================

import sys
import traceback

from kinneret_model import (ChannelState, ModelError, carrier_values, chip_value, fetch_words,
                            decode_sample, dump_result, fetch_pair, pack_record,
                            tap_chips, visit, wipe_off)

# ----------------------------------------------------------------------------
# Common visit setup
# ----------------------------------------------------------------------------

# Every sample is (+1, +1) at carrier phase 0 and subcarrier phase 0, and every
# chip is 0, so each sample adds the same value to every correlation of a
# sideband part: I' = 4, Q' = 2, upper (6, -2), lower (2, 6).
FLAT_SAMPLES = [decode_sample(0)] * 64
FLAT_PRODUCT = [6, -2] * 5 + [2, 6] * 5
ZERO_CODE    = [0, 0]
CHIP         = 65536


def flat_state(code_phase, **fields):
    fields.setdefault("code_rate", 16384)
    return ChannelState(code_phase=code_phase, **fields)


def times(count):
    return [count * value for value in FLAT_PRODUCT]


def as24(values):
    return [value & 0xFFFFFF for value in values]


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_carrier_table():
    cos = [3, 1, -1, -3, -3, -1, 1, 3]
    sin = [1, 3, 3, 1, -1, -3, -3, -1]
    for p in range(8):
        assert carrier_values(p << 29) == (cos[p], sin[p])
        assert carrier_values((p << 29) | 0x1FFFFFFF) == (cos[p], sin[p])
    assert decode_sample(0b0111) == (3, -3)
    assert decode_sample(0b1000) == (-1, 1)
    assert wipe_off(3, -1, 1 << 29) == (0, -10)


def test_epoch_lane3_cycle2():
    # Epoch at sample 19 masks samples 19 to 23 and restarts at sample 24
    state = flat_state(64 * CHIP - 19 * 16384, dump_period=3, epoch_count=2, dump_shift=1,
                       accumulators=[100 * j for j in range(20)])
    result = visit(state, FLAT_SAMPLES, ZERO_CODE, 64)
    assert result.epoch == 19
    assert result.record == [57, 31, 157, 131, 257, 231, 357, 331, 457, 431,
                             519, 607, 619, 707, 719, 807, 819, 907, 919, 1007]
    assert result.state.accumulators == as24(times(40))
    assert result.state.epoch_count == 0
    assert result.state.code_phase == 737280


def test_epoch_lane0():
    # Epoch at sample 16 is a lane-cycle boundary, so no sample is masked
    state = flat_state(64 * CHIP - 16 * 16384, dump_period=1)
    result = visit(state, FLAT_SAMPLES, ZERO_CODE, 64)
    assert result.epoch == 16
    assert result.record == [96, -32] * 5 + [32, 96] * 5
    assert result.state.accumulators == as24(times(48))


def test_epoch_sample64():
    # The step into the next window belongs to the ending visit
    state = flat_state(64 * CHIP - 64 * 16384, dump_period=1, accumulators=as24(times(-10)))
    result = visit(state, FLAT_SAMPLES, ZERO_CODE, 64)
    assert result.epoch == 64
    assert result.record == times(54)
    assert result.state.accumulators == [0] * 20
    assert result.state.code_phase == 0

    # One unit less and the epoch falls at sample 1 of the next visit
    state = flat_state(64 * CHIP - 64 * 16384 - 1, dump_period=5, epoch_count=7)
    result = visit(state, FLAT_SAMPLES, ZERO_CODE, 64)
    assert result.epoch is None
    assert result.state.epoch_count == 7
    result = visit(result.state, FLAT_SAMPLES, ZERO_CODE, 64)
    assert result.epoch == 1
    assert result.state.epoch_count == 8
    assert result.record is None


def test_saturation():
    assert dump_result(0x7FFFFF, 0) == 32767
    assert dump_result(0x800000, 0) == -32768
    assert dump_result(0x00FFFF, 1) == 32767
    assert dump_result(0x010000, 1) == 32767
    assert dump_result(0xFF0000, 1) == -32768
    assert dump_result(0xFF0000, 2) == -16384
    assert dump_result(0xFFFFFF, 4) == -1
    assert dump_result(0x000123, 0) == 291

    # The upper VE I sum steps over 2^23 and dumps as a negative number
    accumulators = [0] * 20
    accumulators[0] = 0x7FFF00
    state = flat_state(64 * CHIP - 64 * 16384, dump_period=1, accumulators=accumulators)
    result = visit(state, FLAT_SAMPLES, ZERO_CODE, 64)
    assert result.record[0] == -32768
    assert result.record[2] == 384
    assert pack_record(result.record)[0] == 0xFF808000


def test_chip_modulo_at_wrap():
    # Spacing 7 puts the taps one chip apart
    assert tap_chips(63 * CHIP + CHIP // 2, 7, 64) == [1, 0, 63, 62, 61]
    assert fetch_pair(63 * CHIP + CHIP // 2, 7, 64) == (1, 0)
    assert tap_chips(CHIP // 4, 7, 64) == [2, 1, 0, 63, 62]
    assert fetch_pair(CHIP // 4, 7, 64) == (1, 0)
    assert tap_chips(4091 * CHIP + 58982, 3, 4092) == [0, 0, 4091, 4091, 4090]
    assert fetch_pair(4091 * CHIP + 58982, 3, 4092) == (127, 0)

    words = [0x00000001, 0x80000000]
    assert [chip_value(chip, (1, 0), words) for chip in (0, 1, 62, 63)] == [-1, 1, 1, -1]


def test_wrap_through_short_word():
    # L = 80: word 2 holds chips 64 to 79, so chips 0 to 7 after the wrap come
    # from word 0, a third word; L = 96 wraps from word 2 into the copy word 3
    assert fetch_words(62 * CHIP, 7, 80) == (1, 2, 0)
    assert fetch_words(94 * CHIP, 7, 96) == (2, 0)
    assert fetch_words(30 * CHIP, 7, 80) == (0, 1)
    words = [0x0000000F, 0, 0x0000FFFF]
    assert [chip_value(chip, (1, 2, 0), words) for chip in (79, 0, 3, 4)] == [-1, -1, -1, 1]
    try:
        chip_value(0, (1, 2), words)
    except ModelError:
        pass
    else:
        raise AssertionError("chip outside the fetched words not detected")
    state = flat_state(62 * CHIP, spacing=7, code_rate=24576)
    assert visit(state, FLAT_SAMPLES, words + [words[0]], 80).fetched == (1, 2, 0)


def test_limits():
    for state, length in ((flat_state(0, code_rate=24577), 1023),):
        try:
            visit(state, FLAT_SAMPLES, [0] * 4, length)
        except ModelError:
            continue
        raise AssertionError("limit not detected")


def test_state_words():
    state = ChannelState(carrier_phase=0x89ABCDEF, code_phase=0xFEDCBA9, subcarrier_phase=0x123456,
                         code_number=11, spacing=5, epoch_count=0xA5, dump_period=7, dump_shift=3,
                         accumulators=list(range(1, 21)))
    words = state.to_words()
    assert words[0] == 0x5B_123456_FEDCBA9_89ABCDEF
    assert words[2] == 0xA50307
    assert words[3] == 0x000004_000003_000002_000001
    assert ChannelState.from_words(words) == state


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    failed = 0
    for name, test in list(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            test()
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{failed} failed" if failed else "all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
