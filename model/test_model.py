import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dlp_model as dm  # noqa: E402
import gen_cases as gc  # noqa: E402


# ROUNDING AND SATURATION

def test_round_ties_away_from_zero():
    assert dm.rnd(1, 1) == 1
    assert dm.rnd(-1, 1) == -1
    assert dm.rnd(3, 1) == 2
    assert dm.rnd(-3, 1) == -2
    assert dm.rnd(5, 1) == 3
    assert dm.rnd(-5, 1) == -3
    assert dm.rnd(6, 2) == 2
    assert dm.rnd(-6, 2) == -2
    assert dm.rnd(5, 2) == 1
    assert dm.rnd(-5, 2) == -1
    assert dm.rnd(7, 2) == 2
    assert dm.rnd(-7, 2) == -2
    assert dm.rnd(0, 9) == 0
    assert dm.rnd(-12345, 0) == -12345


def test_saturation():
    assert dm.sat(40000, 16) == 32767
    assert dm.sat(-40000, 16) == -32768
    assert dm.sat(-32768, 16) == -32768
    assert dm.sat(2048, 12) == 2047
    assert dm.sat(-2048, 12) == -2048
    assert dm.sat(-2049, 12) == -2048


# BLOCK FLOATING-POINT WEIGHTS

def test_weight_expansion():
    assert dm.expand_weight(127, 15) == 2047
    assert dm.expand_weight(-128, 15) == -2048
    assert dm.expand_weight(127, 9) == 2047
    assert dm.expand_weight(127, 8) == 2032
    assert dm.expand_weight(-128, 8) == -2048
    assert dm.expand_weight(-128, 4) == -128
    assert dm.expand_weight(8, 0) == 1
    assert dm.expand_weight(-8, 0) == -1
    assert dm.expand_weight(24, 0) == 2
    assert dm.expand_weight(-24, 0) == -2
    assert dm.expand_weight(7, 0) == 0
    assert dm.expand_weight(-9, 0) == -1
    assert dm.expand_weight(127, 3) == 64
    assert dm.expand_weight(-127, 3) == -64
    assert dm.expand_weight(1, 3) == 1
    assert dm.expand_weight(-1, 3) == -1
    assert dm.expand_weight(0, 15) == 0


# MODULATION EXPANSION

def test_expansion_width_1():
    assert dm.expand_symbol(0, 1, 0, 0x07FF) == 0
    assert dm.expand_symbol(1, 1, 0, 0x07FF) == -2047
    assert dm.expand_symbol(0, 1, 1, 0x07FF) == 1024
    assert dm.expand_symbol(1, 1, 1, 0x07FF) == -1024
    assert dm.expand_symbol(0, 1, 1, 0x0003) == 2
    assert dm.expand_symbol(1, 1, 1, 0x0003) == -2


def test_expansion_width_2():
    codes = [0b10, 0b11, 0b00, 0b01]
    assert [dm.expand_symbol(c, 2, 1, 0x07FF) for c in codes] == [-1535, -512, 512, 1535]
    assert [dm.expand_symbol(c, 2, 0, 0x07FF) for c in codes] == [-2047, -1024, 0, 1024]


def test_expansion_width_3():
    codes = [0b100, 0b101, 0b110, 0b111, 0b000, 0b001, 0b010, 0b011]
    expected = [-1791, -1279, -768, -256, 256, 768, 1279, 1791]
    assert [dm.expand_symbol(c, 3, 1, 0x07FF) for c in codes] == expected
    assert dm.expand_symbol(0b100, 3, 0, 0x07FF) == -2047
    assert dm.expand_symbol(0b011, 3, 0, 0x07FF) == 1535


def test_expansion_width_4():
    assert dm.expand_symbol(0b0111, 4, 1, 0x07FF) == 1919
    assert dm.expand_symbol(0b1000, 4, 1, 0x07FF) == -1919
    assert dm.expand_symbol(0b0000, 4, 1, 0x07FF) == 128
    assert dm.expand_symbol(0b1111, 4, 1, 0x07FF) == -128
    assert dm.expand_symbol(0b1000, 4, 0, 0x07FF) == -2047
    assert dm.expand_symbol(0b0001, 4, 0, 0x07FF) == 256
    assert dm.expand_symbol(0b0111, 4, 1, 0x0C00) == 480
    assert dm.expand_symbol(0b0111, 4, 1, 0x7FFF) == 0
    assert dm.expand_symbol(0b1000, 4, 1, 0x0800) == 0


# PRECODING

def test_precoding_sums_and_shift():
    one = [((100, -50), (3, 4))]
    assert dm.precode(one, 0) == (500, 250)
    assert dm.precode(one, 2) == (125, 63)
    two = one + [((-7, 2), (5, -1))]
    assert dm.precode(two, 0) == (467, 267)


def test_precoding_saturation():
    peak = [((2047, 2047), (2047, -2048))] * 4
    assert dm.precode(peak, 0) == (32767, -8188)
    assert dm.precode(peak, 15) == (1023, 0)
    negative = [((-2047, 0), (2047, 0))]
    assert dm.precode(negative, 0) == (-32768, 0)
    assert dm.precode(negative, 7) == (-32736, 0)


