# Message-level reference model of the downlink expander and precoder, driven by the
# testbench's stimulus words.
#
# The hardware's timing is abstracted by these rules, and the case generator builds every
# case so that they hold:
# - Messages take effect in stream order, each one completely, at its last beat.
# - A half closes by completion right after the message that completes it.
# - A half closes by time-out only inside a GAP or WAIT_CYCLES, once such idle cycles since
#   its opening reach 16 * RX_TIMEOUT + 2,000. A case fails to build if the time-out might
#   fire anywhere else (beats are counted as 2 cycles each, ring packets as 600).
# - Ready halves are released (read out completely) at WAIT_OUT, at END, and inside a GAP or
#   WAIT_CYCLES with m_axis_tready held high when the idle time covers 16 * REs + 1,000
#   cycles per half, counted from the later of the idle start and the half's time-out.
# - A committed set, and the reset set after a ring reset, reach the core after 400 idle
#   cycles. ERRORS registers follow the core counters after 500 idle cycles.
# - A core reset clears every core table, half and counter, and the beats taken of the message
#   that it cuts are lost. The next beat is beat 0 of a new message. The phase's beats stop at
#   an unknown point, so the expected list holds every beat that could still come out. A ring
#   packet that the reset falls into takes effect after it.
# A case that would depend on a race (a half that may or may not have been released, a row
# rewritten while a closed half still reads it) raises CaseError.

from dataclasses import dataclass, field

NUM_LAYERS = 4
NUM_ANTENNAS = 16
RE_PER_PRB = 12
SECTION_ROWS = 64
BEAM_ROWS = 32
RUN_ENTRIES = 8
MAX_PRB_COUNT = 170

CYCLES_PER_RE = 16
TIMEOUT_MARGIN = 2000
RELEASE_MARGIN = 1000
CONFIG_SETTLE = 400
ERRORS_SETTLE = 500
BEAT_CYCLES_MAX = 2
RING_CYCLES_MAX = 600
RING_CYCLES_TYPICAL = 250

# STIMULUS OPCODES
OP_BEAT = 0x01
OP_GAP = 0x02
OP_RING_WRITE = 0x03
OP_RING_READ = 0x04
OP_RING_PASS = 0x05
OP_WAIT_OUT = 0x06
OP_CORE_RESET = 0x07
OP_RING_RESET = 0x08
OP_READY_MODE = 0x09
OP_WAIT_CYCLES = 0x0A
OP_RING_GLITCH = 0x0B
OP_RING_FIRST = 0x0C
OP_FIRST_BEAT = 0x0D
OP_END = 0x0F

# EXPECT KINDS
KIND_BEAT = 0x00          # bit 0 of the kind carries tlast
KIND_PHASE_END = 0x02
KIND_END = 0x0F

# REGISTERS
REG_ID = 0x00
REG_COMMIT = 0x01
REG_STATUS = 0x02
REG_EAXC_MAP = 0x10
REG_ANT_ENABLE = 0x14
REG_GAIN_SHIFT_LO = 0x15
REG_GAIN_SHIFT_HI = 0x16
REG_PRB_RANGE = 0x17
REG_RX_TIMEOUT = 0x18
REG_ERRORS_0 = 0x20
REG_ERRORS_1 = 0x21
ID_VALUE = 0x444C5001

STAGING_MASKS = {
    REG_EAXC_MAP + 0: 0x0001FFFF,
    REG_EAXC_MAP + 1: 0x0001FFFF,
    REG_EAXC_MAP + 2: 0x0001FFFF,
    REG_EAXC_MAP + 3: 0x0001FFFF,
    REG_ANT_ENABLE: 0x0000FFFF,
    REG_GAIN_SHIFT_LO: 0xFFFFFFFF,
    REG_GAIN_SHIFT_HI: 0xFFFFFFFF,
    REG_PRB_RANGE: 0x00FF03FF,
    REG_RX_TIMEOUT: 0x0000FFFF,
}
STAGING_RESET = {address: 0 for address in STAGING_MASKS}
STAGING_RESET[REG_PRB_RANGE] = 0x00890000
STAGING_RESET[REG_RX_TIMEOUT] = 4096

