#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field, replace

# flit types
REQ = 0
RSP = 1
SNOOP = 2
COMBINE = 3
CFG_WR = 4
CFG_RD = 5
CFG_ACK = 6
INVALID = 7
TYPE_NAMES = ("REQ", "RSP", "SNOOP", "COMBINE", "CFG_WR", "CFG_RD", "CFG_ACK", "INVALID")
UNICAST_TYPES = (REQ, RSP)
ADDRESSED_TYPES = (REQ, RSP, CFG_WR, CFG_RD, CFG_ACK)

# nodes and directions
STOP_COUNT = 8
BRIDGE = 8
NODE_COUNT = 9
CLOCKWISE = 0
COUNTERCLOCKWISE = 1
DIRECTION_NAMES = ("cw", "ccw")
LAP_MAX = 31
COMBINE_DEPTH = 28

# queue depths
EJECT_DEPTH = 4
PARK_DEPTH = 2
BRIDGE_EJECT_DEPTH = 2

# combine table entry states
IDLE = 0
SNOOPED = 1
REPLIED = 2
POISONED = 3
STATE_NAMES = ("IDLE", "SNOOPED", "REPLIED", "POISONED")

# register addresses
REG_ID = 0x00
REG_CONTROL = 0x04
REG_ID_RANGE = 0x08
REG_STARVE_LIMIT = 0x0C
REG_ERROR = 0x10
REG_INFLIGHT = 0x14
REG_HOLD_CYCLES = 0x18
REG_SCRATCH = 0x1C
READ_ONLY_REGISTERS = (REG_ID, REG_INFLIGHT)
MAPPED_REGISTERS = (REG_ID, REG_CONTROL, REG_ID_RANGE, REG_STARVE_LIMIT, REG_ERROR, REG_INFLIGHT,
                    REG_HOLD_CYCLES, REG_SCRATCH)
BRIDGE_STATUS = 0x10

# CONTROL fields
CONTROL_CLUSTER_PRESENT = 0x1
CONTROL_SNOOP_ENABLE = 0x2
CONTROL_DIRECTION_SHIFT = 2
CONTROL_RESET = 0x3
DIRECTION_ALTERNATE = 0
DIRECTION_CLOCKWISE = 1
DIRECTION_COUNTER = 2
STARVE_LIMIT_RESET = 8

# stop ERROR bits
ERR_MALFORMED = 0
ERR_INJECT = 1
ERR_BAD_REPLY = 2
ERR_DOUBLE_OWNER = 3
ERR_ABSENT_DROP = 4
ERR_COMBINE = 5
ERR_TABLE_CONFLICT = 6
ERROR_MASK = 0x7F

# bridge status bits
BRIDGE_ERR_LINK_DOWN = 0
BRIDGE_ERR_MESH_INPUT = 1
BRIDGE_ERR_NODE8 = 2
BRIDGE_STATUS_MASK = 0x7

CARRIED_BITS = 49
CARRIED_MASK = (1 << CARRIED_BITS) - 1
DATA_MASK = (1 << 64) - 1
WORD_MASK = (1 << 128) - 1


class ModelError(Exception):
    pass


# ring order and routing

def ring_position(node):
    if node < 4:
        return node
    if node == BRIDGE:
        return 4
    if node < STOP_COUNT:
        return node + 1
    raise ModelError(f"node {node} is not on the ring")


def node_at(position):
    position %= NODE_COUNT
    if position < 4:
        return position
    if position == 4:
        return BRIDGE
    return position - 1


def clockwise_distance(source, dest):
    return (ring_position(dest) - ring_position(source)) % NODE_COUNT


def route(source, dest):
    return CLOCKWISE if clockwise_distance(source, dest) <= 4 else COUNTERCLOCKWISE


def next_node(node, direction):
    step = 1 if direction == CLOCKWISE else -1
    return node_at(ring_position(node) + step)


def ring_path(origin, direction):
    """Nodes passed after origin, ending back at origin."""
    nodes = []
    node = origin
    for _ in range(NODE_COUNT):
        node = next_node(node, direction)
        nodes.append(node)
    return nodes


