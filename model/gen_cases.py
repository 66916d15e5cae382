# Writes tests/cases/NAME/stim.hex and expect.hex for every testbench run.
#
# The case files follow the stimulus and expect formats of the interface specification,
# with these additions:
# - WAIT_OUT (0x06) carries in [31:0] the number of expect.hex words, counted from the start
#   of the file and including PHASE_END words, that must have been consumed before the
#   testbench goes on. A phase also holds the beats of traffic sent after the wait, so the
#   testbench cannot tell the covered beats without this count.
# - READY_MODE (0x09) bit [1] = 1 holds m_axis_tready low until the next READY_MODE, to let
#   the output window fill.
# - RING_FIRST (0x0C) has the fields of RING_PASS and a mode in [48]. With [48] = 0 it
#   directly follows a RING_RESET, ring_in_valid has been low through the reset, and the
#   testbench starts the packet in the first ring_clk cycle after ring_rst_n rises. It must
#   be handled normally, and its reply is checked as for RING_PASS (a write with hop 0 comes
#   back as its write response). With [48] = 1 the command is a ring reset of its own,
#   released in mid-packet: ring_in_valid goes high (data 0xA5) one ring_clk cycle before
#   ring_rst_n falls, stays high while ring_rst_n is low for [63:56] ring_clk cycles, and the
#   packet follows from the first cycle after ring_rst_n rises with no low cycle in between.
#   The node has not seen ring_in_valid low since its reset, so the packet must be ignored:
#   nothing may leave ring_out up to 16 ring_clk cycles after its last byte, and no register
#   changes.
# - The command after CORE_RESET starts in the first clk cycle after rst_n rises, so a BEAT
#   there is offered while s_axis_tready is still low. A CORE_RESET may cut a message, whose
#   remaining beats can follow it.
# - CORE_RESET with [39:32] = k, 1 to 6, carries a ring packet in [87:40], sent and checked as for
#   RING_PASS. rst_n falls in the clk cycle after byte k of the packet is driven and rises [31:0]
#   clk cycles later, after the packet's reply has left ring_out.
# - FIRST_BEAT (0x0D) carries in [31:0] the cycles from the transfer of the last beat of the next
#   message to the transfer of a symbol's first beat, which must be the next beat on m_axis. It is
#   sent only where the interface specification fixes that time, and the case then sends nothing
#   and keeps m_axis_tready high until that beat has left.
# - In expect.hex a BEAT has kind [271:265] = 0 and tlast at [264], so the byte [271:264]
#   reads 0x00, or 0x01 on the last beat of a symbol. PHASE_END is 0x02 and END is 0x0F.

import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dlp_model as dm  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

FULL_MASK = 0xFFFFFFFF
VALID = 1 << 16
# Layers 0 and 1, and layers 2 and 3, differ in every eAxC bit
EAXC = [0xA5C3, 0x5A3C, 0xF00F, 0x0FF0]

# FIRST BEAT OF A SYMBOL
FIRST_BEAT_CYCLES = 57        # from the closing beat, plus one for each RE that the beat completes
FIRST_BEAT_CYCLES_FLUSHED = 55  # the same for a timed-out symbol with no open word left to write
CLOSING_PAUSE = 200           # idle cycles before a closing beat, above the specification's 128
FIRST_BEAT_WAIT = 200         # idle cycles after a closing beat, until the first beat has left
EXPIRY_DELAY = 12             # measured, from 16 * RX_TIMEOUT after an opening header to expiry
STREAM_MESSAGES = 40          # back-to-back messages after a held time-out
HALF_ONE_HOLD = 1006          # measured, places an expiry in the two cycles with two messages open


# MESSAGE ENCODER

def ecpri_header(message_type, eaxc, payload_bytes, sequence, revision=1):
    return [revision << 4, message_type, (payload_bytes >> 8) & 0xFF, payload_bytes & 0xFF,
            eaxc >> 8, eaxc & 0xFF, (sequence >> 8) & 0xFF, sequence & 0xFF]


def oran_header(frame, subframe, slot, symbol, sections=0, section_type=0, comp_header=0,
                direction=1, version=1):
    timing = (subframe << 12) | (slot << 6) | symbol
    return [(direction << 7) | (version << 4), frame & 0xFF, timing >> 8, timing & 0xFF,
            sections, section_type, comp_header, 0]


def section_header(section_id, start_prb, num_prb, word=0):
    field = (section_id << 12) | start_prb
    return [field >> 16, (field >> 8) & 0xFF, field & 0xFF, num_prb,
            word >> 8, word & 0xFF, 0, 0]


