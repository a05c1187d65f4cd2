import random
import sys

import numpy as np

from . import cases
from . import codes
from . import signal
from . import srch_model as srch


def test_m_sequences():
    x = codes.x_sequence()
    y = codes.y_sequence()
    assert list(x[:18]) == [1] + [0] * 17
    assert list(y[:18]) == [1] * 18
    for i in range(0, 2000, 7):
        assert x[i + 18] == x[i + 7] ^ x[i]
        assert y[i + 18] == y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    assert int(x.sum()) == 2**17 and int(y.sum()) == 2**17


def test_q_branch_taps():
    result = codes.check_q_taps()
    assert result["x"] == (True, codes.X_Q_TAPS), result
    assert result["y"] == (True, codes.Y_Q_TAPS), result
    assert codes.shift_taps(codes.x_sequence(), codes.Q_SHIFT) == codes.X_Q_TAPS
    assert codes.shift_taps(codes.y_sequence(), codes.Q_SHIFT) == codes.Y_Q_TAPS


def test_scrambling_code_direct():
    m = codes.SEQUENCE_LENGTH
    x = codes.x_sequence()
    y = codes.y_sequence()
    for i_code in (0, 1, 299, 511):
        n = codes.primary_code_number(i_code)
        bit_i, bit_q = codes.scrambling_bits(n)
        for i in (0, 1, 17, 18, 1000, 38399):
            assert bit_i[i] == x[(i + n) % m] ^ y[i]
            j = (i + 131072) % m
            assert bit_q[i] == x[(j + n) % m] ^ y[j]


def test_code_generator_registers():
    generator = random.Random(5)
    for _ in range(12):
        n = 16 * generator.randrange(512)
        first = generator.randrange(38400)
        if generator.random() < 0.5:
            first = 38400 - generator.choice((1, 2, 1000, 2047, 2048))
        x_start, y_start = codes.code_state(n, first)
        x_zero, y_zero = codes.code_state(n, 0)
        assert y_zero == 0x3FFFF
        bits = codes.code_generator_bits(x_start, y_start, x_zero, 38400 - first, 2048)
        bit_i, bit_q = codes.scrambling_bits(n)
        phases = [(first + m) % 38400 for m in range(2048)]
        assert bits == [(int(bit_i[p]), int(bit_q[p])) for p in phases]


def test_code_phase_stepper():
    generator = random.Random(6)
    for _ in range(20):
        n = 16 * generator.randrange(512)
        phase = generator.randrange(38400)
        assert codes.stepper_state(n, phase) == codes.code_state(n, phase)
    assert codes.stepper_state(0, 0) == (1, 0x3FFFF)


def test_synchronisation_codes():
    psc = codes.psc_chips()
    assert psc.size == 256
    assert list(psc[:16]) == list(codes.PSC_INNER)
    assert list(psc[48:64]) == [-value for value in codes.PSC_INNER]
    matrix = np.array([codes.ssc_chips(number) for number in range(1, 17)])
    assert np.array_equal(matrix @ matrix.T, 256 * np.eye(16, dtype=np.int64))
    z = codes.ssc_chips(1)
    assert list(z[:16]) == [1, 1, 1, 1, 1, 1, -1, -1, -1, 1, -1, 1, -1, 1, 1, -1]
    assert list(z[48:64]) == [-value for value in z[:16]]


def test_gf16():
    powers = [codes.gf16_power(s) for s in range(15)]
    assert sorted(powers) == list(range(1, 16))
    assert codes.gf16_power(4) == codes.gf16_power(1) ^ 1
    for a in range(16):
        for b in range(16):
            assert codes.gf16_multiply(a, b) == codes.gf16_multiply(b, a)


def test_comma_free_allocation():
    table = codes.ssc_table()
    assert table.min() == 1 and table.max() == 16
    words = set()
    for group in range(64):
        for shift in range(15):
            words.add(tuple(int(table[group][(slot + shift) % 15]) for slot in range(15)))
    assert len(words) == 64 * 15


def test_operand_select():
    for code_i in (1, -1):
        for code_q in (1, -1):
            code = complex(code_i, code_q)
            for value_i in range(-8, 8):
                for value_q in (-8, -1, 0, 7):
                    words = np.array([(value_i & 15) | (value_q & 15) << 8], dtype=np.uint32)
                    capture = srch.Capture(words)
                    acc_i, acc_q = capture.correlate(0, 0, [0], [code_i], [code_q])
                    expected = complex(value_i, value_q) * code.conjugate() / (1 - 1j)
                    assert complex(int(acc_i[0]), int(acc_q[0])) == expected


