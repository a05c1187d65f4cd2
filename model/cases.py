import argparse
import math
import os
import sys

import numpy as np

from . import codes
from . import signal
from . import srch_model as srch
from .signal import Cell, path

LEAD_CHIPS = 512
TAIL_CHIPS = 64
GAP_START_LEAD = 256
COMMAND = "make -C model cases"

# timeline: the first stream starts at the first ALN chip after the host's set-up writes
FIRST_STREAM = 512
LANE_START_CHIPS = 16
CHIP_CYCLES = 28
SPACING_MARGIN = 64

# search bound at NUM_CORR = 96, the smallest array, so that the spacing is the same for every NUM_CORR
BOUND_CLUSTERS = 6
PASS_OVERHEAD = 60
STEP_OVERHEAD = 500
CELL_OVERHEAD = 300
DECISION_CYCLES = srch.SLOTS * srch.SLOTS * 64 + 100
SEARCH_MARGIN = 1.1

STANDARD_READS = (srch.ADDR_STATUS, srch.ADDR_ST_STATE, srch.ADDR_CG_RESULT, srch.ADDR_GAP_INFO,
                  srch.ADDR_RSSI)


def cell_address(entry):
    return srch.ADDR_CELL + 4 * entry


def path_addresses(entry):
    return [srch.ADDR_CELL_PATH + srch.PATH_STRIDE * entry + 4 * word for word in range(srch.PATH_WORDS)]


def cg_addresses():
    return [srch.ADDR_CG + 4 * word for word in range(srch.CG_READABLE)]


def st_addresses(words):
    return [srch.ADDR_ST + 4 * (word % srch.ST_WORDS) for word in words]


def peak_region(state, before=8, after=8):
    """ST words around the last slot-timing peak."""
    word = state.peak_pos >> 2
    return st_addresses(range(word - before, word + after))


def capture_addresses(chips):
    return [srch.ADDR_CAPTURE + 4 * chip for chip in chips]


def unsent_neighbourhood(first_block, blocks):
    """Capture chips 508 to 513 of each 512-chip block given: two sent chips, the two zero words and the next two."""
    return [512 * block + offset for block in range(first_block, first_block + blocks) for offset in range(-4, 2)]


def rscp_address(entry):
    return srch.ADDR_CELL_RSCP + 4 * entry


def step_cycles(items, length):
    cycles = 0
    for passes in srch.cluster_schedule(items, BOUND_CLUSTERS):
        cycles += length + 4 * (len(passes) - 1) + 3 + PASS_OVERHEAD
    return cycles


def search_chips(trace):
    """Upper bound of a search in chips, from the steps that the model ran."""
    cycles = 0
    if "st" in trace:
        cycles += step_cycles(srch.ST_BLOCKS, srch.ST_LENGTH) + STEP_OVERHEAD
    if "cg" in trace:
        cycles += step_cycles(6, srch.ST_LENGTH) + DECISION_CYCLES + STEP_OVERHEAD
    if "sc" in trace:
        cycles += step_cycles(8, srch.CPICH_LENGTH) + STEP_OVERHEAD
    if "cells" in trace:
        cells = len(trace["cells"])
        cycles += cells * (step_cycles(srch.PS_BLOCKS, srch.CPICH_LENGTH) + CELL_OVERHEAD) + STEP_OVERHEAD
    return int(math.ceil(cycles * SEARCH_MARGIN / CHIP_CYCLES))