def reset_id_ranges(depth):
    if not 16 <= depth <= 28:
        raise ModelError(f"COMBINE_DEPTH {depth} is outside 16 to 28")
    ranges = []
    first = 0
    for stop in range(STOP_COUNT):
        count = depth // STOP_COUNT + (1 if stop < depth % STOP_COUNT else 0)
        ranges.append((first, count))
        first += count
    return ranges


# flits

@dataclass
class Flit:
    type: int
    dest: int = 0
    src: int = 0
    tid: int = 0
    tag: int = 0
    data: int = 0

    def pack(self):
        return ((self.type & 0x7) << 157 | (self.dest & 0xF) << 153 | (self.src & 0xF) << 149
                | (self.tid & 0x1F) << 144 | (self.tag & 0xFFFF) << 128 | (self.data & WORD_MASK))

    @classmethod
    def unpack(cls, value):
        return cls(type=value >> 157 & 0x7, dest=value >> 153 & 0xF, src=value >> 149 & 0xF,
                   tid=value >> 144 & 0x1F, tag=value >> 128 & 0xFFFF, data=value & WORD_MASK)

    def describe(self):
        return (f"{TYPE_NAMES[self.type]} dest={self.dest} src={self.src} tid={self.tid} "
                f"tag=0x{self.tag:04x} data=0x{self.data:032x}")


@dataclass(frozen=True)
class CombineWord:
    data: int = 0
    sharers: int = 0
    owner_valid: bool = False
    owner: int = 0
    data_valid: bool = False
    error: bool = False
    retry: bool = False
    carried: int = 0

    def pack(self):
        return ((self.data & DATA_MASK) << 64 | (self.sharers & 0xFF) << 56 | int(self.owner_valid) << 55
                | (self.owner & 0x7) << 52 | int(self.data_valid) << 51 | int(self.error) << 50
                | int(self.retry) << 49 | (self.carried & CARRIED_MASK))

    @classmethod
    def unpack(cls, word):
        return cls(data=word >> 64 & DATA_MASK, sharers=word >> 56 & 0xFF, owner_valid=bool(word >> 55 & 1),
                   owner=word >> 52 & 0x7, data_valid=bool(word >> 51 & 1), error=bool(word >> 50 & 1),
                   retry=bool(word >> 49 & 1), carried=word & CARRIED_MASK)

    def describe(self):
        owner = str(self.owner) if self.owner_valid else "-"
        data = f"0x{self.data:016x}" if self.data_valid else f"(0x{self.data:016x} not valid)"
        return (f"sharers=0b{self.sharers:08b} owner={owner} data={data} error={int(self.error)} "
                f"retry={int(self.retry)} carried=0x{self.carried:013x}")


@dataclass(frozen=True)
class Reply:
    shared: bool = False
    dirty: bool = False
    data_valid: bool = False
    retry: bool = False
    data: int = 0


EMPTY_REPLY = Reply()


def snoop_to_combine(flit):
    return replace(flit, type=COMBINE, data=flit.data & CARRIED_MASK)


def merge(word, stop, reply):
    """Merge of one table entry into a COMBINE data word; returns the word and the double-owner flag."""
    fields = CombineWord.unpack(word)
    sharers = fields.sharers | int(reply.shared) << stop
    owner_valid = fields.owner_valid
    owner = fields.owner
    error = fields.error
    double_owner = False

    if reply.dirty:
        if owner_valid:
            error = True
            double_owner = True
        else:
            owner_valid = True
            owner = stop

    data = fields.data
    data_valid = fields.data_valid
    if reply.data_valid and (reply.dirty or not data_valid):
        data = reply.data
        data_valid = True

    merged = replace(fields, data=data, sharers=sharers, owner_valid=owner_valid, owner=owner,
                     data_valid=data_valid, error=error, retry=fields.retry or reply.retry)
    return merged.pack(), double_owner


def combine_along_path(origin, direction, carried, replies, absent=()):
    """Combined word by folding the merge rule over the COMBINE's path, without the ring."""
    word = carried & CARRIED_MASK
    for node in ring_path(origin, direction)[:-1]:
        if node == BRIDGE:
            continue
        reply = EMPTY_REPLY if node in absent else replies.get(node, EMPTY_REPLY)
        word, _ = merge(word, node, reply)
    return word


