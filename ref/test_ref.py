import pytest

import ers_ring as ring
import gen_vectors
from ers_ring import (BRIDGE, CFG_ACK, CFG_RD, CFG_WR, CLOCKWISE, COMBINE, COUNTERCLOCKWISE, EMPTY_REPLY as EMPTY,
                      IDLE, INVALID, POISONED, REPLIED, REQ, RSP, SNOOP, SNOOPED, Flit, Reply)

A = 0xAAAA_0000_0000_AAAA
B = 0xBBBB_0000_0000_BBBB
C = 0xCCCC_0000_0000_CCCC


def bits(*positions):
    return sum(1 << position for position in positions)


# ring order and routing

def test_positions_follow_ring_order():
    assert [ring.ring_position(node) for node in (0, 1, 2, 3, BRIDGE, 4, 5, 6, 7)] == list(range(9))
    assert ring.ring_path(3, CLOCKWISE) == [BRIDGE, 4, 5, 6, 7, 0, 1, 2, 3]
    assert ring.ring_path(4, COUNTERCLOCKWISE) == [BRIDGE, 3, 2, 1, 0, 7, 6, 5, 4]


@pytest.mark.parametrize("source, dest, direction", [
    (0, 1, CLOCKWISE),
    (0, BRIDGE, CLOCKWISE),          # distance 4
    (0, 4, COUNTERCLOCKWISE),        # distance 5
    (0, 7, COUNTERCLOCKWISE),        # distance 8
    (7, 0, CLOCKWISE),               # distance 1
    (3, 4, CLOCKWISE),               # across the bridge, distance 2
    (4, 3, COUNTERCLOCKWISE),        # distance 7
    (BRIDGE, 0, COUNTERCLOCKWISE),   # distance 5
    (BRIDGE, 7, CLOCKWISE),          # distance 4
    (5, 1, CLOCKWISE),               # 6 to 1, distance 4
    (1, 5, COUNTERCLOCKWISE),        # distance 5
])
def test_unicast_takes_shorter_path(source, dest, direction):
    assert ring.route(source, dest) == direction


# reset ID ranges

def test_reset_ranges_at_depth_24():
    assert ring.reset_id_ranges(24) == [(3 * stop, 3) for stop in range(8)]


def test_reset_ranges_at_other_depths():
    assert ring.reset_id_ranges(16) == [(2 * stop, 2) for stop in range(8)]
    assert ring.reset_id_ranges(17) == [(0, 3)] + [(1 + 2 * stop, 2) for stop in range(1, 8)]
    assert ring.reset_id_ranges(28) == [(0, 4), (4, 4), (8, 4), (12, 4), (16, 3), (19, 3), (22, 3), (25, 3)]
    for depth in range(16, 29):
        ranges = ring.reset_id_ranges(depth)
        assert ranges[0][0] == 0
        assert all(first + count == ranges[stop + 1][0] for stop, (first, count) in enumerate(ranges[:-1]))
        assert ranges[-1][0] + ranges[-1][1] == depth
    with pytest.raises(ring.ModelError):
        ring.reset_id_ranges(29)


# flit and SNOOP conversion

def test_flit_fields_pack():
    flit = Flit(type=COMBINE, dest=5, src=5, tid=17, tag=0xBEEF, data=1)
    assert flit.pack() == (3 << 157) | (5 << 153) | (5 << 149) | (17 << 144) | (0xBEEF << 128) | 1
    assert Flit.unpack(flit.pack()) == flit


def test_snoop_becomes_combine_in_place():
    snoop = Flit(type=SNOOP, dest=6, src=6, tid=19, tag=0x1234, data=(1 << 128) - 1)
    combine = ring.snoop_to_combine(snoop)
    assert combine == Flit(type=COMBINE, dest=6, src=6, tid=19, tag=0x1234, data=(1 << 49) - 1)


# merge rule