# OUTPUT BEATS

def test_output_beat_format():
    stim = gc.Stim("unit")
    shifts = [0] * 16
    stim.configure([0x0010, None, None, None], ant_enable=0x0101, shifts=shifts, prb_count=1)
    slot = gc.Slot(0, 0, 0, None)
    mantissas = [(0, 0)] * 16
    mantissas[0] = (16, 0)
    mantissas[8] = (0, 16)
    stim.send(slot.control(0x0010, 4, [gc.CSection(1, 0, 1, 3, (4, mantissas))]))
    codes = [(0b0001, 0b1111)] * 12
    stim.send(slot.data(0x0010, 5, [gc.USection(1, 0, 1, 4, codes)]))
    stim.end()
    beats = [entry for entry in stim.model.expect if entry[0] == dm.KIND_BEAT]
    assert len(beats) == 24
    first = (0xF000 << 16) | 0x1000
    second = (0x1000 << 16) | 0x1000
    assert beats[0] == (dm.KIND_BEAT, 0, 0x85, first)
    assert beats[1] == (dm.KIND_BEAT, 0, 0x45, second)
    assert beats[2] == (dm.KIND_BEAT, 0, 0x05, first)
    assert beats[23] == (dm.KIND_BEAT, 1, 0x45, second)
    words = stim.model.expect_words()
    assert words[0] >> 264 == 0x00
    assert words[23] >> 264 == 0x01
    assert words[24] >> 264 == dm.KIND_END


def test_inactive_and_disabled_give_zero():
    stim = gc.Stim("unit")
    stim.configure([0x0010, 0x0011, None, None], ant_enable=0xFFFE, shifts=[0] * 16,
                   prb_count=2)
    slot = gc.Slot(0, 0, 0, None)
    stim.send(slot.control(0x0010, 2, [gc.CSection(1, 0, 2, 9)]))
    stim.send(slot.control(0x0011, 2, [gc.CSection(1, 0, 2, 3, (4, [(1, 1)] * 16))]))
    stim.send(slot.data(0x0010, 0, [gc.USection(1, 0, 2, 2, [(1, 1)] * 24)]))
    stim.send(slot.data(0x0011, 0, [gc.USection(1, 1, 1, 2, [(1, 0)] * 12)]))
    stim.end()
    beats = [entry for entry in stim.model.expect if entry[0] == dm.KIND_BEAT]
    assert all(entry[3] == 0 for entry in beats[:24])
    assert beats[24][3] & 0xFFFFFFFF == 0
    assert beats[24][3] >> 32 != 0


# MESSAGE PACKING

def test_payload_packing_by_hand():
    assert gc.pack_codes(3, [(0b101, 0b011), (0b111, 0b000)]) == [0xAF, 0x80]
    assert gc.pack_codes(1, [(1, 0), (0, 1), (1, 1), (0, 0)]) == [0b10011100]
    assert gc.pack_codes(4, [(0x8, 0x7)]) == [0x87]


def test_unpacking_every_width():
    for width in (1, 2, 3, 4):
        stim = gc.Stim("unit")
        stim.configure([0x0010, None, None, None], prb_count=5, timeout=256)
        slot = gc.Slot(0, 0, 0, None)
        stim.send(slot.control(0x0010, width, [gc.CSection(1, 0, 5, 3)]))
        top = 1 << width
        codes = [(k % top, (3 * k + 1) % top) for k in range(60)]
        stim.send(slot.data(0x0010, 0, [gc.USection(1, 0, 5, width, codes)]))
        fill = stim.model.halves[0].layers[0]
        assert fill.runs == [(0, 5, 0)]
        assert [fill.slots[k] for k in range(60)] == [(i << 4) | q for i, q in codes]


def test_weights_from_a_message():
    stim = gc.Stim("unit")
    stim.configure([0x0010, None, None, None], prb_count=1)
    slot = gc.Slot(0, 0, 0, None)
    mantissas = [(127, -128), (8, -8)] + [(0, 0)] * 14
    stim.send(slot.control(0x0010, 4, [gc.CSection(1, 0, 1, 3, (9, mantissas))]))
    parity = stim.model.parities[0]
    assert parity.beams[0][0] == 3
    assert parity.beams[0][1][0] == (2047, -2048)
    assert parity.beams[0][1][1] == (256, -256)
    assert parity.sections[0].weight_valid == 1
    assert parity.sections[0].scaler == 0x07FF


def test_dropped_section_loads_no_weights():
    stim = gc.Stim("unit")
    stim.configure([0x0010, None, None, None], prb_count=1)
    slot = gc.Slot(0, 0, 0, None)
    stim.send(slot.control(0x0010, 4, [gc.CSection(1, 0, 0, 3, (9, [(1, 1)] * 16))]))
    parity = stim.model.parities[0]
    assert parity.beams == []
    assert parity.sections == []
    assert stim.model.counters[dm.MALFORMED] == 1