def is_malformed(flit):
    return flit.type == INVALID or (flit.type in ADDRESSED_TYPES and flit.dest > BRIDGE)


# stop

@dataclass
class Entry:
    state: int = IDLE
    reply: Reply = EMPTY_REPLY


@dataclass
class Outcome:
    forward: Flit = None
    eject: Flit = None
    parked: bool = False
    held: bool = False
    dropped: bool = False
    converted: bool = False


@dataclass
class Response:
    rdata: int
    error: bool
    determined: bool = True


class Stop:
    def __init__(self, stop_id, depth=COMBINE_DEPTH):
        self.stop_id = stop_id
        self.depth = depth
        self.id_first, self.id_count = reset_id_ranges(depth)[stop_id]
        self.control = CONTROL_RESET
        self.starve_limit = STARVE_LIMIT_RESET
        self.error = 0
        self.hold_cycles = 0
        self.scratch = 0
        self.table = [Entry() for _ in range(depth)]
        self.inflight = set()
        self.alternate_counter = False
        self.eject_queue = [[], []]
        self.lap_claim = [False, False]
        self.park = [[], []]
        self.reply_hit = None
        self.reply_miss = False

    @property
    def cluster_present(self):
        return bool(self.control & CONTROL_CLUSTER_PRESENT)

    @property
    def snoop_enabled(self):
        return bool(self.control & CONTROL_SNOOP_ENABLE)

    @property
    def owned_ids(self):
        return range(self.id_first, self.id_first + self.id_count)

    def set_error(self, bit):
        self.error |= 1 << bit

    # cluster inject channel

    def snoop_direction(self):
        code = self.control >> CONTROL_DIRECTION_SHIFT & 0x3
        if code == DIRECTION_CLOCKWISE:
            return CLOCKWISE
        if code == DIRECTION_COUNTER:
            return COUNTERCLOCKWISE
        if code == DIRECTION_ALTERNATE:
            direction = COUNTERCLOCKWISE if self.alternate_counter else CLOCKWISE
            self.alternate_counter = not self.alternate_counter
            return direction
        raise ModelError(f"stop {self.stop_id}: broadcast direction code 3 has no defined behavior")

    def inject_ready(self, flit):
        if flit.type == SNOOP and self.snoop_enabled:
            return any(tid not in self.inflight for tid in self.owned_ids)
        return True

    def inject(self, flit):
        """Cluster offer; returns (direction, stamped flit), or None when the flit is dropped."""
        if not self.inject_ready(flit):
            raise ModelError(f"stop {self.stop_id}: no free owned ID, cl_inj_ready is low for a SNOOP")

        if flit.type in UNICAST_TYPES and flit.dest <= BRIDGE and flit.dest != self.stop_id:
            return route(self.stop_id, flit.dest), replace(flit, src=self.stop_id, tid=0)

        if flit.type == SNOOP and self.snoop_enabled:
            tid = min(tid for tid in self.owned_ids if tid not in self.inflight)
            self.inflight.add(tid)
            stamped = replace(flit, src=self.stop_id, dest=self.stop_id, tid=tid)
            return self.snoop_direction(), stamped

        self.set_error(ERR_INJECT)
        return None

    # cluster reply channel

    def reply(self, tid, reply):
        """A reply with no ring event on its entry in the cycle it is taken or the next."""
        if tid >= self.depth or self.table[tid].state != SNOOPED:
            self.set_error(ERR_BAD_REPLY)
            return False
        self.table[tid] = Entry(REPLIED, reply)
        return True

    def cycle(self, heads=(), taken=None):
        """One ring clock cycle of the merge stage and the reply channel.

        heads holds (flit, direction) pairs at the merge stage, on distinct entries, and taken a (tid, Reply)
        accepted on cl_rep_* in this cycle. Returns the heads' outcomes and, per direction, the parked COMBINE
        that re-enters in this cycle, merged, or None.
        """
        start = [entry.state for entry in self.table]

        # re-entry candidates, whose entries left SNOOPED before this cycle
        candidates = []
        for direction in (CLOCKWISE, COUNTERCLOCKWISE):
            ready = [flit for flit in self.park[direction] if start[flit.tid] != SNOOPED]
            candidates.append(ready[0] if ready else None)

        outcomes = [self.head(flit, direction) for flit, direction in heads]

        # passing flits go first
        reentered = [None, None]
        for direction in (CLOCKWISE, COUNTERCLOCKWISE):
            passing = any(outcome.forward is not None for (_, way), outcome in zip(heads, outcomes)
                          if way == direction)
            flit = candidates[direction]
            if flit is None or passing:
                continue
            self.park[direction].remove(flit)
            if self.table[flit.tid].state == POISONED:
                self.table[flit.tid] = Entry()
                self.set_error(ERR_COMBINE)
                fields = CombineWord.unpack(flit.data)
                reentered[direction] = replace(flit, data=replace(fields, error=True).pack())
            else:
                reentered[direction] = self.merge_entry(flit)

        # an absent cluster's empty reply
        if not self.cluster_present:
            for tid, entry in enumerate(self.table):
                if start[tid] == SNOOPED and entry.state == SNOOPED:
                    self.table[tid] = Entry(REPLIED, EMPTY_REPLY)

        # the reply taken in the last cycle is written now, unless a SNOOP has poisoned its entry or a
        # COMBINE has just released it, and a reply that missed sets its error now
        written = self.reply_hit
        if written is not None:
            tid, reply = written
            if self.table[tid].state in (SNOOPED, REPLIED):
                self.table[tid] = Entry(REPLIED, reply)
        if self.reply_miss:
            self.set_error(ERR_BAD_REPLY)

        # The reply taken now is judged by its entry's state at the start of this cycle. An entry whose
        # reply is being written counts as replied, so a second reply in the next cycle is dropped.
        self.reply_hit = None
        self.reply_miss = False
        if taken is not None:
            tid, reply = taken
            if tid < self.depth and start[tid] == SNOOPED and (written is None or written[0] != tid):
                self.reply_hit = (tid, reply)
            else:
                self.reply_miss = True
        return outcomes, reentered

    # ejection queues

    def eject_space(self, direction):
        return EJECT_DEPTH - len(self.eject_queue[direction])

    def may_eject(self, direction, lapped):
        if lapped:
            return self.eject_space(direction) >= 1
        needed = 2 if self.lap_claim[direction] else 1
        return self.eject_space(direction) >= needed

    def push_eject(self, direction, flit):
        self.eject_queue[direction].append(flit)

    def take_ejected(self, direction):
        return self.eject_queue[direction].pop(0)

    # merge stage

    def merge_entry(self, flit):
        entry = self.table[flit.tid]
        word, double_owner = merge(flit.data, self.stop_id, entry.reply)
        if double_owner:
            self.set_error(ERR_DOUBLE_OWNER)
        self.table[flit.tid] = Entry()
        return replace(flit, data=word)

    def head(self, flit, direction):
        if is_malformed(flit):
            self.set_error(ERR_MALFORMED)
            return Outcome(dropped=True)

        if flit.type in UNICAST_TYPES:
            return self.head_unicast(flit, direction)
        if flit.type == SNOOP:
            return self.head_snoop(flit, direction)
        if flit.type == COMBINE:
            return self.head_combine(flit, direction)
        if flit.dest != self.stop_id:
            return Outcome(forward=flit)
        if flit.type == CFG_ACK:
            self.set_error(ERR_MALFORMED)
            return Outcome(dropped=True)
        return Outcome(forward=self.execute(flit), converted=True)

    def head_unicast(self, flit, direction):
        if flit.dest != self.stop_id:
            return Outcome(forward=flit)
        if not self.cluster_present:
            self.set_error(ERR_ABSENT_DROP)
            return Outcome(dropped=True)

        lapped = flit.tid > 0
        if self.may_eject(direction, lapped):
            if lapped:
                self.lap_claim[direction] = False
            self.push_eject(direction, flit)
            return Outcome(eject=flit)

        self.lap_claim[direction] = True
        return Outcome(forward=replace(flit, tid=min(flit.tid + 1, LAP_MAX)))

    def head_snoop(self, flit, direction):
        if flit.dest == self.stop_id:
            return Outcome(forward=snoop_to_combine(flit), converted=True)

        entry = self.table[flit.tid]
        if self.cluster_present:
            if not self.may_eject(direction, lapped=False):
                return Outcome(held=True)
            next_state = SNOOPED
        else:
            next_state = REPLIED

        if entry.state == IDLE:
            self.table[flit.tid] = Entry(next_state, EMPTY_REPLY)
        else:
            self.table[flit.tid] = Entry(POISONED, EMPTY_REPLY)
            self.set_error(ERR_TABLE_CONFLICT)

        if self.cluster_present:
            self.push_eject(direction, flit)
            return Outcome(forward=flit, eject=flit)
        return Outcome(forward=flit)

    def head_combine(self, flit, direction):
        if flit.dest == self.stop_id:
            if not self.may_eject(direction, lapped=False):
                return Outcome(held=True)
            self.inflight.discard(flit.tid)
            self.push_eject(direction, flit)
            return Outcome(eject=flit)

        entry = self.table[flit.tid]
        if entry.state == REPLIED:
            return Outcome(forward=self.merge_entry(flit))
        if entry.state == SNOOPED:
            if len(self.park[direction]) >= PARK_DEPTH:
                return Outcome(held=True)
            self.park[direction].append(flit)
            return Outcome(parked=True)

        self.table[flit.tid] = Entry()
        self.set_error(ERR_COMBINE)
        fields = CombineWord.unpack(flit.data)
        return Outcome(forward=replace(flit, data=replace(fields, error=True).pack()))

    def release_parked(self, direction):
        """Parked COMBINEs whose entries are replied, merged, in the order they were parked."""
        released = []
        waiting = []
        for flit in self.park[direction]:
            if self.table[flit.tid].state == REPLIED:
                released.append(self.merge_entry(flit))
            else:
                waiting.append(flit)
        self.park[direction] = waiting
        return released

    # registers

    def read_register(self, address):
        if address == REG_ID:
            return self.stop_id | self.depth << 8, False
        if address == REG_CONTROL:
            return self.control, False
        if address == REG_ID_RANGE:
            return self.id_first | self.id_count << 8, False
        if address == REG_STARVE_LIMIT:
            return max(self.starve_limit, 1), False
        if address == REG_ERROR:
            return self.error, False
        if address == REG_INFLIGHT:
            return sum(1 << tid for tid in self.inflight), False
        if address == REG_HOLD_CYCLES:
            return self.hold_cycles, False
        if address == REG_SCRATCH:
            return self.scratch, False
        return 0, True

    def write_register(self, address, value):
        if address not in MAPPED_REGISTERS or address in READ_ONLY_REGISTERS:
            return True
        if address == REG_HOLD_CYCLES:
            self.hold_cycles = 0
        elif address == REG_CONTROL:
            self.control = value & 0xF
        elif address == REG_ID_RANGE:
            first = value & 0x1F
            count = value >> 8 & 0x1F
            if first + count > self.depth or self.snoop_enabled or self.inflight:
                return True
            self.id_first = first
            self.id_count = count
        elif address == REG_STARVE_LIMIT:
            self.starve_limit = value & 0xFF
        elif address == REG_ERROR:
            self.error &= ~value & ERROR_MASK
        elif address == REG_SCRATCH:
            self.scratch = value & 0xFFFFFFFF
        return False

    def execute(self, flit):
        address = flit.data & 0xFF
        if flit.type == CFG_WR:
            wdata = flit.data >> 32 & 0xFFFFFFFF
            error = self.write_register(address, wdata)
            rdata = 0 if error or address == REG_HOLD_CYCLES else wdata
        else:
            rdata, error = self.read_register(address)
        return replace(flit, type=CFG_ACK, dest=BRIDGE, src=self.stop_id, data=rdata | int(error) << 32)