def test_hand_worked_merge_word():
    # origin 2 clockwise: stop 3 shared with data A, stop 5 dirty with data B, stop 6 shared
    replies = {3: Reply(shared=True, data_valid=True, data=A), 5: Reply(dirty=True, data_valid=True, data=B),
               6: Reply(shared=True)}
    result = ring.Ring().broadcast(2, CLOCKWISE, 0x1234, replies)
    assert result.word == 0xBBBB_0000_0000_BBBB_48D8_0000_0000_1234
    assert result.combine.type == COMBINE
    assert (result.combine.dest, result.combine.src, result.combine.tid) == (2, 2, 8)


@pytest.mark.parametrize("direction", [CLOCKWISE, COUNTERCLOCKWISE], ids=["cw", "ccw"])
def test_dirty_data_wins_in_either_direction(direction):
    # clockwise from 0 the clean sharer 1 comes first, counterclockwise the dirty owner 6 does
    replies = {1: Reply(shared=True, data_valid=True, data=A), 6: Reply(dirty=True, data_valid=True, data=B)}
    word = ring.Ring().broadcast(0, direction, 0, replies).word
    assert word == B << 64 | bits(1) << 56 | 1 << 55 | 6 << 52 | 1 << 51


@pytest.mark.parametrize("direction, data", [(CLOCKWISE, A), (COUNTERCLOCKWISE, B)], ids=["cw", "ccw"])
def test_first_clean_data_along_path(direction, data):
    # from stop 1, stop 2 is first clockwise and stop 0 first counterclockwise
    replies = {stop: Reply(shared=True, data_valid=True, data=C) for stop in (3, 4, 5, 6, 7)}
    replies[2] = Reply(shared=True, data_valid=True, data=A)
    replies[0] = Reply(shared=True, data_valid=True, data=B)
    word = ring.Ring().broadcast(1, direction, 0, replies).word
    assert word == data << 64 | 0xFD << 56 | 1 << 51


@pytest.mark.parametrize("direction, owner, data, second", [(CLOCKWISE, 3, B, 6), (COUNTERCLOCKWISE, 6, A, 3)],
                         ids=["cw", "ccw"])
def test_double_owner(direction, owner, data, second):
    replies = {3: Reply(dirty=True, data_valid=True, data=A), 6: Reply(dirty=True, data_valid=True, data=B)}
    model = ring.Ring()
    word = model.broadcast(1, direction, 0, replies).word
    assert word == data << 64 | 1 << 55 | owner << 52 | 1 << 51 | 1 << 50
    assert model.stops[second].error == bits(ring.ERR_DOUBLE_OWNER)
    assert model.stops[owner].error == 0


def test_dirty_owner_without_data_keeps_clean_data():
    replies = {4: Reply(dirty=True), 7: Reply(shared=True, data_valid=True, data=C)}
    word = ring.Ring().broadcast(2, CLOCKWISE, 0, replies).word
    assert word == C << 64 | bits(7) << 56 | 1 << 55 | 4 << 52 | 1 << 51


def test_data_without_data_valid_is_ignored():
    replies = {3: Reply(shared=True, data=A), 5: Reply(data=B)}
    word = ring.Ring().broadcast(4, COUNTERCLOCKWISE, 0, replies).word
    assert word == bits(3) << 56


def test_retry_is_ored():
    replies = {2: Reply(retry=True), 5: Reply(retry=True), 7: Reply(shared=True)}
    assert ring.Ring().broadcast(0, CLOCKWISE, 0, replies).word == bits(7) << 56 | 1 << 49
    assert ring.Ring().broadcast(0, CLOCKWISE, 0, {3: Reply(shared=True)}).word == bits(3) << 56


def test_carried_bits_pass_unchanged():
    carried = 0x1_5555_AAAA_0F0F
    word = ring.Ring().broadcast(7, COUNTERCLOCKWISE, carried, {}, snoop_upper=(1 << 79) - 1).word
    assert word == carried


# cluster absent and late replies

