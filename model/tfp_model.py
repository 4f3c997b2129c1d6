"""Transaction-level reference model of the Chaiya-TFP cluster.

Time is kept at full width. The partitions' idle sweep changes no verdict, so the model has none, and a
bucket refill is computed from the full elapsed time. The testbench keeps time_base within the sweep's
limits so that the design's narrow stamps give the same result.
"""

import bisect
import copy
import itertools

ID_VALUE = 0x54465031
PARTITIONS = 8
SLOTS = 256
SETS = 64
WAYS = 4
OVERFLOW_ENTRIES = 16
REORDER_ENTRIES = 32

# Edges from the one that takes a descriptor to the one that hands its verdict over, with no contention. The
# verdict is offered 13 cycles after the take (FIGURE uncontended_latency_cycles) and taken at the next edge.
VERDICT_EDGES = 14

# a partition's thread contexts, the sweep's period and longest gap between visits, and the cycles a management
# request waits before it may take the last free context from dispatch
CONTEXTS = 12
SWEEP_PERIOD = 32
SWEEP_SPACING = 4096
REQUEST_PATIENCE = 16

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# register addresses
ADDR_ID = 0x00000
ADDR_CONTROL = 0x00004
ADDR_HASH_SEED = 0x00008
ADDR_STATUS = 0x0000C
ADDR_DESCRIPTOR_COUNT = 0x00010
ADDR_VERDICT_COUNT = 0x00014
ADDR_UNKNOWN_COUNT = 0x00018
ADDR_OVERFLOW = 0x00100
ADDR_STREAM = 0x20000

# stream words
WORD_PARAMETER = 0
WORD_RECOVERY = 4
WORD_METER = 6
WORD_COUNTER = 8
WORD_WAY = 10


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def overflow_address(index, word):
    return ADDR_OVERFLOW + 16 * index + 4 * word


def stream_address(partition, slot, word):
    return ADDR_STREAM + 0x4000 * partition + 0x40 * slot + 4 * word


# descriptor fields

def make_descriptor(frame_handle=0, destination_mac=0, source_mac=0, vlan_id=0, pcp=0, dei=0,
                    frame_length=64, ingress_port=0, sequence_number=0, sequence_present=0):
    value = frame_handle & 0xFFF
    value |= (destination_mac & ((1 << 48) - 1)) << 12
    value |= (source_mac & ((1 << 48) - 1)) << 60
    value |= (vlan_id & 0xFFF) << 108
    value |= (pcp & 7) << 120
    value |= (dei & 1) << 123
    value |= (frame_length & 0x3FFF) << 124
    value |= (ingress_port & 0x1F) << 138
    value |= (sequence_number & MASK16) << 143
    value |= (sequence_present & 1) << 159
    return value


def parse_descriptor(value):
    return {
        "frame_handle": bits(value, 11, 0),
        "destination_mac": bits(value, 59, 12),
        "source_mac": bits(value, 107, 60),
        "vlan_id": bits(value, 119, 108),
        "pcp": bits(value, 122, 120),
        "dei": bits(value, 123, 123),
        "frame_length": bits(value, 137, 124),
        "ingress_port": bits(value, 142, 138),
        "sequence_number": bits(value, 158, 143),
        "sequence_present": bits(value, 159, 159),
    }


# verdict fields

VERDICT_FIELDS = [
    ("frame_handle", 11, 0), ("stream_slot", 19, 12), ("partition", 22, 20), ("hit", 23, 23),
    ("forward", 24, 24), ("color", 26, 25), ("sdu_discard", 27, 27), ("port_discard", 28, 28),
    ("meter_discard", 29, 29), ("duplicate_discard", 30, 30), ("rogue_discard", 31, 31),
    ("take_any", 32, 32), ("out_of_order", 33, 33), ("tagless", 34, 34), ("priority", 37, 35),
    ("dei", 38, 38), ("unknown_discard", 39, 39),
]


def pack_verdict(fields):
    value = 0
    for name, high, low in VERDICT_FIELDS:
        value |= (fields.get(name, 0) & ((1 << (high - low + 1)) - 1)) << low
    return value


def parse_verdict(value):
    return {name: bits(value, high, low) for name, high, low in VERDICT_FIELDS}