def aln_ceiling(chip):
    return -(-chip // 512) * 512


def spoken_list(values):
    words = ["%d" % value for value in values]
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


class CaseBuilder:
    def __init__(self, name, summary, num_corr):
        self.name = name
        self.summary = summary
        self.model = srch.SearcherModel(num_corr)
        self.gaps = []
        self.listed = set()

    def gap(self, stream_start, stream, writes=(), extra_reads=()):
        """extra_reads is a list of addresses, or a function of the state after the gap that gives one."""
        if stream_start % 512:
            raise ValueError("stream must start on an ALN chip")
        for address, data in writes:
            if not self.model.write(address, data):
                raise ValueError("write to 0x%04x refused" % address)
            if srch.ADDR_CELL <= address < srch.ADDR_CELL + 4 * srch.CELLS:
                self.listed.add((address - srch.ADDR_CELL) // 4)
        short = bool(self.model.state.ctrl & srch.CTRL_SHORT_CAPTURE)
        length = srch.SHORT_CAPTURE_CHIPS if short else srch.CAPTURE_CHIPS
        stream = np.asarray(stream, dtype=np.uint32)
        if stream.size != LEAD_CHIPS + length + TAIL_CHIPS:
            raise ValueError("stream length %d" % stream.size)
        stamp = (stream_start + LEAD_CHIPS) % srch.FRAME_CHIPS
        result = self.model.run_gap(stream[LEAD_CHIPS:LEAD_CHIPS + length], stamp)

        if callable(extra_reads):
            extra_reads = extra_reads(self.model.state)
        addresses = list(extra_reads) + list(STANDARD_READS)
        for entry in sorted(self.listed):
            addresses += [cell_address(entry), rscp_address(entry)]
        reads = []
        for address in addresses:
            ok, value, mask = self.model.read(address)
            if not ok:
                raise ValueError("read of 0x%04x refused" % address)
            if address == srch.ADDR_ST_STATE and not self.model.state.peak_known:
                mask &= 0x3F
            reads.append((address, value, mask))

        if self.gaps and stream_start < self.next_stream_start(len(writes)):
            raise ValueError("stream at %d starts before the previous search ends" % stream_start)
        self.gaps.append({
            "search_chips": 0 if short else search_chips(result.trace),
            "stream_start": stream_start,
            "stream": stream,
            "gap_start_chip": stream_start + GAP_START_LEAD,
            "stamp": stamp,
            "writes": list(writes),
            "records": list(result.records),
            "reads": reads,
            "capture_chips": length,
        })
        return result

    def next_stream_start(self, write_count=0):
        """First ALN chip at which the next stream can start, one host transfer a chip."""
        if not self.gaps:
            return FIRST_STREAM
        last = self.gaps[-1]
        end = (last["stream_start"] + LEAD_CHIPS + last["capture_chips"] + LANE_START_CHIPS + last["search_chips"]
               + len(last["reads"]) + write_count + SPACING_MARGIN)
        return aln_ceiling(end)

    def stamps(self):
        return spoken_list(gap["stamp"] for gap in self.gaps)

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = [len(self.gaps)]
        for gap in self.gaps:
            header += [gap["stream_start"], gap["stream"].size, gap["gap_start_chip"], gap["stamp"],
                       len(gap["writes"]), len(gap["records"]), len(gap["reads"]), gap["capture_chips"]]
        write_lines(folder, "case.hex", ["%08x" % value for value in header])
        for index, gap in enumerate(self.gaps):
            prefix = "gap%d_" % index
            write_lines(folder, prefix + "chips.hex", ["%08x" % int(word) for word in gap["stream"]])
            write_lines(folder, prefix + "writes.hex",
                        ["%04x%08x" % (address, data) for address, data in gap["writes"]], 12)
            write_lines(folder, prefix + "records.hex", ["%016x" % record for record in gap["records"]], 16)
            write_lines(folder, prefix + "record_masks.hex",
                        ["%016x" % srch.record_mask(record) for record in gap["records"]], 16)
            write_lines(folder, prefix + "reads.hex",
                        ["%04x%08x%08x" % read for read in gap["reads"]], 20)
        title = "%s\n%s\n\n" % (self.name, "=" * len(self.name))
        summary = self.summary.strip().replace("{stamps}", self.stamps())
        text = title + summary + "\n\nThe files beside this one are written by ``%s``.\n" % COMMAND
        with open(os.path.join(folder, "README.rst"), "w") as handle:
            handle.write(text)


def write_lines(folder, name, lines, width=8):
    if not lines:
        lines = ["0" * width]
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def noise_stream(stream_start, chips, cells, noise, seed):
    return signal.chip_words(cells, stream_start, chips, noise, seed)


def stream_chips(capture_chips):
    return LEAD_CHIPS + capture_chips + TAIL_CHIPS


def frame_offset_for_window_phase(stamp, first_phase):
    """Listed timing T_e whose path-search window starts the code at first_phase."""
    window_chip = (stamp - first_phase) % srch.FRAME_CHIPS
    return (2 * window_chip + 128) % srch.FRAME_POSITIONS


def lane_test(num_corr):
    case = CaseBuilder("lane_test", """
Five short captures (256 chips) at stamps {stamps}.
The samples are strong noise with two weak neighbours, so that every 4-bit
value occurs on every lane. After each GAP record the testbench reads all 256
capture words back through the capture window and compares them with stream
chips 512 to 767, then checks RSSI and GAP_INFO. The testbench changes the
lane skew between the captures and resets lane 2 alone after the third, so
the same records must come through links of different delay.
""", num_corr)
    cells = [Cell(17, 20001, [path(0, 0.8, 10), path(5, 0.4, 250)], psc=0.5, ssc=0.5),
             Cell(300, 61234, [path(0, 0.6, 130)], psc=0.4, ssc=0.4)]
    captures = [srch.ADDR_CAPTURE + 4 * n for n in range(srch.SHORT_CAPTURE_CHIPS)]
    for index in range(5):
        writes = []
        extra = list(captures)
        if index == 0:
            writes = [(srch.ADDR_CTRL, srch.ctrl_value(short_capture=True, restart=True))]
            extra = [srch.ADDR_ID, srch.ADDR_CTRL] + extra
        stream_start = case.next_stream_start(len(writes))
        stream = noise_stream(stream_start, stream_chips(srch.SHORT_CAPTURE_CHIPS), cells, 3.0, 100 + index)
        case.gap(stream_start, stream, writes, extra)
    return case


def workload_cells():
    detectable = Cell(5, 51235, [path(0, 1.0, 30), path(3, 0.5, 200, 0.7, 20), path(9, 0.3, 95)],
                      cpich=1.0, psc=1.0, ssc=1.0)
    others = [
        Cell(77, 7410, [path(0, 0.7, 300), path(4, 0.35, 60)], cpich=0.7, psc=0.3, ssc=0.3),
        Cell(130, 23456, [path(0, 0.6, 45, 0.4, 170)], cpich=0.6, psc=0.25, ssc=0.25),
        Cell(211, 40002, [path(0, 0.5, 180), path(2, 0.4, 0), path(7, 0.2, 270)], cpich=0.5, psc=0.2,
             ssc=0.2),
        Cell(389, 62000, [path(0, 0.5, 90)], cpich=0.5, psc=0.2, ssc=0.2),
        Cell(444, 74999, [path(0, 0.4, 333, 0.5, 12)], cpich=0.4, psc=0.2, ssc=0.2),
    ]
    return detectable, others


def workload(num_corr):
    case = CaseBuilder("workload", """
One full gap with every step enabled and 32 listed cells. Six neighbours are
present. The strongest one (i_code 5, frame offset 51235 half-chips, three
paths) is found by slot timing, code group and scrambling code, so the gap
gives a SYNC record for it. Entries 0 to 5 list the six neighbours at their
timing and the other 26 list cells that are absent. The stamp is {stamps}.
This case is also the throughput workload.

A code-group decision after one gap sees a single slot. Group 0 holds every
SSC number from 2 to 16 once, so the decision always names group 0 (or group
1 for SSC number 1), and the detectable neighbour is in group 0 for that
reason. The code_group case covers the decision over all 15 slots.

After the gap the testbench reads all 240 code-group words, of which only the
slot that this gap visited holds a known value, and the four stored paths of
every entry. It also reads the capture words of chips 508 to 513 of each of
the capture's five 512-chip blocks, where chips 510 and 511 are the zero words
of the chips that the link does not send.
""", num_corr)
    detectable, others = workload_cells()
    cells = [detectable] + others
    random = np.random.RandomState(7)
    writes = [(srch.ADDR_CTRL, srch.ctrl_value(st=True, cg=True, sc=True, ps=True, st_exp_init=12,
                                               cg_shift=4, restart=True))]
    for entry in range(srch.CELLS):
        if entry < len(cells):
            i_code = cells[entry].i_code
            timing = (cells[entry].frame_offset + int(random.randint(-6, 7))) % srch.FRAME_POSITIONS
        else:
            i_code = int(random.randint(0, 512))
            timing = int(random.randint(0, srch.FRAME_POSITIONS))
        writes.append((cell_address(entry), srch.cell_word(True, i_code, timing)))
    stream_start = case.next_stream_start(len(writes))
    stream = noise_stream(stream_start, stream_chips(srch.CAPTURE_CHIPS), cells, 1.5, 200)
    paths = [address for entry in range(srch.CELLS) for address in path_addresses(entry)]
    zero_words = capture_addresses(unsent_neighbourhood(1, 5))
    case.gap(stream_start, stream, writes, [srch.ADDR_ID, srch.ADDR_CTRL] + cg_addresses() + paths + zero_words)
    return case


def slot_timing(num_corr):
    case = CaseBuilder("slot_timing", """
Slot-timing accumulation over three gaps (stamps {stamps}) with
only the slot-timing step enabled. One neighbour has five paths half a chip
apart, so that its PSC energy falls on positions 2 to 6 of one block (two
lanes of word A and three of word B) and adjacent positions reach the
energy unit on consecutive cycles. The peak mantissa is 75 after the first
gap and 151 after the second, so the exponent steps from 10 to 11 and the
third gap halves the old values, which leaves the peak at 127, one below the
step threshold. The testbench checks ST_STATE after each gap. It also reads
the slot-timing table: the words of the peak block and its neighbours and
every 64th word after the first two gaps, and all 1,280 words after the
third.
""", num_corr)
    offset = 8 * 321 + 2
    cell = Cell(90, offset + 5120 * 4, [path(0, 0.9, 0), path(1, 0.8, 70), path(2, 0.9, 140),
                                        path(3, 0.7, 210), path(4, 0.8, 280)],
                cpich=0.5, psc=0.7, ssc=0.5)
    # the words of the peak block and its neighbours, and every 64th word elsewhere
    sample = st_addresses(list(range(offset // 4 - 10, offset // 4 + 12)) + list(range(5, srch.ST_WORDS, 64)))
    for index in range(3):
        writes = []
        if index == 0:
            writes = [(srch.ADDR_CTRL, srch.ctrl_value(st=True, st_exp_init=10, restart=True))]
        stream_start = case.next_stream_start(len(writes))
        stream = noise_stream(stream_start, stream_chips(srch.CAPTURE_CHIPS), [cell], 1.5, 300 + index)
        if index < 2:
            extra = sample
        else:
            extra = st_addresses(range(srch.ST_WORDS))
        case.gap(stream_start, stream, writes, ([srch.ADDR_ID] if index == 0 else []) + extra)
    return case


def cpich_phase(num_corr):
    case = CaseBuilder("cpich_phase", """
Path search on five neighbours with one path each, whose carrier phases are
0, 45, 90 and 180 degrees and 287.3 degrees (random), the same on both chains.
Entries 0 to 4 list them at their exact timing. With I and Q negated by
separate code chips instead of the quarter-turn select, the 90-degree cell
would lose nearly all of its energy.
""", num_corr)
    phases = (0.0, 45.0, 90.0, 180.0, 287.3)
    cells = [Cell(40 + 97 * index, 3000 + 14001 * index, [path(0, 0.8, phase)], cpich=1.0)
             for index, phase in enumerate(phases)]
    writes = [(srch.ADDR_CTRL, srch.ctrl_value(ps=True, restart=True))]
    writes += [(cell_address(entry), srch.cell_word(True, cell.i_code, cell.frame_offset))
               for entry, cell in enumerate(cells)]
    stream_start = case.next_stream_start(len(writes))
    stream = noise_stream(stream_start, stream_chips(srch.CAPTURE_CHIPS), cells, 1.0, 400)
    case.gap(stream_start, stream, writes, [srch.ADDR_ID])
    return case


def boundary_cells(stamp):
    """Entries 1 to 4, whose path-search code starts 1, 2047, 2048 and 38400 chips before its frame end."""
    cells = []
    for index, frame_left in enumerate((1, 2047, 2048, 38400)):
        timing = frame_offset_for_window_phase(stamp, srch.FRAME_CHIPS - frame_left)
        cells.append(Cell(100 + 61 * index, timing, [path(0, 0.7, 30 + 77 * index)], cpich=0.8))
    return cells


def frame_boundary(num_corr):
    case = CaseBuilder("frame_boundary", """
Neighbour frame boundaries inside the 2048-chip integration, so that the code
generators reload their phase-0 state, and the serving frame end inside the
capture. The first capture stamp is 20480. Entry 0 is a neighbour (i_code 3)
whose frame starts about 1000 chips into the capture. Slot timing, code group
and scrambling code find it, and both the scrambling-code and the path-search
correlators cross its frame end. Entries 1 to 4 are placed so that the
path-search code starts 1, 2047, 2048 and 38400 chips before its frame end (a
reload after the first chip, before the last chip, after the last chip, and
never).

The second capture has stamp 36864, so it crosses the serving frame end at
capture chip 1536, inside every 2048-chip integration, and its code-group
slot comes from chips after the frame end. Entries 1 to 4 are written again
with the same reload points for the new stamp, and entry 5 lists a neighbour
at frame offset 40 half-chips, whose path-search window runs across position
0. No other case has a capture across the serving frame end, which takes
36,864 chips of timeline to reach. After the second gap the testbench reads
capture words 1,532 to 1,537, which hold frame chips 38,396 to 38,399, 0
and 1, with zero words for 38,398 and 38,399, the chips that the link does
not send.
""", num_corr)
    stamp = 20480
    stream_start = stamp - LEAD_CHIPS
    detectable = Cell(3, 2 * (stamp + 1000) + 1, [path(0, 1.0, 60), path(2, 0.4, 300)],
                      cpich=1.0, psc=1.0, ssc=1.0)
    cells = [detectable] + boundary_cells(stamp)
    writes = [(srch.ADDR_CTRL, srch.ctrl_value(st=True, cg=True, sc=True, ps=True, st_exp_init=12,
                                               cg_shift=4, restart=True))]
    writes += [(cell_address(entry), srch.cell_word(True, cell.i_code, cell.frame_offset))
               for entry, cell in enumerate(cells)]
    stream = noise_stream(stream_start, stream_chips(srch.CAPTURE_CHIPS), cells, 1.5, 500)
    case.gap(stream_start, stream, writes, [srch.ADDR_ID])

    # the first stamp whose integrations all cross the serving frame end
    stamp = 36864
    stream_start = stamp - LEAD_CHIPS
    across = Cell(450, 40, [path(0, 0.8, 200), path(3, 0.4, 20)], cpich=0.8)
    cells = [detectable] + boundary_cells(stamp) + [across]
    writes = [(cell_address(entry), srch.cell_word(True, cell.i_code, cell.frame_offset))
              for entry, cell in enumerate(cells) if entry > 0]
    stream = noise_stream(stream_start, stream_chips(srch.CAPTURE_CHIPS), cells, 1.5, 501)
    case.gap(stream_start, stream, writes, capture_addresses(unsent_neighbourhood(3, 1)))
    return case


def full_scale_stream(stream_start, chips, i_code, timing):
    """Samples at -8 wherever the code negates them, else 7, for one hypothesis."""
    chips_i, chips_q = codes.scrambling_chips(codes.primary_code_number(i_code))
    serving = stream_start + np.arange(chips)
    phases = (serving - timing // 2) % srch.FRAME_CHIPS
    code_i = chips_i[phases]
    code_q = chips_q[phases]
    in_phase = np.where(code_i > 0, 7, -8)
    quadrature = np.where(code_q > 0, 7, -8)
    words = np.zeros(chips, dtype=np.int64)
    for chain in range(2):
        for half in range(2):
            words |= (in_phase & 15) << (16 * chain + 4 * half)
            words |= (quadrature & 15) << (16 * chain + 8 + 4 * half)
    return words.astype(np.uint32)


def full_scale(num_corr):
    case = CaseBuilder("full_scale", """
Input at full scale with every step enabled, st_exp_init 0 and cg_shift 0.
In the first gap the samples follow the CPICH code of entry 0 (i_code 200 at
frame offset 30000). Each sample is -8 where the code negates it and 7
elsewhere, on both chains and both halves, so that both accumulators of the
matching correlators come near the 2048 x 8 limit, the slot-timing mantissas
saturate at 255 and Ec/Io saturates at 65535. In the second gap every sample
is -8, which gives the largest RSSI, and the filtered RSCP of entry 0 falls,
so the filter shifts a negative difference. After each gap the testbench
reads the 16 slot-timing words around the peak.
""", num_corr)
    writes = [(srch.ADDR_CTRL, srch.ctrl_value(st=True, cg=True, sc=True, ps=True, restart=True)),
              (cell_address(0), srch.cell_word(True, 200, 30000)),
              (cell_address(1), srch.cell_word(True, 201, 30000))]
    chips = stream_chips(srch.CAPTURE_CHIPS)
    negative = 0
    for chain in range(2):
        for component in range(2):
            for half in range(2):
                negative |= 8 << (16 * chain + 8 * component + 4 * half)
    stream_start = case.next_stream_start(len(writes))
    case.gap(stream_start, full_scale_stream(stream_start, chips, 200, 30000), writes,
             lambda state: [srch.ADDR_ID] + peak_region(state))
    case.gap(case.next_stream_start(), np.full(chips, negative, dtype=np.uint32), (), peak_region)
    return case


def cell_replace(num_corr):
    case = CaseBuilder("cell_replace", """
Filtered RSCP over three gaps with path search only. Five neighbours are
present. Entries 0 to 3 list the first four and entry 4 an absent cell. The
path gains change from gap to gap so that the filters move. Before the third
gap entry 1 is rewritten with the fifth neighbour and entry 3 with its old
contents. Both filters restart (F = R in the third gap), while entries 0, 2
and 4 keep filtering. The stored paths of entries 1 and 3 are read after
every gap, so the third read shows the paths found after the rewrite.
""", num_corr)
    base = [Cell(12, 1500, []), Cell(250, 20000, []), Cell(333, 41000, []), Cell(480, 66000, []),
            Cell(501, 9000, [])]
    gains = ((0.9, 0.6, 0.7, 0.5, 0.6), (0.5, 0.9, 0.4, 0.8, 0.6), (0.7, 0.3, 0.9, 0.6, 0.8))
    listed = [srch.cell_word(True, cell.i_code, cell.frame_offset) for cell in base[:4]]
    listed.append(srch.cell_word(True, 160, 52000))
    writes = [(srch.ADDR_CTRL, srch.ctrl_value(ps=True, restart=True))]
    writes += [(cell_address(entry), word) for entry, word in enumerate(listed)]
    for index in range(3):
        cells = [Cell(cell.i_code, cell.frame_offset,
                      [path(0, gains[index][number], 40 * number + 25 * index),
                       path(6, 0.5 * gains[index][number], 200 + 10 * index)], cpich=1.0)
                 for number, cell in enumerate(base)]
        if index == 2:
            writes = [(cell_address(1), srch.cell_word(True, base[4].i_code, base[4].frame_offset)),
                      (cell_address(3), listed[3])]
        elif index == 1:
            writes = []
        stream_start = case.next_stream_start(len(writes))
        stream = noise_stream(stream_start, stream_chips(srch.CAPTURE_CHIPS), cells, 1.5, 600 + index)
        replaced = path_addresses(1) + path_addresses(3)
        case.gap(stream_start, stream, writes, ([srch.ADDR_ID] if index == 0 else []) + replaced)
    return case


def relative_slot(peak_position, stamp):
    slot_chip = ((peak_position >> 1) - stamp) % srch.SLOT_CHIPS
    return ((stamp + slot_chip) % srch.FRAME_CHIPS) // srch.SLOT_CHIPS


def code_group(num_corr):
    case = CaseBuilder("code_group", """
The code-group decision over all 15 slots. One neighbour of group 37 (i_code
299, frame offset 33333 half-chips) is present. The first gap runs slot timing,
code group and scrambling code. The other 14 gaps run code group and
scrambling code on the peak position that the first gap found, each at a new
relative slot, so that every gap adds one slot of SSC energies with the
first-visit rule. The decision is wrong while few slots are seen and reaches
group 37 and the right frame timing before the last gap, whose SYNC record
names i_code 299.
""", num_corr)
    cell = Cell(299, 33333, [path(0, 1.0, 120), path(2, 0.5, 10)], cpich=1.0, psc=1.0, ssc=1.0)
    state = case.model.state
    for index in range(srch.SLOTS):
        if index == 0:
            writes = [(srch.ADDR_CTRL, srch.ctrl_value(st=True, cg=True, sc=True, st_exp_init=12, cg_shift=4,
                                                       restart=True))]
        elif index == 1:
            writes = [(srch.ADDR_CTRL, srch.ctrl_value(cg=True, sc=True, cg_shift=4))]
        else:
            writes = []
        # the earliest stream whose relative slot is still unseen
        stream_start = case.next_stream_start(len(writes))
        while index > 0 and state.cg_seen >> relative_slot(state.peak_pos, stream_start + LEAD_CHIPS) & 1:
            stream_start += 512
        stream = noise_stream(stream_start, stream_chips(srch.CAPTURE_CHIPS), [cell], 1.5, 700 + index)
        case.gap(stream_start, stream, writes, [srch.ADDR_ID] if index == 0 else [])
    return case


CASES = (lane_test, workload, slot_timing, cpich_phase, frame_boundary, full_scale, cell_replace, code_group)


def build(num_corr=128):
    return [generator(num_corr) for generator in CASES]


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("--num-corr", type=int, default=128)
    parser.add_argument("--summary", action="store_true", help="print the records of every gap")
    arguments = parser.parse_args(argv)
    for case in build(arguments.num_corr):
        case.write(arguments.output)
        if arguments.summary:
            print(case.name)
            for index, gap in enumerate(case.gaps):
                print("  gap %d stamp %d" % (index, gap["stamp"]))
                for record in gap["records"]:
                    print("    %016x" % record)
    return 0


if __name__ == "__main__":
    sys.exit(main())