def test_absent_cluster_gives_empty_reply_without_copy():
    model = ring.Ring()
    replies = {5: Reply(shared=True, dirty=True, data_valid=True, data=A), 4: Reply(shared=True)}
    result = model.broadcast(2, CLOCKWISE, 0, replies, absent={5})
    assert result.word == bits(4) << 56
    at_five = [event for event in result.events if event.node == 5]
    assert [event.flit.type for event in at_five] == [SNOOP, COMBINE]
    assert at_five[0].outcome.eject is None


def test_unicast_for_absent_cluster_is_dropped():
    model = ring.Ring()
    model.set_cluster_present(6, False)
    events = model.send(1, Flit(type=REQ, dest=6, tag=7))
    assert events[-1].node == 6 and events[-1].outcome.dropped
    assert model.stops[6].error == bits(ring.ERR_ABSENT_DROP)


def test_late_reply_parks_the_combine():
    replies = {5: Reply(dirty=True, data_valid=True, data=B), 3: Reply(shared=True, data_valid=True, data=A)}
    on_time = ring.Ring().broadcast(1, CLOCKWISE, 0x77, replies)
    late = ring.Ring().broadcast(1, CLOCKWISE, 0x77, replies, late={5})
    assert late.word == on_time.word
    parked = [event for event in late.events if event.outcome.parked]
    assert [(event.node, event.flit.type) for event in parked] == [(5, COMBINE)]


# combine table states

def test_table_state_changes():
    stop = ring.Stop(3)
    snoop = Flit(type=SNOOP, dest=0, src=0, tid=1)
    combine = ring.snoop_to_combine(snoop)

    outcome = stop.head(snoop, CLOCKWISE)
    assert outcome.forward == snoop and outcome.eject == snoop
    assert stop.table[1].state == SNOOPED

    assert stop.head(combine, CLOCKWISE).parked
    assert stop.reply(1, Reply(shared=True))
    assert stop.table[1].state == REPLIED
    [released] = stop.release_parked(CLOCKWISE)
    assert released.data == bits(3) << 56
    assert stop.table[1].state == IDLE
    assert stop.error == 0


def test_snoop_on_busy_entry_poisons_it():
    stop = ring.Stop(3)
    snoop = Flit(type=SNOOP, dest=0, src=0, tid=1)
    stop.head(snoop, CLOCKWISE)
    stop.head(snoop, COUNTERCLOCKWISE)
    assert stop.table[1].state == POISONED
    assert stop.error == bits(ring.ERR_TABLE_CONFLICT)

    outcome = stop.head(ring.snoop_to_combine(snoop), CLOCKWISE)
    assert outcome.forward.data == 1 << 50
    assert stop.table[1].state == IDLE
    assert stop.error == bits(ring.ERR_TABLE_CONFLICT, ring.ERR_COMBINE)


def test_combine_on_idle_entry_sets_error():
    stop = ring.Stop(4)
    outcome = stop.head(Flit(type=COMBINE, dest=1, src=1, tid=4, data=0x55), CLOCKWISE)
    assert outcome.forward.data == 1 << 50 | 0x55
    assert stop.error == bits(ring.ERR_COMBINE)


def test_stray_replies_are_bad():
    stop = ring.Stop(0)
    assert not stop.reply(5, Reply(shared=True))
    assert not stop.reply(28, Reply(shared=True))
    assert stop.error == bits(ring.ERR_BAD_REPLY)


def test_absent_snoop_on_busy_entry_poisons_it():
    stop = ring.Stop(2)
    stop.control = ring.CONTROL_SNOOP_ENABLE
    snoop = Flit(type=SNOOP, dest=5, src=5, tid=15)
    assert stop.head(snoop, CLOCKWISE).eject is None
    assert stop.table[15].state == REPLIED
    stop.head(snoop, CLOCKWISE)
    assert stop.table[15].state == POISONED


# reply timing, cycle by cycle