# ERROR COUNTERS
UNKNOWN_MSG = 0
UNKNOWN_EAXC = 1
MALFORMED = 2
TABLE_FULL = 3
NO_SECTION = 4
NO_HALF = 5
ORDER = 6
TIMEOUT = 7
ERROR_NAMES = ["UNKNOWN_MSG", "UNKNOWN_EAXC", "MALFORMED", "TABLE_FULL",
               "NO_SECTION", "NO_HALF", "ORDER", "TIMEOUT"]

# MESSAGE CONSTANTS
MSG_IQ_DATA = 0
MSG_CONTROL = 2
EXT_WEIGHTS = 1
EXT_MODULATION = 4
BFW_COMP_HDR = 0x81
DEFAULT_SCALER = 0x07FF


class CaseError(Exception):
    """The stimulus depends on a race or on behaviour the specification leaves open."""


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def expand_weight(mantissa, exponent):
    return sat(rnd(mantissa << exponent, 4), 12)


def expand_symbol(code, width, csf, scaler):
    constellation = 2 * signed(code, width) + csf
    mantissa = scaler & 0x7FF
    exponent = (scaler >> 11) & 0xF
    return sat(rnd(constellation * mantissa, width + exponent), 12)


def precode(layers, shift):
    """layers: list of ((sI, sQ), (wI, wQ)) of the active layers of one antenna."""
    acc_i = 0
    acc_q = 0
    for (s_i, s_q), (w_i, w_q) in layers:
        acc_i += s_i * w_i - s_q * w_q
        acc_q += s_i * w_q + s_q * w_i
    return sat(rnd(acc_i, shift), 16), sat(rnd(acc_q, shift), 16)


# CONFIGURATION

@dataclass
class Config:
    map_valid: list
    map_eaxc: list
    ant_enable: int
    gain_shift: list
    prb_first: int
    prb_count: int
    rx_timeout: int

    @classmethod
    def from_registers(cls, regs):
        maps = [regs[REG_EAXC_MAP + layer] for layer in range(NUM_LAYERS)]
        shifts = [(regs[REG_GAIN_SHIFT_LO] >> (4 * a)) & 0xF for a in range(8)]
        shifts += [(regs[REG_GAIN_SHIFT_HI] >> (4 * a)) & 0xF for a in range(8)]
        count = (regs[REG_PRB_RANGE] >> 16) & 0xFF
        timeout = regs[REG_RX_TIMEOUT] & 0xFFFF
        return cls(
            map_valid=[(value >> 16) & 1 for value in maps],
            map_eaxc=[value & 0xFFFF for value in maps],
            ant_enable=regs[REG_ANT_ENABLE] & 0xFFFF,
            gain_shift=shifts,
            prb_first=regs[REG_PRB_RANGE] & 0x3FF,
            prb_count=min(max(count, 1), MAX_PRB_COUNT),
            rx_timeout=timeout if timeout else 65536,
        )

    def layer_of(self, eaxc):
        for layer in range(NUM_LAYERS):
            if self.map_valid[layer] and self.map_eaxc[layer] == eaxc:
                return layer
        return None

    def mapped_layers(self):
        return [layer for layer in range(NUM_LAYERS) if self.map_valid[layer]]


# TABLES

@dataclass
class SectionRow:
    layer: int
    section_id: int
    width: int
    csf: int
    scaler: int
    weight_row: int
    weight_valid: int


@dataclass
class Parity:
    slot_key: int = None
    config: Config = None
    sections: list = field(default_factory=list)
    beams: list = field(default_factory=list)        # [beam_id, weights]

    def find_section(self, layer, section_id):
        for index, row in enumerate(self.sections):
            if row.layer == layer and row.section_id == section_id:
                return index
        return None

    def find_beam(self, beam_id):
        for index, (stored_id, _) in enumerate(self.beams):
            if stored_id == beam_id:
                return index
        return None


# JOIN HALVES

@dataclass
class LayerFill:
    position: int = 0
    runs: list = field(default_factory=list)         # (first, count, section row)
    slots: dict = field(default_factory=dict)        # RE slot -> byte {I code, Q code}


@dataclass
class Half:
    key: int
    parity: int
    order: int
    layers: list
    state: str = "filling"
    idle_low: int = 0
    busy_high: int = 0
    ready_offset: int = 0
    beats: list = None
    ready_time: int = 0


