from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from . import codes

FRAME_CHIPS = 38400
FRAME_POSITIONS = 76800
SLOT_CHIPS = 2560
SLOT_POSITIONS = 5120
SLOTS = 15
CAPTURE_CHIPS = 2816
SHORT_CAPTURE_CHIPS = 256
CAPTURE_WORDS = 3072
CELLS = 32
ST_BLOCKS = 640
PS_BLOCKS = 32
ST_LENGTH = 256
CPICH_LENGTH = 2048
CG_WORDS = 256
CG_READABLE = SLOTS * 16
ST_WORDS = SLOT_POSITIONS // 4
PATH_WORDS = 4
PATH_STRIDE = 32

RECORD_SYNC = 1
RECORD_CELL = 2
RECORD_GAP = 4
RECORD_ERROR = 5
RECORD_DONE = 6

ID_VALUE = 0x53524348

ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_STATUS = 0x0008
ADDR_ST_STATE = 0x000C
ADDR_CG_RESULT = 0x0010
ADDR_SEARCH_CYCLES = 0x0014
ADDR_GAP_INFO = 0x0018
ADDR_RSSI = 0x001C
ADDR_LANE_STATUS = 0x0020
ADDR_CELL = 0x0100
ADDR_CELL_RSCP = 0x0200
ADDR_CELL_PATH = 0x0300
ADDR_CAPTURE = 0x4000
ADDR_CG = 0x7000
ADDR_ST = 0x8000

CTRL_ENABLE = 1 << 0
CTRL_ST = 1 << 1
CTRL_CG = 1 << 2
CTRL_SC = 1 << 3
CTRL_PS = 1 << 4
CTRL_SHORT_CAPTURE = 1 << 20
CTRL_RESTART = 1 << 31
CTRL_STORED = 0x001F1F1F

STATUS_BUSY = 1 << 0
STATUS_CAPTURING = 1 << 1
STATUS_SEARCHING = 1 << 2
STATUS_REFUSED = 1 << 6

DONE_MASK = 0xFFFFFFFF_00000000
FULL_MASK = 0xFFFFFFFF_FFFFFFFF

U32 = 2**32 - 1

# The link sends no samples for the last two chips of each 512-chip block, and the block stores a zero word for each.
ALN_SPACING = 512
UNSENT_CHIPS = 2


def mapped(address):
    """True for a word address of the register map, which the port carries to the register file."""
    if address % 4:
        return False
    if address < ADDR_LANE_STATUS + 16:
        return True
    if ADDR_CELL <= address < ADDR_CELL + 4 * CELLS or ADDR_CELL_RSCP <= address < ADDR_CELL_RSCP + 4 * CELLS:
        return True
    if ADDR_CELL_PATH <= address < ADDR_CELL_PATH + PATH_STRIDE * CELLS:
        return (address - ADDR_CELL_PATH) % PATH_STRIDE < 4 * PATH_WORDS
    return window(address)


def window(address):
    """True for an address in CELL_PATH, CAPTURE, CG or ST, which the host may not read while busy."""
    return (ADDR_CELL_PATH <= address < ADDR_CELL_PATH + PATH_STRIDE * CELLS
            or ADDR_CAPTURE <= address < ADDR_CAPTURE + 4 * CAPTURE_WORDS
            or ADDR_CG <= address < ADDR_CG + 4 * CG_READABLE
            or ADDR_ST <= address < ADDR_ST + 4 * ST_WORDS)


def ctrl_value(enable=True, st=False, cg=False, sc=False, ps=False, st_exp_init=0, cg_shift=0,
               short_capture=False, restart=False):
    value = int(enable) | int(st) << 1 | int(cg) << 2 | int(sc) << 3 | int(ps) << 4
    value |= (st_exp_init & 31) << 8 | (cg_shift & 15) << 16 | int(short_capture) << 20
    return value | int(restart) << 31


def cell_word(valid, i_code, timing):
    return (timing & 0x1FFFF) << 10 | (i_code & 0x1FF) << 1 | int(valid)