SNOOP_SEEN = Flit(type=SNOOP, dest=6, src=6, tid=20, data=0x99)
COMBINE_SEEN = ring.snoop_to_combine(SNOOP_SEEN)
LATE = Reply(shared=True, data_valid=True, data=A)
STALE = Reply(dirty=True, data_valid=True, data=B)


def run_cycles(stop, events, count):
    """Steps stop through count cycles; events maps a cycle to (heads, taken). Returns per-cycle results."""
    results = []
    for number in range(count):
        heads, taken = events.get(number, ((), None))
        results.append(stop.cycle(heads, taken))
    return results


def snooped_stop():
    stop = ring.Stop(3)
    stop.cycle([(SNOOP_SEEN, CLOCKWISE)])
    stop.take_ejected(CLOCKWISE)
    return stop


def test_reply_is_written_a_cycle_after_it_is_taken():
    stop = snooped_stop()
    stop.cycle(taken=(20, LATE))
    assert stop.table[20].state == SNOOPED
    stop.cycle()
    assert stop.table[20] == ring.Entry(REPLIED, LATE)
    outcomes, _ = stop.cycle([(COMBINE_SEEN, CLOCKWISE)])
    assert outcomes[0].forward.data == ring.merge(COMBINE_SEEN.data, 3, LATE)[0]
    assert stop.error == 0


def test_reply_in_the_snoop_cycle_is_dropped_a_cycle_later():
    stop = ring.Stop(3)
    stop.cycle([(SNOOP_SEEN, CLOCKWISE)], taken=(20, STALE))
    assert stop.table[20].state == SNOOPED and stop.error == 0
    stop.cycle(taken=(20, LATE))
    assert stop.error == bits(ring.ERR_BAD_REPLY)
    stop.cycle()
    assert stop.table[20] == ring.Entry(REPLIED, LATE)


def test_reply_beyond_the_table_is_dropped_a_cycle_later():
    stop = ring.Stop(3)
    stop.cycle(taken=(28, LATE))
    assert stop.error == 0
    stop.cycle()
    assert stop.error == bits(ring.ERR_BAD_REPLY)


@pytest.mark.parametrize("taken_at, parked, reentry", [(1, False, None), (2, True, 4), (3, True, 5), (4, True, 6),
                                                       (6, True, 8)],
                         ids=["two before", "one before", "same cycle", "one after", "three after"])
def test_combine_and_its_reply(taken_at, parked, reentry):
    # the COMBINE is at the head in cycle 3
    stop = snooped_stop()
    events = {taken_at: ((), (20, LATE))}
    events[3] = ([(COMBINE_SEEN, CLOCKWISE)], events.get(3, ((), None))[1])
    results = run_cycles(stop, events, 10)
    assert results[3][0][0].parked == parked
    merged = ring.merge(COMBINE_SEEN.data, 3, LATE)[0]
    left = [number for number, (_, reentered) in enumerate(results) if reentered[CLOCKWISE] is not None]
    if parked:
        assert left == [reentry]
        assert results[reentry][1][CLOCKWISE].data == merged
    else:
        assert left == [] and results[3][0][0].forward.data == merged
    assert stop.table[20].state == IDLE and stop.error == 0


def test_passing_flit_goes_ahead_of_a_reentry():
    stop = snooped_stop()
    passing = Flit(type=REQ, dest=5, src=BRIDGE, tag=1)
    results = run_cycles(stop, {0: ([(COMBINE_SEEN, CLOCKWISE)], (20, LATE)), 2: ([(passing, CLOCKWISE)], None)}, 4)
    assert [reentered[CLOCKWISE] is not None for _, reentered in results] == [False, False, False, True]


@pytest.mark.parametrize("snoop_at", [0, 1], ids=["same cycle", "next cycle"])
def test_snoop_between_judging_and_writing_wins(snoop_at):
    stop = snooped_stop()
    results = run_cycles(stop, {0: ((), (20, LATE)), snoop_at: ([(SNOOP_SEEN, COUNTERCLOCKWISE)], None)}, 3)
    assert results[snoop_at][0][0].eject == SNOOP_SEEN
    assert stop.table[20].state == POISONED
    assert stop.error == bits(ring.ERR_TABLE_CONFLICT)


