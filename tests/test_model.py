import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import peacock_model as pm


def d(x, y):
    return (y << 5) | x


# code groups from the 8b/10b standard tables, abcdei fghj
KNOWN = [
    (d(0, 0), False, -1, "1001110100"),
    (d(0, 0), False, +1, "0110001011"),
    (d(21, 5), False, -1, "1010101010"),
    (d(21, 5), False, +1, "1010101010"),
    (d(28, 7), False, -1, "0011101110"),
    (d(28, 7), False, +1, "0011100001"),
    (d(10, 2), False, -1, "0101010101"),
    (d(17, 7), False, -1, "1000110111"),
    (d(11, 7), False, +1, "1101001000"),
    (pm.K28_5, True, -1, "0011111010"),
    (pm.K28_5, True, +1, "1100000101"),
]


# 8b/10b
@pytest.mark.parametrize("byte, k, rd, code", KNOWN)
def test_known_code_groups(byte, k, rd, code):
    assert pm.encode(byte, rd, k)[0] == code
    assert pm.decode(code, rd)[:2] == (byte, k)


def test_known_running_disparity():
    assert pm.encode(d(0, 0), -1)[1] == -1
    assert pm.encode(d(21, 5), -1)[1] == -1
    assert pm.encode(d(28, 7), -1)[1] == +1
    assert pm.encode(pm.K28_5, -1, k=True)[1] == +1


@pytest.mark.parametrize("rd", [-1, +1])
def test_round_trip_all_bytes(rd):
    for byte in range(256):
        code, new_rd = pm.encode(byte, rd)
        assert len(code) == 10
        assert abs(pm.disparity(code)) in (0, 2)
        assert pm.decode(code, rd) == (byte, False, new_rd)


@pytest.mark.parametrize("rd", [-1, +1])
def test_codes_distinct(rd):
    codes = {pm.encode(byte, rd)[0] for byte in range(256)}
    codes.add(pm.encode(pm.K28_5, rd, k=True)[0])
    assert len(codes) == 257


def test_run_length_and_disparity_on_random_stream():
    generator = random.Random(1)
    symbols = [(generator.randrange(256), False) for _ in range(4000)]
    symbols[100] = (pm.K28_5, True)
    bits, _ = pm.encode_stream(symbols)
    assert "000000" not in bits and "111111" not in bits
    running = -1
    for start in range(0, len(bits), 10):
        running += pm.disparity(bits[start:start + 10])
        assert running in (-1, 1), "running disparity beyond +-1"


def test_disparity_error_detected():
    code, _ = pm.encode(d(0, 0), -1)
    with pytest.raises(pm.CodeError):
        pm.decode(code, +1)
    with pytest.raises(pm.CodeError):
        pm.decode("0000000000", -1)


def test_comma_only_at_k28_5():
    generator = random.Random(2)
    symbols = [(generator.randrange(256), False) for _ in range(2000)]
    symbols[700] = (pm.K28_5, True)
    bits, _ = pm.encode_stream(symbols)
    assert pm.find_commas(bits) == [7000]


def test_comma_search_at_every_offset():
    symbols = [(d(10, 2), False)] * 3 + [(pm.K28_5, True)] + [(d(21, 5), False)] * 3
    bits, _ = pm.encode_stream(symbols)
    for slip in range(20):
        shifted = "1" * slip + bits
        offsets = pm.find_commas(shifted)
        assert offsets == [slip + 30]
        decoded, _ = pm.decode_stream(shifted, offsets[0])
        assert decoded[0] == (pm.K28_5, True)


# packets
def test_header_layout():
    header = pm.build_header(bytes(range(6)), bytes(range(6, 12)), 0x02, 3,
                             0x01020304, 0x1112131415161718, 31, pm.FLAG_RESYNC)
    assert len(header) == 32
    assert header[12:14] == b"\xfc\x3d"
    assert header[14] == 0x02 and header[15] == 3
    assert header[16:18] == b"\x01\x00"
    assert header[18:22] == b"\x01\x02\x03\x04"
    assert header[22:30] == bytes(range(0x11, 0x19))
    assert header[30] == 31 and header[31] == pm.FLAG_RESYNC
    fields = pm.parse_header(header)
    assert fields["sequence"] == 0x01020304
    assert pm.header_valid(fields, 0x02)
    assert not pm.header_valid(fields, 0x03)


def test_presentation_time_wraps():
    assert pm.presentation_time(1000, 250000) == 251000
    assert pm.presentation_time(2**64 - 1, 2) == 1


def test_cut_aligned_to_hyperframes():
    stream = [(7, False)] * 37
    for hyperframe in range(2):
        for position in range(32 * 256):
            if position == 0:
                stream.append((pm.K28_5, True))
            else:
                stream.append(((position + hyperframe) & 0xFF, False))
    payloads = pm.cut_payloads(stream)
    assert len(payloads) == 64
    assert [p[0] for p in payloads] == list(range(32)) * 2
    assert payloads[0][1] and not any(p[1] for p in payloads[1:])
    assert payloads[0][2][0] == pm.K28_5 and payloads[32][2][0] == pm.K28_5