def closing_res(section):
    """REs whose last bit is in the last beat of a U-plane section's payload."""
    bits = 2 * section.width
    res = dm.RE_PER_PRB * section.num_prb
    beats = -(-res * bits // 64)
    return res - 64 * (beats - 1) // bits


def pad_beats(data):
    data = list(data)
    while len(data) % 8:
        data.append(0)
    return [data[k:k + 8] for k in range(0, len(data), 8)]


class Message:
    """Beats of one eCPRI message: a list of 8-byte lists and the tkeep of the last beat."""

    def __init__(self, beats, last_keep=0xFF):
        self.beats = beats
        self.last_keep = last_keep

    def truncate(self, count):
        self.beats = self.beats[:count]
        return self


def weights_extension(exponent, mantissas, more=False, header=0x81):
    body = [(int(more) << 7) | dm.EXT_WEIGHTS, 10, header, exponent & 0xF]
    for mant_i, mant_q in mantissas:
        body += [mant_i & 0xFF, mant_q & 0xFF]
    return body + [0, 0, 0, 0]


def modulation_extension(csf, scaler, more=False):
    value = (csf << 15) | scaler
    return [(int(more) << 7) | dm.EXT_MODULATION, 2, value >> 8, value & 0xFF, 0, 0, 0, 0]


def other_extension(ext_type, length, more=False):
    return [(int(more) << 7) | ext_type, length] + [0x5A] * (4 * length - 2)


class CSection:
    """C-plane section with optional weights (exponent, 16 mantissa pairs) and scaler."""

    def __init__(self, section_id, start_prb, num_prb, beam_id, weights=None, modulation=None,
                 extras=None, bad_header=False):
        self.section_id = section_id
        self.start_prb = start_prb
        self.num_prb = num_prb
        self.beam_id = beam_id
        self.weights = weights
        self.modulation = modulation
        self.extras = extras or []
        self.bad_header = bad_header

    def encode(self):
        extensions = []
        if self.weights is not None:
            header = 0x80 if self.bad_header else dm.BFW_COMP_HDR
            extensions.append(("w", self.weights, header))
        if self.modulation is not None:
            extensions.append(("m", self.modulation))
        extensions += [("x", extra) for extra in self.extras]
        flag = 1 if extensions else 0
        beats = [section_header(self.section_id, self.start_prb, self.num_prb, 0xFFF1)]
        beats[0][6] = (flag << 7) | (self.beam_id >> 8)
        beats[0][7] = self.beam_id & 0xFF
        for index, extension in enumerate(extensions):
            more = index + 1 < len(extensions)
            if extension[0] == "w":
                exponent, mantissas = extension[1]
                body = weights_extension(exponent, mantissas, more, extension[2])
            elif extension[0] == "m":
                body = modulation_extension(*extension[1], more=more)
            else:
                body = other_extension(*extension[1], more=more)
            beats += pad_beats(body)
        return beats


def control_message(eaxc, slot, symbol, width, sections, declared=None, sequence=0,
                    section_type=1, method=4, revision=1, direction=1, version=1):
    frame, subframe, slot_id = slot
    body = []
    for section in sections:
        body += section.encode()
    count = len(sections) if declared is None else declared
    beats = [ecpri_header(dm.MSG_CONTROL, eaxc, 8 * (len(body) + 2) - 4, sequence, revision),
             oran_header(frame, subframe, slot_id, symbol, count, section_type,
                         (width << 4) | method, direction, version)]
    return Message(beats + body)


def pack_codes(width, codes):
    bits = 0
    count = 0
    for code_i, code_q in codes:
        bits = (bits << width) | (code_i & ((1 << width) - 1))
        bits = (bits << width) | (code_q & ((1 << width) - 1))
        count += 2 * width
    while count % 8:
        bits <<= 1
        count += 1
    return list(bits.to_bytes(count // 8, "big")) if count else []


class USection:
    """U-plane section: width n and one (I code, Q code) pair per RE."""

    def __init__(self, section_id, start_prb, num_prb, width, codes):
        self.section_id = section_id
        self.start_prb = start_prb
        self.num_prb = num_prb
        self.width = width
        self.codes = codes

    def encode(self):
        payload = pack_codes(self.width, self.codes)
        return [section_header(self.section_id, self.start_prb, self.num_prb)] + \
            pad_beats(payload), len(payload)


def data_message(eaxc, slot, symbol, sections, sequence=0, short_last=False, revision=1,
                 direction=1, version=1, message_type=dm.MSG_IQ_DATA):
    """short_last drops the padding bytes of the last beat from tkeep and fills them."""
    frame, subframe, slot_id = slot
    body = []
    payload_length = 0
    for section in sections:
        beats, payload_length = section.encode()
        body += beats
    beats = [ecpri_header(message_type, eaxc, 8 * (len(body) + 2) - 4, sequence, revision),
             oran_header(frame, subframe, slot_id, symbol, direction=direction,
                         version=version)]
    message = Message(beats + body)
    used = payload_length % 8
    if short_last and used and sections:
        message.last_keep = (1 << used) - 1
        message.beats[-1] = message.beats[-1][:used] + [0xEE] * (8 - used)
    return message


# RANDOM CONTENT

def random_codes(rng, width, num_prb):
    top = 1 << width
    return [(rng.randrange(top), rng.randrange(top)) for _ in range(dm.RE_PER_PRB * num_prb)]


def random_mantissas(rng):
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(dm.NUM_ANTENNAS)]


# STIMULUS BUILDER

class Stim:

    def __init__(self, name):
        self.name = name
        self.words = []
        self.model = dm.DlpModel()
        self.ring_writes = 0

    def add(self, word, modelled=True):
        self.words.append(word)
        if modelled:
            self.model.step(word)

    def send(self, message, gaps=None, modelled=True, first=0, stop=None, model_gaps=True):
        """With modelled False the model never sees the message, and the case must make its
        effect on the outputs the same as the model's. With model_gaps False the model sees the
        message without its input gaps. first and stop send part of the beats."""
        count = len(message.beats)
        stop = count if stop is None else stop
        for index in range(first, stop):
            data = message.beats[index]
            if gaps and index and gaps.get(index):
                self.add((dm.OP_GAP << 120) | gaps[index], modelled and model_gaps)
            last = index == count - 1
            keep = message.last_keep if last else 0xFF
            tdata = int.from_bytes(bytes(data), "little")
            self.add((dm.OP_BEAT << 120) | (int(last) << 72) | (keep << 64) | tdata, modelled)

    def gap(self, cycles):
        self.add((dm.OP_GAP << 120) | cycles)

    def wait(self, cycles):
        self.add((dm.OP_WAIT_CYCLES << 120) | cycles)

    def ring_write(self, address, data):
        self.ring_writes += 1
        self.add((dm.OP_RING_WRITE << 120) | (address << 32) | data)

    def ring_read(self, address, expected=None, mask=FULL_MASK):
        if expected is None:
            expected = self.model.ring_read(address)
        self.add((dm.OP_RING_READ << 120) | (mask << 64) | (address << 32) | expected)

    def ring_pass(self, cmd, hop, address, data):
        self.add((dm.OP_RING_PASS << 120) | (cmd << 46) | (hop << 40) | (address << 32) | data)

    def ring_first(self, cmd, hop, address, data, reset_cycles=None):
        """Packet in the first ring cycle after a reset, or with its own mid-packet reset."""
        mode = 0
        if reset_cycles is not None:
            self.ring_writes = 0
            mode = (reset_cycles << 56) | (1 << 48)
        elif cmd == 0 and hop == 0:
            self.ring_writes += 1
        self.add((dm.OP_RING_FIRST << 120) | mode | (cmd << 46) | (hop << 40) | (address << 32)
                 | data)

    def first_beat(self, cycles):
        self.add((dm.OP_FIRST_BEAT << 120) | cycles)

    def ring_glitch(self, cycles):
        self.add((dm.OP_RING_GLITCH << 120) | cycles)

    def commit(self):
        self.ring_write(dm.REG_COMMIT, 1)

    def wait_out(self):
        self.add((dm.OP_WAIT_OUT << 120) | self.model.drained_index())

    def core_reset(self, cycles):
        self.add((dm.OP_CORE_RESET << 120) | cycles)

    def core_reset_in_packet(self, cycles, byte, cmd, hop, address, data):
        """Core reset that falls after the given byte of a ring packet, which is sent as RING_PASS."""
        if cmd == 0 and hop == 0:
            self.ring_writes += 1
        packet = (cmd << 46) | (hop << 40) | (address << 32) | data
        self.add((dm.OP_CORE_RESET << 120) | (packet << 40) | (byte << 32) | cycles)

    def ring_reset(self, cycles):
        self.ring_writes = 0
        self.add((dm.OP_RING_RESET << 120) | cycles)

    def ready_mode(self, mode, seed=0):
        self.add((dm.OP_READY_MODE << 120) | (seed << 32) | mode)

    def end(self):
        self.add(dm.OP_END << 120)

    def configure(self, maps, ant_enable=0xFFFF, shifts=None, prb_first=0, prb_count=137,
                  timeout=256, settle=400):
        shifts = shifts or [6] * dm.NUM_ANTENNAS
        for layer in range(dm.NUM_LAYERS):
            eaxc = maps[layer]
            self.ring_write(dm.REG_EAXC_MAP + layer, 0 if eaxc is None else VALID | eaxc)
        self.ring_write(dm.REG_ANT_ENABLE, ant_enable)
        self.ring_write(dm.REG_GAIN_SHIFT_LO, sum(shifts[a] << (4 * a) for a in range(8)))
        self.ring_write(dm.REG_GAIN_SHIFT_HI, sum(shifts[8 + a] << (4 * a) for a in range(8)))
        self.ring_write(dm.REG_PRB_RANGE, (prb_count << 16) | prb_first)
        self.ring_write(dm.REG_RX_TIMEOUT, timeout)
        self.commit()
        self.wait(settle)

    def read_errors(self, counts=None):
        """Reads both ERRORS registers; counts maps counter names to the amounts expected."""
        self.wait(dm.ERRORS_SETTLE)
        values = [0] * 8
        if counts is None:
            values = list(self.model.counters)
        else:
            for name, amount in counts.items():
                values[dm.ERROR_NAMES.index(name)] = amount
        for register, base in ((dm.REG_ERRORS_0, 0), (dm.REG_ERRORS_1, 4)):
            self.ring_read(register, sum(values[base + k] << (8 * k) for k in range(4)))

    def read_registers(self):
        for address in [dm.REG_ID, dm.REG_COMMIT, dm.REG_STATUS] + sorted(dm.STAGING_MASKS):
            self.ring_read(address)

    def save(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            handle.writelines("%032x\n" % word for word in self.words)
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.writelines("%068x\n" % word for word in self.model.expect_words())


# SLOT TRAFFIC

class Slot:
    """C-plane sections of one slot and the U-plane symbols built on them."""

    def __init__(self, frame, subframe, slot_id, rng):
        self.key = (frame, subframe, slot_id)
        self.rng = rng
        self.widths = {}
        self.sequence = 0

    def control(self, eaxc, width, sections, **options):
        for section in sections:
            self.widths[(eaxc, section.section_id)] = width
        self.sequence += 1
        return control_message(eaxc, self.key, 0, width, sections, sequence=self.sequence,
                               **options)

    def section(self, eaxc, section_id, start_prb, num_prb, codes=None, width=None):
        width = width or self.widths[(eaxc, section_id)]
        if codes is None:
            codes = random_codes(self.rng, width, num_prb)
        return USection(section_id, start_prb, num_prb, width, codes)

    def data(self, eaxc, symbol, sections, **options):
        self.sequence += 1
        return data_message(eaxc, self.key, symbol, sections, sequence=self.sequence,
                            **options)


def layer_layout(slot, eaxc, runs, symbol, **options):
    """One U-plane message of several sections; runs are (sectionId, first PRB, count)."""
    sections = [slot.section(eaxc, section_id, start, count) for section_id, start, count in runs]
    return slot.data(eaxc, symbol, sections, **options)


def send_control(stim, slot, eaxc, layout, beams, loaded):
    """Sends one C-plane message per width; a beam's weights go with its first section."""
    by_width = {}
    for section_id, start, count, width, beam_id, modulation in layout:
        weights = None
        if beam_id in beams and beam_id not in loaded:
            weights = beams[beam_id]
            loaded.add(beam_id)
        section = CSection(section_id, start, count, beam_id, weights, modulation)
        by_width.setdefault(width, []).append(section)
    for width, sections in by_width.items():
        stim.send(slot.control(eaxc, width, sections))


def send_symbol(stim, slot, layouts, symbol, layers=None):
    for layer in layers if layers is not None else range(len(layouts)):
        eaxc, layout = layouts[layer]
        runs = [(entry[0], entry[1], entry[2]) for entry in layout]
        stim.send(layer_layout(slot, eaxc, runs, symbol))


def random_modulation(rng):
    return (rng.randint(0, 1), (rng.randint(0, 1) << 11) | rng.randint(1024, 2047))


# CASES

def case_full():
    rng = random.Random(1001)
    stim = Stim("full")
    shifts = [5, 5, 4, 5, 5, 6, 5, 5, 6, 6, 5, 6, 6, 6, 4, 6]
    stim.configure(EAXC, shifts=shifts, prb_count=137, timeout=256)
    slot = Slot(0x9C, 0xB, 0, rng)
    beams = {beam: (rng.choice([4, 5]), random_mantissas(rng)) for beam in range(1, 7)}
    plan = [
        [(10, 0, 45, 4, 1), (20, 45, 47, 3, 2), (30, 92, 45, 4, 3)],
        [(11, 0, 40, 3, 4), (21, 40, 60, 4, 1), (31, 100, 37, 3, 5)],
        [(12, 0, 70, 4, 6), (22, 70, 67, 3, 2)],
        [(13, 0, 33, 4, 3), (23, 33, 33, 3, 4), (33, 66, 35, 4, 5), (43, 101, 36, 3, 6)],
    ]
    layouts = []
    loaded = set()
    for layer, sections in enumerate(plan):
        layout = [entry + (random_modulation(rng),) for entry in sections]
        layouts.append((EAXC[layer], layout))
        send_control(stim, slot, EAXC[layer], layout, beams, loaded)
    send_symbol(stim, slot, layouts, 0)
    send_symbol(stim, slot, layouts, 1)
    stim.gap(30000)
    send_symbol(stim, slot, layouts, 2)

    # every symbol completed at PRB 137, so nothing timed out
    stim.wait_out()
    stim.read_errors({})
    stim.end()
    return stim


def case_partial():
    rng = random.Random(1002)
    stim = Stim("partial")
    shifts = [5, 5, 4, 5, 5, 6, 5, 5, 6, 6, 5, 6, 6, 6, 4, 6]
    stim.configure([EAXC[0], EAXC[1], None, None], shifts=shifts, prb_count=137, timeout=128)
    slot = Slot(0x63, 0x4, 0, rng)
    beams = {beam: (rng.choice([4, 5]), random_mantissas(rng)) for beam in range(1, 4)}
    plan = [
        [(10, 0, 69, 4, 1)],
        [(11, 0, 35, 3, 2), (21, 35, 34, 3, 3)],
    ]
    layouts = []
    loaded = set()
    for layer, sections in enumerate(plan):
        layout = [entry + (random_modulation(rng),) for entry in sections]
        layouts.append((EAXC[layer], layout))
        send_control(stim, slot, EAXC[layer], layout, beams, loaded)
    send_symbol(stim, slot, layouts, 0)
    send_symbol(stim, slot, layouts, 1)
    stim.gap(31500)
    send_symbol(stim, slot, layouts, 2)
    stim.gap(4200)
    stim.wait_out()
    stim.read_errors({"TIMEOUT": 3})
    stim.end()
    return stim


def case_idle():
    stim = Stim("idle")
    stim.configure(EAXC, prb_count=137, timeout=256)
    stim.wait(20000)
    stim.read_errors({})
    stim.end()
    return stim


def case_sections():
    rng = random.Random(1004)
    stim = Stim("sections")
    first = 20
    stim.configure(EAXC, prb_first=first, prb_count=24, timeout=128)
    slot = Slot(0, 1, 0, rng)
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 9)}
    plan = [
        [(3, 0, 5, 4, 1), (20, 5, 4, 2, 2), (7, 9, 1, 1, 3), (40, 10, 3, 3, 4),
         (41, 14, 2, 4, 5), (5, 16, 3, 2, 6), (60, 19, 3, 3, 7), (61, 22, 2, 1, 8)],
        [(1, 0, 11, 4, 2), (2, 11, 13, 2, 3)],
        [(1, 0, 8, 3, 4), (2, 8, 8, 3, 5), (3, 16, 8, 4, 6)],
        [(9, 0, 24, 4, 1)],
    ]
    layouts = []
    loaded = set()
    for layer, sections in enumerate(plan):
        layout = [(section_id, first + start, count, width, beam,
                   random_modulation(rng))
                  for section_id, start, count, width, beam in sections]
        layouts.append((EAXC[layer], layout))
        send_control(stim, slot, EAXC[layer], layout, beams, loaded)

    def part(layer, indices, symbol, **options):
        eaxc, layout = layouts[layer]
        runs = [layout[k][:3] for k in indices]
        stim.send(layer_layout(slot, eaxc, runs, symbol, **options))

    # layer 0 sections in separate messages, other layers in between
    part(0, [0], 0)
    part(1, [0, 1], 0)
    part(0, [1], 0)
    part(2, [0], 0)
    part(0, [2], 0)
    part(3, [0], 0)
    part(0, [3], 0)
    part(2, [1], 0)
    part(0, [4, 5], 0)
    part(2, [2], 0)
    part(0, [6], 0)
    part(0, [7], 0, short_last=True)

    # lost message of layer 2 closes by time-out
    part(2, [0], 1)
    part(0, [0, 1, 2, 3], 1)
    part(1, [0], 1)
    part(3, [0], 1)
    part(0, [4, 5, 6, 7], 1)
    part(1, [1], 1, short_last=True)
    stim.gap(5800)

    part(3, [0], 2, short_last=True)
    part(0, [0, 1], 2)
    part(2, [0, 1], 2)
    part(1, [0], 2)
    part(0, [2, 3, 4], 2)
    part(2, [2], 2)
    part(1, [1], 2)
    part(0, [5, 6, 7], 2, short_last=True)
    stim.wait_out()
    full_tables(stim, rng)
    stim.read_errors({"TIMEOUT": 1})
    stim.end()
    return stim


def run_list(sizes):
    runs = []
    start = 0
    for size in sizes:
        runs.append((start, size))
        start += size
    return runs


FULL_TABLE_RUNS = [
    [run_list([1, 2, 3, 4, 1, 2, 5, 6]),
     run_list([3, 1, 4, 1, 5, 2, 6, 2]),
     [(0, 2), (3, 2), (6, 3), (10, 1), (12, 2), (15, 3), (19, 2), (22, 2)],
     [(0, 1), (1, 1), (2, 1), (3, 1), (4, 4), (9, 4), (14, 4), (20, 4)]],
    [[(0, 4), (4, 1), (6, 2), (8, 5), (13, 1), (14, 3), (18, 2), (21, 3)],
     [(0, 2), (2, 3), (5, 1), (6, 5), (11, 2), (13, 4), (17, 6), (23, 1)],
     run_list([3] * 8),
     [(1, 2), (3, 2), (5, 2), (8, 3), (11, 3), (15, 2), (18, 3), (21, 3)]],
]


def full_tables(stim, rng, slot_key=(0x5A, 0x5, 1), inverted=False, rewrite=True):
    """Slot with all 64 section rows and 32 beam rows in use, eight runs per layer and symbol.

    Every row is found by a search when the slot's sections are sent a second time, and the
    second symbol goes to the other half while the first is read. Inverted, with an rng in the
    same state, every row gets the complement of its key: beamId, sectionId, layer and width.
    Without the rewrite every row is stored once, and every beam row is found by the search of
    its second section.
    """
    first = 976
    shifts = [rng.randint(2, 9) for _ in range(dm.NUM_ANTENNAS)]
    maps = EAXC[::-1] if inverted else EAXC
    stim.configure(maps, ant_enable=0xF7BF, shifts=shifts, prb_first=first, prb_count=24,
                   timeout=128)
    slot = Slot(*slot_key, rng)

    # beamIds one bit away from 0x2A55 or from its complement 0x55AA
    beam_ids = []
    for base in (0x2A55, 0x55AA):
        beam_ids += [base] + [base ^ (1 << bit) for bit in range(15)]
    rng.shuffle(beam_ids)
    if inverted:
        beam_ids = [beam ^ 0x7FFF for beam in beam_ids]
    weights = {beam: (rng.randint(3, 6), random_mantissas(rng)) for beam in beam_ids}

    # sectionIds of the two symbols differ in one bit per pair
    flips = [3, 5, 6, 7, 8, 9, 10, 11]
    section_ids = [[[0x800 | (layer << 4) | k for k in range(8)] for layer in range(4)]]
    section_ids.append([[section_ids[0][layer][k] ^ (1 << flips[(k + layer) % 8])
                         for k in range(8)] for layer in range(4)])
    if inverted:
        section_ids = [[[section ^ 0xFFF for section in layer] for layer in symbol]
                       for symbol in section_ids]

    def width_of(width):
        return 5 - width if inverted else width

    def send_tables(widths, beams_of, loads):
        for layer in range(4):
            by_width = {}
            for symbol in range(2):
                for k, (start, count) in enumerate(FULL_TABLE_RUNS[symbol][layer]):
                    beam = beams_of(symbol, layer, k)
                    section = CSection(section_ids[symbol][layer][k], first + start, count, beam,
                                       loads.pop(beam, None), random_modulation(rng))
                    by_width.setdefault(widths[symbol][layer], []).append(section)
            for width, sections in by_width.items():
                stim.send(slot.control(EAXC[layer], width_of(width), sections))

    # first pass: sections load their beams on first use
    widths = [[4, 3, 2, 1], [1, 2, 3, 4]]
    send_tables(widths, lambda symbol, layer, k: beam_ids[(8 * layer + k + 13 * symbol) % 32],
                {beam: weights[beam] for beam in beam_ids})

    # second pass: every section row rewritten, beams found by search, odd rows reloaded
    if rewrite:
        rewritten = {beam_ids[row]: (rng.randint(3, 6), random_mantissas(rng))
                     for row in (1, 3, 5, 9, 10, 11, 13, 17, 21, 27, 31)}
        order = list(range(32))
        rng.shuffle(order)
        widths = [[3, 4, 1, 2], [2, 1, 4, 3]]
        send_tables(widths,
                    lambda symbol, layer, k: beam_ids[order[(16 * symbol + 4 * k + layer) % 32]],
                    rewritten)

    # layer 1 of the first symbol comes in two messages
    for symbol in range(2):
        for layer in range(4):
            runs = [(section_ids[symbol][layer][k], first + start, count)
                    for k, (start, count) in enumerate(FULL_TABLE_RUNS[symbol][layer])]
            parts = [runs[:3], runs[3:]] if (symbol, layer) == (0, 1) else [runs]
            for part in parts:
                stim.send(layer_layout(slot, EAXC[layer], part, symbol))
    stim.wait_out()


def case_slots():
    rng = random.Random(1005)
    stim = Stim("slots")
    stim.configure(EAXC, shifts=[7] * 8 + [6] * 8, prb_count=8, timeout=128)

    def plan(slot, beams, second=False):
        loaded = set()
        width = 2 if second else 3
        scaler = (0, 0x0C00 | 1300) if second else (1, 1800)
        layouts = [
            (EAXC[0], [(1, 0, 3, 4, 1, scaler), (17, 3, 5, width, 33, (0, 2047))]),
            (EAXC[1], [(1, 0, 8, 4, 5, (1, 1500))]),
            (EAXC[2], [(2, 0, 8, 2, 7, (0, 2000))]),
            (EAXC[3], [(3, 0, 4, 4, 1, (1, 1900)), (18, 4, 4, 4, 33, (1, 1700))]),
        ]
        for eaxc, layout in layouts:
            send_control(stim, slot, eaxc, layout, beams, loaded)
        return layouts

    # slot n: beam 7 referenced with no weights
    slot_n = Slot(1, 2, 0, rng)
    beams_n = {beam: (5, random_mantissas(rng)) for beam in (1, 33, 5)}
    layouts_n = plan(slot_n, beams_n)
    send_symbol(stim, slot_n, layouts_n, 0)
    send_symbol(stim, slot_n, layouts_n, 1)

    # slot n+1 reuses the ids with new weights while slot n is still queued
    slot_next = Slot(1, 2, 1, rng)
    beams_next = {beam: (5, random_mantissas(rng)) for beam in (1, 33, 5, 7)}
    layouts_next = plan(slot_next, beams_next, second=True)
    stim.gap(2700)
    send_symbol(stim, slot_next, layouts_next, 0)

    # map swap committed mid-slot applies from the next slot
    stim.ring_write(dm.REG_EAXC_MAP + 0, VALID | EAXC[1])
    stim.ring_write(dm.REG_EAXC_MAP + 1, VALID | EAXC[0])
    stim.commit()
    stim.wait(2700)
    send_symbol(stim, slot_next, layouts_next, 1)
    stim.wait_out()

    # slot n+2: the C-plane of the stream now on layer 0 is lost
    slot_late = Slot(1, 3, 0, rng)
    beams_late = {beam: (4, random_mantissas(rng)) for beam in (1, 33, 5, 7)}
    loaded = set()
    layouts_late = [
        (EAXC[1], [(1, 0, 8, 4, 5, (1, 1500))]),
        (EAXC[0], [(1, 0, 3, 4, 1, (1, 1800)), (17, 3, 5, 3, 33, (0, 2047))]),
        (EAXC[2], [(2, 0, 8, 2, 7, (0, 2000))]),
        (EAXC[3], [(3, 0, 4, 4, 1, (1, 1900)), (18, 4, 4, 4, 33, (1, 1700))]),
    ]
    for eaxc, layout in layouts_late[1:]:
        send_control(stim, slot_late, eaxc, layout, beams_late, loaded)

    # width of the lost section, for the encoder only
    slot_late.widths[(EAXC[1], 1)] = 4
    send_symbol(stim, slot_late, layouts_late, 0)
    send_symbol(stim, slot_late, layouts_late, 1)
    stim.gap(4200)
    stim.wait_out()
    stim.read_errors({"NO_SECTION": 2, "TIMEOUT": 2})
    stim.end()
    return stim


def case_ahead():
    rng = random.Random(1006)
    stim = Stim("ahead")
    stim.configure(EAXC, prb_count=8, timeout=128)
    slot = Slot(0, 4, 1, rng)
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 5)}
    loaded = set()
    layouts = []
    for layer in range(4):
        layout = [(1, 0, 3, 4, layer + 1, random_modulation(rng)),
                  (2, 3, 5, 3, (layer + 1) % 4 + 1, random_modulation(rng))]
        layouts.append((EAXC[layer], layout))
        send_control(stim, slot, EAXC[layer], layout, beams, loaded)

    # layer 0 two symbols ahead: its third symbol finds no free half
    send_symbol(stim, slot, layouts, 3, [0])
    send_symbol(stim, slot, layouts, 4, [0])
    send_symbol(stim, slot, layouts, 5, [0])
    send_symbol(stim, slot, layouts, 3, [1, 2, 3])
    send_symbol(stim, slot, layouts, 4, [1, 2, 3])
    stim.wait_out()
    send_symbol(stim, slot, layouts, 5, [1, 2, 3])
    stim.gap(4100)
    stim.wait_out()

    # layer 0 of the next symbol before the delayed layer 3
    send_symbol(stim, slot, layouts, 6, [0, 1, 2])
    send_symbol(stim, slot, layouts, 7, [0])
    send_symbol(stim, slot, layouts, 6, [3])
    send_symbol(stim, slot, layouts, 7, [1, 2, 3])
    stim.wait_out()
    first_beats(stim, rng)
    timeouts_behind_dropped_message(stim, rng, (0, 5, 1), older_prbs=2)
    timeouts_behind_dropped_message(stim, rng, (0, 6, 0), older_prbs=4)
    timeouts_in_reception(stim, rng)
    timeout_behind_two_messages(stim, rng)
    stim.read_errors({"UNKNOWN_EAXC": 41, "NO_HALF": 6, "TIMEOUT": 12})
    stim.end()
    return stim