# bridge and configuration injector

class Bridge:
    def __init__(self):
        self.status = 0
        self.mesh_link_up = True
        self.mesh_peer_up = True
        self.eject_queue = [[], []]
        self.lap_claim = [False, False]
        self.outstanding = None
        self.next_tag = 0
        self.responses = []

    @property
    def link_up(self):
        return self.mesh_link_up and self.mesh_peer_up

    def set_error(self, bit):
        self.status |= 1 << bit

    def from_mesh(self, flit):
        """Mesh input; returns (direction, flit) placed on the ring, or None."""
        if not self.link_up:
            return None
        if flit.type not in UNICAST_TYPES or flit.dest >= STOP_COUNT:
            self.set_error(BRIDGE_ERR_MESH_INPUT)
            return None
        return route(BRIDGE, flit.dest), replace(flit, src=BRIDGE, tid=0)

    def head(self, flit, direction):
        if is_malformed(flit):
            self.set_error(BRIDGE_ERR_NODE8)
            return Outcome(dropped=True)
        if flit.dest != BRIDGE:
            return Outcome(forward=flit)

        if flit.type in UNICAST_TYPES:
            if not self.link_up:
                self.set_error(BRIDGE_ERR_LINK_DOWN)
                return Outcome(dropped=True)
            lapped = flit.tid > 0
            space = BRIDGE_EJECT_DEPTH - len(self.eject_queue[direction])
            needed = 1 if lapped else (2 if self.lap_claim[direction] else 1)
            if space >= needed:
                if lapped:
                    self.lap_claim[direction] = False
                self.eject_queue[direction].append(flit)
                return Outcome(eject=flit)
            self.lap_claim[direction] = True
            return Outcome(forward=replace(flit, tid=min(flit.tid + 1, LAP_MAX)))

        if flit.type == CFG_ACK and self.outstanding == (flit.src, flit.tag):
            self.outstanding = None
            response = Response(rdata=flit.data & 0xFFFFFFFF, error=bool(flit.data >> 32 & 1))
            self.responses.append(response)
            return Outcome(eject=flit)

        self.set_error(BRIDGE_ERR_NODE8)
        return Outcome(dropped=True)

    def request(self, node, address, write, wdata=0):
        """Configuration request; returns a Response for node 8 and above, else (direction, flit)."""
        if self.outstanding is not None:
            raise ModelError("a configuration request is outstanding, cfg_req_ready is low")
        if node > BRIDGE or (node == BRIDGE and address != BRIDGE_STATUS):
            return Response(rdata=0, error=True)
        if node == BRIDGE:
            if write:
                self.status &= ~wdata & BRIDGE_STATUS_MASK
                return Response(rdata=wdata, error=False)
            return Response(rdata=self.status, error=False)

        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) & 0xFFFF
        self.outstanding = (node, tag)
        flit = Flit(type=CFG_WR if write else CFG_RD, dest=node, src=BRIDGE, tid=0, tag=tag,
                    data=(address & 0xFF) | (wdata & 0xFFFFFFFF) << 32)
        return route(BRIDGE, node), flit