def test_cut_restarts_on_slip():
    stream = [(pm.K28_5, True)] + [(1, False)] * 300 + [(pm.K28_5, True)] + [(2, False)] * 255
    payloads = pm.cut_payloads(stream)
    assert [(p[0], p[1]) for p in payloads] == [(0, True), (0, True)]
    assert payloads[1][2] == bytes([pm.K28_5]) + bytes([2] * 255)


def test_fill_payload():
    data, flags = pm.fill_payload(0)
    assert data[0] == pm.K28_5 and flags[0] and not any(flags[1:])
    assert data[1:] == bytes(255)
    data, flags = pm.fill_payload(5)
    assert data == bytes(256) and not any(flags)


# jitter buffer
def test_slot_needs_power_of_two_depth():
    assert pm.slot_of(2**32 - 1, 8) == 7 and pm.slot_of(0, 8) == 0
    with pytest.raises(ValueError):
        pm.slot_of(5, 6)


def test_demapper_window_and_slots():
    demapper = pm.Demapper(4)
    demapper.position_update("running", 100, 0)
    assert demapper.receive(100) == ("accept", 0, False)
    assert demapper.receive(100) == ("drop_slot", None, False)
    assert demapper.receive(103) == ("accept", 3, False)
    assert demapper.receive(104)[0] == "drop_window"
    assert demapper.receive(99)[0] == "drop_window"
    demapper.freed(0)
    with pytest.raises(AssertionError):
        demapper.freed(0)


def test_demapper_data_slot_of_payload_being_read():
    demapper = pm.Demapper(4)
    demapper.position_update("running", 100, 0)
    assert demapper.receive(100) == ("accept", 0, False)
    demapper.freed(0)
    assert demapper.receive(100) == ("drop_slot", None, False)
    demapper.position_update("running", 101, 0)
    assert demapper.receive(100)[0] == "drop_window"
    assert demapper.receive(104) == ("accept", 0, False)
    assert demapper.data_given == [True, False, False, False, True, False, False, False]
    demapper.data_freed(4)
    with pytest.raises(AssertionError):
        demapper.data_freed(4)


def test_demapper_window_across_wrap():
    demapper = pm.Demapper(8)
    demapper.position_update("running", 2**32 - 2, 0)
    assert demapper.receive(1) == ("accept", 1, False)
    assert demapper.receive(2**32 - 2) == ("accept", 6, False)


def test_demapper_acquire_takes_first_packet():
    demapper = pm.Demapper(4)
    assert demapper.receive(500) == ("accept", 0, False)
    assert demapper.receive(502) == ("accept", 2, False)
    assert demapper.receive(499)[0] == "drop_window"


def test_reacquire_after_far_end_restart():
    demapper = pm.Demapper(4)
    demapper.position_update("running", 1000000, 0)
    verdicts = [demapper.receive(s) for s in (7, 0, 1, 2, 3, 4, 5)]
    assert [v[2] for v in verdicts] == [False, False, False, False, True, False, False]
    demapper.position_update("acquire", None, 1)
    assert demapper.receive(6) == ("accept", 2, False)


def test_reacquire_needs_near_packets():
    demapper = pm.Demapper(4)
    demapper.position_update("running", 1000, 0)
    assert not any(demapper.receive(s)[2] for s in (50, 51, 52, 60, 61, 62, 70))


def test_reacquire_after_reordered_restart():
    demapper = pm.Demapper(4)
    demapper.position_update("running", 1000, 0)
    verdicts = [demapper.receive(s) for s in (1000001, 1000000, 1000003, 1000002, 1000005)]
    assert [v[2] for v in verdicts] == [False, False, False, True, False]


def test_repeated_miss_holds_the_count():
    demapper = pm.Demapper(4)
    demapper.position_update("running", 1000, 0)
    assert not any(demapper.receive(s)[2] for s in (5301, 5301, 5301, 5301, 5301))
    assert demapper.receive(5302)[2] is False
    assert demapper.receive(5303)[2] is False
    assert demapper.receive(5304)[2] is True


def test_release_walk_with_fill_and_late():
    release = pm.Release(4)
    assert release.filled(1, 201, 9, 0) == "owned"
    assert release.filled(2, 202, 10, 0) == "owned"
    assert release.start()
    assert release.turn() == ("payload", 201, 9)
    assert release.turn() == ("payload", 202, 10)
    assert release.turn() == ("fill", 203, 11)
    assert release.filled(3, 203, 11, 0) == "late"
    assert release.returned == [1, 2, 3]
    assert release.data_returned == [1, 2, 3]
    assert release.counts["late"] == 1 and release.counts["fill"] == 1


def test_release_returns_entry_at_commit_and_data_after_read():
    release = pm.Release(4)
    release.filled(1, 201, 9, 0)
    release.filled(2, 202, 10, 0)
    release.start()
    release.turn()
    assert release.returned == [1] and release.data_returned == [] and release.reading == 1
    assert release.filled(1, 205, 13, 0) == "owned"
    release.turn()
    assert release.returned == [1, 2] and release.data_returned == [1]
    release.stop()
    assert release.returned == [1, 2, 1] and release.data_returned == [1, 2, 5]


