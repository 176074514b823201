# Antares-FBC reference model checks

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import fbc_model as fbc  # noqa: E402

ALL = 7


def run(events, end_edge, setup=((fbc.REG_PROBE_LEVEL, 4), (fbc.REG_CTRL, ALL))):
    return fbc.simulate(list(setup), [fbc.Event(*event) for event in events], end_edge)


def test_lfsr_first_symbols():
    # Bits 1 to 18 of x^23 + x^18 + 1 from all ones are 0, bits 19 to 23 are 1, bit 24 is 0
    model = run([(64 * n, fbc.KIND_TX, 0, 0) for n in range(12)], 64 * 12 + 200)
    outputs = [(i, q) for _, i, q in model.tx_out]
    assert outputs == [(128, 128)] * 9 + [(-128, -128), (-128, -128), (-128, 128)]
    assert [edge for edge, _, _ in model.tx_out] == [64 * n + 1 for n in range(12)]


def test_probe_disabled_holds_lfsr():
    setup = ((fbc.REG_PROBE_LEVEL, 10), (fbc.REG_CTRL, 3))
    model = run([(0, fbc.KIND_TX, 5, -7)], 300, setup)
    assert model.tx_out == [(1, 5, -7)] and model.tx_symbols == [None]
    assert model.lfsr == fbc.LFSR_MASK


def test_one_tap_estimate_rounding():
    taps_i = [0] * 192
    taps_q = [0] * 192
    history = [(0, 0)] * 192

    # Half-gain tap: 1.5 rounds up to 2 and -1.5 rounds up to -1
    taps_i[7] = 8192
    history[7] = (3, -3)
    assert fbc.estimate_value(*fbc.estimate_sum(taps_i, taps_q, history)) == (2, -1)

    # Tap j on 5 + 7j gives -7 + 5j
    taps_i[7] = 0
    taps_q[7] = 16384
    history[7] = (5, 7)
    assert fbc.estimate_value(*fbc.estimate_sum(taps_i, taps_q, history)) == (-7, 5)


def test_saturation_corners():
    assert fbc.saturate(2048, 12) == 2047
    assert fbc.saturate(-2049, 12) == -2048
    assert fbc.saturate(-4095, 12) == -2048
    assert fbc.saturate(32768, 16) == 32767
    assert fbc.estimate_value(1 << 40, -(1 << 40)) == (2047, -2048)

    # Full-scale transmit samples saturate with the probe added
    model = run([(0, fbc.KIND_TX, 2047, -2048), (64, fbc.KIND_TX, -2048, 2047)], 400)
    assert [(i, q) for _, i, q in model.tx_out] == [(2047, -1920), (-1920, 2047)]


def test_round_shift():
    assert fbc.round_shift(5, 0) == 5
    assert fbc.round_shift(-3, 1) == -1
    assert fbc.round_shift(-5, 1) == -2
    assert fbc.round_shift(24, 4) == 2
    assert fbc.round_shift(-24, 4) == -1


def test_one_tap_update():
    model = fbc.FbcModel()
    model.tap_i[53] = 32760
    model.tap_q[53] = -100
    model.acc_i[53] = 1000
    model.acc_q[53] = -1000
    model._update_row(53, 4)
    assert (model.tap_i[53], model.tap_q[53]) == (32767, -162)
    assert (model.acc_i[53], model.acc_q[53]) == (0, 0)
    assert model.tap_words()[53] == 0xFF5E7FFF


def test_slot_write_needs_two_edges():
    # Receive slots at 100 and 164; a transmit sample at cycle 49 makes cycle 51
    model = run([(100, fbc.KIND_RX, 0, 0), (164, fbc.KIND_RX, 0, 0), (149, fbc.KIND_TX, 1, 2)], 300)
    assert [edge for edge, _, _ in model.writes] == [151, 292]

    # At cycle 50 it waits for cycle 51 of the next slot
    model = run([(100, fbc.KIND_RX, 0, 0), (164, fbc.KIND_RX, 0, 0), (150, fbc.KIND_TX, 1, 2)], 300)
    assert [edge for edge, _, _ in model.writes] == [215, 292]
    assert model.slots[1].d == 0 and model.rx_out[1][0] == 166