class DlpModel:

    def __init__(self):
        self.expect = []
        self.log = []
        self.ring_reset_state()
        self.core_reset_state()
        self.ready_mode = 0
        self.pending = []
        self.finished = False
        self.now = 0
        self.output_end = 0

    # RESET STATE

    def ring_reset_state(self):
        self.staging = dict(STAGING_RESET)
        self.committed = dict(STAGING_RESET)
        self.latest = Config.from_registers(self.committed)
        self.config_settle = CONFIG_SETTLE
        self.errors_settle = ERRORS_SETTLE
        self.status_known = False

    def core_reset_state(self):
        self.counters = [0] * 8
        self.parities = [Parity(), Parity()]
        self.halves = []
        self.half_order = 0
        self.last_released = None
        self.errors_settle = ERRORS_SETTLE

    # RUN A STIMULUS LIST

    def run(self, words):
        for word in words:
            self.step(word)
        return self.expect_words()

    def step(self, word):
        opcode = (word >> 120) & 0xFF
        if self.finished:
            raise CaseError("command after END")
        if opcode == OP_BEAT:
            self.pending.append((word & ((1 << 64) - 1), (word >> 64) & 0xFF))
            if (word >> 72) & 1:
                beats = self.pending
                self.pending = []
                self.message(beats)
            return
        if self.pending and opcode not in (OP_GAP, OP_CORE_RESET):
            raise CaseError("command 0x%02x inside a message" % opcode)
        field = word & 0xFFFFFFFF
        address = (word >> 32) & 0xFF
        if opcode == OP_GAP:
            self.idle(field, inside_message=bool(self.pending))
        elif opcode == OP_WAIT_CYCLES:
            self.idle(field)
        elif opcode == OP_RING_WRITE:
            self.ring_write(address, field)
        elif opcode == OP_RING_READ:
            self.ring_read_check(address, field, (word >> 64) & 0xFFFFFFFF)
        elif opcode in (OP_RING_PASS, OP_RING_GLITCH):
            self.ring_busy()
        elif opcode == OP_RING_FIRST:
            self.ring_first(word)
        elif opcode == OP_FIRST_BEAT:
            pass                      # timed by the testbench
        elif opcode == OP_WAIT_OUT:
            self.wait_out(field)
        elif opcode == OP_CORE_RESET:
            self.core_reset(field)
            if address:
                self.ring_packet((word >> 40) & ((1 << 48) - 1))
        elif opcode == OP_RING_RESET:
            self.ring_reset(field)
        elif opcode == OP_READY_MODE:
            self.ready_mode = word & 0x3
        elif opcode == OP_END:
            self.end()
            self.finished = True
        else:
            raise CaseError("unknown opcode 0x%02x" % opcode)

    def drained_index(self):
        """Expect-word count once every ready half has left, for a WAIT_OUT."""
        for half in self.halves:
            if half.state == "filling":
                raise CaseError("WAIT_OUT with a filling half")
        return len(self.expect) + sum(len(half.beats) for half in self.releasable())

    def expect_words(self):
        words = []
        for kind, tlast, tuser, tdata in self.expect:
            if kind == KIND_BEAT:
                words.append(((KIND_BEAT | tlast) << 264) | (tuser << 256) | tdata)
            else:
                words.append(kind << 264)
        return words

    # RING NODE

    def ring_busy(self, cycles=RING_CYCLES_MAX):
        self.now += RING_CYCLES_TYPICAL
        for half in self.halves:
            if half.state == "filling":
                half.busy_high += cycles
        self.check_timeouts()

    def ring_write(self, address, data):
        self.ring_busy()
        if address in STAGING_MASKS:
            self.staging[address] = data & STAGING_MASKS[address]
        elif address == REG_COMMIT and data & 1:
            self.committed = dict(self.staging)
            self.latest = Config.from_registers(self.committed)
            self.config_settle = CONFIG_SETTLE
            self.status_known = True
        return data

    def ring_first(self, word):
        if (word >> 48) & 1:
            self.ring_reset((word >> 56) & 0xFF)
            self.ring_busy()
            return
        cmd = (word >> 46) & 0x3
        hop = (word >> 40) & 0x3F
        if cmd == 0 and hop == 0:
            self.ring_write((word >> 32) & 0xFF, word & 0xFFFFFFFF)
        elif cmd == 1 or hop != 0:
            raise CaseError("RING_FIRST supports a write or a forwarded packet only")
        else:
            self.ring_busy()

    def ring_packet(self, packet):
        """A packet sent as RING_PASS: only a write with hop 0 changes a register."""
        cmd = packet >> 46
        hop = (packet >> 40) & 0x3F
        if cmd == 0 and hop == 0:
            self.ring_write((packet >> 32) & 0xFF, packet & 0xFFFFFFFF)
        else:
            self.ring_busy()

    def ring_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            if not self.status_known or self.config_settle > 0:
                raise CaseError("STATUS read before a commit has settled")
            return 1
        if address in STAGING_MASKS:
            return self.staging[address]
        if address in (REG_ERRORS_0, REG_ERRORS_1):
            if self.errors_settle > 0:
                raise CaseError("ERRORS read before the counters have settled")
            base = 0 if address == REG_ERRORS_0 else 4
            return sum((self.counters[base + k] & 0xFF) << (8 * k) for k in range(4))
        return 0

    def ring_read_check(self, address, expected, mask):
        self.ring_busy()
        value = self.ring_read(address)
        if (value ^ expected) & mask:
            raise CaseError("RING_READ 0x%02x expects 0x%08x, model gives 0x%08x"
                            % (address, expected, value))

    # RESETS

    def core_reset(self, cycles):
        self.pending = []
        self.flush_phase()
        self.expect.append((KIND_PHASE_END, 0, 0, 0))
        self.core_reset_state()
        self.latest = Config.from_registers(self.committed)
        self.config_settle = 0
        self.now += cycles + 300
        self.output_end = self.now

    def ring_reset(self, cycles):
        for half in self.halves:
            if half.state == "filling":
                half.busy_high += 25 * cycles + RING_CYCLES_MAX
        self.now += 25 * cycles
        self.ring_reset_state()
        self.check_timeouts()

    # ERRORS

    def count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & 0xFF
        self.errors_settle = ERRORS_SETTLE
        self.log.append(ERROR_NAMES[index])

    # IDLE TIME

    def idle(self, cycles, inside_message=False):
        start = self.now
        self.now += cycles
        self.config_settle = max(0, self.config_settle - cycles)
        self.errors_settle = max(0, self.errors_settle - cycles)
        closed = False
        settle = self.errors_settle
        for half in self.halves:
            if half.state != "filling":
                half.ready_offset = 0
                continue
            threshold = 16 * self.parities[half.parity].config.rx_timeout + TIMEOUT_MARGIN
            if half.idle_low + cycles >= threshold:
                half.ready_offset = threshold - half.idle_low
                self.close(half, timed_out=True)
                half.ready_time = start + half.ready_offset - TIMEOUT_MARGIN
                settle = max(settle, ERRORS_SETTLE - (cycles - half.ready_offset))
                closed = True
            else:
                half.idle_low += cycles
                half.busy_high += cycles
        self.errors_settle = max(0, settle)
        self.check_timeouts()
        released = False
        if self.ready_mode == 0:
            cursor = 0
            for half in list(self.halves):
                if half.state != "ready":
                    break
                done = (max(cursor, half.ready_offset)
                        + CYCLES_PER_RE * len(half.beats) // 2 + RELEASE_MARGIN)
                if done > cycles:
                    break
                self.release(half)
                released = True
                cursor = done
        if inside_message and (closed or released):
            raise CaseError("a gap inside a message closes or releases a half")

    def check_timeouts(self):
        for half in self.halves:
            if half.state != "filling":
                continue
            limit = 16 * self.parities[half.parity].config.rx_timeout - 32
            if half.busy_high >= limit:
                raise CaseError("half 0x%05x may time out outside a long gap" % half.key)

    # HALVES

    def releasable(self):
        ready = []
        for half in self.halves:
            if half.state != "ready":
                break
            ready.append(half)
        return ready

    def release(self, half):
        assert self.halves[0] is half
        self.halves.pop(0)
        self.expect.extend(half.beats)
        self.last_released = half.key
        start = max(half.ready_time, self.output_end)
        self.output_end = start + CYCLES_PER_RE * len(half.beats) // 2

    def flush_phase(self):
        for half in self.releasable():
            self.release(half)

    def wait_out(self, expect_index):
        for half in self.halves:
            if half.state == "filling":
                raise CaseError("WAIT_OUT with a filling half")
        self.flush_phase()
        if expect_index != len(self.expect):
            raise CaseError("WAIT_OUT index %d, model has %d expect words"
                            % (expect_index, len(self.expect)))
        self.now = max(self.now, self.output_end) + 50

    def end(self):
        for half in self.halves:
            if half.state == "filling":
                raise CaseError("END with a filling half")
        self.flush_phase()
        self.expect.append((KIND_END, 0, 0, 0))
        self.now = max(self.now, self.output_end) + 50

    def find_half(self, key):
        """Join writer's half selection for a section of symbol key."""
        for half in self.halves:
            if half.key == key:
                if half.state == "filling":
                    return half
                later = [other for other in self.releasable() if other.order > half.order]
                if half in self.releasable() and later:
                    raise CaseError("closed half 0x%05x may be released with a later one" % key)
                return None
        if key == self.last_released:
            if self.releasable():
                raise CaseError("last released key depends on the reader's progress")
            return None
        if len(self.halves) < 2:
            return "free"
        if self.releasable():
            raise CaseError("symbol 0x%05x finds no free half only if the reader is slow" % key)
        return None

    def open_half(self, key, parity):
        self.half_order += 1
        layers = [LayerFill() for _ in range(NUM_LAYERS)]
        half = Half(key=key, parity=parity, order=self.half_order, layers=layers)
        self.halves.append(half)
        return half

    def close(self, half, timed_out):
        half.state = "ready"
        half.ready_time = self.now
        if timed_out:
            self.count(TIMEOUT)
        half.beats = self.read_half(half)

    def check_complete(self, half):
        config = self.parities[half.parity].config
        fills = [half.layers[layer] for layer in config.mapped_layers()]
        if all(fill.position == config.prb_count for fill in fills):
            self.close(half, timed_out=False)

    # TABLE RACES

    def rows_in_use(self, parity):
        """Section rows and beam rows read by closed halves that the reader may be reading."""
        sections = set()
        beams = set()
        for half in self.halves:
            if half.parity != parity or half.state != "ready":
                continue
            for fill in half.layers:
                for _, _, row in fill.runs:
                    sections.add(row)
                    entry = self.parities[parity].sections[row]
                    if entry.weight_valid:
                        beams.add(entry.weight_row)
        return sections, beams

    # READER, EXPANDERS AND ARRAY

    def read_half(self, half):
        parity = self.parities[half.parity]
        config = parity.config
        symbol_id = half.key & 0xF
        mapped = config.mapped_layers()
        beats = []
        total = RE_PER_PRB * config.prb_count
        for slot in range(total):
            prb = slot // RE_PER_PRB
            active = []
            for layer in mapped:
                fill = half.layers[layer]
                row = None
                for first, count, section_row in fill.runs:
                    if first <= prb < first + count:
                        row = parity.sections[section_row]
                        break
                if row is None or not row.weight_valid:
                    continue
                byte = fill.slots[slot]
                width = row.width
                mask = (1 << width) - 1
                sym_i = expand_symbol((byte >> 4) & mask, width, row.csf, row.scaler)
                sym_q = expand_symbol(byte & mask, width, row.csf, row.scaler)
                active.append(((sym_i, sym_q), parity.beams[row.weight_row][1]))
            outputs = []
            for antenna in range(NUM_ANTENNAS):
                if not active or not (config.ant_enable >> antenna) & 1:
                    outputs.append((0, 0))
                    continue
                terms = [(symbol, weights[antenna]) for symbol, weights in active]
                outputs.append(precode(terms, config.gain_shift[antenna]))
            for beat in range(2):
                tdata = 0
                for j in range(8):
                    value_i, value_q = outputs[8 * beat + j]
                    tdata |= (value_i & 0xFFFF) << (32 * j)
                    tdata |= (value_q & 0xFFFF) << (32 * j + 16)
                first = 1 if slot == 0 and beat == 0 else 0
                last = 1 if slot == total - 1 and beat == 1 else 0
                tuser = symbol_id | (beat << 6) | (first << 7)
                beats.append((KIND_BEAT, last, tuser, tdata))
        return beats

    # MESSAGES

    def message(self, beats):
        data = []
        for tdata, tkeep in beats:
            data.append([((tdata >> (8 * k)) & 0xFF) if (tkeep >> k) & 1 else 0
                         for k in range(8)])
        for half in self.halves:
            if half.state == "filling":
                half.busy_high += BEAT_CYCLES_MAX * len(beats)
        self.now += len(beats)
        self.check_timeouts()
        header = self.common_header(data)
        if header is None:
            self.count(UNKNOWN_MSG)
            return
        if header["message_type"] == MSG_CONTROL:
            self.control_message(header, data)
        else:
            self.data_message(header, data)
        self.check_timeouts()

    def common_header(self, data):
        if len(data) < 2:
            return None
        beat0, beat1 = data[0], data[1]
        if beat0[0] >> 4 != 1:
            return None
        message_type = beat0[1]
        if message_type not in (MSG_IQ_DATA, MSG_CONTROL):
            return None
        if beat1[0] >> 7 != 1 or (beat1[0] >> 4) & 0x7 != 1:
            return None
        timing = (beat1[2] << 8) | beat1[3]
        subframe = timing >> 12
        slot_id = (timing >> 6) & 0x3F
        symbol_id = timing & 0x3F
        if slot_id > 1 or symbol_id > 13:
            return None
        width = beat1[6] >> 4
        if message_type == MSG_CONTROL:
            if beat1[5] != 1 or beat1[6] & 0xF != 4 or not 1 <= width <= 4:
                return None
        parity = slot_id & 1
        slot_key = (beat1[1] << 5) | (subframe << 1) | parity
        return {
            "message_type": message_type,
            "eaxc": (beat0[4] << 8) | beat0[5],
            "parity": parity,
            "slot_key": slot_key,
            "symbol_key": (slot_key << 4) | symbol_id,
            "sections": beat1[4],
            "width": width,
        }

    # C-PLANE

    def new_slot(self, parity_index, slot_key):
        if self.config_settle > 0:
            raise CaseError("new slot before the committed set has reached the core")
        for half in self.halves:
            if half.parity == parity_index:
                raise CaseError("parity %d reused while its half 0x%05x is in the join buffer"
                                % (parity_index, half.key))
        parity = self.parities[parity_index]
        parity.slot_key = slot_key
        parity.config = self.latest
        parity.sections = []
        parity.beams = []

    def control_message(self, header, data):
        parity_index = header["parity"]
        parity = self.parities[parity_index]
        if parity.slot_key != header["slot_key"]:
            self.new_slot(parity_index, header["slot_key"])
        layer = parity.config.layer_of(header["eaxc"])
        if layer is None:
            self.count(UNKNOWN_EAXC)
            return
        width = header["width"]
        position = 2
        for _ in range(header["sections"]):
            if position >= len(data):
                self.count(MALFORMED)
                return
            beat = data[position]
            position += 1
            section_id = (beat[0] << 4) | (beat[1] >> 4)
            num_prb = beat[3]
            extended = beat[6] >> 7
            beam_id = ((beat[6] & 0x7F) << 8) | beat[7]
            csf = 0
            scaler = DEFAULT_SCALER
            dropped = num_prb == 0 or self.section_full(parity, layer, section_id)
            while extended:
                if position >= len(data):
                    self.count(MALFORMED)
                    return
                ext = data[position]
                extended = ext[0] >> 7
                ext_type = ext[0] & 0x7F
                length = ext[1]
                if length == 0:
                    self.count(MALFORMED)
                    return
                if length % 2:
                    raise CaseError("extension length not a whole number of beats")
                ext_beats = length // 2
                if position + ext_beats > len(data):
                    self.count(MALFORMED)
                    return
                body = sum(data[position:position + ext_beats], [])
                position += ext_beats
                if ext_type == EXT_WEIGHTS:
                    if length != 10:
                        raise CaseError("weight extension of another length")
                    if body[2] != BFW_COMP_HDR:
                        self.count(MALFORMED)
                        continue
                    # The weights of a dropped section are consumed with it
                    if dropped:
                        continue
                    exponent = body[3] & 0xF
                    beam = []
                    for antenna in range(NUM_ANTENNAS):
                        mant_i = signed(body[4 + 2 * antenna], 8)
                        mant_q = signed(body[5 + 2 * antenna], 8)
                        beam.append((expand_weight(mant_i, exponent),
                                     expand_weight(mant_q, exponent)))
                    self.load_beam(parity_index, beam_id, beam)
                elif ext_type == EXT_MODULATION:
                    csf = body[2] >> 7
                    scaler = ((body[2] & 0x7F) << 8) | body[3]
            if num_prb == 0:
                self.count(MALFORMED)
                continue
            self.store_section(parity_index, layer, section_id, width, csf, scaler, beam_id)

    def section_full(self, parity, layer, section_id):
        return (parity.find_section(layer, section_id) is None
                and len(parity.sections) >= SECTION_ROWS)

    def load_beam(self, parity_index, beam_id, beam):
        parity = self.parities[parity_index]
        beam_index = parity.find_beam(beam_id)
        if beam_index is None:
            if len(parity.beams) >= BEAM_ROWS:
                self.count(TABLE_FULL)
                return
            parity.beams.append([beam_id, beam])
            return
        if beam_index in self.rows_in_use(parity_index)[1]:
            raise CaseError("beam row %d rewritten while a closed half uses it" % beam_index)
        parity.beams[beam_index][1] = beam

    def store_section(self, parity_index, layer, section_id, width, csf, scaler, beam_id):
        parity = self.parities[parity_index]
        if self.section_full(parity, layer, section_id):
            self.count(TABLE_FULL)
            return
        section_index = parity.find_section(layer, section_id)
        beam_index = parity.find_beam(beam_id)
        row = SectionRow(layer=layer, section_id=section_id, width=width, csf=csf,
                         scaler=scaler, weight_row=beam_index or 0,
                         weight_valid=int(beam_index is not None))
        if section_index is None:
            parity.sections.append(row)
            return
        if section_index in self.rows_in_use(parity_index)[0]:
            raise CaseError("section row %d rewritten while a closed half uses it"
                            % section_index)
        parity.sections[section_index] = row

    # U-PLANE

    def data_message(self, header, data):
        parity_index = header["parity"]
        parity = self.parities[parity_index]
        if parity.slot_key is None:
            raise CaseError("U-plane message for a parity that has no slot")
        layer = parity.config.layer_of(header["eaxc"])
        if parity.slot_key != header["slot_key"]:
            if layer is None:
                raise CaseError("U-plane message both of another slot and unmapped")
            self.count(NO_SECTION)
            return
        if layer is None:
            self.count(UNKNOWN_EAXC)
            return
        position = 2
        message_half = "unset"
        while position < len(data):
            beat = data[position]
            position += 1
            section_id = (beat[0] << 4) | (beat[1] >> 4)
            start_prb = ((beat[1] & 0x3) << 8) | beat[2]
            num_prb = beat[3]
            if num_prb == 0:
                if position != len(data):
                    raise CaseError("numPrbu 0 is allowed only in a message's last section")
                self.count(MALFORMED)
                return
            row_index = parity.find_section(layer, section_id)
            if row_index is None:
                self.count(NO_SECTION)
                return
            width = parity.sections[row_index].width
            payload_beats = (num_prb * 3 * width + 7) // 8
            payload = data[position:position + payload_beats]
            position += payload_beats
            truncated = len(payload) < payload_beats
            half = self.find_half(header["symbol_key"])
            if message_half == "unset":
                message_half = half
            elif half is not message_half:
                raise CaseError("a message's sections see different halves")
            if half == "free":
                half = self.open_half(header["symbol_key"], parity_index)
                message_half = half
            if half is None:
                if truncated:
                    raise CaseError("truncated section is also dropped")
                self.count(NO_HALF)
                continue
            self.write_section(half, layer, row_index, width, start_prb, num_prb,
                               sum(payload, []), truncated)
            if truncated:
                return

    def write_section(self, half, layer, row_index, width, start_prb, num_prb, payload,
                      truncated):
        config = self.parities[half.parity].config
        fill = half.layers[layer]
        relative = start_prb - config.prb_first
        if start_prb < config.prb_first or relative + num_prb > config.prb_count:
            if truncated:
                raise CaseError("truncated section is also out of range")
            self.count(MALFORMED)
            return
        if relative < fill.position or len(fill.runs) >= RUN_ENTRIES:
            if truncated:
                raise CaseError("truncated section is also out of order")
            self.count(ORDER)
            return
        kept = num_prb
        if truncated:
            kept = min(num_prb, len(payload) // (3 * width))
        bits = 0
        for byte in payload:
            bits = (bits << 8) | byte
        total_bits = 8 * len(payload)
        mask = (1 << width) - 1
        for k in range(RE_PER_PRB * kept):
            offset = total_bits - 2 * width * (k + 1)
            code_i = (bits >> (offset + width)) & mask
            code_q = (bits >> offset) & mask
            fill.slots[RE_PER_PRB * relative + k] = (code_i << 4) | code_q
        if kept:
            fill.runs.append((relative, kept, row_index))
        fill.position = relative + num_prb
        self.now += RE_PER_PRB * kept
        if truncated:
            self.count(MALFORMED)
        self.check_complete(half)