def first_beats(stim, rng):
    """Four symbols, each alone in the block when its last message arrives after a pause.

    Each symbol opens while the one before it is read out, so the symbols take the two halves in
    turn. The closing sections have widths 4, 1, 3 and 2, so their last beats complete 4, 12, 2
    and 12 REs.
    """
    prb_count = 4
    stim.configure(EAXC, prb_count=prb_count, timeout=256)
    slot = Slot(0, 5, 0, rng)
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 5)}
    widths = [4, 1, 3, 2]
    loaded = set()
    layouts = []
    for layer in range(4):
        layout = [(1, 0, prb_count - 1, 4, layer + 1, random_modulation(rng)),
                  (2, prb_count - 1, 1, widths[layer], (layer + 1) % 4 + 1, random_modulation(rng))]
        layouts.append((EAXC[layer], layout))
        send_control(stim, slot, EAXC[layer], layout, beams, loaded)
    read_out = dm.CYCLES_PER_RE * dm.RE_PER_PRB * prb_count + dm.RELEASE_MARGIN + 200

    for symbol in range(4):
        for layer in range(4):
            eaxc, layout = layouts[layer]
            runs = [entry[:3] for entry in layout[:1 if layer == symbol else 2]]
            stim.send(layer_layout(slot, eaxc, runs, symbol))
        if symbol:
            stim.wait(read_out)
        eaxc, layout = layouts[symbol]
        section = slot.section(eaxc, *layout[1][:3])
        message = slot.data(eaxc, symbol, [section])
        stim.first_beat(FIRST_BEAT_CYCLES + closing_res(section))
        stim.send(message, {len(message.beats) - 1: CLOSING_PAUSE})
        stim.wait(FIRST_BEAT_WAIT)
    stim.wait_out()


