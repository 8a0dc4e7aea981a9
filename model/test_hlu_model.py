import random

import pytest

import hlu_model as model

POSITIONS = [(wave_x, wave_y) for wave_x in range(4) for wave_y in range(8)]


# tile layout

def test_pixel_to_bank_and_word_is_one_to_one():
    places = {(model.bank_of(x, y), model.word_of(x, y)) for x in range(32) for y in range(32)}
    assert places == {(bank, word) for bank in range(8) for word in range(128)}


def test_quad_pixels_lie_in_their_bank_word_and_region():
    for quad in range(128):
        for index in range(8):
            x, y = model.quad_pixel(quad, index)
            assert (model.bank_of(x, y), model.word_of(x, y)) == (index, quad)
            assert model.region_of(x, y) == model.quad_region(quad)
    assert model.quad_pixel(127, 7) == (31, 31)


# window and emission order

def test_window_clamps_at_the_tile_edges():
    corner = model.window_pixels(0, 0)
    assert corner[0] == corner[1] == corner[10] == corner[11] == (0, 0)
    interior = model.window_pixels(1, 1)
    assert interior[0] == (7, 3)
    assert interior[59] == (16, 8)
    assert len(set(interior)) == 60
    assert model.window_pixels(3, 7)[59] == (31, 31)


def test_emission_order_runs_row_pairs_column_by_column():
    order = model.emission_order()
    assert order[:6] == [0, 10, 1, 11, 2, 12]
    assert order[20:22] == [20, 30]
    assert sorted(order) == list(range(60))


def test_eight_requests_in_one_row_pair_hit_eight_banks():
    requests = model.pixel_requests(1, 1)
    for pair in range(3):
        chunk = requests[20 * pair:20 * pair + 20]
        for start in range(13):
            assert len({bank for _, bank, _ in chunk[start:start + 8]}) == 8

    # across a pair boundary column 8 and column 0 two rows down share a bank
    assert len({bank for _, bank, _ in requests[13:21]}) < 8


# conflict scheduler

@pytest.mark.parametrize("lookahead", range(7, 17))
def test_every_position_takes_nine_beats(lookahead):
    assert set(model.beats_per_position(lookahead).values()) == {9}


@pytest.mark.parametrize("lookahead", range(1, 7))
def test_short_lookahead_needs_more_beats(lookahead):
    assert min(model.beats_per_position(lookahead).values()) > 9


@pytest.mark.parametrize("lookahead", [4, 7, 8, 9, 16])
def test_beats_keep_the_lane_and_bank_rules(lookahead):
    for wave_x, wave_y in POSITIONS:
        assert model.check_beats(wave_x, wave_y, model.schedule(wave_x, wave_y, lookahead)) == []


def test_corner_sharing_stops_at_eight_lanes():
    first = model.schedule(0, 0, 9)[0]
    assert first == [0, 1, 2, 3, 10, 11, 12, 13]
    assert len({model.window_pixels(0, 0)[index] for index in first}) == 3


def test_beat_checker_rejects_a_bank_conflict():
    beats = model.schedule(1, 1, 8)
    beats[2], beats[3] = beats[2] + [20], beats[3][1:]
    assert any("two words of bank" in error for error in model.check_beats(1, 1, beats))


# ordering rule

PIXEL = (8, 4)
QUAD = model.word_of(*PIXEL)
INDEX = model.bank_of(*PIXEL)
WINDOW_INDEX = model.window_pixels(1, 1).index(PIXEL)


def write(edge, value):
    data = [0] * 8
    data[INDEX] = value
    return edge, QUAD, 1 << INDEX, data


def returned_with(value):
    pixels = model.window_pixels(1, 1)
    values = [x << 8 | y for x, y in pixels]
    values[WINDOW_INDEX] = value
    return values


ORDER_WRITES = [write(5, 0xA1), write(10, 0xA2), write(15, 0xA3), write(25, 0xA4)]
ORDER_INITIAL = {(x, y): x << 8 | y for x in range(32) for y in range(32)}


def test_ordering_rule_gives_the_allowed_values():
    allowed = model.allowed_values(1, 1, ORDER_WRITES, 10, 20, ORDER_INITIAL)
    assert allowed[WINDOW_INDEX] == {0xA2, 0xA3}
    for value in (0xA2, 0xA3):
        assert model.check_load(returned_with(value), 1, 1, ORDER_WRITES, 10, 20, ORDER_INITIAL) == []