def test_divider():
    generator = random.Random(7)
    samples = [(0, 0), (1, 0), (0, 1), (2**32 - 1, 1), (2**32 - 1, 2**21 - 1), (1, 2**21 - 1)]
    for rssi in (1, 3, 1000, 2**21 - 1):
        for numerator in (65536 * rssi - 1, 65536 * rssi, 65535 * rssi):
            samples.append((numerator >> 6, rssi))
            samples.append(((numerator >> 6) + 1, rssi))
    for _ in range(3000):
        samples.append((generator.randrange(2**32), generator.randrange(1, 2**21)))
        samples.append((generator.randrange(2**20), generator.randrange(1, 2**21)))
    for rscp, rssi in samples:
        expected = 65535 if rssi == 0 else min(65535, (rscp << 6) // rssi)
        assert srch.ecio(rscp, rssi) == expected
        assert srch.ecio_divider(rscp, rssi) == expected, (rscp, rssi)


def test_mantissa_rules():
    assert srch.mantissa_update(200, 1000, 3, 0, 1) == 125
    assert srch.mantissa_update(200, 1000, 3, 0, 0) == 255
    assert srch.mantissa_update(201, 80, 3, 1, 0) == 110
    assert srch.mantissa_update(255, 0, 0, 1, 0) == 127
    assert srch.mantissa_update(0, 2**31 - 1, 0, 0, 0) == 255
    assert srch.mantissa_update(7, 2**31 - 1, 31, 0, 0) == 7
    assert srch.mantissa_update(7, 2**30, 23, 0, 0) == 135


def test_exponent_step():
    model = srch.SearcherModel()
    model.write(srch.ADDR_CTRL, srch.ctrl_value(st=True, st_exp_init=31, restart=True))
    words = np.full(srch.CAPTURE_CHIPS, 0x77777777, dtype=np.uint32)
    model.state.st_mantissa[:] = 0
    model.run_gap(words, 0)
    assert model.state.st_exp == 31 and model.state.st_halve == 0
    model.write(srch.ADDR_CTRL, srch.ctrl_value(st=True, st_exp_init=0, restart=True))
    model.run_gap(words, 0)
    assert model.state.peak_m == 255 and model.state.st_exp == 1 and model.state.st_halve == 1


def test_path_list():
    paths = [(-1, 0)] * 4
    for energy, position in ((5, 1), (5, 2), (7, 3), (5, 4), (5, 5), (6, 6), (7, 7)):
        srch.insert_path(paths, energy, position)
    assert paths == [(7, 3), (7, 7), (6, 6), (5, 1)]
    assert srch.rscp_total([2**31 - 1] * 4) == 2**32 - 1
    assert srch.rscp_total([1, 2, 3, 4]) == 10


def test_filter_and_float():
    assert srch.filtered_rscp(100, 7, 0) == 7
    assert srch.filtered_rscp(100, 200, 1) == 125
    assert srch.filtered_rscp(100, 0, 1) == 75
    assert srch.filtered_rscp(100, 99, 1) == 99
    assert srch.filtered_rscp(2**32 - 1, 0, 1) == 2**32 - 1 - 2**30
    assert srch.filtered_rscp(0, 2**32 - 1, 1) == 2**30 - 1
    assert srch.rscp_float(2047) == 2047
    assert srch.rscp_float(2048) == 1 << 11 | 1024
    assert srch.rscp_float(4095) == 1 << 11 | 2047
    assert srch.rscp_float(2**32 - 1) == 21 << 11 | 2047


def test_records():
    record = srch.cell_record(31, 76799, 65535, 0xABCD, 63)
    fields = srch.decode_record(record)
    assert fields == {"type": "CELL", "entry": 31, "timing": 76799, "ecio": 65535, "rscp": 0xABCD, "sequence": 63}
    assert srch.decode_record(srch.sync_record(511, 76799, 63, 14, 2**31 - 1))["energy"] == 2**24 - 1
    assert srch.record_mask(srch.done_record(5, 1234)) == 0xFFFFFFFF_00000000
    assert srch.gap_record(37376, 2**21 - 1, 1) >> 60 == srch.RECORD_GAP


def test_register_file():
    model = srch.SearcherModel()
    assert model.read(srch.ADDR_ID)[1] == srch.ID_VALUE
    assert not model.write(srch.ADDR_ID, 0)
    assert model.write(srch.ADDR_STATUS, 0)
    assert not model.read(0x0700)[0]
    assert not model.read(srch.ADDR_CELL_PATH + 16)[0]
    assert not model.read(srch.ADDR_CG + 4 * 240)[0]
    assert not model.read(srch.ADDR_ST + 4 * 1280)[0]
    model.write(srch.ADDR_CTRL, 0xFFFFFFFF)
    assert model.read(srch.ADDR_CTRL)[1] == srch.CTRL_STORED
    model.state.cells[3].rscp = 99
    model.state.cells[3].filter_valid = 1
    model.write(srch.ADDR_CELL + 12, 0xFFFFFFFF)
    assert model.read(srch.ADDR_CELL + 12)[1] == 0x07FFFFFF
    assert model.read(srch.ADDR_CELL_RSCP + 12)[1] == 0
    assert model.state.cells[3].filter_valid == 0


def test_refused_flag():
    model = srch.SearcherModel()
    state = model.state

    def refused():
        ok, value, mask = model.read(srch.ADDR_STATUS)
        assert ok and mask & srch.STATUS_REFUSED
        return bool(value & srch.STATUS_REFUSED)

    # the register file's refusals set it
    read_only = [srch.ADDR_ID, srch.ADDR_ST_STATE, srch.ADDR_CG_RESULT, srch.ADDR_SEARCH_CYCLES, srch.ADDR_GAP_INFO,
                 srch.ADDR_RSSI, srch.ADDR_LANE_STATUS + 12, srch.ADDR_CELL_RSCP + 8, srch.ADDR_CELL_PATH + 0x3EC,
                 srch.ADDR_CAPTURE + 0x2FFC, srch.ADDR_CG + 0x3BC, srch.ADDR_ST + 0x13FC]
    for address in read_only:
        assert not refused()
        assert not model.write(address, 0xFFFFFFFF)
        assert refused()
        assert model.write(srch.ADDR_STATUS, srch.STATUS_REFUSED)
    assert not model.write(srch.ADDR_CELL + 4, 1, busy=True)
    assert state.cells[1].entry == 0 and refused()
    assert model.write(srch.ADDR_STATUS, srch.STATUS_REFUSED)
    for address in (srch.ADDR_CELL_PATH, srch.ADDR_CAPTURE, srch.ADDR_CG, srch.ADDR_ST):
        assert not model.read(address, busy=True)[0]
        assert refused()
        assert model.write(srch.ADDR_STATUS, srch.STATUS_REFUSED)

    # reads while busy outside the windows, and refusals by the port, leave it
    assert model.read(srch.ADDR_CELL, busy=True)[0] and model.read(srch.ADDR_CELL_RSCP, busy=True)[0]
    assert model.read(srch.ADDR_STATUS, busy=True)[1] & srch.STATUS_BUSY
    for address in (srch.ADDR_ID + 1, srch.ADDR_STATUS + 2, 0x0030, 0x0310, 0x73C0, 0x9400, 0xFFFC):
        assert not model.write(address, 0xFFFFFFFF)
        assert not model.read(address, busy=True)[0]
    assert not refused()

    # a STATUS write clears it where bit 6 is 1 and changes nothing else
    state.decision_valid = True
    assert not model.write(srch.ADDR_ID, 0)
    before = model.read(srch.ADDR_STATUS)[1]
    assert model.write(srch.ADDR_STATUS, ~srch.STATUS_REFUSED & srch.U32)
    assert model.read(srch.ADDR_STATUS)[1] == before
    assert not model.write(srch.ADDR_STATUS + 1, srch.U32)
    assert refused()
    assert model.write(srch.ADDR_STATUS, srch.U32)
    assert model.read(srch.ADDR_STATUS)[1] == before & ~srch.STATUS_REFUSED
    assert model.read(srch.ADDR_STATUS)[1] & 1 << 5


def test_ram_windows():
    model = srch.SearcherModel()
    state = model.state
    assert model.read(srch.ADDR_CG + 4 * 17)[2] == 0
    assert model.read(srch.ADDR_ST + 4 * 3)[2] == 0
    state.cells[2].paths = [0x11, 0x22, 0x33, 0x44]
    assert model.read(srch.ADDR_CELL_PATH + 64 + 12) == (True, 0x44, srch.U32)
    model.write(srch.ADDR_CELL + 8, 1)
    assert model.read(srch.ADDR_CELL_PATH + 64) == (True, 0, srch.U32)
    model.write(srch.ADDR_CTRL, srch.ctrl_value(st=True, cg=True, st_exp_init=4, restart=True))
    words = signal.chip_words([signal.Cell(9, 1001, [signal.path(0, 1.0, 30)], psc=1.0, ssc=1.0)], 512,
                              srch.CAPTURE_CHIPS, 1.5, 3)
    result = model.run_gap(words, 512)
    slot = result.trace["cg"]["slot"]
    for word in range(srch.ST_WORDS):
        ok, value, mask = model.read(srch.ADDR_ST + 4 * word)
        assert ok and mask == srch.U32
        assert [value >> 8 * lane & 255 for lane in range(4)] == list(state.st_mantissa[4 * word:4 * word + 4])
    for word in range(srch.CG_READABLE):
        ok, value, mask = model.read(srch.ADDR_CG + 4 * word)
        assert ok and value == state.cg[word] and mask == (srch.U32 if word // 16 == slot else 0)

    # a restart forgets the slots seen, not the words written
    model.write(srch.ADDR_CTRL, srch.ctrl_value(restart=True))
    assert state.cg_seen == 0 and model.read(srch.ADDR_CG + 64 * slot)[2] == srch.U32


def test_unsent_chips_captured_as_zero():
    words = np.full(srch.CAPTURE_CHIPS, 0x12345678, dtype=np.uint32)
    stamp = 36864
    model = srch.SearcherModel()
    model.write(srch.ADDR_CTRL, srch.ctrl_value(restart=True))
    result = model.run_gap(words, stamp)
    zero = [n for n in range(srch.CAPTURE_CHIPS) if (stamp + n) % 512 >= 510]
    assert zero == [510, 511, 1022, 1023, 1534, 1535, 2046, 2047, 2558, 2559]
    assert (stamp + 1534) % srch.FRAME_CHIPS == 38398
    for n in range(srch.CAPTURE_CHIPS):
        assert model.read(srch.ADDR_CAPTURE + 4 * n)[1] == (0 if n in zero else 0x12345678)
    assert result.rssi_total == srch.capture_rssi(np.where(np.isin(np.arange(srch.CAPTURE_CHIPS), zero), 0, words))
    short = srch.SearcherModel()
    short.write(srch.ADDR_CTRL, srch.ctrl_value(short_capture=True, restart=True))
    short.run_gap(words, 1024)
    assert all(short.read(srch.ADDR_CAPTURE + 4 * n)[1] == 0x12345678 for n in range(srch.SHORT_CAPTURE_CHIPS))


def test_rssi():
    words = np.full(srch.CAPTURE_CHIPS, 0x88888888, dtype=np.uint32)
    assert srch.capture_rssi(words) == 2 * 2816 * 4 * 64
    words = np.full(srch.CAPTURE_CHIPS, 0x00001234, dtype=np.uint32)
    assert srch.capture_rssi(words) == 2816 * (16 + 9 + 4 + 1)


def test_signal_deterministic():
    cell = signal.Cell(9, 1001, [signal.path(0, 1.0, 30)], psc=1.0, ssc=1.0)
    first = signal.chip_words([cell], 512, 100, 1.5, 3)
    second = signal.chip_words([cell], 512, 100, 1.5, 3)
    assert np.array_equal(first, second)
    assert not np.array_equal(first, signal.chip_words([cell], 512, 100, 1.5, 4))


def test_results_independent_of_num_corr():
    reference = [(case.name, [(gap["records"], gap["reads"]) for gap in case.gaps]) for case in cases.build(128)]
    for num_corr in (96, 112, 144, 160):
        other = [(case.name, [(gap["records"], gap["reads"]) for gap in case.gaps]) for case in cases.build(num_corr)]
        assert other == reference, num_corr


def test_cases_find_their_cells():
    built = {case.name: case for case in cases.build(128)}
    workload = built["workload"].gaps[0]["records"]
    sync = srch.decode_record(workload[1])
    assert sync["type"] == "SYNC" and sync["i_code"] == 5 and sync["timing"] == 51235
    boundary = srch.decode_record(built["frame_boundary"].gaps[0]["records"][1])
    assert boundary["i_code"] == 3 and boundary["timing"] == 42961
    last = srch.decode_record(built["code_group"].gaps[-1]["records"][1])
    assert last["i_code"] == 299 and last["group"] == 37 and last["timing"] == 33333
    full = srch.decode_record(built["full_scale"].gaps[0]["records"][2])
    assert full["timing"] == 30000 and full["ecio"] == 65535


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