# ring

@dataclass
class Event:
    node: int
    flit: Flit
    outcome: Outcome


@dataclass
class Broadcast:
    combine: Flit
    events: list = field(default_factory=list)

    @property
    def word(self):
        return self.combine.data


class Ring:
    def __init__(self, depth=COMBINE_DEPTH):
        self.depth = depth
        self.stops = [Stop(stop, depth) for stop in range(STOP_COUNT)]
        self.bridge = Bridge()
        self.cluster_replies = {}
        self.late_stops = set()
        self.late_pending = {}

    def node(self, number):
        return self.bridge if number == BRIDGE else self.stops[number]

    def walk(self, flit, start, direction, max_hops=64 * NODE_COUNT):
        """Carries one flit from start's neighbor until it leaves the ring; returns the events."""
        events = []
        node = next_node(start, direction)
        for _ in range(max_hops):
            outcome = self.node(node).head(flit, direction)
            events.append(Event(node, flit, outcome))

            if outcome.held:
                raise ModelError(f"node {node} holds {flit.describe()}, which a flit-level walk cannot resolve")
            if outcome.eject is not None and node != BRIDGE:
                self.cluster_takes(node, direction)
            if outcome.parked:
                released = self.late_reply(node, direction)
                if not released:
                    raise ModelError(f"stop {node} parked a COMBINE that no reply releases")
                outcome.forward = released[0]
            if outcome.forward is None:
                return events

            flit = outcome.forward
            node = next_node(node, direction)
        raise ModelError(f"{flit.describe()} did not leave the ring within {max_hops} hops")

    def cluster_takes(self, node, direction):
        stop = self.stops[node]
        flit = stop.take_ejected(direction)
        if flit.type != SNOOP:
            return
        if node in self.late_stops:
            self.late_pending[node] = flit.tid
        else:
            stop.reply(flit.tid, self.cluster_replies.get(node, EMPTY_REPLY))

    def late_reply(self, node, direction):
        stop = self.stops[node]
        if node in self.late_pending:
            stop.reply(self.late_pending.pop(node), self.cluster_replies.get(node, EMPTY_REPLY))
        return stop.release_parked(direction)

    def set_snoop_direction(self, stop, direction):
        code = DIRECTION_CLOCKWISE if direction == CLOCKWISE else DIRECTION_COUNTER
        control = self.stops[stop].control & ~(0x3 << CONTROL_DIRECTION_SHIFT)
        self.stops[stop].control = control | code << CONTROL_DIRECTION_SHIFT

    def set_cluster_present(self, stop, present):
        control = self.stops[stop].control & ~CONTROL_CLUSTER_PRESENT
        self.stops[stop].control = control | (CONTROL_CLUSTER_PRESENT if present else 0)

    def broadcast(self, origin, direction, carried, replies=None, absent=(), late=(), tag=0, snoop_upper=0):
        """One SNOOP from origin's cluster; returns the combined response ejected to that cluster."""
        if origin in absent:
            raise ModelError("the originator's cluster must be present")
        for stop in range(STOP_COUNT):
            self.set_cluster_present(stop, stop not in absent)
        self.set_snoop_direction(origin, direction)
        self.cluster_replies = dict(replies or {})
        self.late_stops = set(late) - set(absent) - {origin}
        self.late_pending = {}

        snoop = Flit(type=SNOOP, dest=0xF, src=0xF, tid=0, tag=tag,
                     data=(snoop_upper << CARRIED_BITS | carried & CARRIED_MASK) & WORD_MASK)
        injected = self.stops[origin].inject(snoop)
        if injected is None:
            raise ModelError(f"stop {origin} dropped the SNOOP at its inject channel")
        snoop_direction, stamped = injected

        events = self.walk(stamped, origin, snoop_direction)
        last = events[-1]
        if last.node != origin or last.outcome.eject is None or last.outcome.eject.type != COMBINE:
            raise ModelError(f"the broadcast from stop {origin} ended at node {last.node} without a combined response")
        return Broadcast(combine=last.outcome.eject, events=events)

    def send(self, source, flit):
        """Unicast from a cluster (stop 0 to 7) or from the mesh (node 8); returns the events."""
        if source == BRIDGE:
            placed = self.bridge.from_mesh(flit)
        else:
            placed = self.stops[source].inject(flit)
        if placed is None:
            return []
        direction, stamped = placed
        return self.walk(stamped, source, direction)

    def config(self, node, address, write=False, wdata=0):
        """One request on the configuration port; returns its Response."""
        issued = self.bridge.request(node, address, write, wdata)
        if isinstance(issued, Response):
            response = issued
        else:
            direction, flit = issued
            self.walk(flit, BRIDGE, direction)
            if not self.bridge.responses:
                raise ModelError(f"no CFG_ACK returned for node {node} address 0x{address:02x}")
            response = self.bridge.responses.pop(0)

        # the read data of an error acknowledge is open, and so is a write's echo when the value
        # written differs from the register's new contents (RW1C, STARVE_LIMIT 0)
        if response.error:
            response.determined = False
        elif write:
            if node == BRIDGE:
                stored = self.bridge.status
            else:
                stored, _ = self.stops[node].read_register(address)
            response.determined = stored == wdata
        return response