def test_absent_answer_between_judging_and_writing():
    stop = snooped_stop()
    stop.control = ring.CONTROL_SNOOP_ENABLE
    stop.cycle(taken=(20, LATE))
    assert stop.table[20] == ring.Entry(REPLIED, EMPTY)
    stop.cycle()
    assert stop.table[20] == ring.Entry(REPLIED, LATE) and stop.error == 0

    # a COMBINE that merges in between carries the empty reply
    stop = snooped_stop()
    stop.control = ring.CONTROL_SNOOP_ENABLE
    stop.cycle(taken=(20, LATE))
    outcomes, _ = stop.cycle([(COMBINE_SEEN, CLOCKWISE)])
    assert outcomes[0].forward.data == COMBINE_SEEN.data
    assert stop.table[20].state == IDLE and stop.error == 0


def test_second_reply_in_the_next_cycle_is_dropped():
    stop = snooped_stop()
    stop.cycle(taken=(20, LATE))
    stop.cycle(taken=(20, STALE))
    assert stop.table[20] == ring.Entry(REPLIED, LATE)
    assert stop.error == 0
    stop.cycle(taken=(20, STALE))
    assert stop.table[20] == ring.Entry(REPLIED, LATE)
    assert stop.error == bits(ring.ERR_BAD_REPLY)
    outcomes, _ = stop.cycle([(COMBINE_SEEN, CLOCKWISE)])
    assert outcomes[0].forward.data == ring.merge(COMBINE_SEEN.data, 3, LATE)[0]


def test_replies_for_two_ids_in_consecutive_cycles_are_both_stored():
    stop = snooped_stop()
    other = Flit(type=SNOOP, dest=6, src=6, tid=21, data=0x98)
    stop.cycle([(other, CLOCKWISE)])
    stop.take_ejected(CLOCKWISE)
    stop.cycle(taken=(20, LATE))
    stop.cycle(taken=(21, STALE))
    stop.cycle()
    assert stop.table[20] == ring.Entry(REPLIED, LATE)
    assert stop.table[21] == ring.Entry(REPLIED, STALE)
    assert stop.error == 0


# inject channel and ID stamping

def test_lowest_free_owned_id_is_stamped():
    stop = ring.Stop(2)
    snoop = Flit(type=SNOOP, tag=9)
    stamped = [stop.inject(snoop) for _ in range(4)]
    assert [(flit.tid, flit.src, flit.dest) for _, flit in stamped] == [(8, 2, 2), (9, 2, 2), (10, 2, 2), (11, 2, 2)]
    assert [direction for direction, _ in stamped] == [CLOCKWISE, COUNTERCLOCKWISE, CLOCKWISE, COUNTERCLOCKWISE]
    assert not stop.inject_ready(snoop)
    with pytest.raises(ring.ModelError):
        stop.inject(snoop)
    assert stop.read_register(ring.REG_INFLIGHT) == (bits(8, 9, 10, 11), False)

    stop.head(ring.snoop_to_combine(stamped[1][1]), COUNTERCLOCKWISE)
    assert stop.inject(snoop)[1].tid == 9


def test_inject_channel_drops():
    stop = ring.Stop(5)
    assert stop.inject(Flit(type=REQ, dest=5)) is None
    assert stop.inject(Flit(type=RSP, dest=9)) is None
    assert stop.inject(Flit(type=CFG_WR, dest=1)) is None
    assert stop.inject(Flit(type=COMBINE, dest=1)) is None
    assert stop.error == bits(ring.ERR_INJECT)

    direction, flit = stop.inject(Flit(type=RSP, dest=BRIDGE, src=3, tid=12, tag=0x42))
    assert direction == COUNTERCLOCKWISE
    assert (flit.src, flit.tid, flit.tag) == (5, 0, 0x42)

    stop.error = 0
    stop.control = ring.CONTROL_CLUSTER_PRESENT
    assert stop.inject(Flit(type=SNOOP)) is None
    assert stop.error == bits(ring.ERR_INJECT)


