import itertools
import pathlib

import pytest

import qdb_model
from qdb_model import (MAX_ISSUE, NUM_CORES, QDEPTH, Core, Dispatcher, EnginePicker, Scoreboard, cost_index, cost_of,
                       cost_words, covered_pixels, make_quad, make_region, quad_last, quad_prim, quad_rate, quad_x, quad_y,
                       region_of, region_quads, reset_cost_table, rotating_pick, run_visits, slot_of)
from slot_walks import (LEAST_DISTANCE, lattice_distance, lattice_mappings, least_distance, load_mapping, walk_distance)
from slot_walks import main as slot_walks_main


def quad_in(region, index=0, last=False, rate=0, coverage=0xFFFF):
    ry = region >> 8
    rx = region & 0xFF
    return make_quad(rx * 16 + index % 16, ry * 16 + (index // 16) % 16, rate, last, coverage)


XOR_FOLD = pathlib.Path(__file__).parent.parent / "tests" / "cases" / "model" / "slot_xor_fold.py"

A = make_region(0, 1)
B = make_region(0, 2)
C = make_region(0, 3)


# formats

def test_quad_fields():
    quad = make_quad(0xABC, 0x123, 5, True, 0x0F00, 0x54321)
    assert quad_x(quad) == 0xABC
    assert quad_y(quad) == 0x123
    assert quad_rate(quad) == 5
    assert quad_last(quad)
    assert quad_prim(quad) == 0x54321
    assert (quad >> 28) & 0xFFFF == 0x0F00


def test_region_id_is_y_then_x():
    assert region_of(make_quad(0x345, 0x678)) == 0x6734
    assert region_of(make_quad(15, 15)) == 0
    assert region_of(make_quad(16, 0)) == 1


# slot mapping

def test_slot_is_the_row_parity_and_the_column_shifted_by_47_a_row_pair():
    for ry, rx in itertools.product(range(256), range(0, 256, 7)):
        shift = ((ry >> 1 & 63) << 5) + ((ry >> 1 & 63) << 4) - (ry >> 1 & 63)
        assert slot_of(make_region(ry, rx)) == (ry & 1) << 6 | (rx + shift) % 64


def test_row_parity_selects_the_half():
    for ry, rx in itertools.product(range(256), range(0, 256, 5)):
        assert slot_of(make_region(ry, rx)) >> 6 == ry & 1


def test_64_consecutive_regions_of_a_row_use_distinct_slots():
    for ry, x0 in itertools.product((0, 1, 7, 200), (0, 1, 0x3b, 192)):
        assert len({slot_of(make_region(ry, x0 + dx)) for dx in range(64)}) == 64
        assert slot_of(make_region(ry, x0)) == slot_of(make_region(ry, x0 + 64))


def test_column_of_128_regions_uses_distinct_slots():
    for rx, y0 in itertools.product((0, 5, 16, 130), (0, 3, 128)):
        assert len({slot_of(make_region(y0 + dy, rx)) for dy in range(128)}) == 128


def test_walk_distance_is_the_least_over_rectangles():
    for dy, dx in itertools.product(range(0, 5), range(-6, 7)):
        if dy == 0 and dx <= 0:
            continue
        least = None
        for width in range(abs(dx) + 1, 14):
            for x0 in range(min(0, dx) - width + 1 + abs(dx), min(0, dx) + 1):
                order = [(x0 + column, row) for row in range(dy + 1) for column in range(width)]
                distance = order.index((dx, dy)) - order.index((0, 0))
                least = distance if least is None else min(least, distance)
        assert least == walk_distance(dy, dx), (dy, dx)


def test_raster_walks_keep_regions_of_one_slot_44_visits_apart():
    distance, first, second = least_distance(slot_of)
    assert distance == LEAST_DISTANCE == 44
    assert walk_distance(second[1] - first[1], second[0] - first[0]) == 44


def test_no_slot_mapping_linear_in_the_region_does_better():
    assert max(lattice_distance(a, b, c)[0] for a, b, c in lattice_mappings()) == 44
    assert lattice_distance(64, 17, 2) == (44, (4, 8))


def test_mapping_check_fails_on_the_xor_fold(capsys):
    case = str(XOR_FOLD)
    assert least_distance(load_mapping(case))[0] == 1
    assert slot_walks_main([case]) == 1
    assert "FAIL: least walk distance 1 below 44" in capsys.readouterr().out
    assert slot_walks_main([]) == 0


def test_neighbours_of_the_review_case_are_apart():
    assert slot_of(make_region(0, 2)) != slot_of(make_region(1, 0))


def test_collision_pairs_used_by_the_bench():
    for ry, rx in itertools.product(range(0, 256, 17), range(0, 256, 13)):
        region = make_region(ry, rx)
        assert slot_of(make_region(ry ^ 0x80, rx)) == slot_of(region)
        assert slot_of(make_region(ry + 2, rx + 17)) == slot_of(region)
        assert slot_of(make_region(ry, rx ^ 0x40)) == slot_of(region)


# cost rule

def test_covered_pixels_counts_nibbles_and_zero_is_one():
    assert covered_pixels(make_quad(0, 0, coverage=0x0000)) == 1
    assert covered_pixels(make_quad(0, 0, coverage=0x0001)) == 1
    assert covered_pixels(make_quad(0, 0, coverage=0x0810)) == 2
    assert covered_pixels(make_quad(0, 0, coverage=0x8421)) == 4
    assert covered_pixels(make_quad(0, 0, coverage=0xF0F0)) == 2


def test_reset_table_costs_the_pixel_count():
    table = reset_cost_table()
    for rate in range(8):
        for coverage, pixels in ((0x0000, 1), (0x0001, 1), (0x0011, 2), (0x0111, 3), (0xFFFF, 4)):
            assert cost_of(table, make_quad(0, 0, rate, coverage=coverage)) == pixels
    assert cost_words(table) == [0x04030201] * 7


def test_rate_seven_uses_the_row_of_rate_six():
    table = [[8 * rate + pixels for pixels in range(4)] for rate in range(7)]
    assert cost_of(table, make_quad(0, 0, 7, coverage=0x0011)) == 49
    assert cost_index(make_quad(0, 0, 7, coverage=0x0011)) == 25
    assert cost_index(make_quad(0, 0, 3, coverage=0xFFFF)) == 15


# picks

def test_rotating_pick_takes_the_least():
    assert rotating_pick([5, 3, 7, 3], [True] * 4, 0) == (1, 2)


def test_rotating_pick_breaks_ties_at_or_after_the_pointer():
    assert rotating_pick([3, 3, 3, 3], [True] * 4, 2) == (2, 3)
    assert rotating_pick([3, 1, 3, 1], [True] * 4, 2) == (3, 0)
    assert rotating_pick([3, 1, 3, 1], [True] * 4, 0) == (1, 2)


def test_rotating_pick_skips_the_ineligible():
    assert rotating_pick([0, 9, 9, 9], [False, True, True, True], 0) == (1, 2)
    assert rotating_pick([0, 0], [False, False], 1) == (None, 1)


def test_engine_pick_counts_cost_not_yet_reported():
    engine = EnginePicker()
    full = make_quad(0, 0)
    assert engine.pick(full) == 0
    assert engine.pick(full) == 1
    engine.reported = [0, 0, 0, 0, 0, 0, 0, 0]
    assert [engine.pick(full) for _ in range(6)] == [2, 3, 4, 5, 6, 7]
    assert engine.pick(make_quad(0, 0, coverage=1)) == 0
    assert engine.predicted(0) == 5


def test_engine_pick_needs_an_input_credit():
    engine = EnginePicker()
    engine.reported = [0] + [100] * 7
    picks = [engine.pick(make_quad(0, 0, coverage=1)) for _ in range(5)]
    assert picks == [0, 0, 0, 0, 1]


def test_settled_picks_spread_equal_quads_over_all_cores():
    dispatcher = Dispatcher()
    cores = [dispatcher.send(make_quad(0, 0)) for _ in range(NUM_CORES)]
    assert sorted(cores) == list(range(NUM_CORES))
    assert cores[:9] == [0, 4, 8, 12, 16, 20, 24, 28, 1]


def test_settled_picks_follow_backlog():
    dispatcher = Dispatcher()
    heavy = dispatcher.send(make_quad(0, 0))
    light = [dispatcher.send(make_quad(0, 0, coverage=1)) for _ in range(7)]
    assert heavy == 0 and light == [4, 8, 12, 16, 20, 24, 28]
    assert dispatcher.send(make_quad(0, 0, coverage=1)) == 5
    dispatcher.credit(0)
    assert dispatcher.send(make_quad(0, 0, coverage=1)) == 1


# cores: credits, outstanding and backlog

def test_dispatch_stops_at_the_credit_limit():
    core = Core(limit=2)
    core.queue.extend([(make_quad(0, 0), 4)] * 3)
    core.dispatch()
    core.dispatch()
    assert not core.can_dispatch()
    core.credit()
    assert core.can_dispatch()


def test_dispatch_stops_at_16_outstanding():
    core = Core(limit=31)
    core.queue.extend([(make_quad(0, 0), 1)] * 20)
    sent = 0
    while core.can_dispatch():
        core.dispatch()
        core.credit()
        sent += 1
    assert sent == 16 and core.held == 0
    core.forward_completion()
    assert core.can_dispatch()


def test_credit_at_zero_held_is_ignored():
    core = Core(limit=1)
    core.credit()
    assert core.held == 0 and core.backlog == 0
    core.queue.extend([(make_quad(0, 0), 1)] * 2)
    core.dispatch()
    assert not core.can_dispatch()


def test_pulse_before_a_dispatch_is_ignored_and_the_backlog_keeps_the_cost():
    core = Core(limit=1)
    core.queue.extend([(make_quad(0, 0), 5), (make_quad(1, 0), 7)])
    core.backlog = 12
    core.credit()
    core.dispatch()
    assert core.held == 1 and core.backlog == 12 and not core.can_dispatch()
    core.credit()
    assert core.held == 0 and core.backlog == 7 and core.can_dispatch()


def test_pulse_in_the_dispatch_cycle_credits_that_quad():
    core = Core(limit=1)
    core.queue.extend([(make_quad(0, 0), 5), (make_quad(1, 0), 7)])
    core.backlog = 12
    core.dispatch()
    core.credit()
    assert core.held == 0 and core.backlog == 7 and core.can_dispatch()
    core.credit()
    assert core.held == 0 and core.backlog == 7


def test_backlog_returns_to_zero_after_a_cost_write():
    dispatcher = Dispatcher(limits=[QDEPTH] * NUM_CORES)
    quads = [make_quad(0, 0) for _ in range(12)]
    for quad in quads[:6]:
        dispatcher.send(quad)
    for tile in dispatcher.tiles:
        tile.table[0][3] = 2
    dispatcher.engine.table[0][3] = 2
    cores = [dispatcher.send(quad) for quad in quads[6:]]
    assert sum(tile.backlog() for tile in dispatcher.tiles) == 6 * 4 + 6 * 2
    for core in range(NUM_CORES):
        while dispatcher.tiles[core // 4].cores[core % 4].held:
            dispatcher.credit(core)
    assert cores and all(tile.backlog() == 0 for tile in dispatcher.tiles)


# region visits

def test_quads_of_one_region_join_and_another_region_closes():
    board = Scoreboard()
    assert board.admit(quad_in(A, 0)) == "open"
    assert board.admit(quad_in(A, 1)) == "join"
    assert board.admit(quad_in(B, 0)) == "open"
    assert board.slots[slot_of(A)].state == "closed"
    assert board.slots[slot_of(A)].issue == 2


def test_order_a_b_a_c_retires_a_b_c():
    events = [("quad", quad_in(A)), ("quad", quad_in(B)), ("quad", quad_in(A, 1)), ("quad", quad_in(C)), ("idle",),
              ("complete", A), ("complete", B), ("complete", A), ("complete", C), ("release",)]
    retires, waits = run_visits(events)
    assert retires == [A, B, C] and waits == 0


def test_order_a_b_a_c_after_a_release_retires_a_b_a_c():
    events = [("quad", quad_in(A)), ("quad", quad_in(B)), ("idle",), ("complete", A), ("release",),
              ("quad", quad_in(A, 1)), ("quad", quad_in(C)), ("complete", B), ("complete", A), ("complete", C)]
    retires, _ = run_visits(events)
    assert retires == [A, B, A, C]


def test_b_completing_first_still_retires_a_then_b():
    events = [("quad", quad_in(A)), ("quad", quad_in(B)), ("idle",), ("complete", B), ("release",)]
    board = Scoreboard()
    for event in events[:3]:
        board.admit(event[1]) if event[0] == "quad" else board.idle()
    board.complete(B)
    assert board.release_all() == []
    board.complete(A)
    assert board.release_all() == [A, B]


def test_paused_input_closes_the_visit_and_it_retires():
    board = Scoreboard()
    board.admit(quad_in(A, 0))
    board.admit(quad_in(A, 1))
    board.complete(A, 2)
    assert board.release_all() == []
    board.idle()
    assert board.release_all() == [A]


def test_closed_visit_is_rejoined_after_a_pause():
    board = Scoreboard()
    board.admit(quad_in(A, 0))
    board.idle()
    assert board.admit(quad_in(A, 1)) == "rejoin"
    board.idle()
    board.complete(A)
    assert board.release_all() == []
    board.complete(A)
    assert board.release_all() == [A]


def test_releasing_visit_is_not_joined():
    board = Scoreboard()
    board.admit(quad_in(A, 0))
    board.idle()
    board.complete(A)
    assert board.start_release() == A
    assert board.admit(quad_in(A, 1)) == "wait"
    assert board.finish_release() == A
    assert board.admit(quad_in(A, 1)) == "open"
    board.idle()
    board.complete(A)
    assert board.release_all() == [A]


def test_last_seals_the_visit():
    board = Scoreboard()
    assert board.admit(quad_in(A, 0, last=True)) == "open"
    assert board.admit(quad_in(A, 1)) == "wait"
    board.complete(A)
    assert board.release_all() == [A]
    assert board.admit(quad_in(A, 1)) == "open"


def test_visit_is_sealed_at_65535_quads():
    board = Scoreboard()
    for index in range(MAX_ISSUE):
        assert board.admit(quad_in(A, index)) in ("open", "join")
    assert board.slots[slot_of(A)].sealed
    assert board.admit(quad_in(A, 0)) == "wait"


def test_region_of_a_busy_slot_waits():
    other = make_region(0x80, 1)
    assert slot_of(other) == slot_of(A)
    board = Scoreboard()
    board.admit(quad_in(A))
    assert board.admit(quad_in(other)) == "wait"
    board.complete(A)
    board.idle()
    assert board.release_all() == [A]
    assert board.admit(quad_in(other)) == "open"


def test_completion_of_an_unknown_region_is_an_error():
    board = Scoreboard()
    assert not board.complete(A)
    board.admit(quad_in(A, 0))
    board.admit(quad_in(A, 1))
    board.idle()
    assert board.complete(A)
    assert not board.complete(make_region(0x80, 1))
    assert board.err_region == 2
    assert board.release_all() == []
    board.complete(A)
    assert board.release_all() == [A]


def test_first_completion_is_not_compared_with_the_region():
    board = Scoreboard()
    board.admit(quad_in(A, 0))
    board.idle()
    assert board.complete(make_region(0x80, 1))
    assert not board.complete(A)
    assert board.release_all() == [A]


def walk(regions, rate, lag):
    # visits complete `lag` visits after they were sent; returns the quads that waited
    board = Scoreboard()
    sent = []
    waits = 0
    for region in regions:
        for quad in region_quads(region >> 8, region & 0xFF, rate):
            while board.admit(quad) == "wait":
                waits += 1
                board.complete(sent.pop(0))
                board.release_all()
        board.idle()
        sent.extend([region] * len(region_quads(0, 0, rate)))
        while len(sent) > lag * len(region_quads(0, 0, rate)):
            board.complete(sent.pop(0))
        board.release_all()
    return waits


def test_4x4_row_walk_keeps_distinct_slots():
    rows = [make_region(ry, rx) for ry in (0, 1) for rx in range(128)]
    assert walk(rows, 6, 25) == 0


def raster(x0, width, y0, rows):
    return [make_region(y0 + dy, x0 + dx) for dy in range(rows) for dx in range(width)]


@pytest.mark.parametrize("x0, width, y0, rows", [(0, 32, 8, 4), (0, 32, 3, 4), (0x3b, 16, 0xc8, 8), (7, 5, 10, 12),
                                                 (0, 64, 24, 3), (0, 128, 3, 2), (100, 1, 0, 130), (0, 256, 9, 1)])
def test_raster_walk_never_waits_with_43_visits_in_flight(x0, width, y0, rows):
    assert walk(raster(x0, width, y0, rows), 6, 43) == 0


def test_raster_walk_5_wide_waits_with_44_visits_in_flight():
    assert walk(raster(7, 5, 10, 12), 6, 44) > 0


def test_xor_fold_makes_the_4x4_walk_across_rows_wait(monkeypatch):
    case = str(XOR_FOLD)
    regions = raster(0, 32, 8, 4)
    assert walk(regions, 6, 25) == 0
    old_slot = load_mapping(case)
    assert old_slot(make_region(8, 16)) == old_slot(make_region(9, 0))
    monkeypatch.setattr(qdb_model, "slot_of", old_slot)
    assert walk(regions, 6, 25) > 0


def test_fine_raster_walk_never_waits():
    regions = [make_region(ry, rx) for ry in range(2) for rx in range(16)]
    assert walk(regions, 0, 4) == 0


@pytest.mark.parametrize("rate, count", [(0, 256), (1, 128), (2, 128), (3, 64), (4, 32), (5, 32), (6, 16)])
def test_quads_a_region_by_rate(rate, count):
    assert len(region_quads(2, 3, rate)) == count
    assert {region_of(quad) for quad in region_quads(2, 3, rate)} == {make_region(2, 3)}