# command line

def parse_number(text):
    return int(text, 0)


def parse_direction(text):
    names = {"cw": CLOCKWISE, "0": CLOCKWISE, "ccw": COUNTERCLOCKWISE, "1": COUNTERCLOCKWISE}
    if text not in names:
        raise argparse.ArgumentTypeError("direction is cw or ccw")
    return names[text]


def parse_reply(text):
    """STOP:FLAGS[:DATA], FLAGS from s (shared), d (dirty), v (data valid), r (retry), or - for none."""
    parts = text.split(":")
    if len(parts) not in (2, 3):
        raise argparse.ArgumentTypeError(f"reply '{text}' is not STOP:FLAGS[:DATA]")
    stop = int(parts[0])
    flags = parts[1]
    if set(flags) - set("sdvr-"):
        raise argparse.ArgumentTypeError(f"reply flags '{flags}' are not from s, d, v, r, -")
    data = int(parts[2], 0) if len(parts) == 3 else 0
    return stop, Reply(shared="s" in flags, dirty="d" in flags, data_valid="v" in flags, retry="r" in flags,
                       data=data & DATA_MASK)


def parse_request(text):
    """r:NODE:ADDR or w:NODE:ADDR:DATA."""
    parts = text.split(":")
    if parts[0] == "r" and len(parts) == 3:
        return int(parts[1], 0), int(parts[2], 0), False, 0
    if parts[0] == "w" and len(parts) == 4:
        return int(parts[1], 0), int(parts[2], 0), True, int(parts[3], 0)
    raise argparse.ArgumentTypeError(f"request '{text}' is not r:NODE:ADDR or w:NODE:ADDR:DATA")