# merge stage drops and lapping

@pytest.mark.parametrize("flit", [Flit(type=INVALID, dest=3), Flit(type=REQ, dest=12), Flit(type=CFG_RD, dest=9),
                                  Flit(type=CFG_ACK, dest=3, src=3)])
def test_malformed_flits_are_dropped(flit):
    stop = ring.Stop(3)
    assert stop.head(flit, CLOCKWISE).dropped
    assert stop.error == bits(ring.ERR_MALFORMED)


def test_unicast_laps_when_ejection_queue_is_full():
    stop = ring.Stop(1)
    stop.eject_queue[CLOCKWISE] = [Flit(type=REQ)] * 4
    outcome = stop.head(Flit(type=REQ, dest=1, tid=0), CLOCKWISE)
    assert outcome.forward.tid == 1
    assert stop.head(Flit(type=REQ, dest=1, tid=31), CLOCKWISE).forward.tid == 31

    # one free slot is kept for the lapped flit
    stop.eject_queue[CLOCKWISE].pop()
    assert stop.head(Flit(type=RSP, dest=1, tid=0), CLOCKWISE).forward.tid == 1
    assert stop.head(Flit(type=SNOOP, dest=6, src=6, tid=18), CLOCKWISE).held
    assert stop.head(Flit(type=REQ, dest=1, tid=2), CLOCKWISE).eject is not None
    assert not stop.lap_claim[CLOCKWISE]


# registers

def test_register_reset_values():
    stop = ring.Stop(5)
    assert stop.read_register(ring.REG_ID) == (0x1C05, False)
    assert stop.read_register(ring.REG_CONTROL) == (0x3, False)
    assert stop.read_register(ring.REG_ID_RANGE) == (0x0313, False)
    assert stop.read_register(ring.REG_STARVE_LIMIT) == (8, False)
    assert stop.read_register(ring.REG_SCRATCH) == (0, False)
    assert stop.read_register(0x20)[1]
    assert ring.Stop(7, depth=24).read_register(ring.REG_ID_RANGE) == (0x0315, False)


def test_register_writes():
    stop = ring.Stop(5)
    assert not stop.write_register(ring.REG_STARVE_LIMIT, 0)
    assert stop.read_register(ring.REG_STARVE_LIMIT) == (1, False)
    assert stop.write_register(ring.REG_ID, 0)
    assert stop.write_register(ring.REG_INFLIGHT, 1)
    assert stop.write_register(0x1E, 1)
    stop.error = 0x7F
    assert not stop.write_register(ring.REG_ERROR, 0x21)
    assert stop.error == 0x5E


def test_hold_cycles_clears_only_on_its_own_write():
    stop = ring.Stop(2)
    stop.hold_cycles = 17
    assert not stop.write_register(ring.REG_SCRATCH, 5)
    assert stop.write_register(ring.REG_ID, 0)
    assert stop.read_register(ring.REG_HOLD_CYCLES) == (17, False)
    ack = stop.execute(Flit(type=CFG_WR, dest=2, src=BRIDGE, data=ring.REG_HOLD_CYCLES | 0x1234 << 32))
    assert ack.data == 0
    assert stop.read_register(ring.REG_HOLD_CYCLES) == (0, False)


def test_id_range_rejections():
    stop = ring.Stop(7)
    assert stop.write_register(ring.REG_ID_RANGE, 0x021A)
    stop.write_register(ring.REG_CONTROL, ring.CONTROL_CLUSTER_PRESENT)
    assert stop.write_register(ring.REG_ID_RANGE, 0x031A)
    assert stop.read_register(ring.REG_ID_RANGE) == (0x0319, False)
    assert not stop.write_register(ring.REG_ID_RANGE, 0x021A)
    assert stop.read_register(ring.REG_ID_RANGE) == (0x021A, False)

    busy = ring.Stop(0)
    busy.inject(Flit(type=SNOOP))
    busy.write_register(ring.REG_CONTROL, ring.CONTROL_CLUSTER_PRESENT)
    assert busy.write_register(ring.REG_ID_RANGE, 0x0300)
    assert busy.read_register(ring.REG_ID_RANGE) == (0x0400, False)