def test_section_cut_at_its_header():
    stim = gc.Stim("unit")
    stim.configure([0x0010, None, None, None], prb_count=4)
    slot = gc.Slot(0, 0, 0, None)
    stim.send(slot.control(0x0010, 2, [gc.CSection(1, 0, 4, 3)]))
    codes = [(1, 2)] * 12
    stim.send(slot.data(0x0010, 0, [gc.USection(1, 0, 1, 2, codes)]))
    stim.send(slot.data(0x0010, 0, [gc.USection(1, 1, 2, 2, codes * 2)]).truncate(3))
    fill = stim.model.halves[0].layers[0]
    assert fill.runs == [(0, 1, 0)]
    assert fill.position == 3
    assert stim.model.counters[dm.MALFORMED] == 1

    # a cut section still moves the position to its declared end
    stim.send(slot.data(0x0010, 0, [gc.USection(1, 2, 1, 2, codes)]))
    assert stim.model.counters[dm.ORDER] == 1
    stim.send(slot.data(0x0010, 0, [gc.USection(1, 3, 1, 2, codes)]))
    assert fill.runs == [(0, 1, 0), (3, 1, 0)]
    assert stim.model.halves[0].state == "ready"


def test_res_completed_by_the_last_beat():
    def res(width, num_prb):
        return gc.closing_res(gc.USection(1, 0, num_prb, width, []))
    assert res(4, 1) == 4
    assert res(1, 1) == 12
    assert res(2, 1) == 12
    assert res(3, 1) == 2
    assert res(1, 5) == 28
    assert res(3, 7) == 10
    assert res(2, 4) == 16
    assert res(4, 5) == 4


# RESETS

def test_core_reset_drops_a_cut_message():
    stim = gc.Stim("unit")
    stim.configure([0x0010, None, None, None], prb_count=2)
    slot = gc.Slot(0, 0, 0, None)
    stim.send(slot.control(0x0010, 4, [gc.CSection(1, 0, 2, 3, (4, [(1, 1)] * 16))]))
    message = slot.data(0x0010, 0, [gc.USection(1, 0, 2, 4, [(1, 2)] * 24)])
    stim.send(message, stop=3)
    stim.core_reset(40)
    assert stim.model.pending == []
    assert stim.model.halves == []
    assert stim.model.parities[0].slot_key is None
    stim.send(message, first=3)
    assert stim.model.counters[dm.UNKNOWN_MSG] == 1
    assert stim.model.halves == []


def test_beat_after_a_core_reset_is_beat_0():
    stim = gc.Stim("unit")
    stim.configure([0x0010, None, None, None], prb_count=2)
    slot = gc.Slot(0, 0, 0, None)
    control = slot.control(0x0010, 4, [gc.CSection(1, 0, 2, 3, (4, [(1, 1)] * 16))])
    stim.send(control)
    message = slot.data(0x0010, 0, [gc.USection(1, 0, 2, 4, [(1, 2)] * 24)])
    last = len(message.beats) - 1
    stim.send(message, stop=last)
    stim.core_reset(40)

    # a rest of one beat ends before beat 1
    stim.send(message, first=last)
    assert stim.model.counters[dm.UNKNOWN_MSG] == 1
    assert stim.model.parities[0].slot_key is None

    # the next whole message is taken as usual
    stim.send(control)
    assert stim.model.parities[0].slot_key is not None
    assert len(stim.model.parities[0].sections) == 1
    assert stim.model.counters == [1, 0, 0, 0, 0, 0, 0, 0]


def test_commit_inside_a_core_reset_applies_after_it():
    stim = gc.Stim("unit")
    stim.configure([0x0010, None, None, None], prb_count=2)
    stim.ring_write(dm.REG_ANT_ENABLE, 0x00FF)
    stim.core_reset_in_packet(300, 2, 0, 0, dm.REG_COMMIT, 1)
    assert stim.model.latest.ant_enable == 0x00FF
    slot = gc.Slot(0, 0, 0, None)
    try:
        stim.send(slot.control(0x0010, 4, [gc.CSection(1, 0, 2, 3)]))
    except dm.CaseError:
        return
    raise AssertionError("a slot started before the set committed in the reset had settled")


# RACE DETECTION

def test_short_gap_leaves_half_unreleased():
    stim = gc.Stim("unit")
    stim.configure([0x0010, None, None, None], prb_count=1)
    slot = gc.Slot(0, 0, 0, None)
    stim.send(slot.control(0x0010, 1, [gc.CSection(1, 0, 1, 3, (4, [(1, 1)] * 16))]))
    codes = [(0, 0)] * 12
    stim.send(slot.data(0x0010, 0, [gc.USection(1, 0, 1, 1, codes)]))
    stim.send(slot.data(0x0010, 1, [gc.USection(1, 0, 1, 1, codes)]))
    stim.gap(100)
    try:
        stim.send(slot.data(0x0010, 2, [gc.USection(1, 0, 1, 1, codes)]))
    except dm.CaseError:
        return
    raise AssertionError("a symbol that depends on the reader's progress was accepted")


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("PASS", test.__name__)
    print("%d tests passed" % len(tests))