# parameter word

PARAMETER_FIELDS = [
    ("max_sdu", 13, 0), ("port_mask", 37, 14), ("meter_enable", 38, 38), ("color_aware", 39, 39),
    ("drop_yellow", 40, 40), ("cir", 56, 41), ("eir", 72, 57), ("cbs", 88, 73), ("ebs", 104, 89),
    ("recovery_mode", 106, 105), ("algorithm", 107, 107), ("history_length", 112, 108),
    ("reset_timeout", 123, 113), ("priority_value", 126, 124), ("priority_override", 127, 127),
]


def pack_parameters(**fields):
    value = 0
    names = {name for name, _, _ in PARAMETER_FIELDS}
    for key in fields:
        if key not in names:
            raise KeyError(key)
    for name, high, low in PARAMETER_FIELDS:
        value |= (fields.get(name, 0) & ((1 << (high - low + 1)) - 1)) << low
    return value


def parse_parameters(value):
    return {name: bits(value, high, low) for name, high, low in PARAMETER_FIELDS}


def pack_recovery(sequence, history, stamp):
    return (sequence & MASK16) | ((history & MASK32) << 16) | ((stamp & MASK16) << 48)


def pack_meter(committed, excess, stamp):
    return (committed & 0xFFFFFF) | ((excess & 0xFFFFFF) << 24) | ((stamp & MASK16) << 48)


def pack_counter(passed, recovery, out_of_order, policing):
    return ((passed & MASK16) | ((recovery & MASK16) << 16) | ((out_of_order & MASK16) << 32)
            | ((policing & MASK16) << 48))


def pack_way(mac, vlan_id, valid=1, software=0):
    return (mac & ((1 << 48) - 1)) | ((vlan_id & 0xFFF) << 48) | ((software & 7) << 60) | ((valid & 1) << 63)


# stream hash

def stream_key(mac, vlan_id):
    return ((vlan_id & 0xFFF) << 48) | (mac & ((1 << 48) - 1))