def test_configuration_over_the_ring():
    model = ring.Ring()
    assert model.config(6, ring.REG_ID) == ring.Response(0x1C06, False)
    assert model.config(3, ring.REG_SCRATCH, True, 0x1234_5678) == ring.Response(0x1234_5678, False)
    assert model.config(3, ring.REG_SCRATCH).rdata == 0x1234_5678
    assert not model.config(4, ring.REG_ERROR, True, 0x7F).determined
    assert model.config(2, 0x24).error

    stop = ring.Stop(4)
    ack = stop.head(Flit(type=CFG_RD, dest=4, src=BRIDGE, tag=0x0101, data=ring.REG_ID_RANGE), CLOCKWISE).forward
    assert ack == Flit(type=CFG_ACK, dest=BRIDGE, src=4, tag=0x0101, data=0x0310)
    nack = stop.head(Flit(type=CFG_WR, dest=4, src=BRIDGE, tag=2, data=ring.REG_ID | 5 << 32), CLOCKWISE).forward
    assert nack.data == 1 << 32


# bridge

def test_bridge_configuration_port():
    model = ring.Ring()
    assert model.config(BRIDGE, ring.BRIDGE_STATUS) == ring.Response(0, False)
    assert model.config(BRIDGE, ring.REG_ID).error
    assert model.config(9, ring.REG_ID).error
    assert model.config(15, ring.BRIDGE_STATUS, True, 1).error
    model.bridge.status = 0x7
    model.config(BRIDGE, ring.BRIDGE_STATUS, True, 0x5)
    assert model.bridge.status == 0x2


def test_bridge_drops():
    model = ring.Ring()
    bridge = model.bridge
    assert bridge.from_mesh(Flit(type=SNOOP, dest=2)) is None
    assert bridge.from_mesh(Flit(type=REQ, dest=BRIDGE)) is None
    assert bridge.status == bits(ring.BRIDGE_ERR_MESH_INPUT)

    assert bridge.head(Flit(type=CFG_WR, dest=BRIDGE), CLOCKWISE).dropped
    assert bridge.head(Flit(type=CFG_ACK, dest=BRIDGE, src=3, tag=99), CLOCKWISE).dropped
    assert bridge.status == bits(ring.BRIDGE_ERR_MESH_INPUT, ring.BRIDGE_ERR_NODE8)

    bridge.mesh_peer_up = False
    events = model.send(2, Flit(type=REQ, dest=BRIDGE))
    assert (events[-1].node, events[-1].outcome.dropped) == (BRIDGE, True)
    assert bridge.status & bits(ring.BRIDGE_ERR_LINK_DOWN)
    assert bridge.from_mesh(Flit(type=REQ, dest=2)) is None

    bridge.mesh_peer_up = True
    direction, flit = bridge.from_mesh(Flit(type=REQ, dest=2, src=5, tid=3))
    assert (direction, flit.src, flit.tid) == (COUNTERCLOCKWISE, BRIDGE, 0)
    assert bridge.head(Flit(type=SNOOP, dest=4, src=4, tid=12), CLOCKWISE).forward is not None


# command line

def test_command_line_combine(capsys):
    assert ring.main(["combine", "--origin", "2", "--dir", "ccw", "--carried", "0x1234", "--reply", "3:sv:0xaaaa",
                      "--reply", "5:dv:0xbbbb", "--reply", "6:s"]) == 0
    assert capsys.readouterr().out.splitlines()[0] == "000000000000bbbb48d8000000001234"