def timeouts_behind_dropped_message(stim, rng, slot_key, older_prbs):
    """Two symbols open in the empty block, one layer each, and both time out while a third
    symbol's message, which finds no free half, pauses before its last beat. They close at the end
    of that message, and the older one's first beat is timed from its last beat. The older one
    holds older_prbs of layer 0, and with all four of them no open word is left to write.
    """
    timeout = 5
    prb_count = 4
    stim.configure(EAXC, prb_count=prb_count, timeout=timeout)
    slot = Slot(*slot_key, rng)
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 5)}
    loaded = set()
    for layer, width in ((0, 4), (1, 2), (3, 4)):
        layout = [(1, 0, prb_count, width, layer + 1, random_modulation(rng))]
        send_control(stim, slot, EAXC[layer], layout, beams, loaded)
    stim.send(slot.data(EAXC[0], 0, [slot.section(EAXC[0], 1, 0, older_prbs)]))
    stim.send(slot.data(EAXC[3], 1, [slot.section(EAXC[3], 1, 0, 2)]))

    # The model places a time-out only in a long idle stretch, so it does not see this message.
    # It takes no half and counts one NO_HALF, and both time-outs run out in its pause.
    section = slot.section(EAXC[1], 1, 0, prb_count)
    message = slot.data(EAXC[1], 2, [section])
    cycles = FIRST_BEAT_CYCLES_FLUSHED if older_prbs == prb_count else FIRST_BEAT_CYCLES
    stim.first_beat(cycles + closing_res(section))
    stim.send(message, {len(message.beats) - 1: 16 * timeout + CLOSING_PAUSE}, modelled=False)
    stim.model.count(dm.NO_HALF)
    stim.gap(16 * timeout + dm.TIMEOUT_MARGIN + 100)
    stim.wait_out()


def beat_offset(gaps, beat):
    """Cycles from the transfer of a message's beat 0 to that of the given beat."""
    return sum(gaps[index] + 2 if gaps.get(index) else 1 for index in range(1, beat + 1))


def expiry_gap(timeout, opening, message, gaps, beat):
    """Idle cycles from the last beat of the opening message to beat 0 of the next message, so
    that the time-out of the half opened by the opening message's section header (its beat 2)
    expires halfway through the input gap before the given beat of the next message.
    """
    header_to_last = len(opening.beats) - 3
    expiry = 16 * timeout + EXPIRY_DELAY - header_to_last
    return expiry - 2 - beat_offset(gaps, beat - 1) - (gaps[beat] + 2) // 2


def hold_idle(stim, cycles):
    """Idle input that the model does not see."""
    stim.add((dm.OP_GAP << 120) | cycles, modelled=False)