@pytest.mark.parametrize("value", [0xA1, 0xA4, PIXEL[0] << 8 | PIXEL[1]])
def test_ordering_checker_rejects_a_stale_or_future_value(value):
    errors = model.check_load(returned_with(value), 1, 1, ORDER_WRITES, 10, 20, ORDER_INITIAL)
    assert len(errors) == 1 and f"index {WINDOW_INDEX}" in errors[0]


def test_ordering_checker_rejects_differing_clamped_lanes():
    returned = [0] * 60
    returned[11] = 1
    assert any("share pixel" in error for error in model.check_load(returned, 0, 0, [], 0, 9))


def test_zero_mask_write_changes_nothing():
    writes = [(3, QUAD, 0, [0xFF] * 8)]
    assert model.allowed_values(1, 1, writes, 10, 20, ORDER_INITIAL)[WINDOW_INDEX] == {ORDER_INITIAL[PIXEL]}


# dirty-region tracker

def run_traffic(tracker, seed, steps=300, delay=4):
    generator = random.Random(seed)
    writes = []
    in_flight = []
    loads = {}
    misses = []
    longest = 0
    last_landing = 0
    for step in range(steps + 4 * delay):
        landed = [phase for landing, phase in in_flight if landing == step]
        in_flight = [entry for entry in in_flight if entry[0] != step]

        traffic = step < steps
        region = generator.randrange(64) if traffic and generator.random() < 0.6 else None
        load = None
        if traffic and generator.random() < 0.3:
            load = (step, model.window_regions(*generator.choice(POSITIONS)))
            loads[step] = load[1]

        phase, released = tracker.step(landed, region, load)
        if phase is not None:
            last_landing = max(last_landing, step + generator.randint(1, delay))
            in_flight.append((last_landing, phase))
            writes.append((step, region, last_landing))

        for accepted in released:
            mask = loads.pop(accepted)
            longest = max(longest, step - accepted)
            misses += [(accepted, entry) for entry in writes
                       if entry[0] <= accepted and mask >> entry[1] & 1 and entry[2] > step]
    return misses, longest, loads


@pytest.mark.parametrize("delay", [1, 2, 4, 7])
def test_tracker_never_releases_a_load_before_its_writes_land(delay):
    for seed in range(40):
        misses, longest, stuck = run_traffic(model.DirtyTracker(), seed, delay=delay)
        assert misses == []
        assert stuck == {}
        assert longest <= 2 * delay


def test_same_cycle_write_holds_the_load():
    tracker = model.DirtyTracker()
    phase, released = tracker.step(write_region=9, load=("load", 1 << 9))
    assert released == []
    assert tracker.step()[1] == []
    assert tracker.step(landed=[phase])[1] == ["load"]


class OpenHitWaitsOneSwap(model.DirtyTracker):
    def load_wait(self, mask):
        return min(super().load_wait(mask), 1)


class ClosedMapIgnored(model.DirtyTracker):
    def load_wait(self, mask):
        return 2 if mask & self.maps[self.open] else 0


@pytest.mark.parametrize("tracker", [OpenHitWaitsOneSwap, ClosedMapIgnored])
def test_property_catches_a_wrong_tracker(tracker):
    assert any(run_traffic(tracker(), seed)[0] for seed in range(40))


# dispatch packets and registers

def request(kind, **fields):
    return model.encode(model.REQUEST_FIELDS, kind, **fields)


def test_packet_fields_sit_where_the_specification_puts_them():
    assert request(model.WAVE, core=7, wave_x=3, wave_y=7, tag=0xFF) == 0x1FFFF000_00000000
    assert request(model.REGISTER_WRITE, register=0x05, data=0xFFFFFFFF) == 0x20500000_FFFFFFFF
    assert model.encode(model.RESPONSE_FIELDS, model.MBIST_RESULT, macro=63, fail=1, address=127, count=255) \
        == 0x4FFFFFC0_00000000
    with pytest.raises(ValueError):
        request(model.WAVE, wave_x=4)


def test_packets_decode_to_what_was_encoded():
    generator = random.Random(1)
    for table in (model.REQUEST_FIELDS, model.RESPONSE_FIELDS):
        for kind, layout in table.items():
            for _ in range(50):
                fields = {name: generator.randrange(1 << high - low + 1) for name, (high, low) in layout.items()}
                assert model.decode(table, model.encode(table, kind, **fields)) == (kind, fields)