def ecio(rscp, rssi_total):
    if rssi_total == 0:
        return 65535
    return min(65535, (rscp << 6) // rssi_total)


def ecio_divider(rscp, rssi_total):
    """Non-restoring division as the measure pipeline runs it, one quotient bit a stage."""
    numerator = rscp << 6
    if numerator >= rssi_total << 16:
        return 65535
    remainder = numerator >> 16
    quotient = 0
    for bit in range(15, -1, -1):
        remainder = remainder * 2 + (numerator >> bit & 1)
        if remainder >= 0:
            remainder -= rssi_total
        else:
            remainder += rssi_total
        quotient = quotient << 1 | int(remainder >= 0)
    return quotient


def rscp_float(rscp):
    if rscp < 2048:
        return rscp
    exponent = rscp.bit_length() - 11
    return exponent << 11 | (rscp >> exponent) & 0x7FF


def rscp_total(energies):
    return min(U32, sum(energies))


def filtered_rscp(old, new, filter_valid):
    if not filter_valid:
        return new
    return old + ((new - old) >> 2)


def mantissa_update(old, energy, st_exp, st_halve, st_clear):
    if st_clear:
        base = 0
    elif st_halve:
        base = old >> 1
    else:
        base = old
    return min(255, base + (energy >> st_exp))


def insert_path(paths, energy, position):
    """Top-4 insertion: strictly greater than the fourth, placed after equal energies."""
    if energy <= paths[3][0]:
        return
    index = 0
    while paths[index][0] >= energy:
        index += 1
    paths.insert(index, (energy, position))
    paths.pop()


def gap_record(stamp, rssi_total, sequence):
    return RECORD_GAP << 60 | (stamp & 0xFFFF) << 44 | (rssi_total & 0x1FFFFF) << 23 | (sequence & 63) << 17


def sync_record(i_code, timing, group, shift, energy):
    return (RECORD_SYNC << 60 | (i_code & 0x1FF) << 51 | (timing & 0x1FFFF) << 34 | (group & 63) << 28
            | (shift & 15) << 24 | min(energy >> 7, 0xFFFFFF))


def cell_record(entry, timing, ecio_value, rscp_value, sequence):
    return (RECORD_CELL << 60 | (entry & 31) << 55 | (timing & 0x1FFFF) << 38 | (ecio_value & 0xFFFF) << 22
            | (rscp_value & 0xFFFF) << 6 | (sequence & 63))


def error_record(cause, sequence):
    return RECORD_ERROR << 60 | (cause & 15) << 56 | (sequence & 63) << 50


def done_record(sequence, cycles=0):
    return RECORD_DONE << 60 | (sequence & 63) << 54 | (cycles & U32)


def record_mask(record):
    return DONE_MASK if record >> 60 == RECORD_DONE else FULL_MASK


def chip_sample(words, chain, component, half):
    shift = 16 * chain + 8 * component + 4 * half
    nibbles = (np.asarray(words, dtype=np.int64) >> shift) & 15
    return nibbles - 16 * (nibbles >> 3)


def chip_sent(chip):
    """True for a serving chip whose samples the link sends, False at positions 510 and 511 of a 512-chip block."""
    return chip % FRAME_CHIPS % ALN_SPACING < ALN_SPACING - UNSENT_CHIPS


def captured_words(words, stamp):
    """The capture as the block stores it from the stamp chip on: a zero word for each chip that the link leaves out."""
    words = np.asarray(words, dtype=np.uint32)
    sent = chip_sent((stamp + np.arange(words.size)) % FRAME_CHIPS)
    return np.where(sent, words, 0).astype(np.uint32)


def capture_rssi(words):
    total = 0
    for chain in range(2):
        chain_sum = 0
        for component in range(2):
            for half in range(2):
                values = chip_sample(words, chain, component, half)
                chain_sum += int(np.sum(values * values))
        total += chain_sum & 0xFFFFF
    return total


class Capture:
    def __init__(self, words):
        self.words = np.asarray(words, dtype=np.uint32)
        self.samples = {}
        for chain in range(2):
            for half in range(2):
                self.samples[chain, half] = (chip_sample(self.words, chain, 0, half),
                                             chip_sample(self.words, chain, 1, half))

    def correlate(self, chain, half, starts, code_i, code_q):
        """acc_i, acc_q of correlators that start at each chip in starts with one code sequence."""
        code_i = np.asarray(code_i, dtype=np.int64)
        code_q = np.asarray(code_q, dtype=np.int64)
        equal = code_i == code_q
        direct = np.where(equal, code_i, 0)
        crossed = np.where(equal, 0, -code_i)
        values_i, values_q = self.samples[chain, half]
        length = code_i.size
        windows_i = sliding_window_view(values_i, length)[np.asarray(starts)]
        windows_q = sliding_window_view(values_q, length)[np.asarray(starts)]
        acc_i = windows_i @ direct + windows_q @ crossed
        acc_q = windows_q @ direct - windows_i @ crossed
        return acc_i, acc_q


def correlator_chain(k):
    return k & 1


def correlator_half(k):
    return k >> 1 & 1


def correlator_offset(k):
    return k >> 2


def cpich_code(code_number, first_phase, length=CPICH_LENGTH):
    chips_i, chips_q = codes.scrambling_chips(code_number)
    phases = (first_phase + np.arange(length)) % FRAME_CHIPS
    return chips_i[phases], chips_q[phases]


def cluster_schedule(count, clusters):
    """Passes of a step as lists of (cluster, item) for items 0..count-1."""
    passes = []
    for first in range(0, count, clusters):
        passes.append([(item - first, item) for item in range(first, min(count, first + clusters))])
    return passes


@dataclass
class CellState:
    entry: int = 0
    paths: list = field(default_factory=lambda: [0, 0, 0, 0])
    rscp: int = 0
    filter_valid: int = 0

    def clear(self):
        self.paths = [0, 0, 0, 0]
        self.rscp = 0
        self.filter_valid = 0


@dataclass
class BlockState:
    ctrl: int = 0
    cells: list = field(default_factory=lambda: [CellState() for _ in range(CELLS)])
    st_mantissa: np.ndarray = field(default_factory=lambda: np.zeros(SLOT_POSITIONS, dtype=np.int64))
    st_exp: int = 0
    st_halve: int = 0
    st_clear: int = 1
    peak_known: bool = False
    peak_pos: int = 0
    peak_m: int = 0
    cg: np.ndarray = field(default_factory=lambda: np.zeros(CG_WORDS, dtype=np.int64))
    cg_seen: int = 0
    cg_written: int = 0
    decision_valid: bool = False
    group: int = 0
    shift: int = 0
    decision_pos: int = 0
    gap_sequence: int = 0
    completed_sequence: int = 0
    refused: bool = False
    stamp: int = 0
    rssi_total: int = 0
    capture: np.ndarray = field(default_factory=lambda: np.zeros(CAPTURE_WORDS, dtype=np.uint32))


@dataclass
class GapResult:
    stamp: int
    rssi_total: int
    sequence: int
    records: list
    trace: dict


class SearcherModel:
    def __init__(self, num_corr=128, state=None):
        if num_corr % 16 or not 96 <= num_corr <= 160:
            raise ValueError("NUM_CORR must be a multiple of 16 in 96..160")
        self.clusters = num_corr // 16
        self.state = state if state is not None else BlockState()

    # register file

    def write(self, address, data, busy=False):
        """True when the write is accepted. The register file's refusal of a mapped word sets STATUS.refused,
        and the port's refusal of any other address changes nothing."""
        state = self.state
        if address == ADDR_CTRL:
            state.ctrl = data & CTRL_STORED
            if data & CTRL_RESTART:
                state.st_clear = 1
                state.st_exp = data >> 8 & 31
                state.st_halve = 0
                state.cg_seen = 0
                state.decision_valid = False
            return True
        if ADDR_CELL <= address < ADDR_CELL + 4 * CELLS and address % 4 == 0 and not busy:
            cell = state.cells[(address - ADDR_CELL) // 4]
            cell.entry = data & 0x07FFFFFF
            cell.clear()
            return True
        if address == ADDR_STATUS:
            if data & STATUS_REFUSED:
                state.refused = False
            return True
        if mapped(address):
            state.refused = True
        return False

    def read(self, address, busy=False):
        """(ok, value, mask) of a host read; mask clears bits the model cannot predict."""
        state = self.state
        if address % 4:
            return False, 0, 0
        if busy and mapped(address) and window(address):
            state.refused = True
            return False, 0, 0
        if address == ADDR_ID:
            return True, ID_VALUE, U32
        if address == ADDR_CTRL:
            return True, state.ctrl, U32
        if address == ADDR_STATUS:
            value = int(state.decision_valid) << 5 | int(state.refused) << 6 | state.cg_seen << 16
            if busy:
                return True, value | STATUS_BUSY, U32 & ~0x18 & ~(STATUS_CAPTURING | STATUS_SEARCHING)
            return True, value, U32 & ~0x18
        if address == ADDR_ST_STATE:
            value = state.st_exp | state.st_halve << 5 | state.peak_pos << 8 | state.peak_m << 24
            return True, value, U32
        if address == ADDR_CG_RESULT:
            all_seen = int(state.cg_seen == 0x7FFF)
            value = (state.group | state.shift << 8 | state.decision_pos << 16 | all_seen << 30
                     | int(state.decision_valid) << 31)
            return True, value, U32 if state.decision_valid else 0xC0000000
        if address == ADDR_SEARCH_CYCLES:
            return True, 0, 0
        if address == ADDR_GAP_INFO:
            return True, state.stamp | state.completed_sequence << 16, U32
        if address == ADDR_RSSI:
            return True, state.rssi_total, U32
        if ADDR_LANE_STATUS <= address < ADDR_LANE_STATUS + 16:
            return True, 0, 0
        if ADDR_CELL <= address < ADDR_CELL + 4 * CELLS:
            return True, state.cells[(address - ADDR_CELL) // 4].entry, U32
        if ADDR_CELL_RSCP <= address < ADDR_CELL_RSCP + 4 * CELLS:
            return True, state.cells[(address - ADDR_CELL_RSCP) // 4].rscp, U32
        if ADDR_CELL_PATH <= address < ADDR_CELL_PATH + PATH_STRIDE * CELLS:
            entry, offset = divmod(address - ADDR_CELL_PATH, PATH_STRIDE)
            if offset < 4 * PATH_WORDS:
                return True, state.cells[entry].paths[offset // 4], U32
        if ADDR_CAPTURE <= address < ADDR_CAPTURE + 4 * CAPTURE_WORDS:
            return True, int(state.capture[(address - ADDR_CAPTURE) // 4]), U32
        # RAM words that no step has written since reset hold their power-up contents
        if ADDR_CG <= address < ADDR_CG + 4 * CG_READABLE:
            word = (address - ADDR_CG) // 4
            known = state.cg_written >> (word // 16) & 1
            return True, int(state.cg[word]), U32 if known else 0
        if ADDR_ST <= address < ADDR_ST + 4 * ST_WORDS:
            word = (address - ADDR_ST) // 4
            lanes = state.st_mantissa[4 * word:4 * word + 4]
            value = sum(int(lanes[lane]) << 8 * lane for lane in range(4))
            return True, value, U32 if state.peak_known else 0
        return False, 0, 0

    # errors

    def abort_capture(self, cause):
        """Records of an armed capture that ends on a lane reset, misalignment (1) or timeout (2)."""
        self.state.gap_sequence = (self.state.gap_sequence + 1) % 64
        return [error_record(cause, self.state.gap_sequence)]

    def overrun(self):
        """Record of a gap strobe that arrives while a capture or search runs; it starts nothing."""
        return error_record(3, self.state.gap_sequence)

    # one gap

    def run_gap(self, words, stamp):
        """Chip words (from the stamp chip on) captured and taken through every step of the search. The chips that
        the link does not send are captured as zero words, whatever the words given for them."""
        state = self.state
        ctrl = state.ctrl
        state.gap_sequence = (state.gap_sequence + 1) % 64
        sequence = state.gap_sequence
        length = SHORT_CAPTURE_CHIPS if ctrl & CTRL_SHORT_CAPTURE else CAPTURE_CHIPS
        words = np.asarray(words[:length], dtype=np.uint32)
        if words.size != length:
            raise ValueError("capture needs %d chip words" % length)
        words = captured_words(words, stamp)
        state.capture[:length] = words
        state.stamp = stamp
        state.completed_sequence = sequence
        state.rssi_total = capture_rssi(words)
        records = [gap_record(stamp, state.rssi_total, sequence)]
        trace = {}
        result = GapResult(stamp, state.rssi_total, sequence, records, trace)
        if ctrl & CTRL_SHORT_CAPTURE:
            return result

        capture = Capture(words)
        if ctrl & CTRL_ST:
            self._slot_timing(capture, stamp, trace)
        if ctrl & CTRL_CG and state.peak_known:
            self._code_group(capture, stamp, ctrl >> 16 & 15, trace)
        if ctrl & CTRL_SC and state.decision_valid:
            records.append(self._scrambling_code(capture, stamp, trace))
        if ctrl & CTRL_PS:
            trace["cells"] = {}
            for entry in range(CELLS):
                if state.cells[entry].entry & 1:
                    records.append(self._path_search(capture, stamp, entry, sequence, trace))
        records.append(done_record(sequence))
        return result

    def _slot_timing(self, capture, stamp, trace):
        state = self.state
        first_block = (2 * stamp % SLOT_POSITIONS) // 8
        code = codes.psc_chips()
        starts = np.arange(4 * ST_BLOCKS)
        energy = {}
        for chain in range(2):
            for half in range(2):
                acc_i, acc_q = capture.correlate(chain, half, starts, code, code)
                energy[chain, half] = acc_i * acc_i + acc_q * acc_q

        order = []
        for passes in cluster_schedule(ST_BLOCKS, self.clusters):
            for _, step in passes:
                block = (first_block + step) % ST_BLOCKS
                for pair in range(8):
                    start = 4 * step + (pair >> 1)
                    half = pair & 1
                    pair_energy = int(energy[0, half][start] + energy[1, half][start])
                    order.append((8 * block + pair, pair_energy))

        peak_m = -1
        peak_pos = 0
        for position, pair_energy in order:
            value = mantissa_update(int(state.st_mantissa[position]), pair_energy, state.st_exp,
                                    state.st_halve, state.st_clear)
            state.st_mantissa[position] = value
            if value > peak_m:
                peak_m = value
                peak_pos = position

        state.peak_known = True
        state.peak_pos = peak_pos
        state.peak_m = peak_m
        state.st_clear = 0
        if peak_m >= 128:
            state.st_exp = min(31, state.st_exp + 1)
            state.st_halve = 1
        else:
            state.st_halve = 0
        trace["st"] = {"first_block": first_block, "peak_pos": peak_pos, "peak_m": peak_m,
                       "st_exp": state.st_exp, "st_halve": state.st_halve}

    def _code_group(self, capture, stamp, cg_shift, trace):
        state = self.state
        peak = state.peak_pos
        slot_chip = ((peak >> 1) - stamp) % SLOT_CHIPS
        slot = ((stamp + slot_chip) % FRAME_CHIPS) // SLOT_CHIPS
        seen = state.cg_seen >> slot & 1

        dumps = []
        for passes in cluster_schedule(6, self.clusters):
            for _, index in passes:
                position = (peak - 1 + (index >> 1)) % SLOT_POSITIONS
                chain = index & 1
                half = position & 1
                base = ((position >> 1) - stamp) % SLOT_CHIPS
                for k in range(16):
                    code = codes.ssc_chips(k + 1)
                    acc_i, acc_q = capture.correlate(chain, half, [base], code, code)
                    dumps.append((index, k, int(acc_i[0] ** 2 + acc_q[0] ** 2)))

        for index, k, energy in dumps:
            address = slot * 16 + k
            old = 0 if (not seen and index == 0) else int(state.cg[address])
            state.cg[address] = min(U32, old + (energy >> cg_shift))
        state.cg_seen |= 1 << slot
        state.cg_written |= 1 << slot

        group, shift, best = self.code_group_decision()
        state.decision_valid = True
        state.group = group
        state.shift = shift
        state.decision_pos = peak
        trace["cg"] = {"slot": slot, "slot_chip": slot_chip, "group": group, "shift": shift, "sum": best,
                       "energies": [energy for _, _, energy in dumps]}

    def code_group_decision(self):
        state = self.state
        seen = np.array([state.cg_seen >> slot & 1 for slot in range(SLOTS)], dtype=np.int64)
        table = state.cg[:SLOTS * 16].reshape(SLOTS, 16) * seen[:, None]
        ssc = codes.ssc_table()
        slots = np.arange(SLOTS)
        best = -1
        result = (0, 0)
        for group in range(64):
            for shift in range(SLOTS):
                total = int(np.sum(table[(slots + shift) % SLOTS, ssc[group] - 1]))
                if total > best:
                    best = total
                    result = (group, shift)
        return result[0], result[1], best

    def _scrambling_code(self, capture, stamp, trace):
        state = self.state
        timing = (state.shift * SLOT_POSITIONS + state.decision_pos) % FRAME_POSITIONS
        base = ((timing - 4) % FRAME_POSITIONS) & ~1
        first_phase = (stamp - base // 2) % FRAME_CHIPS

        best = (-1, 0, 0)
        for passes in cluster_schedule(8, self.clusters):
            for _, code_index in passes:
                i_code = 8 * state.group + code_index
                code_i, code_q = cpich_code(codes.primary_code_number(i_code), first_phase)
                energy = {}
                for chain in range(2):
                    for half in range(2):
                        acc_i, acc_q = capture.correlate(chain, half, np.arange(4), code_i, code_q)
                        energy[chain, half] = acc_i * acc_i + acc_q * acc_q
                for pair in range(8):
                    start = pair >> 1
                    half = pair & 1
                    pair_energy = int(energy[0, half][start] + energy[1, half][start])
                    if pair_energy > best[0]:
                        best = (pair_energy, code_index, pair)

        energy, code_index, offset = best
        i_code = 8 * state.group + code_index
        sc_timing = (base + offset) % FRAME_POSITIONS
        trace["sc"] = {"timing": timing, "base": base, "first_phase": first_phase, "i_code": i_code,
                       "sc_timing": sc_timing, "energy": energy}
        return sync_record(i_code, sc_timing, state.group, state.shift, energy)

    def _path_search(self, capture, stamp, entry, sequence, trace):
        state = self.state
        cell = state.cells[entry]
        i_code = cell.entry >> 1 & 0x1FF
        expected = cell.entry >> 10 & 0x1FFFF
        window = ((expected - 128) % FRAME_POSITIONS) & ~1
        first_phase = (stamp - window // 2) % FRAME_CHIPS
        code_i, code_q = cpich_code(codes.primary_code_number(i_code), first_phase)
        energy = {}
        for chain in range(2):
            for half in range(2):
                acc_i, acc_q = capture.correlate(chain, half, np.arange(4 * PS_BLOCKS), code_i, code_q)
                energy[chain, half] = acc_i * acc_i + acc_q * acc_q

        paths = [(-1, 0)] * 4
        for passes in cluster_schedule(PS_BLOCKS, self.clusters):
            for _, block in passes:
                for pair in range(8):
                    start = 4 * block + (pair >> 1)
                    half = pair & 1
                    pair_energy = int(energy[0, half][start] + energy[1, half][start])
                    insert_path(paths, pair_energy, (window + 8 * block + pair) % FRAME_POSITIONS)

        total = rscp_total([path_energy for path_energy, _ in paths])
        rscp = filtered_rscp(cell.rscp, total, cell.filter_valid)
        cell.rscp = rscp
        cell.filter_valid = 1
        cell.paths = [(path_energy >> 16) << 17 | position for path_energy, position in paths]
        value = ecio(rscp, state.rssi_total)
        trace["cells"][entry] = {"window": window, "first_phase": first_phase, "paths": list(paths),
                                 "total": total, "rscp": rscp, "ecio": value}
        return cell_record(entry, paths[0][1], value, rscp_float(rscp), sequence)


def decode_record(record):
    kind = record >> 60
    if kind == RECORD_SYNC:
        return {"type": "SYNC", "i_code": record >> 51 & 0x1FF, "timing": record >> 34 & 0x1FFFF,
                "group": record >> 28 & 63, "shift": record >> 24 & 15, "energy": record & 0xFFFFFF}
    if kind == RECORD_CELL:
        return {"type": "CELL", "entry": record >> 55 & 31, "timing": record >> 38 & 0x1FFFF,
                "ecio": record >> 22 & 0xFFFF, "rscp": record >> 6 & 0xFFFF, "sequence": record & 63}
    if kind == RECORD_GAP:
        return {"type": "GAP", "stamp": record >> 44 & 0xFFFF, "rssi_total": record >> 23 & 0x1FFFFF,
                "sequence": record >> 17 & 63}
    if kind == RECORD_ERROR:
        return {"type": "ERROR", "cause": record >> 56 & 15, "sequence": record >> 50 & 63}
    if kind == RECORD_DONE:
        return {"type": "DONE", "sequence": record >> 54 & 63, "cycles": record & U32}
    return {"type": "UNKNOWN %d" % kind}