def stream_hash(key, seed):
    word = (bits(seed, 15, 12) << 60) | (key & ((1 << 60) - 1))
    rotation = seed & 0x3F
    word = ((word << rotation) | (word >> (64 - rotation))) & MASK64 if rotation else word
    crc = (bits(seed, 15, 6) << 6) | 0x3F
    for position in range(63, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((word >> position) & 1)
        crc = (crc << 1) & MASK16
        if feedback:
            crc ^= 0x1021
    index = crc & 0x1FF
    return index & 7, index >> 3


# frames in flight

def in_flight_by_edge(gaps, latency=VERDICT_EDGES):
    """(descriptors taken, frames in flight) after each edge of a burst into an idle cluster, with each
    descriptor offered after its gap of idle cycles, desc_ready and verdict_ready high, and no contention."""
    taken_edges = list(itertools.accumulate(gap + 1 for gap in gaps))
    last = taken_edges[-1] + latency if taken_edges else 0
    counts = []
    for edge in range(1, last + 1):
        taken = bisect.bisect_right(taken_edges, edge)
        handed = bisect.bisect_right(taken_edges, edge - latency)
        counts.append((taken, taken - handed))
    return counts


# a partition kept full by one stream

def visit_stall_cycles():
    """Cycles of one stream offered every cycle into an idle partition within which a sweep visit must hold
    dispatch back. Visits come one a sweep period until the frames have filled the contexts, and the next one
    takes the last context within SWEEP_SPACING of the one before."""
    return CONTEXTS * SWEEP_PERIOD + SWEEP_SPACING


class Stream:
    __slots__ = ("parameters", "recovery", "meter", "meter_tick", "counter")

    def __init__(self):
        self.parameters = 0
        self.recovery = 0
        self.meter = 0
        self.meter_tick = 0
        self.counter = 0


class Partition:
    def __init__(self):
        self.ways = [[0] * WAYS for _ in range(SETS)]
        self.streams = [Stream() for _ in range(SLOTS)]


class Cluster:
    def __init__(self):
        self.now = 0
        self.core_reset()

    def clone(self):
        return copy.deepcopy(self)

    def core_reset(self):
        self.control = 0
        self.hash_seed = 0
        self.overflow = [[0, 0, 0] for _ in range(OVERFLOW_ENTRIES)]
        self.descriptor_count = 0
        self.verdict_count = 0
        self.unknown_count = 0
        self.partitions = [Partition() for _ in range(PARTITIONS)]

    # identification

    def key_of(self, descriptor):
        fields = parse_descriptor(descriptor)
        mac = fields["source_mac"] if self.control & 2 else fields["destination_mac"]
        return stream_key(mac, fields["vlan_id"])

    def overflow_match(self, key):
        for low, high, target in self.overflow:
            if not target >> 31:
                continue
            entry_key = ((high & 0xFFFF) << 32 | low) | (bits(high, 27, 16) << 48)
            if entry_key == key:
                return bits(target, 10, 8), bits(target, 7, 0)
        return None

    def lookup(self, key):
        """Return (partition, slot, hit)."""
        matched = self.overflow_match(key)
        if matched is not None:
            return matched[0], matched[1], 1
        partition, set_index = stream_hash(key, self.hash_seed)
        for way in range(WAYS):
            entry = self.partitions[partition].ways[set_index][way]
            if entry >> 63 and (entry & ((1 << 60) - 1)) == key:
                return partition, (set_index << 2) | way, 1
        return partition, 0, 0

    # frame processing

    def process(self, descriptor, time):
        """Process one taken descriptor with arrival time T; return the 40-bit verdict."""
        assert time >= self.now, "time_base decreased"
        self.now = time
        self.descriptor_count = (self.descriptor_count + 1) & MASK32
        fields = parse_descriptor(descriptor)
        key = self.key_of(descriptor)
        partition, slot, hit = self.lookup(key)
        verdict = {"frame_handle": fields["frame_handle"], "partition": partition, "hit": hit,
                   "priority": fields["pcp"], "dei": fields["dei"]}
        if not hit:
            verdict["unknown_discard"] = self.control & 1
            verdict["forward"] = 1 - (self.control & 1)
            self.verdict_count = (self.verdict_count + 1) & MASK32
            self.unknown_count = (self.unknown_count + 1) & MASK32
            return pack_verdict(verdict)

        stream = self.partitions[partition].streams[slot]
        parameters = parse_parameters(stream.parameters)
        verdict["stream_slot"] = slot
        if parameters["priority_override"]:
            verdict["priority"] = parameters["priority_value"]

        # filter
        port = fields["ingress_port"]
        verdict["sdu_discard"] = int(fields["frame_length"] > parameters["max_sdu"])
        verdict["port_discard"] = int(port > 23 or not (parameters["port_mask"] >> port) & 1)
        go_on = not (verdict["sdu_discard"] or verdict["port_discard"])

        # meter
        if go_on and parameters["meter_enable"]:
            colour = self.meter(stream, parameters, fields, time)
            verdict["color"] = colour
            if colour == 1:
                verdict["dei"] = 1
            if colour == 2 or (colour == 1 and parameters["drop_yellow"]):
                verdict["meter_discard"] = 1
                go_on = False

        # sequence recovery
        if go_on and parameters["recovery_mode"] in (1, 2):
            self.recover(stream, parameters, fields, time, verdict)

        discard = any(verdict.get(name, 0) for name in
                      ("sdu_discard", "port_discard", "meter_discard", "duplicate_discard", "rogue_discard"))
        verdict["forward"] = 0 if discard else 1

        # counters
        passed, recovered, out_of_order, policing = (bits(stream.counter, 15, 0), bits(stream.counter, 31, 16),
                                                     bits(stream.counter, 47, 32), bits(stream.counter, 63, 48))
        if verdict["forward"]:
            passed += 1
            if verdict.get("out_of_order", 0):
                out_of_order += 1
        elif verdict["sdu_discard"] or verdict["port_discard"] or verdict.get("meter_discard", 0):
            policing += 1
        else:
            recovered += 1
        stream.counter = pack_counter(passed, recovered, out_of_order, policing)

        self.verdict_count = (self.verdict_count + 1) & MASK32
        return pack_verdict(verdict)

    def meter(self, stream, parameters, fields, time):
        tick = time >> 10
        committed = bits(stream.meter, 23, 0)
        excess = bits(stream.meter, 47, 24)
        elapsed = tick - stream.meter_tick
        assert elapsed >= 0
        committed = min(committed + parameters["cir"] * elapsed, parameters["cbs"] * 256)
        excess = min(excess + parameters["eir"] * elapsed, parameters["ebs"] * 256)
        length = fields["frame_length"] * 16
        if (not parameters["color_aware"] or not fields["dei"]) and length <= committed:
            colour = 0
            committed -= length
        elif length <= excess:
            colour = 1
            excess -= length
        else:
            colour = 2
        stream.meter_tick = tick
        stream.meter = pack_meter(committed, excess, tick)
        return colour

    def recover(self, stream, parameters, fields, time, verdict):
        if not fields["sequence_present"]:
            verdict["tagless"] = 1
            return
        tick = bits(time, 36, 21)
        sequence = bits(stream.recovery, 15, 0)
        history = bits(stream.recovery, 47, 16)
        stamp = bits(stream.recovery, 63, 48)
        individual = parameters["recovery_mode"] == 2
        if history and ((tick - stamp) & MASK16) >= parameters["reset_timeout"]:
            history = 0
        number = fields["sequence_number"]
        if history == 0:
            verdict["take_any"] = 1
            stream.recovery = pack_recovery(number, 1, tick)
            return
        delta = signed16(number - sequence)
        window = parameters["history_length"] + 1
        passed = False
        if parameters["algorithm"] == 0:
            if delta >= window or delta <= -window:
                verdict["rogue_discard"] = 1
            elif delta > 0:
                passed = True
                history = ((history << delta) | 1) & MASK32
                sequence = number
            elif (history >> -delta) & 1:
                verdict["duplicate_discard"] = 1
            else:
                passed = True
                history |= 1 << -delta
        else:
            if delta == 0:
                verdict["duplicate_discard"] = 1
            else:
                passed = True
                sequence = number
                history = 1
        if passed:
            verdict["out_of_order"] = int(delta != 1)
        if passed or (individual and not verdict.get("rogue_discard", 0)):
            stamp = tick
        stream.recovery = pack_recovery(sequence, history, stamp)

    def recovery_expired(self, partition, slot, time=None):
        """True when a sweep visit may already have cleared the history."""
        stream = self.partitions[partition].streams[slot]
        parameters = parse_parameters(stream.parameters)
        if parameters["recovery_mode"] not in (1, 2):
            return False
        history = bits(stream.recovery, 47, 16)
        stamp = bits(stream.recovery, 63, 48)
        tick = bits(self.now if time is None else time, 36, 21)
        return bool(history) and ((tick - stamp) & MASK16) >= parameters["reset_timeout"]

    def swept_stream_word(self, partition, slot, word, time):
        """A state word after an idle sweep visit at time, for reads after time_base has stood still."""
        stream = self.partitions[partition].streams[slot]
        parameters = parse_parameters(stream.parameters)
        if word in (WORD_METER, WORD_METER + 1) and parameters["meter_enable"]:
            tick = time >> 10
            elapsed = tick - stream.meter_tick
            committed = min(bits(stream.meter, 23, 0) + parameters["cir"] * elapsed, parameters["cbs"] * 256)
            excess = min(bits(stream.meter, 47, 24) + parameters["eir"] * elapsed, parameters["ebs"] * 256)
            value = pack_meter(committed, excess, tick)
            return bits(value, 63, 32) if word & 1 else bits(value, 31, 0)
        if word in (WORD_RECOVERY, WORD_RECOVERY + 1) and self.recovery_expired(partition, slot, time):
            value = stream.recovery & ~(MASK32 << 16)
            return bits(value, 63, 32) if word & 1 else bits(value, 31, 0)
        return self.stream_word(partition, slot, word)

    # registers

    def decode(self, address):
        """Return a tuple that names the register, or None for an unmapped address."""
        address &= 0x3FFFC
        if address < 0x100:
            names = {ADDR_ID: "id", ADDR_CONTROL: "control", ADDR_HASH_SEED: "hash_seed", ADDR_STATUS: "status",
                     ADDR_DESCRIPTOR_COUNT: "descriptor_count", ADDR_VERDICT_COUNT: "verdict_count",
                     ADDR_UNKNOWN_COUNT: "unknown_count"}
            return (names[address],) if address in names else None
        if address < 0x200:
            index, word = (address - ADDR_OVERFLOW) >> 4, ((address - ADDR_OVERFLOW) >> 2) & 3
            return ("overflow", index, word) if word < 3 else None
        if address >= ADDR_STREAM:
            offset = address - ADDR_STREAM
            partition, slot, word = offset >> 14, (offset >> 6) & 0xFF, (offset >> 2) & 0xF
            return ("stream", partition, slot, word) if word < 12 else None
        return None

    # defined bits of each register kind, the rest reads 0
    FIELD_MASK = {"control": 0x3, "hash_seed": 0xFFFF, "status": 0x3F01, "overflow0": MASK32,
                  "overflow1": 0x0FFFFFFF, "overflow2": 0x800007FF}

    def stream_word(self, partition, slot, word):
        stream = self.partitions[partition].streams[slot]
        if word < 4:
            return bits(stream.parameters, 32 * word + 31, 32 * word)
        if word < 10:
            value = {4: stream.recovery, 6: stream.meter, 8: stream.counter}[word & ~1]
            return bits(value, 63, 32) if word & 1 else bits(value, 31, 0)
        way = self.partitions[partition].ways[slot >> 2][slot & 3]
        return bits(way, 63, 32) if word & 1 else bits(way, 31, 0)

    def read(self, address, in_flight=0):
        """Return (data, pslverr, mask) for a read in a quiet core; mask marks the bits that are defined."""
        target = self.decode(address)
        if target is None:
            return 0, 1, MASK32
        kind = target[0]
        if kind == "id":
            return ID_VALUE, 0, MASK32
        if kind == "control":
            return self.control, 0, self.FIELD_MASK["control"]
        if kind == "hash_seed":
            return self.hash_seed, 0, self.FIELD_MASK["hash_seed"]
        if kind == "status":
            return 1 | (in_flight << 8), 0, self.FIELD_MASK["status"]
        if kind == "descriptor_count":
            return self.descriptor_count, 0, MASK32
        if kind == "verdict_count":
            return self.verdict_count, 0, MASK32
        if kind == "unknown_count":
            return self.unknown_count, 0, MASK32
        if kind == "overflow":
            _, index, word = target
            return self.overflow[index][word], 0, self.FIELD_MASK["overflow%d" % word]
        _, partition, slot, word = target
        return self.stream_word(partition, slot, word), 0, MASK32

    def write(self, address, data):
        """Apply a write; return pslverr, or None where the specification leaves it open."""
        target = self.decode(address)
        data &= MASK32
        if target is None:
            return 1
        kind = target[0]
        if kind == "control":
            self.control = data & self.FIELD_MASK["control"]
            return 0
        if kind == "hash_seed":
            self.hash_seed = data & self.FIELD_MASK["hash_seed"]
            return 0
        if kind == "overflow":
            _, index, word = target
            self.overflow[index][word] = data & self.FIELD_MASK["overflow%d" % word]
            return 0
        if kind == "stream":
            _, partition, slot, word = target
            self.write_stream_word(partition, slot, word, data)
            return 0
        # read-only register: no effect, the error response is not specified
        return None

    def write_stream_word(self, partition, slot, word, data):
        stream = self.partitions[partition].streams[slot]
        if word < 4:
            shift = 32 * word
            stream.parameters = (stream.parameters & ~(MASK32 << shift)) | (data << shift)
            return
        shift = 32 * (word & 1)
        if word < 10:
            name = {4: "recovery", 6: "meter", 8: "counter"}[word & ~1]
            value = getattr(stream, name)
            value = (value & ~(MASK32 << shift)) | (data << shift)
            setattr(stream, name, value)
            if name == "meter":
                stamp = bits(value, 63, 48)
                tick = self.now >> 10
                # the full stamp is the latest tick at or before now with these low bits
                stream.meter_tick = tick - ((tick - stamp) & MASK16)
            return
        ways = self.partitions[partition].ways[slot >> 2]
        ways[slot & 3] = (ways[slot & 3] & ~(MASK32 << shift)) | (data << shift)