def timeouts_in_reception(stim, rng):
    """Time-outs that expire while a message is being received. Each symbol closes at the end of
    that message, and where the interface specification fixes the time, its first beat is timed
    from that message's last beat.

    The model places a time-out only in a long idle stretch, so it sees these messages without
    their input gaps and without the idle time before them. Where the message completes the
    symbol, the model closes it by completion and is told of the TIMEOUT.
    """
    timeout = 150
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 4)}

    # Layer 1's message has 60 idle cycles before every beat. The time-out expires 93 cycles
    # after its beat 0, before its section header, and then in the next symbol after the
    # header, before the payload.
    first = 20
    stim.configure([EAXC[0], EAXC[1], None, None], prb_first=first, prb_count=1,
                   timeout=timeout)
    stim.ring_read(dm.REG_STATUS, 1)
    slot = Slot(0, 7, 0, rng)
    stim.send(slot.control(EAXC[0], 4, [CSection(1, first, 1, 1, beams[1],
                                                 random_modulation(rng))]))
    stim.send(slot.control(EAXC[1], 2, [CSection(2, first, 1, 2, beams[2],
                                                 random_modulation(rng))]))
    for symbol, beat in ((0, 2), (1, 3)):
        opening = slot.data(EAXC[0], symbol, [slot.section(EAXC[0], 1, first, 1)])
        stim.send(opening)
        section = slot.section(EAXC[1], 2, first, 1)
        message = slot.data(EAXC[1], symbol, [section])
        gaps = {index: 60 for index in range(1, len(message.beats))}
        stim.first_beat(FIRST_BEAT_CYCLES + closing_res(section))
        hold_idle(stim, expiry_gap(timeout, opening, message, gaps, beat))
        stim.send(message, gaps, model_gaps=False)
        stim.model.count(dm.TIMEOUT)
        stim.wait(FIRST_BEAT_WAIT)
        stim.wait_out()

    # a range of two PRBs in a second slot
    stim.configure([EAXC[0], EAXC[1], None, None], prb_first=first, prb_count=2,
                   timeout=timeout)
    slot = Slot(0, 7, 1, rng)
    stim.send(slot.control(EAXC[0], 4, [CSection(1, first, 2, 1, beams[1],
                                                 random_modulation(rng))]))
    stim.send(slot.control(EAXC[1], 2, [
        CSection(2, first, 1, 2, beams[2], random_modulation(rng)),
        CSection(3, first + 1, 1, 3, beams[3], random_modulation(rng))]))

    def opened(symbol, prbs):
        message = slot.data(EAXC[0], symbol, [slot.section(EAXC[0], 1, first, prbs)])
        stim.send(message)
        return message

    def received_late(opening, message, gaps, beat):
        hold_idle(stim, expiry_gap(timeout, opening, message, gaps, beat))
        stim.send(message, gaps, model_gaps=False)

    # The interface specification gives no first-beat time for a symbol closed at the end of a
    # C-plane message or of a dropped message. Here the C-plane message rewrites the section row
    # and the beam of layer 0 after the expiry, and the symbol, read only after its close, must
    # show the new scaler and weights.
    opening = opened(0, 1)
    rewrite = slot.control(EAXC[0], 4, [CSection(1, first, 2, 1, (4, random_mantissas(rng)),
                                                 random_modulation(rng))])
    gaps = {index: 60 for index in range(1, len(rewrite.beats))}
    received_late(opening, rewrite, gaps, 2)
    stim.gap(16 * timeout + dm.TIMEOUT_MARGIN + 100)
    stim.wait_out()

    # message with an unmapped eAxC, then at once a section of the symbol, which finds its half
    # closed and which the model does not see
    opening = opened(1, 2)
    unmapped = data_message(0x0077, slot.key, 1, [USection(2, first, 1, 2, [])])
    received_late(opening, unmapped, {1: 60, 2: 60}, 2)
    stim.send(slot.data(EAXC[1], 1, [slot.section(EAXC[1], 2, first, 1)]), modelled=False)
    stim.model.count(dm.NO_HALF)
    stim.gap(16 * timeout + dm.TIMEOUT_MARGIN + 100)
    stim.wait_out()

    # between the two sections of layer 1's message, which then completes the symbol
    opening = opened(2, 2)
    last = slot.section(EAXC[1], 3, first + 1, 1)
    message = slot.data(EAXC[1], 2, [slot.section(EAXC[1], 2, first, 1), last])
    gaps = {4: 120, 5: CLOSING_PAUSE}
    stim.first_beat(FIRST_BEAT_CYCLES + closing_res(last))
    received_late(opening, message, gaps, 4)
    stim.model.count(dm.TIMEOUT)
    stim.wait(FIRST_BEAT_WAIT)
    stim.wait_out()

    # The hold ends with the message in reception at the expiry: unmapped messages follow it
    # back to back for longer than the time-out, and a section of the symbol after them finds
    # its half closed. The model closes the half in an idle stretch of its own.
    opening = opened(3, 1)
    message = slot.data(EAXC[1], 3, [slot.section(EAXC[1], 2, first, 1),
                                     slot.section(EAXC[1], 3, first + 1, 1)])
    gaps = {4: 120}
    received_late(opening, message, gaps, 4)
    stim.model.step((dm.OP_WAIT_CYCLES << 120) | (16 * timeout + dm.TIMEOUT_MARGIN))
    stream = data_message(0x0077, slot.key, 3, [USection(2, first, 2, 4,
                                                          random_codes(rng, 4, 2))])
    stream_gaps = {index: 20 for index in range(1, len(stream.beats))}
    for _ in range(STREAM_MESSAGES):
        stim.send(stream, stream_gaps, model_gaps=False)
    stim.send(slot.data(EAXC[0], 3, [slot.section(EAXC[0], 1, first + 1, 1)]))
    stim.gap(16 * timeout + dm.TIMEOUT_MARGIN + 100)
    stim.wait_out()