def test_idle_writes_and_zero_run():
    # In receive idle a sample is written two edges after its strobe, then zeros
    # follow every 64 edges from 128 edges after the strobe
    model = run([(10, fbc.KIND_TX, 100, 0)], 10 + 128 + 64 * 3)
    assert [edge for edge, _, _ in model.writes] == [12, 138, 202, 266, 330]
    assert model.zero_run == 4
    assert model.writes[1][1:] == ((0, 0), None)


def test_first_sample_uncancelled_then_cancelled():
    events = [(0, fbc.KIND_RX, 300, -300), (64, fbc.KIND_RX, 300, -300)]
    model = run(events, 400)
    assert model.rx_out == [(2, 300, -300), (66, 300, -300)]
    assert model.counters["rx_uncancelled"] == 1
    assert model.slots[1].cancelled and model.counters["corr_skipped"] == 2


def test_rx_overrun_spacing():
    events = [(0, fbc.KIND_RX, 0, 0), (1, fbc.KIND_RX, 0, 0), (63, fbc.KIND_RX, 0, 0),
              (64, fbc.KIND_RX, 0, 0), (129, fbc.KIND_RX, 0, 0)]
    model = run(events, 400)
    assert [slot.edge for slot in model.slots] == [0, 64, 129]
    assert model.counters["rx_overrun"] == 2


def run_with_tap(rx_samples, ctrl=1, gaps=None):
    """Tap 0 at gain 1 and transmit 1000 - 1000j in every slot, so every estimate after the first is that sample."""
    model = fbc.FbcModel()
    model.setup([(fbc.REG_CTRL, ctrl)])
    model.tap_i[0] = 16384
    events = []
    edge = 100
    for n, (i, q) in enumerate(rx_samples):
        edge += (gaps or {}).get(n, 0)
        events.append(fbc.Event(edge - 5, fbc.KIND_TX, 1000, -1000))
        events.append(fbc.Event(edge, fbc.KIND_RX, i, q))
        edge += 64
    events.append(fbc.Event(edge + 1, fbc.KIND_READ, fbc.COUNTER_NAMES.index("rx_saturated")))
    return model.run(events, edge + 300)


def test_rx_saturated_counts_each_clipped_sample_once():
    # Residuals exactly at -2048 and 2047, then clipped in I, in Q, in both, and in I with Q at its limit
    samples = [(0, 0), (-1048, 1047), (-1049, 0), (0, 1048), (-2048, 2047), (-2048, 1047)]
    model = run_with_tap(samples)
    assert [(i, q) for _, i, q in model.rx_out] == [(0, 0), (-2048, 2047), (-2048, 1000), (-1000, 2047),
                                                    (-2048, 2047), (-2048, 2047)]
    assert model.counters["rx_saturated"] == 4
    assert model.reads[-1][2] == 4 and len(model.counter_words()) == 7


def test_rx_saturated_ignores_samples_sent_unchanged():
    # Cancel clear: nothing is cancelled, so nothing is counted
    model = run_with_tap([(0, 0), (-2048, 2047), (-2048, 2047)], ctrl=0)
    assert model.counters["rx_saturated"] == 0 and model.counters["rx_uncancelled"] == 0

    # A late sample has a stale estimate and is sent unchanged; the one after it is cancelled
    model = run_with_tap([(0, 0), (-2048, 2047), (-2048, 2047), (-2048, 2047)], gaps={2: 300})
    assert model.slots[2].d > 2 and not model.slots[2].cancelled
    assert model.counters["rx_saturated"] == 2 and model.counters["rx_uncancelled"] == 2


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error!r}")
    print(f"{'FAILED' if failed else 'PASSED'}: {failed} failing")
    sys.exit(1 if failed else 0)
