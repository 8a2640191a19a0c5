"""Hand-worked values for the reference model; runs under pytest or plain python3."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import katsura_model as model


def flat_config(**fields):
    config = model.Config(**fields)
    config.rep = [[0x01000100] * 256 for _ in range(3)]
    return config


def constant_samples(count, word):
    return [[word] * model.ELEMENTS for _ in range(count)]


def test_phasor_table():
    assert model.PHASOR[0] == 6
    assert model.PHASOR[1] == 19
    assert model.PHASOR[128] == 1452
    assert model.PHASOR[255] == 2047
    assert model.phasor(0) == (2047, 6)
    assert model.phasor(256) == (-6, 2047)
    assert model.phasor(512) == (-2047, -6)
    assert model.phasor(768) == (6, -2047)
    assert model.phasor(1023) == (2047, -6)


def test_apodize_rounding_and_saturation():
    assert model.apodize(1000, 0x8000) == 1000
    assert model.apodize(3, 0x4000) == 2
    assert model.apodize(-3, 0x4000) == -1
    assert model.apodize(1, 0x4000) == 1
    assert model.apodize(-1, 0x4000) == 0
    assert model.apodize(32767, 0xFFFF) == 32767
    assert model.apodize(-32768, 0xFFFF) == -32768
    assert model.apodize(-32768, 0x8000) == -32768
    assert model.apodize(12345, 0) == 0


def test_delay():
    geo = [0] * 256

    # Steering of one sample per unit of v takes element 0 to -47 samples
    geo[0] = 0x4000
    assert model.delay(0, 0, 0, geo, 0, 0x1000) == (0, 0, True)

    # 1/64 sample per v at v = 47, D0 = 2.0, KAPPA = 2.0: tau = 2.734375, phase 0.46875 cycle
    geo[1] = 0x0100
    assert model.tau(47, 1, 0, geo, 0x0200) == 179200
    assert model.delay(47, 1, 0, geo, 0x0200, 0x2000) == (2, 480, False)
    assert model.delay(47, 1, 0, geo, 0x0C00, 0x2000)[0:3:2] == (11, True)
    assert model.delay(0, 1, 0, geo, 0x0C00, 0x2000)[0:3:2] == (11, False)

    # F = -1 LSB and rho = 1 LSB floor to P = -1, so tau sits one LSB under D0
    geo[64 + 2] = 0xFFFF
    geo[128 + 1] = 0x0001
    assert model.tau(24, 2, 32, geo, 0x0100) == 65535
    assert model.delay(24, 2, 32, geo, 0x0100, 0)[0] == 0
    assert model.tau(24, 2, 31, geo, 0x0100) == 65536

    # F = -0.5 and rho = 0.5 give -0.25 * 2209 samples at the array edge
    geo[64 + 3] = 0xC000
    geo[128 + 2] = 0x8000
    assert model.tau(0, 3, 64, geo, 0) == -36192256
    assert model.delay(0, 3, 64, geo, 0, 0) == (0, 0, True)


def test_rotate_and_beam():
    assert model.rotate(1000, 0, 0) == (2047000, -6000)
    assert model.rotate(0, 1000, 256) == (2047000, -6000)
    assert model.beam([2048, 0, 0], [1023, 0, 0], 0) == (1, 0)
    assert model.beam([1024, 0, 0], [-1024, 0, 0], 0) == (1, 0)
    assert model.beam([-1025, 0, 0], [0, 0, 0], 0) == (-1, 0)
    assert model.beam([1 << 27, 0, 0], [-(1 << 27), 0, 0], 0) == (32767, -32768)
    assert model.beam([98256000, 0, 0], [-288000, 0, 0], 4) == (2999, -9)


def test_matched_filter_and_peak():
    history = [(0, 0)] * 15 + [(100, 0)]
    taps = [(0, 0)] * 15 + [(3, 4)]
    assert model.matched_filter(history, taps) == (300, -400)
    assert model.magnitude(300, -400) == 5
    assert model.peak([(256, 0), (0, 256), (256, 0)], 0) == (0, 1)
    assert model.peak([(0, 0), (512, 0), (0, -512), (256, 0)], 0) == (1, 4)
    assert model.peak([(1 << 27, 1 << 27)], 0) == (0, (1 << 19) - 1)
    assert model.peak([(1 << 27, 0)], 27) == (0, 2048)


def test_record_layout():
    assert model.make_record(0xABC, 0x2A, 5, 0x12345) == 0xABCAA92345
    assert model.split_record(0xABCAA92345) == (0xABC, 0x2A, 5, 0x12345)


def test_flat_ping():
    # Every element holds I = 1000, Q = 0 and every delay is zero, so each beam is (2999, -9)
    config = flat_config(ping_len=15, beam_shift=4)
    trace = model.PingTrace()
    records, status = model.run_ping(config, constant_samples(16, model.pack_iq(1000, 0)), trace)
    assert len(records) == 16 * model.BEAMS and not status.clip
    assert set(trace.beams) == {(2999, -9)}
    assert trace.outputs[0][0] == (2999, -9)
    assert records[15 * model.BEAMS + 7] == model.make_record(15, 7, 0, 34970)


def test_zero_reads_before_ping():
    # With D0 = 5.0 no lane reads anything before range 5, whatever the data
    config = flat_config(ping_len=7, d0=0x0500)
    trace = model.PingTrace()
    model.run_ping(config, constant_samples(8, model.pack_iq(-20000, 7000)), trace)
    for m in range(8):
        lanes = trace.lanes[m * model.BEAMS]
        assert (lanes == ([0, 0, 0], [0, 0, 0])) == (m < 5)


def test_coarse_saturation():
    config = flat_config(ping_len=1, d0=0x0100)
    config.geo[5] = 0x0400
    records, status = model.run_ping(config, constant_samples(2, 0))
    assert status.clip and status.clip_samples == [0, 1]
    config.geo[5] = 0x0040
    records, status = model.run_ping(config, constant_samples(2, 0))
    assert not status.clip


def test_register_rules():
    registers = model.Registers(hyps=4)
    assert registers.read(model.ADDR_ID) == (0x4B420004, False)
    assert registers.write(model.ADDR_ID, 0) is True
    assert registers.read(0x008) == (0, True)
    assert registers.write(0x400, 1) is True
    assert registers.write(model.ADDR_SCALE, 0xFFFFFFFF) is False
    assert registers.read(model.ADDR_SCALE) == (0x1F0F, False)
    assert registers.read(model.ADDR_APOD + 47) == (0x8000, False)

    # Writes during a ping are refused, STATUS clears still work
    registers.clip = True
    assert registers.write(model.ADDR_CTRL, 1) is False
    assert registers.read(model.ADDR_CTRL) == (1, False)
    assert registers.write(model.ADDR_CTRL, 1) is True
    assert registers.write(model.ADDR_PING_LEN, 5) is True
    assert registers.write(model.ADDR_GEO, 5) is True
    assert registers.write(model.ADDR_STATUS, model.STATUS_CLIP) is False
    assert registers.read(model.ADDR_STATUS) == (model.STATUS_ACTIVE, False)
    assert registers.read(model.ADDR_PING_LEN) == (0, False)

    # Tables are undefined after a core reset
    registers.reset_core()
    try:
        registers.config()
        raise AssertionError("config() accepted unloaded tables")
    except ValueError:
        pass
    assert registers.read(model.ADDR_SCALE) == (0, False)


def test_aborted_ping_rule():
    config = flat_config(ping_len=7)
    samples = [[model.pack_iq(100 * m + e, -e) for e in range(model.ELEMENTS)] for m in range(8)]
    full, status = model.run_ping(config, samples)
    assert model.abort_record_limit(6) == 192
    assert model.check_aborted_ping(full[:100], full, 6)
    assert model.check_aborted_ping([], full, 3)
    assert not model.check_aborted_ping(full[:193], full, 6)
    assert not model.check_aborted_ping(full[1:101], full, 6)


def test_short_case():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "h3", "short")
    config, samples, expected, counts = model.load_case(folder)
    records, status = model.run_ping(config, samples)
    assert counts == [821, 4, 256, 0, 3, 3]
    assert records == expected and not status.clip


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print("%d model tests passed" % len(tests))


if __name__ == "__main__":
    main()