def timeout_behind_two_messages(stim, rng, hold=HALF_ONE_HOLD):
    """A symbol in the second half times out while two messages are in reception, the second
    one's first beat taken before the parser has finished the first. The first is a C-plane
    message and the second completes the symbol, which closes at its end and keeps its sections.

    The first symbol completes at once and is still being read out when the second opens, so
    the second takes half 1. The model sees the second symbol's messages without the idle time
    before them, closes it by completion and is told of the TIMEOUT.
    """
    timeout = 64
    prb_count = 8
    stim.configure([EAXC[0], EAXC[1], None, None], prb_count=prb_count, timeout=timeout)
    slot = Slot(0, 8, 0, rng)
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 4)}
    loaded = set()
    layouts = [(EAXC[0], [(1, 0, prb_count, 4, 1, random_modulation(rng))]),
               (EAXC[1], [(2, 0, prb_count // 2, 4, 2, random_modulation(rng)),
                          (3, prb_count // 2, prb_count // 2, 4, 3, random_modulation(rng))])]
    for eaxc, layout in layouts:
        send_control(stim, slot, eaxc, layout, beams, loaded)
    send_symbol(stim, slot, layouts, 0)

    # The expiry falls while the tail of a C-plane message with unused rows is parsed and the
    # next beat 0 waits.
    stim.send(layer_layout(slot, EAXC[0], [(1, 0, prb_count)], 1))
    hold_idle(stim, hold)
    rows = [CSection(section_id, 0, prb_count, 1, None, random_modulation(rng))
            for section_id in range(10, 16)]
    stim.send(slot.control(EAXC[0], 4, rows))
    runs = [entry[:3] for entry in layouts[1][1]]
    stim.send(layer_layout(slot, EAXC[1], runs, 1))
    stim.model.count(dm.TIMEOUT)
    stim.wait_out()


def standard_layouts(stim, slot, rng, beams, prb_count, widths=(4, 3, 2, 4)):
    split = prb_count // 3
    loaded = set()
    layouts = []
    for layer in range(4):
        layout = [(1, 0, split, widths[layer], layer + 1, random_modulation(rng)),
                  (2, split, prb_count - split, 4, (layer + 1) % 4 + 1,
                   random_modulation(rng))]
        layouts.append((EAXC[layer], layout))
        send_control(stim, slot, EAXC[layer], layout, beams, loaded)
    return layouts


def bad_revision(slot, symbol):
    return data_message(EAXC[0], slot, symbol, [], revision=2)


# CONFIGURATION HANDSHAKE
HANDSHAKE_ROUND = 150         # clk cycles, about six ring_clk cycles
HANDSHAKE_STEP = 6
HANDSHAKE_SETTLE = 300        # clk cycles for a count to reach the counter hold
SHORT_RESET = 4
WINDOW_OFFSET = 42            # sweep offset whose release lands in the copy window


def case_resets():
    rng = random.Random(1007)
    stim = Stim("resets")
    settings = dict(prb_count=4, timeout=256)
    stim.configure(EAXC, **settings)
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 5)}
    slot_a = Slot(3, 0, 0, rng)

    # core reset after an odd number of ring writes
    stim.ring_write(dm.REG_ANT_ENABLE, 0xFFFF)
    assert stim.ring_writes % 2 == 1
    layouts = standard_layouts(stim, slot_a, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_a, layouts, 0)
    send_symbol(stim, slot_a, layouts, 1, [0, 1])

    # the input is idle and ready and symbol 0 is streaming out when rst_n falls
    stim.wait(120)
    stim.core_reset(40)

    # first command after the reset is a beat
    layouts = standard_layouts(stim, slot_a, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_a, layouts, 3)
    send_symbol(stim, slot_a, layouts, 4)
    stim.wait_out()
    stim.send(bad_revision(slot_a.key, 5))
    stim.read_errors({"UNKNOWN_MSG": 1})

    # core reset after an even number of ring writes
    stim.ring_write(dm.REG_ANT_ENABLE, 0xFFFF)
    assert stim.ring_writes % 2 == 0
    send_symbol(stim, slot_a, layouts, 5)
    send_symbol(stim, slot_a, layouts, 6, [0, 1, 2])
    stim.wait(120)
    stim.core_reset(100)

    # first command after the reset is a ring access
    stim.ring_read(dm.REG_ID)
    layouts = standard_layouts(stim, slot_a, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_a, layouts, 7)
    send_symbol(stim, slot_a, layouts, 8)
    stim.wait_out()
    stim.read_errors({})
    stim.send(data_message(0x0077, slot_a.key, 9, []))

    # ring reset after an odd number of ring writes
    stim.ring_write(dm.REG_ANT_ENABLE, 0xFFFF)
    assert stim.ring_writes % 2 == 1
    send_symbol(stim, slot_a, layouts, 10)
    send_symbol(stim, slot_a, layouts, 11, [0, 1])
    stim.ring_reset(8)

    # packet in the first ring cycle after the reset is taken
    stim.ring_first(0, 0, dm.REG_EAXC_MAP + 3, VALID | 0x0077)
    stim.ring_read(dm.REG_EAXC_MAP + 3, VALID | 0x0077)
    send_symbol(stim, slot_a, layouts, 11, [2, 3])
    stim.wait(300)
    stim.read_errors({"UNKNOWN_EAXC": 1})
    stim.configure(EAXC, **settings)
    stim.ring_write(dm.REG_ANT_ENABLE, 0xFFFF)
    assert stim.ring_writes % 2 == 0
    stim.wait_out()

    # ring reset after an even number of ring writes
    slot_b = Slot(3, 0, 1, rng)
    layouts = standard_layouts(stim, slot_b, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_b, layouts, 0)
    send_symbol(stim, slot_b, layouts, 1, [0, 1])
    stim.ring_reset(20)

    # first command after the reset is a beat
    send_symbol(stim, slot_b, layouts, 1, [2, 3])
    stim.wait(300)
    stim.ring_read(dm.REG_PRB_RANGE, 0x00890000)

    # ring reset released in mid-packet: the packet is ignored
    stim.ring_first(0, 0, dm.REG_EAXC_MAP + 3, VALID | 0x0077, reset_cycles=6)
    stim.wait(300)
    stim.ring_read(dm.REG_EAXC_MAP + 3, 0)
    stim.configure(EAXC, **settings)
    stim.ring_read(dm.REG_STATUS, 1)
    stim.wait_out()
    slot_c = Slot(3, 1, 0, rng)
    layouts = standard_layouts(stim, slot_c, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_c, layouts, 0)
    stim.wait_out()
    stim.read_errors({"UNKNOWN_EAXC": 1})

    # a PRB count above 170 is taken as 170, so PRB 170 is out of range
    stim.configure(EAXC, prb_count=255, timeout=256)
    slot_d = Slot(3, 1, 1, rng)
    stim.send(slot_d.control(EAXC[0], 4, [CSection(1, 0, 170, 1, beams[1])]))
    stim.send(slot_d.data(EAXC[0], 0, [slot_d.section(EAXC[0], 1, 169, 1)]))
    stim.send(slot_d.data(EAXC[0], 0, [slot_d.section(EAXC[0], 1, 170, 1)]))
    stim.read_errors({"UNKNOWN_EAXC": 1, "MALFORMED": 1})

    # the reset drops the symbol that is still filling
    stim.core_reset(40)

    # core reset in the middle of a U-plane message, with the other layers of its symbol stored
    stim.configure(EAXC, **settings)
    slot_e = Slot(3, 2, 0, rng)
    layouts = standard_layouts(stim, slot_e, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_e, layouts, 0)
    stim.send(data_message(0x0077, slot_e.key, 1, []))
    stim.wait_out()
    stim.read_errors({"UNKNOWN_EAXC": 1})
    send_symbol(stim, slot_e, layouts, 1, [1, 2, 3])
    eaxc, layout = layouts[0]
    message = layer_layout(slot_e, eaxc, [entry[:3] for entry in layout], 1)
    cut = 7
    assert len(message.beats) > cut + 1 and message.beats[cut][0] >> 4 != 1
    stim.send(message, stop=cut)
    stim.core_reset(40)

    # the rest of the message is offered in the first cycle after the reset and is taken as a new
    # message, whose beat 0 breaks the rules, so it is dropped and counted once
    stim.send(message, first=cut)
    stim.read_errors({"UNKNOWN_MSG": 1})
    layouts = standard_layouts(stim, slot_e, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_e, layouts, 1)
    stim.wait_out()

    # core reset while a ring write passes the node and a symbol is leaving
    send_symbol(stim, slot_e, layouts, 2)
    stim.wait(120)
    stim.core_reset_in_packet(300, 2, 0, 0, dm.REG_ANT_ENABLE, 0x0FFF)

    # a C-plane beat in the first cycle after the reset starts a slot on the set held before it
    slot_f = Slot(3, 2, 1, rng)
    layouts = standard_layouts(stim, slot_f, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_f, layouts, 0)
    stim.wait_out()
    stim.ring_read(dm.REG_ANT_ENABLE, 0x0FFF)

    # core reset while a commit passes the node, with a symbol filling
    send_symbol(stim, slot_f, layouts, 1, [0, 1])
    stim.core_reset_in_packet(300, 2, 0, 0, dm.REG_COMMIT, 1)

    # the committed set reaches the core after the reset
    stim.send(bad_revision(slot_f.key, 2))
    stim.wait(dm.CONFIG_SETTLE)
    stim.ring_read(dm.REG_STATUS, 1)
    slot_g = Slot(3, 3, 0, rng)
    layouts = standard_layouts(stim, slot_g, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_g, layouts, 0)
    stim.wait_out()
    stim.read_errors({"UNKNOWN_MSG": 1})

    # core reset while m_axis_tready is held low and the output window holds two symbols
    stim.ready_mode(2)
    send_symbol(stim, slot_g, layouts, 1)
    send_symbol(stim, slot_g, layouts, 2)
    stim.wait(3000)
    stim.core_reset(40)

    # m_axis_tready rises and a beat is offered in the first cycle after the reset
    stim.ready_mode(0)
    slot_h = Slot(3, 3, 1, rng)
    layouts = standard_layouts(stim, slot_h, rng, beams, settings["prb_count"])
    send_symbol(stim, slot_h, layouts, 0)
    stim.wait_out()

    # as above, with m_axis_tready still low long after the reset, so a held beat would show
    stim.ready_mode(2)
    send_symbol(stim, slot_h, layouts, 1)
    send_symbol(stim, slot_h, layouts, 2)
    stim.wait(3000)
    stim.core_reset(40)
    slot_i = Slot(3, 4, 0, rng)
    layouts = standard_layouts(stim, slot_i, rng, beams, settings["prb_count"])
    stim.wait(200)
    stim.ready_mode(0)
    send_symbol(stim, slot_i, layouts, 0)
    stim.wait_out()
    stim.read_errors({})

    # Short core resets at offsets spread over one round of the configuration handshake, each
    # with a count in the counter hold, so that some release falls while the ring side sees the
    # acknowledge and may copy the hold
    for offset in range(0, HANDSHAKE_ROUND, HANDSHAKE_STEP):
        stim.send(bad_revision(slot_i.key, 1))
        stim.wait(HANDSHAKE_SETTLE + offset)
        stim.core_reset(SHORT_RESET)

        # This release was measured to fall in the copy window. The ring's copy at the end of
        # that window, read before the next handshake refreshes it, still holds the count from
        # before the reset. The model allows no ERRORS read inside its settle time.
        if offset == WINDOW_OFFSET:
            stim.add((dm.OP_RING_READ << 120) | (FULL_MASK << 64) | (dm.REG_ERRORS_0 << 32) | 1,
                     modelled=False)
    stim.send(bad_revision(slot_i.key, 1))
    stim.read_errors({"UNKNOWN_MSG": 1})
    stim.end()
    return stim


def case_swap():
    rng = random.Random(1008)
    stim = Stim("swap")
    stim.configure(EAXC, prb_count=10, timeout=256)

    def control(slot):
        beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 5)}
        loaded = set()
        layouts = []
        for layer in range(4):
            layout = [(1, 0, 10, 4, layer + 1, random_modulation(rng))]
            layouts.append((EAXC[layer], layout))
            send_control(stim, slot, EAXC[layer], layout, beams, loaded)
        return layouts

    slot_a = Slot(5, 0, 0, rng)
    layouts = control(slot_a)
    send_symbol(stim, slot_a, layouts, 0)

    # first write of the swap, then a symbol and a slot start before the second
    stim.ring_write(dm.REG_EAXC_MAP + 0, VALID | EAXC[1])
    send_symbol(stim, slot_a, layouts, 1)
    stim.wait_out()
    slot_b = Slot(5, 0, 1, rng)
    layouts = control(slot_b)
    send_symbol(stim, slot_b, layouts, 0)
    stim.ring_write(dm.REG_EAXC_MAP + 1, VALID | EAXC[0])
    stim.commit()
    stim.wait(400)
    stim.ring_read(dm.REG_STATUS, 1)

    # the rest of the slot keeps its map
    send_symbol(stim, slot_b, layouts, 1)
    stim.wait_out()
    slot_c = Slot(5, 1, 0, rng)
    layouts = control(slot_c)
    send_symbol(stim, slot_c, layouts, 0)
    send_symbol(stim, slot_c, layouts, 1)
    stim.wait_out()
    stim.read_errors({})
    stim.end()
    return stim


def case_backpressure():
    rng = random.Random(1009)
    stim = Stim("backpressure")
    stim.configure(EAXC, prb_count=12, timeout=256)
    slot = Slot(6, 0, 0, rng)
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 5)}
    loaded = set()
    layouts = []
    for layer in range(4):
        layout = [(1, 0, 5, 4, layer + 1, random_modulation(rng)),
                  (2, 5, 7, 3, (layer + 2) % 4 + 1, random_modulation(rng))]
        layouts.append((EAXC[layer], layout))
        send_control(stim, slot, EAXC[layer], layout, beams, loaded)

    def symbol_with_gaps(symbol):
        for eaxc, layout in layouts:
            message = layer_layout(slot, eaxc, [entry[:3] for entry in layout], symbol)
            gaps = {index: rng.randint(1, 8) for index in range(1, len(message.beats))
                    if rng.random() < 0.3}
            stim.send(message, gaps)

    stim.ready_mode(1, 0x1234ABCD)
    symbol_with_gaps(0)
    symbol_with_gaps(1)

    # hold the output until the window is full
    stim.ready_mode(2)
    stim.wait(5000)
    stim.ready_mode(1, 0x0BADF00D)
    stim.wait_out()
    symbol_with_gaps(2)
    symbol_with_gaps(3)
    stim.wait(2000)
    stim.ready_mode(2)
    stim.wait(3000)
    stim.ready_mode(1, 0x00C0FFEE)
    stim.wait_out()
    stim.read_errors({})
    stim.end()
    return stim