def command_combine(arguments):
    replies = dict(arguments.reply)
    ring = Ring(arguments.depth)
    result = ring.broadcast(arguments.origin, arguments.dir, arguments.carried, replies,
                            absent=set(arguments.absent), late=set(arguments.late))
    print(f"{result.word:032x}")
    print(CombineWord.unpack(result.word).describe())
    for stop in ring.stops:
        if stop.error:
            print(f"stop {stop.stop_id} ERROR 0x{stop.error:02x}")


def command_route(arguments):
    direction = route(arguments.source, arguments.dest)
    distance = clockwise_distance(arguments.source, arguments.dest)
    print(f"{DIRECTION_NAMES[direction]} (clockwise distance {distance})")


def command_ranges(arguments):
    for stop, (first, count) in enumerate(reset_id_ranges(arguments.depth)):
        print(f"stop {stop}: first {first} count {count} ID_RANGE 0x{first | count << 8:08x}")


def command_config(arguments):
    ring = Ring(arguments.depth)
    for node, address, write, wdata in arguments.request:
        response = ring.config(node, address, write, wdata)
        access = f"w node {node} 0x{address:02x} 0x{wdata:08x}" if write else f"r node {node} 0x{address:02x}"
        rdata = f"0x{response.rdata:08x}" if response.determined else "open"
        print(f"{access}: rdata {rdata} error {int(response.error)}")