def test_register_reads_and_errors():
    dispatch = model.Dispatch()
    assert dispatch.handle(request(model.REGISTER_READ, register=0)) == [0x30000000_484C5501]
    assert dispatch.handle(request(model.REGISTER_READ, register=0x02)) == [0x30200000_00000000]
    assert dispatch.handle(0x9AB00000_00000000) == [0xF9AB0000_00000000]
    assert dispatch.handle(request(model.REGISTER_READ, register=0x06)) == [0xF3060000_00000000]
    assert dispatch.handle(request(model.REGISTER_WRITE, register=0x00, data=1)) == [0xF2000000_00000000]
    assert dispatch.handle(0) == [0xF0000000_00000000]
    assert dispatch.read(model.ERROR_COUNT) == 4
    assert dispatch.handle(request(model.REGISTER_WRITE, register=0x05, data=0x1234)) == []
    assert dispatch.read(model.ERROR_COUNT) == 0


def test_error_count_saturates():
    dispatch = model.Dispatch()
    for _ in range(0x10001):
        dispatch.handle(0)
    assert dispatch.handle(request(model.REGISTER_READ, register=0x05)) == [0x30500000_0000FFFF]


def test_mbist_launch_holds_waves_and_reports_results():
    dispatch = model.Dispatch()
    wave = request(model.WAVE, core=2, wave_x=1, wave_y=5, tag=0x3C)
    assert dispatch.handle(wave) == []
    assert dispatch.waves == [(2, 1, 5, 0x3C)]

    launch = request(model.REGISTER_WRITE, register=0x01, data=1)
    assert dispatch.handle(launch) == []
    assert dispatch.handle(wave) is None
    assert dispatch.handle(launch) == []
    assert dispatch.read(model.MBIST_STATUS) == 0b001

    results = model.run_mbist(model.Memory([(40, 3, 0, model.STUCK_AT_1)]))
    packets = dispatch.finish_mbist(results)
    assert len(packets) == 64
    assert dispatch.read(model.MBIST_STATUS) == 0b110
    assert (dispatch.read(model.MBIST_FAIL_LOW), dispatch.read(model.MBIST_FAIL_HIGH)) == (0, 1 << 8)
    assert dispatch.handle(wave) == []


# MBIST

def test_march_c_minus_sequence():
    operations = model.march_c_minus()
    assert len(operations) == 1280
    assert operations[:3] == [(True, 0, 0), (True, 1, 0), (True, 2, 0)]
    assert operations[128:130] == [(False, 0, 0), (True, 0, 1)]
    assert operations[640:642] == [(False, 127, 0), (True, 127, 1)]
    assert operations[-1] == (False, 127, 0)
    assert sum(not write for write, _, _ in operations) == 640


@pytest.mark.parametrize("faults, macro, expected", [
    ([(13, 77, 5, model.STUCK_AT_0)], 13, (1, 77, 2)),
    ([(13, 77, 5, model.STUCK_AT_1)], 13, (1, 77, 3)),
    ([(13, 77, 63, model.INVERTED)], 13, (1, 77, 5)),
    ([(0, None, 0, model.STUCK_AT_0)], 0, (1, 0, 255)),
    ([(63, None, 9, model.STUCK_AT_1)], 63, (1, 0, 255)),
    ([(20, 2, 1, model.STUCK_AT_0), (20, 100, 1, model.STUCK_AT_1)], 20, (1, 100, 5)),
    ([(21, 2, 1, model.STUCK_AT_0), (21, 100, 1, model.STUCK_AT_0)], 21, (1, 2, 4)),
])
def test_mbist_results(faults, macro, expected):
    results = model.run_mbist(model.Memory(faults))
    assert results[macro] == expected
    assert all(result == (0, 0, 0) for other, result in enumerate(results) if other != macro)

    packets = model.result_packets(results)
    kind, fields = model.decode(model.RESPONSE_FIELDS, packets[macro])
    assert (kind, fields["macro"]) == (model.MBIST_RESULT, macro)
    assert (fields["fail"], fields["address"], fields["count"]) == expected


def test_mbist_fits_its_cycle_budget():
    total, stages = model.mbist_cycles(spine_depth=5, pipeline_depth=3)
    assert total == sum(stages.values()) == 1393
    worst, _ = model.mbist_cycles(spine_depth=12, pipeline_depth=6, queued_windows=32)
    assert 1280 + 64 < worst <= 6000