def case_errors():
    rng = random.Random(1010)
    stim = Stim("errors")
    stim.configure(EAXC, prb_count=10, timeout=128)

    # ring node: registers, forwarding and a partial packet
    stim.ring_read(dm.REG_ID, dm.ID_VALUE)
    stim.ring_read(0x30, 0)
    stim.ring_write(dm.REG_ID, 0x12345678)
    stim.ring_read(dm.REG_ID, dm.ID_VALUE)
    stim.ring_write(0x31, 0xCAFEF00D)
    stim.ring_read(0x31, 0)
    stim.ring_read(dm.REG_COMMIT, 0)
    stim.ring_read(dm.REG_STATUS, 1)
    stim.ring_read(dm.REG_EAXC_MAP + 2, VALID | EAXC[2])
    stim.ring_pass(0, 1, dm.REG_EAXC_MAP + 0, VALID | 0x0555)
    stim.ring_pass(1, 2, dm.REG_ID, 0)
    stim.ring_pass(0, 3, dm.REG_ANT_ENABLE, 0x0000)
    stim.ring_pass(2, 0, dm.REG_EAXC_MAP + 1, 0x01234567)
    stim.ring_pass(3, 5, dm.REG_ERRORS_0, 0x89ABCDEF)
    stim.ring_glitch(3)
    stim.ring_read(dm.REG_EAXC_MAP + 0, VALID | EAXC[0])
    stim.ring_glitch(5)
    stim.ring_read(dm.REG_ANT_ENABLE, 0xFFFF)

    # staging registers keep only their fields, and nothing reaches the core without a commit
    for address in sorted(dm.STAGING_MASKS):
        stim.ring_write(address, 0xFFFFFFFF)
    stim.read_registers()
    stim.configure(EAXC, prb_count=10, timeout=128)

    # slot A tables, with an invalid weight header that must leave beam 4 as it was
    slot_a = Slot(2, 0, 0, rng)
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 5)}
    loaded = set()
    layouts = [
        (EAXC[0], [(1, 0, 5, 4, 1, (1, 1800)), (2, 5, 5, 3, 2, (0, 2047))]),
        (EAXC[1], [(1, 0, 10, 4, 3, (1, 1600))]),
        (EAXC[2], [(1, 0, 10, 2, 2, (0, 1900))]),
        (EAXC[3], [(1, 0, 10, 4, 4, (1, 1700))]),
    ]
    for eaxc, layout in layouts:
        send_control(stim, slot_a, eaxc, layout, beams, loaded)
    stim.send(slot_a.control(EAXC[3], 4, [
        CSection(1, 0, 10, 4, (7, random_mantissas(rng)), (1, 1234), bad_header=True)]))

    # malformed C-plane: truncated, numPrbc 0, zero extension length
    stim.send(slot_a.control(EAXC[1], 4, [CSection(50, 0, 10, 9), CSection(51, 0, 10, 9)],
                             declared=3))
    stim.send(slot_a.control(EAXC[1], 4, [CSection(52, 0, 10, 9), CSection(53, 0, 0, 9)]))
    stim.send(slot_a.control(EAXC[2], 4, [CSection(54, 0, 10, 9, extras=[(6, 0)]),
                                          CSection(55, 0, 10, 9)]))
    stim.send(slot_a.control(EAXC[2], 4, [CSection(56, 0, 10, 9, extras=[(11, 4)],
                                                   modulation=(1, 1000))]))

    # unknown messages
    key = slot_a.key
    stim.send(control_message(EAXC[0], key, 0, 4, [CSection(60, 0, 4, 1)], revision=2))
    stim.send(data_message(EAXC[0], key, 0, [], message_type=5))
    stim.send(data_message(EAXC[0], key, 0, [], direction=0))
    stim.send(data_message(EAXC[0], key, 0, [], version=2))
    stim.send(control_message(EAXC[0], key, 0, 4, [CSection(60, 0, 4, 1)], section_type=3))
    stim.send(control_message(EAXC[0], key, 0, 4, [CSection(60, 0, 4, 1)], method=1))
    stim.send(control_message(EAXC[0], key, 0, 0, [CSection(60, 0, 4, 1)]))
    stim.send(data_message(EAXC[0], (key[0], key[1], 2), 0, []))
    stim.send(data_message(EAXC[0], key, 14, []))

    # unknown eAxC
    stim.send(data_message(0x0055, key, 0, [slot_a.section(EAXC[0], 1, 0, 5)]))
    stim.send(control_message(0x0056, key, 0, 4, [CSection(60, 0, 4, 1)]))

    # eAxCs one bit away from a mapped one
    for eaxc in EAXC:
        for bit in range(16):
            codes = random_codes(rng, 4, 1)
            stim.send(data_message(eaxc ^ (1 << bit), key, 0, [USection(1, 0, 1, 4, codes)]))

    # symbol 0: out of range, out of order, numPrbu 0
    section = slot_a.section
    stim.send(slot_a.data(EAXC[1], 0, [section(EAXC[1], 1, 8, 3), section(EAXC[1], 1, 0, 10)]))
    stim.send(slot_a.data(EAXC[2], 0, [section(EAXC[2], 1, 5, 5), section(EAXC[2], 1, 0, 5)]))
    stim.send(slot_a.data(EAXC[0], 0, [section(EAXC[0], 1, 0, 5), section(EAXC[0], 2, 5, 5)]))
    stim.send(slot_a.data(EAXC[3], 0, [section(EAXC[3], 1, 0, 10),
                                       USection(1, 0, 0, 4, [])]))

    # symbol 1: ninth section of a layer, then time-out
    stim.send(slot_a.data(EAXC[0], 1, [section(EAXC[0], 1, prb, 1) for prb in range(9)]))
    send_symbol(stim, slot_a, layouts, 1, [1, 2, 3])
    stim.gap(4200)

    # unknown section, and a slot that the parity does not hold
    stim.send(slot_a.data(EAXC[0], 2, [section(EAXC[0], 99, 0, 5, width=4),
                                       section(EAXC[0], 2, 5, 5)]))
    stim.send(data_message(EAXC[1], (2, 1, 0), 2, [USection(1, 0, 10, 4,
                                                            random_codes(rng, 4, 10))]))
    stim.wait_out()

    # closed half, no free half, last released symbol
    send_symbol(stim, slot_a, layouts, 2, [0, 1, 2])
    send_symbol(stim, slot_a, layouts, 3)
    stim.send(slot_a.data(EAXC[0], 3, [section(EAXC[0], 1, 0, 5)]))
    stim.send(slot_a.data(EAXC[1], 4, [section(EAXC[1], 1, 0, 4), section(EAXC[1], 1, 4, 6)]))
    send_symbol(stim, slot_a, layouts, 2, [3])
    stim.wait_out()
    stim.send(slot_a.data(EAXC[2], 3, [section(EAXC[2], 1, 0, 10)]))

    # slot B: full section and beam rows, then a truncated section
    slot_b = Slot(2, 0, 1, rng)
    first = [CSection(100 + k, 0, 10, 200 + k, (4, random_mantissas(rng)), (0, 1500 + k))
             for k in range(16)]
    stim.send(slot_b.control(EAXC[0], 2, first))
    second = [CSection(116 + k, 0, 10, 216 + k, (4, random_mantissas(rng)))
              for k in range(16)]
    stim.send(slot_b.control(EAXC[0], 2, second))
    stim.send(slot_b.control(EAXC[0], 2, [CSection(132, 0, 10, 232, (4, random_mantissas(rng)))]))
    filler = [CSection(133 + k, 0, 10, 200 + k) for k in range(31)]
    stim.send(slot_b.control(EAXC[0], 2, filler))
    stim.send(slot_b.control(EAXC[1], 2, [CSection(100, 0, 10, 201)]))
    stim.send(slot_b.control(EAXC[0], 2, [CSection(100, 0, 10, 203, modulation=(1, 1999))]))
    truncated = slot_b.data(EAXC[0], 0, [slot_b.section(EAXC[0], 132, 0, 5),
                                         slot_b.section(EAXC[0], 100, 5, 5)])
    truncated.truncate(len(truncated.beats) - 2)
    stim.send(truncated)
    stim.send(slot_b.data(EAXC[1], 0, [slot_b.section(EAXC[1], 100, 0, 10, width=2)]))
    stim.gap(4200)
    stim.wait_out()
    message_corners(stim, rng)
    stim.read_errors({"UNKNOWN_MSG": 10, "UNKNOWN_EAXC": 66, "MALFORMED": 12, "TABLE_FULL": 2,
                      "NO_SECTION": 3, "NO_HALF": 4, "ORDER": 2, "TIMEOUT": 2})
    stim.end()
    return stim