def command_decode(arguments):
    flit = Flit.unpack(arguments.flit)
    print(flit.describe())
    if flit.type == COMBINE:
        print(CombineWord.unpack(flit.data).describe())


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ers_ring.py")
    commands = parser.add_subparsers(dest="command", required=True)

    combine = commands.add_parser("combine", help="combined response of one broadcast")
    combine.add_argument("--origin", type=int, required=True)
    combine.add_argument("--dir", type=parse_direction, default=CLOCKWISE)
    combine.add_argument("--carried", type=parse_number, default=0)
    combine.add_argument("--reply", type=parse_reply, action="append", default=[],
                         help="STOP:FLAGS[:DATA], flags s d v r or -")
    combine.add_argument("--absent", type=int, action="append", default=[])
    combine.add_argument("--late", type=int, action="append", default=[])
    combine.add_argument("--depth", type=int, default=COMBINE_DEPTH)
    combine.set_defaults(handler=command_combine)

    route_command = commands.add_parser("route", help="unicast direction between two nodes")
    route_command.add_argument("source", type=int)
    route_command.add_argument("dest", type=int)
    route_command.set_defaults(handler=command_route)

    ranges = commands.add_parser("ranges", help="reset ID ranges")
    ranges.add_argument("--depth", type=int, default=COMBINE_DEPTH)
    ranges.set_defaults(handler=command_ranges)

    config = commands.add_parser("config", help="configuration requests in order from reset")
    config.add_argument("request", type=parse_request, nargs="+", help="r:NODE:ADDR or w:NODE:ADDR:DATA")
    config.add_argument("--depth", type=int, default=COMBINE_DEPTH)
    config.set_defaults(handler=command_config)

    decode = commands.add_parser("decode", help="fields of a 160-bit flit")
    decode.add_argument("flit", type=parse_number)
    decode.set_defaults(handler=command_decode)

    arguments = parser.parse_args(argv)
    try:
        arguments.handler(arguments)
    except ModelError as problem:
        print(f"error: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