def test_release_returns_stale_generation():
    release = pm.Release(4)
    release.filled(0, 8, 0, 0)
    release.start()
    release.stop()
    assert release.filled(1, 9, 1, 0) == "stale"
    assert release.filled(1, 40, 3, 1) == "owned"
    assert release.position == 40


def test_release_discards_overdue_head():
    release = pm.Release(4)
    release.filled(0, 300, 31, 0)
    release.filled(1, 301, 0, 0)
    release.discard_overdue_head()
    assert release.position == 301 and release.index == 0
    assert release.start()
    assert release.turn() == ("payload", 301, 0)


# digital PLL
def test_nco_nominal_rate():
    dpll = pm.Dpll()
    strobes = sum(dpll.step() for _ in range(5 * 160))
    assert pm.NCO_NOMINAL == round(0.8 * 2**48)
    assert strobes == 640
    assert dpll.trim() == 0


def test_dpll_direction_and_trim():
    dpll = pm.Dpll(kp_shift=6, ki_shift=12)
    dpll.update(100)
    assert dpll.word > pm.NCO_NOMINAL and dpll.trim() > 0
    dpll = pm.Dpll(kp_shift=6, ki_shift=12)
    dpll.update(-100)
    assert dpll.trim() < 0
    dpll = pm.Dpll(kp_shift=0, ki_shift=0)
    dpll.update(16000)
    assert dpll.trim() == 32767


def test_dpll_reset_gains():
    dpll = pm.Dpll()
    assert (dpll.kp_shift, dpll.ki_shift) == (8, 18)
    control = dpll.ki_shift << 8 | dpll.kp_shift
    assert control == 0x1208


def test_error_weight():
    dpll = pm.Dpll(kp_shift=20, ki_shift=31)
    dpll.update(5)
    assert dpll.word - pm.NCO_NOMINAL == 5 * 2**(32 - 20)
    dpll = pm.Dpll(kp_shift=31, ki_shift=18)
    dpll.update(3)
    assert dpll.integral == 3 * 2**(32 - 18) >> 12


def test_trim_scale():
    dpll = pm.Dpll()
    dpll.offset = round(100e-6 * pm.NCO_NOMINAL) >> 12
    assert abs(dpll.trim() - 21475) <= 1
    step_ppm = 2**pm.TRIM_SHIFT / pm.NCO_NOMINAL * 1e6
    assert 0.0046 < step_ppm < 0.0047


def test_offset_saturates():
    dpll = pm.Dpll(kp_shift=0, ki_shift=0)
    for _ in range(3):
        dpll.update(16000)
    assert dpll.offset == 2**23 - 1
    ppm = (dpll.word - pm.NCO_NOMINAL) / pm.NCO_NOMINAL * 1e6
    assert 152 < ppm < 153
    assert dpll.trim() == 32767


def test_start_reference_and_integral_kept():
    dpll = pm.Dpll(kp_shift=10, ki_shift=16)
    for _ in range(4):
        dpll.update(200)
    integral = dpll.integral
    assert integral > 0 and dpll.offset > integral
    dpll.start()
    dpll.update(150)
    assert dpll.reference == 150
    assert dpll.integral == integral and dpll.offset == integral
    dpll.update(150)
    assert dpll.offset == integral
    dpll.update(166)
    assert dpll.offset > dpll.integral > integral


def test_update_skipped_beyond_limit():
    dpll = pm.Dpll(kp_shift=10, ki_shift=16)
    assert pm.RESYNC_LIMIT == 16672
    assert not dpll.update(pm.RESYNC_LIMIT + 1)
    assert dpll.offset == 0 and dpll.integral == 0
    assert not dpll.update(-pm.RESYNC_LIMIT - 1)
    assert dpll.update(pm.RESYNC_LIMIT)
    assert dpll.offset > 0


def test_phase_error():
    presentation = 10000
    on_time = (presentation << 16) + 4 * pm.CORE_PERIOD_FIXED
    assert pm.phase_error(on_time, presentation) == 0
    assert pm.phase_error(on_time + (1 << 12), presentation) == 1
    assert pm.phase_error(on_time - 1, presentation) == -1
    assert pm.phase_error(on_time + (1043 << 16), presentation) == 1043 * 16
    assert pm.beyond_limit(pm.phase_error(on_time + (1043 << 16), presentation))
    assert not pm.beyond_limit(pm.phase_error(on_time + (1042 << 16), presentation))
    assert pm.phase_error(10**9 << 16, 0) == 32767
    assert pm.phase_error(0, 10**9) == -32768


def test_release_latency():
    presentation = 5000
    residual = 7 << 16
    core_time_at_match = (presentation << 16) + residual
    at_output = core_time_at_match + pm.RELEASE_LATENCY * pm.CORE_PERIOD_FIXED
    assert pm.RELEASE_LATENCY == 4
    assert pm.phase_error(at_output, presentation) == 7 * 16