# vector files

def read_hex(text):
    return [int(line, 16) for line in text.splitlines() if line and not line.startswith("//")]


def test_combine_vectors():
    text, cases = gen_vectors.combine_file()
    assert text.startswith("// generated by: python3 ref/gen_vectors.py\n")
    lines = read_hex(text)
    assert len(lines) == 9 * 64 and len(cases) < 64
    assert len(cases) >= 40

    seen = set()
    for record in range(len(cases) + 1):
        header, *reply_lines = lines[9 * record:9 * record + 9]
        if record == len(cases):
            assert not any(lines[9 * record:])
            break
        assert header & 1 and header >> 59 & ((1 << 69) - 1) == 0
        origin = header >> 1 & 7
        direction = header >> 4 & 1
        carried = header >> 5 & ring.CARRIED_MASK
        timing = header >> 54 & 3
        expected = header >> 128
        replies = {}
        absent = set()
        for stop, line in enumerate(reply_lines):
            if stop == origin:
                assert line == 0
                continue
            assert line >> 5 & ((1 << 59) - 1) == 0 and line >> 128 == 0
            if not line >> 4 & 1:
                absent.add(stop)
                continue
            replies[stop] = Reply(shared=bool(line & 1), dirty=bool(line >> 1 & 1), data_valid=bool(line >> 2 & 1),
                                  retry=bool(line >> 3 & 1), data=line >> 64)
        if timing == 1:
            assert (header >> 56 & 7) in replies
        assert expected == ring.combine_along_path(origin, direction, carried, replies, absent)
        assert expected & ring.CARRIED_MASK == carried

        word = ring.CombineWord.unpack(expected)
        seen.add(("direction", origin, direction))
        seen.add(("timing", timing))
        seen.add(("error", word.error))
        seen.add(("retry", word.retry))
        seen.add(("absent", bool(absent)))
        seen.add(("all shared", word.sharers | bits(origin) == 0xFF))

    assert {("timing", 0), ("timing", 1), ("timing", 2), ("error", True), ("retry", True), ("absent", True),
            ("all shared", True)} <= seen
    both_ways = [origin for origin in range(8) if {("direction", origin, 0), ("direction", origin, 1)} <= seen]
    assert len(both_ways) >= 4


def test_config_vectors():
    text, requests = gen_vectors.config_file()
    assert text.startswith("// generated by: python3 ref/gen_vectors.py\n")
    lines = read_hex(text)
    assert len(requests) >= 30 and len(lines) == 256 and len(requests) < 256
    assert not any(lines[len(requests):])

    expected = {}
    for line in lines[:len(requests)]:
        node = line >> 40 & 0xF
        address = line >> 32 & 0xFF
        write = line >> 44 & 1
        compare = line >> 97 & 1
        expected.setdefault((node, address, write), []).append((line >> 64 & 0xFFFFFFFF, line >> 96 & 1, compare))

    for stop, (first, count) in enumerate(ring.reset_id_ranges(ring.COMBINE_DEPTH)):
        assert expected[(stop, ring.REG_ID, 0)][-1] == (ring.COMBINE_DEPTH << 8 | stop, 0, 1)
        assert expected[(stop, ring.REG_ID_RANGE, 0)][0] == (first | count << 8, 0, 1)
    assert [rdata for rdata, _, _ in expected[(1, ring.REG_STARVE_LIMIT, 0)]] == [8, 1, 0x40]
    assert expected[(7, ring.REG_ID_RANGE, 1)] == [(0, 1, 0), (0, 1, 0), (0, 1, 0), (0x021A, 0, 1), (0x0319, 0, 1),
                                                     (0, 1, 0)]
    assert all(error == 1 for rdata, error, _ in expected[(9, ring.REG_ID, 0)] + expected[(BRIDGE, ring.REG_ID, 0)])
    assert expected[(BRIDGE, ring.BRIDGE_STATUS, 0)] == [(0, 0, 1), (0, 0, 1)]