def message_corners(stim, rng):
    """Messages cut at every stage of a C-plane section, input gaps inside C-plane messages,
    trailing sections beyond numberOfSections, and a U-plane section that ends at its header.

    Counts one UNKNOWN_MSG and five MALFORMED.
    """
    slot = Slot(0xE7, 0x9, 0, rng)
    weights = {beam: (rng.randint(3, 6), random_mantissas(rng))
               for beam in (0x0101, 0x0202, 0x0404, 0x0505, 0x0606)}

    # gaps before a section header, an extension and inside the weights
    message = slot.control(EAXC[0], 3, [
        CSection(1, 0, 10, 0x0101, weights[0x0101], random_modulation(rng)),
        CSection(9, 0, 10, 0x0606, weights[0x0606])])
    stim.send(message, {2: 12, 3: 5, 5: 2, 6: 7, 9: 20, 10: 1, 13: 6})

    # the second section is beyond numberOfSections and must be ignored
    stim.send(slot.control(EAXC[1], 4, [
        CSection(2, 0, 10, 0x0202, weights[0x0202], random_modulation(rng)),
        CSection(2, 0, 10, 0x0303, modulation=(1, 100))], declared=1))

    # a dropped section's weights are not loaded, so section 3 has no weights
    stim.send(slot.control(EAXC[2], 2, [CSection(3, 0, 0, 0x0404, weights[0x0404])]))
    stim.send(slot.control(EAXC[2], 2, [CSection(3, 0, 10, 0x0404, None, random_modulation(rng)),
                                        CSection(4, 0, 10, 0x0101)]))
    stim.send(slot.control(EAXC[3], 1, [CSection(5, 0, 10, 0x0606, None, (0, 0x0FFF))]))

    # cut after a header that announces an extension, inside weights, inside a skipped extension
    stim.send(slot.control(EAXC[3], 1, [CSection(6, 0, 10, 0x0707, None, (1, 500))]).truncate(3))
    stim.send(slot.control(EAXC[0], 3, [CSection(7, 0, 10, 0x0505, weights[0x0505])]).truncate(5))
    stim.send(slot.control(EAXC[1], 4, [CSection(8, 0, 10, 0x0202, extras=[(11, 4)])]).truncate(4))

    # a message of one beat
    stim.send(Message([ecpri_header(dm.MSG_CONTROL, EAXC[0], 0, 0)]))

    # layer 0 skips PRBs 6 and 7, whose section ends at its header
    stim.send(slot.data(EAXC[0], 0, [slot.section(EAXC[0], 1, 0, 6)]))
    stim.send(slot.data(EAXC[0], 0, [slot.section(EAXC[0], 1, 6, 2)]).truncate(3))
    stim.send(slot.data(EAXC[0], 0, [slot.section(EAXC[0], 9, 8, 2)]))
    stim.send(slot.data(EAXC[1], 0, [slot.section(EAXC[1], 2, 0, 10)]))
    stim.send(slot.data(EAXC[2], 0, [slot.section(EAXC[2], 3, 0, 5),
                                     slot.section(EAXC[2], 4, 5, 5)]))
    stim.send(slot.data(EAXC[3], 0, [slot.section(EAXC[3], 5, 0, 10)]))
    stim.wait_out()


def extreme_codes(rng, width, num_prb, pattern):
    low = 1 << (width - 1)
    high = low - 1
    codes = []
    for index in range(dm.RE_PER_PRB * num_prb):
        if pattern == "high":
            codes.append((high, high))
        elif pattern == "low":
            codes.append((low, low))
        elif pattern == "mixed":
            codes.append(((high, low), (low, high), (high, 0), (0, low))[index % 4])
        else:
            codes.append((rng.randrange(1 << width), rng.randrange(1 << width)))
    return codes


def case_extremes():
    rng = random.Random(1011)
    stim = Stim("extremes")
    shifts = list(range(16))
    stim.configure(EAXC, ant_enable=0xEFF7, shifts=shifts, prb_count=8, timeout=256)

    # saturating, tied and plain weights
    beams = {
        1: (15, [(127, 127)] * 16),
        2: (15, [(-128, -128)] * 16),
        3: (11, [(127, -128), (-128, 127)] * 8),
        4: (0, [(8, -8), (24, -24), (-40, 56), (7, -9)] * 4),
        5: (3, [(rng.choice([-127, -1, 1, 127]), rng.choice([-125, -3, 3, 125]))
                for _ in range(16)]),
        6: (4, [(127, -128), (-128, 127), (1, -1), (0, 0)] * 4),
        7: (12, [(127, 127), (-128, -128), (64, -64), (-1, 1)] * 4),
        8: (rng.randint(5, 9), random_mantissas(rng)),
    }

    # every width, scaler extremes and csf 0 and 1
    plans = [
        [(1, 0, 2, 1, 1, (1, 0x07FF)), (2, 2, 2, 1, 4, (0, 0x07FF)),
         (3, 4, 2, 1, 5, (1, 0x0001)), (4, 6, 2, 1, 6, (1, 0x0FFF))],
        [(1, 0, 3, 2, 2, (0, 0x07FF)), (2, 3, 2, 2, 7, (1, 0x7FFF)),
         (3, 5, 3, 2, 8, None)],
        [(1, 0, 4, 3, 3, (1, 0x07FF)), (2, 4, 4, 3, 1, (0, 0x1555))],
        [(1, 0, 2, 4, 2, (1, 0x07FF)), (2, 2, 2, 4, 1, (0, 0x07FF)),
         (3, 4, 4, 4, 7, (1, 0x3AAB))],
    ]

    def control(slot):
        loaded = set()
        layouts = []
        for layer, plan in enumerate(plans):
            layout = [entry[:5] + (entry[5],) for entry in plan]
            layouts.append((EAXC[layer], layout))
            sections = {}
            for section_id, start, count, width, beam, modulation in layout:
                weights = None
                if beam not in loaded:
                    weights = beams[beam]
                    loaded.add(beam)
                sections.setdefault(width, []).append(
                    CSection(section_id, start, count, beam, weights, modulation))
            for width, group in sections.items():
                stim.send(slot.control(EAXC[layer], width, group))
        return layouts

    def symbol(slot, layouts, number, pattern):
        for eaxc, layout in layouts:
            sections = [slot.section(eaxc, entry[0], entry[1], entry[2],
                                     extreme_codes(rng, entry[3], entry[2], pattern))
                        for entry in layout]
            stim.send(slot.data(eaxc, number, sections))

    slot_a = Slot(7, 0, 0, rng)
    layouts = control(slot_a)
    symbol(slot_a, layouts, 0, "high")
    symbol(slot_a, layouts, 1, "low")
    stim.wait_out()
    symbol(slot_a, layouts, 2, "mixed")
    symbol(slot_a, layouts, 3, "random")
    stim.wait_out()

    # second slot: shifts 0, 3, 12 and 15 only
    stim.configure(EAXC, ant_enable=0x7FFE, shifts=[0, 15, 3, 12] * 4, prb_count=8,
                   timeout=256)
    slot_b = Slot(7, 0, 1, rng)
    layouts = control(slot_b)
    symbol(slot_b, layouts, 0, "high")
    symbol(slot_b, layouts, 1, "low")
    stim.wait_out()
    symbol(slot_b, layouts, 2, "mixed")
    symbol(slot_b, layouts, 3, "random")
    stim.wait_out()
    stim.read_errors({})
    stim.end()
    return stim


def case_tables():
    stim = Stim("tables")

    # Every key bit of every section and beam row of both parities is stored as 0 and as 1.
    # A row rewritten after a failed search would take a row that an aliased key left free,
    # so each row is stored once.
    for parity, frames in ((0, (0x31, 0x32)), (1, (0x33, 0x34))):
        for frame, inverted in zip(frames, (False, True)):
            full_tables(stim, random.Random(1012), (frame, 0x2, parity), inverted, rewrite=False)

    # slot n + 2 starts while m_axis_tready holds a symbol of slot n half read, so the
    # parity's copy changes under it
    rng = random.Random(1013)
    stim.configure(EAXC, shifts=[5] * 16, prb_count=24, timeout=256)
    beams = {beam: (5, random_mantissas(rng)) for beam in range(1, 5)}
    layouts = [(EAXC[layer], [(1, 0, 24, 4 - layer, layer + 1, random_modulation(rng))])
               for layer in range(4)]

    def control(slot):
        messages = []
        for eaxc, layout in layouts:
            section_id, start, count, width, beam, modulation = layout[0]
            messages.append(slot.control(eaxc, width, [
                CSection(section_id, start, count, beam, beams[beam], modulation)]))
        return messages

    slot_n = Slot(0x35, 0x7, 0, rng)
    for message in control(slot_n):
        stim.send(message)
    stim.ready_mode(2)
    send_symbol(stim, slot_n, layouts, 0)
    stim.wait(3000)
    stim.ring_write(dm.REG_ANT_ENABLE, 0xBD7E)
    stim.ring_write(dm.REG_GAIN_SHIFT_LO, 0x9876_5432)
    stim.ring_write(dm.REG_GAIN_SHIFT_HI, 0x2345_6789)
    stim.commit()
    stim.wait(400)

    # The model takes a new slot of a parity that a closed half still uses as a race. Slot
    # n + 2 repeats slot n's rows, and each layer of the held symbol has one section, so the
    # symbol reads no row after its first RE. By the interface specification it keeps the
    # enables and gain shifts of its first RE, which are what the model gives it. The repeat
    # after the read-out finds every row as stored and lets the model open the slot.
    slot_late = Slot(0x35, 0x8, 0, rng)
    late_control = control(slot_late)
    for message in late_control:
        stim.send(message, modelled=False)
    stim.wait(200)
    stim.ready_mode(0)
    stim.wait_out()
    for message in late_control:
        stim.send(message)
    send_symbol(stim, slot_late, layouts, 1)
    stim.wait_out()
    stim.read_errors({})
    stim.end()
    return stim


CASE_BUILDERS = [case_full, case_partial, case_idle, case_sections, case_slots, case_ahead,
                 case_resets, case_swap, case_backpressure, case_errors, case_extremes,
                 case_tables]


def main():
    total = 0
    for builder in CASE_BUILDERS:
        stim = builder()
        stim.save()
        beats = sum(1 for entry in stim.model.expect if entry[0] == dm.KIND_BEAT)
        total += stim.model.now
        print("%-13s %6d stimulus words %6d output beats %8d cycles (estimate)"
              % (stim.name, len(stim.words), beats, stim.model.now))
    print("%-13s %53d cycles (estimate)" % ("total", total))


if __name__ == "__main__":
    main()
