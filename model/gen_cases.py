#!/usr/bin/env python3
"""Generate the testbench's stimulus and expected results from the reference model."""

import argparse
import bisect
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tfp_model import (  # noqa: E402
    ADDR_CONTROL, ADDR_DESCRIPTOR_COUNT, ADDR_HASH_SEED, ADDR_ID, ADDR_STATUS, ADDR_UNKNOWN_COUNT,
    ADDR_VERDICT_COUNT, MASK16, MASK32, OVERFLOW_ENTRIES, PARTITIONS, REQUEST_PATIENCE, SETS, WAYS, WORD_COUNTER,
    WORD_METER, WORD_PARAMETER, WORD_RECOVERY, WORD_WAY, Cluster, bits, in_flight_by_edge, make_descriptor,
    overflow_address, pack_meter, pack_parameters, pack_way, parse_parameters, parse_verdict, stream_address,
    stream_hash, stream_key, visit_stall_cycles,
)

# script operations, as the testbench numbers them
END, RELEASE_DESCRIPTORS, WAIT_ACCEPTED, WAIT_VERDICTS, RELEASE_APB, WAIT_APB, WAIT_CYCLES, SET_TIME = range(8)
VERDICT_READY, CORE_RESET, CORE_RELEASE, WAIT_CORE_READY, APB_RESET, APB_RELEASE = range(8, 14)
WAIT_APB_REQUEST, MARK_START, MARK_END, CHECK_HELD, SHIFT, _, WATCHDOG = range(14, 21)
CAPTURE_MODE, FUNCTION_MODE, SCAN_ENABLE_PULSE, CHECK_PENDING, SHIFT_RESET = range(21, 26)

# management record flags: an error in place of the data, the write that opens a window, a count within it
FLAG_ERROR_ALLOWED, FLAG_MARK, FLAG_WINDOW = 1, 2, 4

READY_HIGH, READY_LOW, READY_PULSE, READY_RANDOM = range(4)

VERDICT_MASK = (1 << 40) - 1
ALL_PORTS = (1 << 24) - 1

# the idle sweep visits every stream within 8,192 cycles; keep the time_base advance in any window of
# that length, with a margin, under 2^24 ns
SWEEP_WINDOW_CYCLES = 8192 + 1024
SWEEP_TIME_LIMIT = (1 << 24) - (1 << 21)

RECOVERY_TICK = 1 << 21
METER_WRAP = 1 << 26

DEPTH = {"desc": 32768, "apb": 8192, "script": 16384}


class Stream:
    def __init__(self, mac, vlan, partition, slot, parameters):
        self.mac = mac
        self.vlan = vlan
        self.partition = partition
        self.slot = slot
        self.parameters = parameters
        self.fields = parse_parameters(parameters)
        self.sequence = 0


class Case:
    def __init__(self, name, title, seed, start=1 << 30):
        self.name = name
        self.title = title
        self.random = random.Random(seed)
        self.model = Cluster()
        self.descriptors = []
        self.verdicts = []
        self.apb = []
        self.script = []
        self.time = 0
        self.cycles = 0
        self.ledger_cycles = [0]
        self.ledger_times = [0]
        self.released_descriptors = 0
        self.released_apb = 0
        self.handle = 0
        self.reserved = {}
        self.frames_in_flight = set()
        self.accesses_in_flight = set()
        self.shift_cycles = 0
        # pwdata of reads, which the design must ignore, from a generator of its own
        self.noise = random.Random(seed + 1000)
        self.op(WATCHDOG)
        self.op(WAIT_CYCLES, b=8)
        self.op(CORE_RELEASE)
        self.op(WAIT_CORE_READY)

        # nothing is configured yet, so the first step of time_base may be large
        self.op(SET_TIME, b=start)
        self.time = start
        self.model.now = start
        self.ledger_times = [start]

    # script

    def op(self, code, a=0, b=0):
        self.script.append((code, a, b))
        if code == WAIT_CYCLES:
            self.cycles += b

    def release(self):
        if self.released_descriptors < len(self.descriptors):
            self.released_descriptors = len(self.descriptors)
            self.op(RELEASE_DESCRIPTORS, b=self.released_descriptors)
        if self.released_apb < len(self.apb):
            self.released_apb = len(self.apb)
            self.op(RELEASE_APB, b=self.released_apb)

    def wait_accepted(self):
        self.release()
        self.op(WAIT_ACCEPTED, b=len(self.descriptors))

    def wait_apb(self):
        self.release()
        self.op(WAIT_APB, b=len(self.apb))
        self.accesses_in_flight = set()

    def sync(self):
        self.release()
        self.op(WAIT_ACCEPTED, b=len(self.descriptors))
        self.op(WAIT_VERDICTS, b=len(self.descriptors))
        self.op(WAIT_APB, b=len(self.apb))
        self.frames_in_flight = set()
        self.accesses_in_flight = set()

    # frames and accesses that are not yet ordered against each other must not touch the same state
    def guard_access(self, address, write):
        target = self.model.decode(address)
        if target is None or target[0] == "id":
            return
        if target[0] == "stream":
            _, partition, slot, word = target
            if not write and word not in (4, 5, 6, 7, 8, 9):
                return
            name = (partition, slot)
        elif not write and target[0] in ("control", "hash_seed") or target[0] == "overflow" and not write:
            return
        else:
            name = "global"
        if name in self.frames_in_flight or (name == "global" and self.frames_in_flight):
            raise AssertionError("%s: access to %05x races with frames" % (self.name, address))
        self.accesses_in_flight.add(name)

    def guard_frame(self, descriptor):
        partition, slot, hit = self.model.lookup(self.model.key_of(descriptor))
        name = (partition, slot) if hit else None
        if "global" in self.accesses_in_flight or name in self.accesses_in_flight:
            raise AssertionError("%s: frame %d races with a management access" % (self.name, len(self.descriptors)))
        self.frames_in_flight.add(name)

    def wait(self, cycles):
        self.release()
        self.op(WAIT_CYCLES, b=cycles)

    # time

    def fit_sweep(self, new_time):
        """Wait, where needed, so that no sweep interval sees time_base advance by 2^24 ns or more."""
        if new_time - self.time >= SWEEP_TIME_LIMIT:
            raise ValueError("time step too large for the idle sweep; ramp it")
        position = bisect.bisect_right(self.ledger_times, new_time - SWEEP_TIME_LIMIT)
        if position > 0:
            earliest = self.ledger_cycles[position - 1] + SWEEP_WINDOW_CYCLES
            if earliest > self.cycles:
                self.wait_accepted()
                self.op(WAIT_CYCLES, b=earliest - self.cycles)

    def note_time(self, new_time):
        if new_time > self.time:
            self.ledger_cycles.append(self.cycles)
            self.ledger_times.append(new_time)
            self.time = new_time
            self.model.now = new_time

    def time_settled(self):
        """True when time_base has stood still for a whole sweep period, so every stream was visited at now."""
        return self.cycles - self.ledger_cycles[-1] >= SWEEP_WINDOW_CYCLES

    def settle(self):
        if not self.time_settled():
            self.wait(self.ledger_cycles[-1] + SWEEP_WINDOW_CYCLES - self.cycles)

    def set_time(self, new_time):
        assert new_time >= self.time
        if new_time == self.time:
            return
        self.fit_sweep(new_time)
        self.wait_accepted()
        self.op(SET_TIME, b=new_time)
        self.note_time(new_time)

    def ramp(self, new_time):
        step = SWEEP_TIME_LIMIT - (1 << 20)
        while new_time - self.time > step:
            self.set_time(self.time + step)
        self.set_time(new_time)

    # frames

    def frame(self, gap=0, time=None, latency=False, want=None, model=None, alternative=None, mask=VERDICT_MASK,
              guard=True, **fields):
        if "frame_handle" not in fields:
            fields["frame_handle"] = self.handle
            self.handle = (self.handle + 1) & 0xFFF
        descriptor = make_descriptor(**fields)
        if guard and model is None:
            self.guard_frame(descriptor)
        arrival = self.time if time is None else time
        assert arrival >= self.time
        self.cycles += gap
        if arrival > self.time:
            self.fit_sweep(arrival)
        self.cycles += 1
        self.note_time(arrival)
        verdict = (model or self.model).process(descriptor, arrival)
        if want:
            got = parse_verdict(verdict)
            for key, value in want.items():
                if got[key] != value:
                    raise AssertionError("%s: frame %d %s is %d, the case wants %d (%s)" % (
                        self.name, len(self.descriptors), key, got[key], value, got))
        self.descriptors.append((descriptor, arrival, gap, 0))
        self.verdicts.append((verdict, verdict if alternative is None else alternative, mask, int(latency)))
        if len(self.descriptors) > DEPTH["desc"]:
            raise ValueError("too many descriptors")
        return verdict

    def stream_frame(self, stream, sequence=None, length=None, port=None, want=None, **fields):
        mac_field = "source_mac" if self.model.control & 2 else "destination_mac"
        fields.setdefault(mac_field, stream.mac)
        fields.setdefault("vlan_id", stream.vlan)
        fields.setdefault("pcp", self.random.randrange(8))
        if sequence is not None:
            fields["sequence_number"] = sequence & 0xFFFF
            fields["sequence_present"] = 1
        fields["frame_length"] = self.random.randrange(64, 1500) if length is None else length
        if port is None:
            ports = [p for p in range(24) if (stream.fields["port_mask"] >> p) & 1] or [0]
            port = self.random.choice(ports)
        fields["ingress_port"] = port
        return self.frame(want=want, **fields)

    # management

    def apb_write(self, address, data, pslverr=None, reset_after=0, reset_length=0, apply=True, dont_care=False,
                  guard=True):
        self.model.now = self.time
        if guard:
            self.guard_access(address, True)
        result = self.model.write(address, data) if apply else 0
        if pslverr is None:
            pslverr = result
        if pslverr is None:
            dont_care = True
            pslverr = 0
        self.apb.append(dict(address=address, write=1, data=data & MASK32, expected=0, alternative=0, mask=0,
                             pslverr=pslverr, dont_care=int(dont_care), reset_after=reset_after,
                             reset_length=reset_length))
        if len(self.apb) > DEPTH["apb"]:
            raise ValueError("too many management accesses")

    def apb_read(self, address, expected=None, alternative=None, mask=None, pslverr=None, in_flight=0,
                 reset_after=0, reset_length=0, dont_care=False, guard=True):
        self.model.now = self.time
        if guard and expected is None:
            self.guard_access(address, False)
        value, error, field_mask = self.model.read(address, in_flight)
        target = self.model.decode(address)
        if expected is not None:
            value = expected
        if alternative is None:
            alternative = value
        if target and target[0] == "stream" and mask is None and expected is None and self.time_settled():
            _, partition, slot, word = target
            value = alternative = self.model.swept_stream_word(partition, slot, word, self.time)
        elif target and target[0] == "stream" and mask is None:
            _, partition, slot, word = target
            parameters = parse_parameters(self.model.partitions[partition].streams[slot].parameters)
            if word in (WORD_METER, WORD_METER + 1) and parameters["meter_enable"]:
                # the sweep refills a metered stream at times the model does not see
                field_mask = 0
            if word in (WORD_RECOVERY, WORD_RECOVERY + 1) and self.model.recovery_expired(partition, slot):
                stream = self.model.partitions[partition].streams[slot]
                cleared = stream.recovery & ~(MASK32 << 16)
                alternative = bits(cleared, 63, 32) if word & 1 else bits(cleared, 31, 0)
        self.apb.append(dict(address=address, write=0, data=self.noise.getrandbits(32),
                             expected=value, alternative=alternative,
                             mask=field_mask if mask is None else mask, pslverr=error if pslverr is None else pslverr,
                             dont_care=int(dont_care), reset_after=reset_after, reset_length=reset_length))
        if len(self.apb) > DEPTH["apb"]:
            raise ValueError("too many management accesses")

    def apb_refused(self, address, write, cycles):
        """A transfer offered while presetn is held low; it must never see pready."""
        self.apb.append(dict(address=address, write=write, data=0x5A5A5A5A, expected=0, alternative=0, mask=0,
                             pslverr=0, dont_care=1, reset_after=0, reset_length=cycles, refused=1))

    def write_stream_word(self, partition, slot, word, data):
        self.apb_write(stream_address(partition, slot, word), data)

    def read_stream_word(self, partition, slot, word, **kw):
        self.apb_read(stream_address(partition, slot, word), **kw)

    # streams

    def free_way(self, partition, set_index):
        for way in range(WAYS):
            slot = (set_index << 2) | way
            if not self.model.partitions[partition].ways[set_index][way] >> 63 and (partition, slot) not in \
                    self.reserved.values():
                return way
        return None

    def random_key(self, partition=None, taken=None):
        while True:
            mac = self.random.getrandbits(48)
            vlan = self.random.randrange(1, 4095)
            index = stream_hash(stream_key(mac, vlan), self.model.hash_seed)
            if partition is not None and index[0] != partition:
                continue
            if taken is not None and stream_key(mac, vlan) in taken:
                continue
            if self.free_way(*index) is None:
                continue
            return mac, vlan

    def configure(self, partition, slot, parameters, recovery=None, meter=None):
        """Write a stream's parameters and state. The meter is enabled last, with full buckets, because
        the sweep starts refilling a metered stream from its stored stamp."""
        fields = parse_parameters(parameters)
        for word in (0, 2, 3):
            self.write_stream_word(partition, slot, WORD_PARAMETER + word, bits(parameters, 32 * word + 31, 32 * word))
        if fields["meter_enable"] and meter is not False:
            if meter is None:
                meter = pack_meter(fields["cbs"] * 256, fields["ebs"] * 256, (self.time >> 10) & 0xFFFF)
            self.write_stream_word(partition, slot, WORD_METER, bits(meter, 31, 0))
            self.write_stream_word(partition, slot, WORD_METER + 1, bits(meter, 63, 32))
        if recovery is not None:
            self.write_stream_word(partition, slot, WORD_RECOVERY, bits(recovery, 31, 0))
            self.write_stream_word(partition, slot, WORD_RECOVERY + 1, bits(recovery, 63, 32))
        self.write_stream_word(partition, slot, WORD_PARAMETER + 1, bits(parameters, 63, 32))

    def add_stream(self, parameters, mac=None, vlan=None, partition=None, overflow=None, target=None, **kw):
        if mac is None:
            mac, vlan = self.random_key(partition)
        key = stream_key(mac, vlan)
        if overflow is None:
            partition, set_index = stream_hash(key, self.model.hash_seed)
            way = self.free_way(partition, set_index)
            assert way is not None, "set full"
            slot = (set_index << 2) | way
        else:
            partition, slot = target
            self.reserved[overflow] = (partition, slot)
        self.configure(partition, slot, parameters, **kw)
        way_word = pack_way(mac, vlan, 1, self.random.randrange(8))
        if overflow is None:
            self.write_stream_word(partition, slot, WORD_WAY, bits(way_word, 31, 0))
            self.write_stream_word(partition, slot, WORD_WAY + 1, bits(way_word, 63, 32))
        else:
            self.apb_write(overflow_address(overflow, 0), mac & MASK32)
            self.apb_write(overflow_address(overflow, 1), (mac >> 32) | (vlan << 16))
            self.apb_write(overflow_address(overflow, 2), slot | (partition << 8) | (1 << 31))
        return Stream(mac, vlan, partition, slot, parameters)

    # files

    def write(self, directory):
        header = "// generated by model/gen_cases.py from the reference model model/tfp_model.py: %s\n" % self.title
        self.op(END)
        # simulated time allowed before the watchdog fails the run, three times the expected length
        estimate_ns = self.cycles * 1.111 + len(self.apb) * 120 + self.shift_cycles * 6.0
        self.script[0] = (WATCHDOG, 0, int(100 + 3 * estimate_ns / 1000))
        if len(self.script) > DEPTH["script"]:
            raise ValueError("script too long")
        records = {
            "script": ["%024x" % ((code << 88) | (a << 64) | b) for code, a, b in self.script],
            "desc": ["%064x" % (descriptor | (arrival << 160) | (gap << 224) | (flags << 240))
                     for descriptor, arrival, gap, flags in self.descriptors],
            "verdict": ["%032x" % (expected | (alternative << 40) | (mask << 80) | (flags << 120))
                        for expected, alternative, mask, flags in self.verdicts],
            "apb": ["%042x" % (r["data"] | (r["expected"] << 32) | (r["alternative"] << 64) | (r["mask"] << 96)
                               | (r["address"] << 128) | (r["write"] << 146) | (r["pslverr"] << 147)
                               | (r["dont_care"] << 148) | (r.get("refused", 0) << 149) | (r["reset_after"] << 152)
                               | (r["reset_length"] << 156) | (r.get("flags", 0) << 160)) for r in self.apb],
        }
        for kind, lines in records.items():
            with open(os.path.join(directory, "%s.%s.hex" % (self.name, kind)), "w") as handle:
                handle.write(header)
                for line in lines or ["0" * {"script": 24, "desc": 64, "verdict": 32, "apb": 42}[kind]]:
                    handle.write(line + "\n")


# parameter sets

def recovery_parameters(rng, **override):
    fields = dict(max_sdu=1500, port_mask=ALL_PORTS, recovery_mode=rng.choice((1, 1, 2)),
                  algorithm=rng.choice((0, 0, 0, 1)), history_length=rng.randrange(3, 32),
                  reset_timeout=rng.choice((0, 1, 1, 2, 3, 2047, rng.randrange(4, 2048))),
                  priority_value=rng.randrange(8), priority_override=rng.randrange(2))
    fields.update(override)
    return fields


def metered(rng, fields, **override):
    fields = dict(fields)
    fields.update(meter_enable=1, color_aware=int(rng.random() < 0.3), drop_yellow=int(rng.random() < 0.3),
                  cir=rng.randrange(300, 4000), eir=rng.randrange(300, 4000), cbs=rng.randrange(60, 600),
                  ebs=rng.randrange(60, 600))
    fields.update(override)
    return fields


def check_counters(case, streams):
    for stream in streams:
        case.read_stream_word(stream.partition, stream.slot, WORD_COUNTER)
        case.read_stream_word(stream.partition, stream.slot, WORD_COUNTER + 1)


def check_totals(case):
    case.apb_read(ADDR_DESCRIPTOR_COUNT)
    case.apb_read(ADDR_VERDICT_COUNT)
    case.apb_read(ADDR_UNKNOWN_COUNT)
    case.apb_read(ADDR_STATUS)


class TrafficMix:
    """Two member streams per stream: every sequence number is sent twice, the copies interleaved."""

    def __init__(self, case, streams, unknown_rate=0.03, tagless_rate=0.02, skip_rate=0.03, rogue_rate=0.005,
                 duplicate_rate=0.85, spread=40, step_ns=(0, 1200), oversize_rate=0.03, bad_port_rate=0.03):
        self.case = case
        self.streams = streams
        self.pending = []
        self.index = 0
        self.unknown_rate = unknown_rate
        self.tagless_rate = tagless_rate
        self.skip_rate = skip_rate
        self.rogue_rate = rogue_rate
        self.duplicate_rate = duplicate_rate
        self.spread = spread
        self.step_ns = step_ns
        self.oversize_rate = oversize_rate
        self.bad_port_rate = bad_port_rate
        rng = case.random
        for stream in streams:
            stream.sequence = rng.choice((rng.randrange(65536), 65520 + rng.randrange(16)))

    def port(self, stream):
        rng = self.case.random
        if rng.random() < self.bad_port_rate:
            return rng.randrange(32)
        ports = [p for p in range(24) if (stream.fields["port_mask"] >> p) & 1]
        return rng.choice(ports)

    def length(self):
        rng = self.case.random
        if rng.random() < self.oversize_rate:
            return rng.randrange(1501, 16384)
        return rng.choice((64, 64, 128, 256, 512, 1024, 1500, rng.randrange(64, 1501)))

    def next(self, gap=0, **kw):
        case = self.case
        rng = case.random
        arrival = case.time + rng.randrange(*self.step_ns)
        if self.pending and self.pending[0][0] <= self.index:
            _, stream, sequence = self.pending.pop(0)
            case.stream_frame(stream, sequence, length=self.length(), port=self.port(stream),
                              dei=int(rng.random() < 0.2), time=arrival, gap=gap, **kw)
        elif rng.random() < self.unknown_rate:
            mac, vlan = rng.getrandbits(48), rng.randrange(4096)
            case.frame(destination_mac=mac, source_mac=rng.getrandbits(48), vlan_id=vlan, pcp=rng.randrange(8),
                       dei=rng.randrange(2), frame_length=rng.randrange(64, 1500), ingress_port=rng.randrange(24),
                       sequence_number=rng.randrange(65536), sequence_present=rng.randrange(2), time=arrival,
                       gap=gap, **kw)
        else:
            stream = rng.choice(self.streams)
            if rng.random() < self.tagless_rate:
                case.stream_frame(stream, None, length=self.length(), port=self.port(stream), time=arrival,
                                  gap=gap, **kw)
            else:
                step = 1
                if rng.random() < self.skip_rate:
                    step = rng.randrange(2, 5)
                if rng.random() < self.rogue_rate:
                    step = rng.randrange(40, 65000)
                stream.sequence = (stream.sequence + step) & 0xFFFF
                case.stream_frame(stream, stream.sequence, length=self.length(), port=self.port(stream),
                                  dei=int(rng.random() < 0.2), time=arrival, gap=gap, **kw)
                if rng.random() < self.duplicate_rate:
                    due = self.index + rng.randrange(1, self.spread)
                    bisect.insort(self.pending, (due, stream, stream.sequence), key=lambda item: item[0])
        self.index += 1

    def drain(self, gap=0):
        while self.pending:
            self.index = max(self.index, self.pending[0][0])
            self.next(gap=gap)


def spread_streams(case, per_partition, make_parameters):
    streams = []
    for partition in range(PARTITIONS):
        for _ in range(per_partition):
            streams.append(case.add_stream(pack_parameters(**make_parameters()), partition=partition))
    return streams


def key_at(case, rng, partition, set_index=None):
    """A key that hashes to the partition (and set) and has a free way there."""
    while True:
        mac, vlan = rng.getrandbits(48), rng.randrange(1, 4095)
        index = stream_hash(stream_key(mac, vlan), case.model.hash_seed)
        if index[0] != partition or set_index is not None and index[1] != set_index:
            continue
        if set_index is None and case.free_way(*index) is None:
            continue
        return mac, vlan


def plain_parameters(**override):
    fields = dict(max_sdu=1500, port_mask=ALL_PORTS, recovery_mode=1, algorithm=0, history_length=2,
                  reset_timeout=2047)
    fields.update(override)
    return pack_parameters(**fields)


def recovery_cases(case, rng):
    """Directed recovery cases from the sequence recovery model's counterexamples."""
    take_any = {"take_any": 1, "forward": 1}
    passed = {"forward": 1, "out_of_order": 0, "take_any": 0}
    passed_late = {"forward": 1, "out_of_order": 1, "take_any": 0}
    duplicate = {"duplicate_discard": 1, "forward": 0}
    rogue = {"rogue_discard": 1, "forward": 0}

    def add(partition, **fields):
        mac, vlan = key_at(case, rng, partition)
        return case.add_stream(plain_parameters(**fields), mac=mac, vlan=vlan)

    def send(stream, number, want, port, gap=0, **kw):
        return case.stream_frame(stream, number, length=100, port=port, want=want, gap=gap, **kw)

    repeat = add(0, reset_timeout=1)
    alias = add(1)
    lockout = add(2, recovery_mode=2, reset_timeout=2)
    lockout_sequence = add(3, recovery_mode=1, reset_timeout=2)
    match = add(4, algorithm=1)
    case.sync()

    # numbers beyond half the space, one a cycle
    send(alias, 100, take_any, 0, gap=20)
    send(alias, 98, passed_late, 1)
    send(alias, 97, rogue, 0)
    send(alias, 99, passed_late, 1)
    send(alias, 100, duplicate, 0)
    send(alias, 101, passed, 1)

    # match algorithm with two member streams, one a cycle
    send(match, 1, take_any, 0, gap=20)
    send(match, 2, passed, 0)
    send(match, 1, passed_late, 1)
    send(match, 2, passed, 1)
    case.sync()

    # a copy two recovery ticks after its original, and a restarted talker under the individual timer
    start = case.time - case.time % RECOVERY_TICK + RECOVERY_TICK
    case.set_time(start)
    send(repeat, 100, take_any, 0)
    send(lockout, 100, take_any, 0)
    send(lockout_sequence, 100, take_any, 0)
    case.sync()
    for n in range(8):
        arrival = start + (n + 1) * 1000000
        if start + 2 * RECOVERY_TICK <= arrival and repeat.sequence == 0:
            case.set_time(start + 2 * RECOVERY_TICK)
            send(repeat, 100, take_any, 1)
            repeat.sequence = 100
            case.sync()
        case.set_time(arrival)
        after = arrival >= start + 2 * RECOVERY_TICK
        first = after and arrival - 1000000 < start + 2 * RECOVERY_TICK
        want = take_any if first else passed if after else rogue
        send(lockout, 110 + n, want, 0)
        send(lockout_sequence, 110 + n, want, 0)
        case.sync()
    return [repeat, alias, lockout, lockout_sequence, match]


def pipeline_cases(case, rng, partition):
    """Directed cases from the pipeline model, on streams of one partition."""
    duplicate = {"duplicate_discard": 1, "forward": 0}

    def add(parameters, **kw):
        mac, vlan = key_at(case, rng, partition)
        return case.add_stream(parameters, mac=mac, vlan=vlan, **kw)

    copies = add(plain_parameters())
    wide = add(plain_parameters(history_length=31))
    timeout = add(plain_parameters(reset_timeout=1))
    case.sync()

    # two copies of one number at the partition 4, 1, 2, 3 and 5 cycles apart
    number = 7
    for spacing in (4, 1, 2, 3, 5):
        case.stream_frame(copies, number, port=0, length=64, gap=30)
        case.stream_frame(copies, number, port=1, length=64, gap=spacing - 1, want=duplicate)
        case.sync()
        case.read_stream_word(copies.partition, copies.slot, WORD_COUNTER)
        case.sync()
        number += 1

    # steps of 16 to 31 between frames of one stream in consecutive cycles
    case.stream_frame(wide, 1000, length=64, gap=30, want={"take_any": 1})
    number = 1000
    for step in (20, 16, 31, 17):
        base = number + 1
        case.stream_frame(wide, base, length=64, gap=30)
        number = base + step
        case.stream_frame(wide, number, length=64)
        case.stream_frame(wide, base, length=64, gap=3, want=duplicate)
        case.stream_frame(wide, base - 1, length=64, gap=3)
    case.sync()
    for word in (WORD_RECOVERY, WORD_RECOVERY + 1):
        case.read_stream_word(wide.partition, wide.slot, word)
    case.sync()

    # a timeout seen by two copies in consecutive cycles
    case.stream_frame(timeout, 10, port=0, length=64, want={"take_any": 1})
    case.sync()
    case.set_time(case.time + 3 * RECOVERY_TICK)
    case.stream_frame(timeout, 11, port=0, length=64, want={"take_any": 1})
    case.stream_frame(timeout, 11, port=1, length=64, want=duplicate)
    case.sync()
    return [copies, wide, timeout]


# runs

def case_workload(directory):
    case = Case("workload", "sustained workload, every stream recovered and metered", 1)
    rng = case.random
    case.apb_write(ADDR_HASH_SEED, 0x5A3C)
    case.apb_write(ADDR_CONTROL, 1)
    case.wait_apb()
    streams = spread_streams(case, 8, lambda: metered(rng, recovery_parameters(rng)))
    case.sync()

    mix = TrafficMix(case, streams)
    case.op(VERDICT_READY, READY_PULSE, 2500)
    case.op(MARK_START, 1)
    for _ in range(16000):
        mix.next()
    mix.drain()
    case.wait_accepted()
    case.op(MARK_END, 1)
    case.op(VERDICT_READY, READY_HIGH)
    case.sync()

    check_counters(case, streams)
    check_totals(case)
    case.sync()

    # after a whole sweep period at one time, buckets and recovery resets are known exactly
    case.ramp(case.time + 3 * RECOVERY_TICK + 12345)
    case.settle()
    for stream in streams:
        for word in range(WORD_RECOVERY, WORD_METER + 2):
            case.read_stream_word(stream.partition, stream.slot, word)
    case.sync()
    case.write(directory)
    return case


def case_latency(directory):
    case = Case("latency", "latency without contention", 2)
    rng = case.random
    case.apb_write(ADDR_HASH_SEED, 0x1234)
    case.wait_apb()
    streams = spread_streams(case, 2, lambda: metered(rng, recovery_parameters(rng, reset_timeout=2047)))
    mac, vlan = case.random_key()
    streams.append(case.add_stream(pack_parameters(**metered(rng, recovery_parameters(rng))), mac=mac, vlan=vlan,
                                   overflow=3, target=(5, 255)))
    case.sync()

    # one frame at a time
    mix = TrafficMix(case, streams, unknown_rate=0.1, step_ns=(0, 400))
    for _ in range(240):
        mix.next(gap=24, latency=True)
    mix.drain(gap=24)

    # one a cycle over all partitions, then one stream back to back
    case.sync()
    for _ in range(64):
        mix.next(latency=True)
    mix.drain()
    case.sync()
    stream = streams[5]
    for n in range(24):
        stream.sequence += 1
        case.stream_frame(stream, stream.sequence, latency=True)
    case.sync()

    # Sweep visits fill partition 0 with a saturating burst of one stream. At seven descriptors in eight
    # cycles the spare issue slots outnumber the visits, one in 32 cycles, so the backlog must clear and the
    # last frames see the uncontended latency again.
    stream = streams[0]
    assert stream.partition == 0
    for n in range(740):
        stream.sequence += 1
        case.stream_frame(stream, stream.sequence, length=64, gap=int(n >= 500 and n % 8 == 0), latency=n >= 660)
    case.sync()
    check_counters(case, streams[:4])
    check_totals(case)
    case.sync()
    case.write(directory)
    return case


def case_same_stream(directory):
    case = Case("same_stream", "same-stream frames back to back", 3)
    rng = case.random

    # two frames of 1,000 bytes back to back on a meter whose word the memory clear left at 0, eight meter
    # ticks after the stamp of 0 (the run starts at a multiple of 2^26 ns)
    mac, vlan = key_at(case, random.Random(43), 3)
    credit = case.add_stream(pack_parameters(max_sdu=1500, port_mask=ALL_PORTS, meter_enable=1, cir=2000, cbs=64),
                             mac=mac, vlan=vlan, meter=False)
    case.sync()
    assert case.time % METER_WRAP == 0
    case.set_time(case.time + 8192)
    case.stream_frame(credit, None, length=1000, port=0, want={"color": 0, "forward": 1})
    case.stream_frame(credit, None, length=1000, port=0, want={"color": 2, "meter_discard": 1})
    case.sync()
    big = dict(cbs=200, ebs=200, cir=900, eir=900, color_aware=0, drop_yellow=0)
    main = case.add_stream(pack_parameters(**metered(rng, recovery_parameters(
        rng, recovery_mode=1, algorithm=0, history_length=7, reset_timeout=2047), **big)), partition=2)
    others = [case.add_stream(pack_parameters(**metered(rng, recovery_parameters(
        rng, recovery_mode=1, algorithm=0, history_length=15, reset_timeout=2047))), partition=2) for _ in range(5)]
    remote = case.add_stream(pack_parameters(**recovery_parameters(rng, reset_timeout=2047)), partition=6)
    match = case.add_stream(pack_parameters(**metered(rng, recovery_parameters(
        rng, recovery_mode=1, algorithm=1, reset_timeout=2047))), partition=2)
    individual = case.add_stream(pack_parameters(**metered(rng, recovery_parameters(
        rng, recovery_mode=2, algorithm=0, history_length=4, reset_timeout=2047))), partition=2)
    case.sync()

    def send(stream, sequence, want=None, **kw):
        return case.stream_frame(stream, sequence, want=want, time=case.time + rng.randrange(0, 3), **kw)

    # first frame of each stream
    for stream in [main, remote, match, individual] + others:
        stream.sequence = rng.randrange(65536)
        send(stream, stream.sequence, gap=4, length=64)
    case.sync()

    # duplicates one, two and three cycles apart, and A X A'
    for distance in (1, 2, 3, 1, 2, 3):
        for stream in (main, match, individual):
            stream.sequence += 1
            send(stream, stream.sequence, length=64, gap=30, want={"duplicate_discard": 0})
            for n in range(distance - 1):
                send(others[n], others[n].sequence + 1 + n, length=64)
            send(stream, stream.sequence, length=64, want={"duplicate_discard": 1})
    case.sync()
    for stream in (main, match, individual):
        stream.sequence += 1
        send(stream, stream.sequence, length=64, gap=30, want={"duplicate_discard": 0})
        send(remote, remote.sequence + 1, length=64)
        send(stream, stream.sequence, length=64, want={"duplicate_discard": 1})
    case.sync()

    # one stream at one descriptor a cycle, duplicates, steps back and meter colours on consecutive frames
    case.op(MARK_START, 1)
    for stream in (main, match, individual):
        for n in range(150):
            choice = rng.random()
            if choice < 0.55:
                stream.sequence += 1
            elif choice < 0.7:
                stream.sequence += rng.randrange(2, 4)
            elif choice < 0.8:
                stream.sequence -= rng.randrange(1, 4)
            sequence = stream.sequence if choice < 0.95 else stream.sequence - rng.randrange(0, 40)
            case.stream_frame(stream, sequence, length=rng.choice((64, 800, 1500)),
                              time=case.time + rng.choice((0, 0, 0, 300, 900)), dei=rng.randrange(2))
    case.wait_accepted()
    case.op(MARK_END, 2)
    case.sync()

    # five distinct streams of one partition on consecutive cycles
    case.op(MARK_START, 1)
    for n in range(40):
        for stream in others:
            if n % 3 == 2:
                send(stream, stream.sequence, length=64)
            else:
                stream.sequence += 1
                send(stream, stream.sequence, length=rng.choice((64, 700)))
    case.wait_accepted()
    case.op(MARK_END, 3)
    case.sync()
    check_counters(case, [main, match, individual, remote] + others)
    for stream in (main, match, individual):
        for word in (WORD_RECOVERY, WORD_RECOVERY + 1):
            case.read_stream_word(stream.partition, stream.slot, word)
    case.sync()
    directed = pipeline_cases(case, random.Random(44), 1)
    check_counters(case, directed + [credit])
    case.sync()
    case.write(directory)
    return case


def case_recovery(directory):
    case = Case("recovery", "vector, match and individual recovery", 4)
    rng = case.random

    def stream(partition, **fields):
        fields.setdefault("reset_timeout", 2047)
        fields.setdefault("priority_override", 0)
        return case.add_stream(pack_parameters(**recovery_parameters(rng, **fields)), partition=partition)

    vector8 = stream(0, recovery_mode=1, algorithm=0, history_length=7)
    vector32 = stream(1, recovery_mode=1, algorithm=0, history_length=31)
    vector1 = stream(2, recovery_mode=1, algorithm=0, history_length=0)
    match = stream(3, recovery_mode=1, algorithm=1)
    individual = stream(4, recovery_mode=2, algorithm=0, history_length=3, reset_timeout=3)
    sequence_timer = stream(4, recovery_mode=1, algorithm=0, history_length=3, reset_timeout=3)
    individual_match = stream(5, recovery_mode=2, algorithm=1, reset_timeout=2)
    restart = stream(5, recovery_mode=2, algorithm=0, history_length=3, reset_timeout=3)
    always_reset = stream(6, recovery_mode=1, algorithm=0, history_length=7, reset_timeout=0)
    off0 = stream(7, recovery_mode=0)
    off3 = stream(7, recovery_mode=3)
    case.sync()

    def send(s, sequence, want, **kw):
        kw.setdefault("length", 100)
        return case.stream_frame(s, sequence, want=want, gap=rng.choice((0, 0, 1, 5)), **kw)

    take_any = {"take_any": 1, "forward": 1}
    passed = {"forward": 1, "out_of_order": 0, "take_any": 0}
    passed_late = {"forward": 1, "out_of_order": 1}
    duplicate = {"duplicate_discard": 1, "forward": 0}
    rogue = {"rogue_discard": 1, "forward": 0}

    # vector, window of 8, across the sequence wrap
    send(vector8, 65533, take_any)
    send(vector8, 65534, passed)
    send(vector8, 65535, passed)
    send(vector8, 0, passed)
    send(vector8, 65535, duplicate)
    send(vector8, 1, passed)
    send(vector8, 65530, passed_late)  # delta -7, not seen yet
    send(vector8, 65530, duplicate)
    send(vector8, 65531, passed_late)  # -6
    send(vector8, 65531, duplicate)
    send(vector8, 65529, rogue)        # -8
    send(vector8, 9, rogue)            # +8
    send(vector8, 8, passed_late)      # +7
    send(vector8, 1, duplicate)        # -7, bit 7 holds the old number
    send(vector8, 2, passed_late)      # -6, never seen
    send(vector8, 2, duplicate)
    send(vector8, 8, duplicate)
    send(vector8, 9, passed)
    send(vector8, 9 + 0x8000, rogue)  # delta -32768
    send(vector8, 9 + 0x7FFF, rogue)
    send(vector8, None, {"tagless": 1, "forward": 1})
    send(vector8, 10, passed)

    # window of 32
    send(vector32, 100, take_any)
    send(vector32, 131, passed_late)  # +31
    send(vector32, 100, duplicate)    # -31, bit 31 set
    send(vector32, 101, passed_late)  # -30
    send(vector32, 99, rogue)         # -32
    send(vector32, 163, rogue)        # +32
    send(vector32, 162, passed_late)  # +31
    send(vector32, 131, duplicate)    # -31
    send(vector32, 132, passed_late)
    send(vector32, 163, passed)

    # window of 1
    send(vector1, 500, take_any)
    send(vector1, 500, duplicate)
    send(vector1, 501, rogue)
    send(vector1, 499, rogue)

    # match
    send(match, 65535, take_any)
    send(match, 0, passed)
    send(match, 0, duplicate)
    send(match, 65535, passed_late)
    send(match, 65535, duplicate)
    send(match, 40000, passed_late)
    send(match, 40001, passed)
    send(match, None, {"tagless": 1, "forward": 1})
    send(match, 40001, duplicate)

    # passing streams
    for s in (off0, off3):
        send(s, 5, {"forward": 1, "take_any": 0, "tagless": 0})
        send(s, 5, {"forward": 1, "duplicate_discard": 0})
        send(s, None, {"forward": 1, "tagless": 0})
    for n in range(4):
        send(always_reset, 77, take_any)
    send(always_reset, None, {"tagless": 1, "take_any": 0})
    case.sync()

    # reset timer: individual recovery renews the stamp on repeated frames, sequence recovery does not
    start = case.time - case.time % RECOVERY_TICK + RECOVERY_TICK
    case.set_time(start + 1000)
    for s in (individual, sequence_timer, individual_match, restart):
        send(s, 1000, take_any)
        send(s, 1001, passed)
    case.sync()
    case.ramp(start + RECOVERY_TICK + 5)
    send(restart, 7, rogue)                       # a restarted talker, outside the window
    send(individual, 1001, duplicate)
    send(sequence_timer, 1001, duplicate)
    send(individual_match, 1001, duplicate)
    case.sync()
    case.ramp(start + 3 * RECOVERY_TICK - 1)
    send(individual, 1001, duplicate)
    send(sequence_timer, 1001, duplicate)         # two ticks since the last pass
    send(individual_match, 1000, passed_late)
    case.sync()
    send(restart, 8, rogue)                       # rogue frames leave the timer running
    case.sync()
    case.ramp(start + 3 * RECOVERY_TICK)
    send(sequence_timer, 1001, take_any)          # three ticks
    send(restart, 9, take_any)
    case.sync()
    case.ramp(start + 4 * RECOVERY_TICK + 7)
    send(individual, 1001, duplicate)             # renewed by every repeated frame
    send(individual_match, 1000, take_any)
    case.sync()
    case.ramp(start + 6 * RECOVERY_TICK + 100)
    send(individual, 1002, passed)
    send(sequence_timer, 1002, take_any)
    case.sync()
    case.ramp(start + 9 * RECOVERY_TICK)
    send(individual, 1005, take_any)
    case.sync()

    # recovery word written by software
    case.write_stream_word(vector8.partition, vector8.slot, WORD_RECOVERY, 0x00050000 | 300)
    case.write_stream_word(vector8.partition, vector8.slot, WORD_RECOVERY + 1,
                           ((case.time >> 21) & 0xFFFF) << 16)
    case.sync()
    send(vector8, 299, passed_late)
    send(vector8, 298, duplicate)
    send(vector8, 301, passed)
    case.sync()
    case.write_stream_word(vector8.partition, vector8.slot, WORD_RECOVERY + 1, 0)
    case.write_stream_word(vector8.partition, vector8.slot, WORD_RECOVERY, 0)
    case.sync()
    send(vector8, 20, take_any)
    case.sync()

    all_streams = [vector8, vector32, vector1, match, individual, sequence_timer, individual_match, always_reset,
                   off0, off3, restart]
    check_counters(case, all_streams)
    for s in all_streams:
        case.read_stream_word(s.partition, s.slot, WORD_RECOVERY)
        case.read_stream_word(s.partition, s.slot, WORD_RECOVERY + 1)
    case.sync()

    # random traffic on the same streams
    mix = TrafficMix(case, all_streams, step_ns=(0, 3000), skip_rate=0.1, rogue_rate=0.02, spread=12)
    for _ in range(1500):
        mix.next(gap=rng.choice((0, 0, 0, 2)))
    mix.drain()
    case.sync()
    check_counters(case, all_streams)
    case.sync()
    directed = recovery_cases(case, random.Random(45))
    check_counters(case, directed)
    case.sync()
    case.write(directory)
    return case


def case_time(directory):
    case = Case("time", "time_base steps across the meter stamp wrap", 5)
    rng = case.random
    meter = case.add_stream(pack_parameters(max_sdu=1500, port_mask=ALL_PORTS, meter_enable=1, cir=1, eir=1,
                                            cbs=100, ebs=3), partition=0)
    recovery_short = case.add_stream(pack_parameters(max_sdu=1500, port_mask=ALL_PORTS, recovery_mode=1,
                                                     history_length=7, reset_timeout=16), partition=1)
    recovery_long = case.add_stream(pack_parameters(max_sdu=1500, port_mask=ALL_PORTS, recovery_mode=2,
                                                    history_length=7, reset_timeout=2047), partition=1)
    idle = case.add_stream(pack_parameters(max_sdu=1500, port_mask=ALL_PORTS, meter_enable=1, cir=1, eir=0,
                                           cbs=100, ebs=0, recovery_mode=1, history_length=7, reset_timeout=20),
                           partition=7)
    # an empty bucket that one wrap of refill does not fill
    partial = case.add_stream(pack_parameters(max_sdu=9000, port_mask=ALL_PORTS, meter_enable=1, cir=1, eir=0,
                                              cbs=0xFFFF, ebs=0), partition=4,
                              meter=pack_meter(0, 0, (case.time >> 10) & 0xFFFF))
    busy = case.add_stream(pack_parameters(max_sdu=9000, port_mask=ALL_PORTS), partition=0)
    case.sync()
    start = case.time + 12345
    case.set_time(start)

    def send(s, sequence, want, length=1500):
        return case.stream_frame(s, sequence, length=length, want=want, gap=2)

    send(meter, None, {"color": 0})
    send(meter, None, {"color": 2})
    send(recovery_short, 10, {"take_any": 1})
    send(recovery_long, 10, {"take_any": 1})
    send(idle, 10, {"take_any": 1, "color": 0})
    send(idle, 11, {"color": 2, "meter_discard": 1})
    case.sync()

    # frames of another stream in partition 0 keep its time moving, partition 7 has none
    def ramp_with_traffic(target):
        step = SWEEP_TIME_LIMIT - (1 << 20)
        while case.time < target:
            case.set_time(min(target, case.time + step))
            case.stream_frame(busy, None, length=64, gap=10)

    ramp_with_traffic(start + METER_WRAP)
    send(meter, None, {"color": 0})
    send(meter, None, {"color": 2})
    send(partial, None, {"color": 0}, length=4000)
    send(partial, None, {"color": 2}, length=4000)
    send(recovery_long, 11, {"take_any": 0, "forward": 1})
    case.sync()
    ramp_with_traffic(start + METER_WRAP + 8 * RECOVERY_TICK)
    send(recovery_short, 11, {"take_any": 1})
    send(recovery_long, 12, {"take_any": 0, "forward": 1})
    send(idle, 12, {"take_any": 1, "color": 0})
    case.sync()

    # slow stream: one 1,500-byte frame every 20 ms at 1 Mb/s
    slow = case.add_stream(pack_parameters(max_sdu=1500, port_mask=ALL_PORTS, meter_enable=1, cir=2, eir=0,
                                           cbs=100, ebs=0), partition=3)
    case.sync()
    for n in range(4):
        case.ramp(case.time + 20000000)
        send(slow, None, {"color": 0})
    case.sync()
    for s in (meter, idle, slow, partial):
        case.read_stream_word(s.partition, s.slot, WORD_COUNTER)
        case.read_stream_word(s.partition, s.slot, WORD_COUNTER + 1)
    case.sync()

    # a long idle time: the sweep resets expired recovery streams and fills the buckets
    case.ramp(case.time + 40 * RECOVERY_TICK + 777)
    case.settle()
    for s in (meter, recovery_short, recovery_long, idle, slow, partial):
        for word in range(WORD_RECOVERY, WORD_METER + 2):
            case.read_stream_word(s.partition, s.slot, word)
    case.sync()
    case.write(directory)
    return case


def case_meter(directory):
    case = Case("meter", "filter, meter and colours", 6)
    rng = case.random

    def stream(partition, **fields):
        base = dict(max_sdu=1000, port_mask=0x00A5F0F, meter_enable=1, cir=1000, eir=500, cbs=64, ebs=32)
        base.update(fields)
        return case.add_stream(pack_parameters(**base), partition=partition)

    plain = stream(0)
    aware = stream(1, color_aware=1)
    drop = stream(2, drop_yellow=1)
    capped = stream(3, cir=0xFFFF, eir=0xFFFF, cbs=0xFFFF, ebs=0xFFFF, max_sdu=0x3FFF, port_mask=ALL_PORTS)
    unmetered = stream(4, meter_enable=0, recovery_mode=1, history_length=3, reset_timeout=2047)
    override = stream(5, priority_override=1, priority_value=5, recovery_mode=1, history_length=3,
                      reset_timeout=2047, color_aware=1, drop_yellow=1)
    zero = stream(6, cir=0, eir=0, cbs=0, ebs=0)
    case.sync()

    def send(s, length, want, **kw):
        kw.setdefault("port", 0)
        return case.stream_frame(s, kw.pop("sequence", None), length=length, want=want, gap=rng.choice((0, 3)), **kw)

    # filter
    send(plain, 1000, {"sdu_discard": 0, "forward": 1})
    send(plain, 1001, {"sdu_discard": 1, "forward": 0, "color": 0})
    send(plain, 64, {"port_discard": 1}, port=4)
    send(plain, 64, {"port_discard": 0}, port=8)
    send(plain, 64, {"port_discard": 1}, port=24)
    send(plain, 64, {"port_discard": 1}, port=31)
    send(plain, 2000, {"port_discard": 1, "sdu_discard": 1}, port=30)
    case.sync()
    case.read_stream_word(plain.partition, plain.slot, WORD_METER, mask=MASK32)
    case.read_stream_word(plain.partition, plain.slot, WORD_METER + 1, mask=MASK32)
    case.sync()

    # colours: committed 64x16 bytes, excess 32x16 bytes
    for s in (plain, aware, drop, override):
        for length in (400, 400, 300, 200, 300, 64, 64):
            send(s, length, None, dei=rng.randrange(2), sequence=rng.randrange(3))
    case.sync()
    for s in (plain, aware, drop, override):
        for word in (WORD_METER, WORD_METER + 1, WORD_COUNTER, WORD_COUNTER + 1):
            case.read_stream_word(s.partition, s.slot, word, mask=MASK32)
    case.sync()

    # refill over time and caps
    for step in (512, 1024, 1023, 1025, 5000, 60000, 600000):
        case.set_time(case.time + step)
        for s in (plain, aware, drop, capped, zero):
            send(s, rng.choice((64, 200, 500, 1000)), None, dei=rng.randrange(2))
    case.sync()
    send(zero, 0, {"color": 0, "forward": 1})
    send(zero, 1, {"color": 2, "forward": 0})
    send(capped, 0x3FFF, {"color": 0})
    for n in range(8):
        send(capped, 0x3FFF, None)
    case.set_time(case.time + 3000000)
    send(capped, 0x3FFF, None)
    case.sync()
    for s in (plain, aware, drop, capped, zero):
        for word in (WORD_METER, WORD_METER + 1):
            case.read_stream_word(s.partition, s.slot, word, mask=MASK32)
    case.sync()

    # a meter discard never reaches recovery
    send(override, 64, None, sequence=50)
    case.sync()
    for n in range(6):
        send(override, 900, None, sequence=51 + n, dei=n & 1)
    send(override, 64, None, sequence=51)
    case.sync()

    # meter off: green, word untouched
    before = case.model.stream_word(unmetered.partition, unmetered.slot, WORD_METER)
    for n in range(5):
        send(unmetered, 1000, {"color": 0, "forward": 1}, sequence=n)
    case.sync()
    case.read_stream_word(unmetered.partition, unmetered.slot, WORD_METER, expected=before)
    case.read_stream_word(unmetered.partition, unmetered.slot, WORD_METER + 1)
    case.sync()

    # charges read back exactly in every partition
    probes = [stream(partition, max_sdu=9000, port_mask=ALL_PORTS, cir=rng.randrange(100, 900),
                     eir=rng.randrange(100, 900), cbs=rng.randrange(100, 400), ebs=rng.randrange(50, 200),
                     color_aware=partition & 1) for partition in range(PARTITIONS)]
    case.sync()
    case.set_time(case.time + 5000)
    for n in range(6):
        for s in probes:
            send(s, rng.choice((64, 100, 202, 1000, 1498, 4094)), None, dei=rng.randrange(2))
    case.sync()
    case.wait(40)
    for s in probes:
        for word in (WORD_METER, WORD_METER + 1, WORD_COUNTER, WORD_COUNTER + 1):
            case.read_stream_word(s.partition, s.slot, word, mask=MASK32)
    case.sync()

    # reading the meter word leaves it as it was
    for s in probes:
        for word in (WORD_METER, WORD_METER + 1):
            case.read_stream_word(s.partition, s.slot, word, mask=MASK32)
    case.sync()
    meter_cases(case, random.Random(66))

    # random lengths, colours and ports
    streams = [plain, aware, drop, capped, unmetered, override, zero]
    for n in range(600):
        s = rng.choice(streams)
        case.stream_frame(s, rng.randrange(8), length=rng.choice((64, 300, 999, 1000, 1001, rng.randrange(16384))),
                          port=rng.randrange(32), dei=rng.randrange(2), time=case.time + rng.choice((0, 0, 700, 3000)))
    case.sync()
    check_counters(case, streams)
    case.sync()
    case.write(directory)
    return case


def management_cases(case, rng):
    """Management accesses that race with frames of their own stream, and one into a saturated partition."""
    mac, vlan = key_at(case, rng, 6)
    counted = case.add_stream(plain_parameters(recovery_mode=0), mac=mac, vlan=vlan)
    case.sync()
    counter = stream_address(counted.partition, counted.slot, WORD_COUNTER)

    def burst(count):
        for n in range(count):
            case.stream_frame(counted, None, length=64, port=n % 24, guard=False)

    def release_descriptors():
        case.released_descriptors = len(case.descriptors)
        case.op(RELEASE_DESCRIPTORS, b=case.released_descriptors)

    # a write of 0 to the counter word in the middle of a burst of its stream is never lost, and the count that
    # follows lies between the frames taken after pready and those taken after psel rose
    first = len(case.descriptors)
    burst(300)
    release_descriptors()
    case.op(WAIT_ACCEPTED, b=first + 80)
    case.apb_write(counter, 0, apply=False, guard=False)
    case.apb[-1]["flags"] = FLAG_MARK
    case.sync()
    case.apb_read(counter, expected=len(case.descriptors), alternative=first, mask=MASK16, guard=False)
    case.apb[-1]["flags"] = FLAG_WINDOW
    case.apb_write(counter, 0)
    case.sync()

    # a read issued as the last frame of a burst is taken sees every frame of the burst
    burst(20)
    case.wait_accepted()
    case.read_stream_word(counted.partition, counted.slot, WORD_COUNTER, guard=False)
    case.sync()

    # twelve frames of the stream behind a write to its recovery word, with unknown keys between them
    case.apb_write(stream_address(counted.partition, counted.slot, WORD_RECOVERY), 0, guard=False)
    case.release()
    case.op(WAIT_APB_REQUEST, b=len(case.apb))
    for n in range(18):
        if n % 3 == 2:
            case.frame(destination_mac=rng.getrandbits(48), vlan_id=rng.randrange(4096), frame_length=64,
                       guard=False)
        else:
            case.stream_frame(counted, None, length=64, guard=False)
    case.sync()
    check_counters(case, [counted])
    case.sync()

    # a partition whose contexts one stream keeps full still takes a management access
    mac, vlan = key_at(case, rng, 0)
    hog = case.add_stream(plain_parameters(recovery_mode=0), mac=mac, vlan=vlan)
    mac, vlan = key_at(case, rng, 0)
    other = case.add_stream(plain_parameters(recovery_mode=0, priority_value=5), mac=mac, vlan=vlan)
    case.sync()
    first = len(case.descriptors)
    for n in range(1200):
        case.stream_frame(hog, None, length=64, port=0)
    release_descriptors()
    case.op(WAIT_ACCEPTED, b=first + 500)
    for word in (3, 0, 2):
        case.read_stream_word(other.partition, other.slot, word)
    case.wait_apb()
    case.op(CHECK_PENDING, b=first + 1100)
    case.sync()


def meter_cases(case, rng):
    """Refills with products near the top of their range, and stamps next to frames that missed."""
    def read_meter(stream):
        for word in (WORD_METER, WORD_METER + 1):
            case.read_stream_word(stream.partition, stream.slot, word, mask=MASK32)

    # full-scale rates refilled from empty buckets over 100 to 200 ticks
    mac, vlan = key_at(case, rng, 6)
    fast = case.add_stream(pack_parameters(max_sdu=9000, port_mask=ALL_PORTS, meter_enable=1, color_aware=1,
                                           cir=0xFFFF, eir=0xFFFF, cbs=0xFFFF, ebs=0xFFFF),
                           mac=mac, vlan=vlan, meter=pack_meter(0, 0, (case.time >> 10) & 0xFFFF))
    case.sync()
    for ticks, dei in ((100, 0), (130, 1), (200, 1)):
        case.set_time(case.time + ticks * 1024)
        case.stream_frame(fast, None, length=64, port=0, dei=dei)
        case.sync()
        read_meter(fast)
        case.sync()

    # a metered stream in way 3 of a set, and a key of that set that misses the table, a few cycles ahead of it
    while True:
        mac, vlan = key_at(case, rng, 7)
        set_index = stream_hash(stream_key(mac, vlan), case.model.hash_seed)[1]
        ways = case.model.partitions[7].ways[set_index]
        if not ways[3] >> 63:
            break
    for way in range(3):
        if not ways[way] >> 63:
            filler = pack_way(rng.getrandbits(48), rng.randrange(1, 4095))
            case.write_stream_word(7, (set_index << 2) | way, WORD_WAY, bits(filler, 31, 0))
            case.write_stream_word(7, (set_index << 2) | way, WORD_WAY + 1, bits(filler, 63, 32))
    target = case.add_stream(pack_parameters(max_sdu=9000, port_mask=ALL_PORTS, meter_enable=1, cir=100, cbs=0xFFFF),
                             mac=mac, vlan=vlan, meter=pack_meter(0, 0, (case.time >> 10) & 0xFFFF))
    assert target.slot == (set_index << 2) | 3
    while True:
        mac, vlan = key_at(case, rng, 7)
        other_set = stream_hash(stream_key(mac, vlan), case.model.hash_seed)[1]
        if other_set != set_index and other_set >> 5 == set_index >> 5:
            break
    neighbour = case.add_stream(pack_parameters(max_sdu=9000, port_mask=ALL_PORTS, meter_enable=1, cir=1000,
                                                cbs=2000), mac=mac, vlan=vlan)
    while True:
        miss = rng.getrandbits(48), rng.randrange(1, 4095)
        if stream_hash(stream_key(*miss), case.model.hash_seed) == (7, set_index):
            break
    case.sync()
    for gap in (2, 3, 1, 4, 2, 3):
        case.set_time(case.time + 50 * 1024)
        case.stream_frame(neighbour, None, length=64, port=0)
        case.sync()
        case.set_time(case.time + 50 * 1024)
        case.stream_frame(neighbour, None, length=64, port=0)
        case.frame(destination_mac=miss[0], vlan_id=miss[1], frame_length=64)
        case.stream_frame(target, None, length=rng.choice((200, 300)), port=0, gap=gap)
        case.sync()
        read_meter(target)
        case.sync()


def place_keys(case, keys, overflow_free):
    """Place keys in their sets, then give overflow entries to the first that did not fit."""
    placed, failed = [], []
    for mac, vlan in keys:
        partition, set_index = stream_hash(stream_key(mac, vlan), case.model.hash_seed)
        way = case.free_way(partition, set_index)
        if way is None:
            failed.append((mac, vlan))
            continue
        way_word = pack_way(mac, vlan)
        case.write_stream_word(partition, (set_index << 2) | way, WORD_WAY, bits(way_word, 31, 0))
        case.write_stream_word(partition, (set_index << 2) | way, WORD_WAY + 1, bits(way_word, 63, 32))
        placed.append((mac, vlan))
    still_failed = []
    for mac, vlan in failed:
        if not overflow_free:
            still_failed.append((mac, vlan))
            continue
        index = overflow_free.pop(0)
        target = None
        for partition in range(PARTITIONS):
            for set_index in range(SETS - 1, -1, -1):
                way = case.free_way(partition, set_index)
                if way is not None:
                    target = (partition, (set_index << 2) | way)
                    break
            if target:
                break
        case.reserved[index] = target
        case.apb_write(overflow_address(index, 0), mac & MASK32)
        case.apb_write(overflow_address(index, 1), (mac >> 32) | (vlan << 16))
        case.apb_write(overflow_address(index, 2), target[1] | (target[0] << 8) | (1 << 31))
        placed.append((mac, vlan))
    return placed, still_failed


def case_table(directory):
    case = Case("table", "identification table and overflow table loading", 7)
    rng = case.random
    case.apb_write(ADDR_CONTROL, 1)
    case.wait_apb()

    # five keys in one set, then a failed insertion with the overflow table full
    first = case.random_key()
    target_index = stream_hash(stream_key(*first), 0)
    same_set = [first]
    while len(same_set) < 6:
        mac, vlan = rng.getrandbits(48), rng.randrange(4096)
        if stream_hash(stream_key(mac, vlan), 0) == target_index:
            same_set.append((mac, vlan))
    placed, failed = place_keys(case, same_set[:5], [9])
    assert len(placed) == 5 and not failed
    case.sync()
    for mac, vlan in same_set:
        case.frame(destination_mac=mac, vlan_id=vlan, frame_length=64)
    case.sync()
    filler = []
    while len(filler) < 15:
        mac, vlan = rng.getrandbits(48), rng.randrange(4096)
        if stream_hash(stream_key(mac, vlan), 0) == target_index:
            filler.append((mac, vlan))
    placed, failed = place_keys(case, filler, [n for n in range(OVERFLOW_ENTRIES) if n != 9])
    placed, failed = place_keys(case, [same_set[5]], [])
    assert failed and case.model.lookup(stream_key(*same_set[5]))[2] == 0
    case.sync()
    for mac, vlan in same_set + filler:
        case.frame(destination_mac=mac, vlan_id=vlan, frame_length=64, want=None)
    case.sync()
    for index in range(OVERFLOW_ENTRIES):
        for word in range(3):
            case.apb_read(overflow_address(index, word))
    case.sync()

    # clear everything, then load 512, 1,024 and 2,048 random keys
    case.op(CORE_RESET)
    case.op(WAIT_CYCLES, b=6)
    case.op(CORE_RELEASE)
    case.op(WAIT_CORE_READY)
    case.model.core_reset()
    case.reserved = {}
    for index in range(OVERFLOW_ENTRIES):
        for word in range(3):
            case.apb_read(overflow_address(index, word))
    case.apb_read(ADDR_CONTROL)
    case.apb_write(ADDR_HASH_SEED, 0xC3A7)
    case.apb_write(ADDR_CONTROL, 1)
    keys = []
    taken = set()
    while len(keys) < 2048:
        mac, vlan = rng.getrandbits(48), rng.randrange(4096)
        if stream_key(mac, vlan) not in taken:
            taken.add(stream_key(mac, vlan))
            keys.append((mac, vlan))
    overflow_free = list(range(OVERFLOW_ENTRIES))
    all_placed, all_failed = [], []
    report = []
    for size, batch in ((512, keys[:512]), (1024, keys[512:1024]), (2048, keys[1024:])):
        placed, failed = place_keys(case, batch, overflow_free)
        all_placed += placed
        all_failed += failed
        report.append((size, len(all_failed)))
        case.sync()
        for mac, vlan in keys[:size]:
            case.frame(destination_mac=mac, vlan_id=vlan, frame_length=rng.randrange(64, 1500),
                       ingress_port=rng.randrange(32), dei=rng.randrange(2), pcp=rng.randrange(8))
        case.sync()
    for index in range(OVERFLOW_ENTRIES):
        case.apb_read(overflow_address(index, 2))
    check_totals(case)
    case.sync()
    case.write(directory)
    case.report = "failed insertions at 512, 1,024 and 2,048 keys: %s" % ", ".join(
        "%d" % failed for _, failed in report)
    return case


def case_management(directory):
    case = Case("management", "management accesses with traffic", 8)
    rng = case.random

    # every register kind
    case.apb_read(ADDR_ID)
    case.apb_write(ADDR_ID, 0x12345678)
    case.apb_read(ADDR_ID)
    case.apb_read(ADDR_CONTROL)
    case.apb_write(ADDR_CONTROL, 0xFFFFFFFC)
    case.apb_read(ADDR_CONTROL)
    case.apb_write(ADDR_HASH_SEED, 0xFFFF9E37)
    case.apb_read(ADDR_HASH_SEED)
    case.apb_read(ADDR_HASH_SEED | 3)
    case.apb_read(ADDR_STATUS)
    case.apb_write(ADDR_STATUS, MASK32)
    case.apb_write(ADDR_DESCRIPTOR_COUNT, MASK32)
    for address in (ADDR_DESCRIPTOR_COUNT, ADDR_VERDICT_COUNT, ADDR_UNKNOWN_COUNT, ADDR_STATUS):
        case.apb_read(address)
    for address in (0x0001C, 0x00020, 0x000FC, 0x0010C, 0x001FC, 0x00200, 0x10000, 0x1FFFC,
                    stream_address(3, 17, 12), stream_address(7, 255, 15), stream_address(0, 0, 13)):
        case.apb_read(address)
        case.apb_write(address, rng.getrandbits(32))
    for index in (0, 7, 15):
        for word in range(3):
            case.apb_write(overflow_address(index, word), rng.getrandbits(32) & ~(1 << 31))
            case.apb_read(overflow_address(index, word))
    for partition, slot in ((0, 0), (3, 129), (7, 255)):
        for word in range(12):
            case.write_stream_word(partition, slot, word, rng.getrandbits(32) & ~(1 << 31 if word == 11 else 0)
                                   & ~(0x3 << 6 if word == 1 else 0))
        for word in range(12):
            case.read_stream_word(partition, slot, word)
    case.sync()
    case.apb_write(ADDR_CONTROL, 0)
    case.apb_write(ADDR_HASH_SEED, 0x0F0F)
    for partition, slot in ((0, 0), (3, 129), (7, 255)):
        for word in range(12):
            case.write_stream_word(partition, slot, word, 0)
    for index in (0, 7, 15):
        for word in range(3):
            case.apb_write(overflow_address(index, word), 0)
    case.sync()

    # streams for traffic
    streams = spread_streams(case, 3, lambda: metered(rng, recovery_parameters(rng, reset_timeout=2047)))
    quiet = streams.pop()
    target = streams[4]
    case.sync()
    mix = TrafficMix(case, streams, step_ns=(0, 300), spread=10)

    # reads during traffic of words that traffic does not change
    for n in range(300):
        mix.next()
    case.release()
    for s in streams[:6]:
        for word in range(4):
            case.read_stream_word(s.partition, s.slot, word)
        case.read_stream_word(s.partition, s.slot, WORD_WAY)
        case.read_stream_word(s.partition, s.slot, WORD_WAY + 1)
    for word in range(12):
        case.read_stream_word(quiet.partition, quiet.slot, word)
    case.apb_read(ADDR_CONTROL)
    case.apb_read(ADDR_HASH_SEED)
    case.apb_read(ADDR_ID)
    case.apb_read(overflow_address(5, 2))
    case.release()
    for n in range(1200):
        mix.next(gap=rng.choice((0, 0, 0, 1)))
    mix.drain()
    case.sync()

    # writes to a stream with frames in flight
    def windowed_write(stream, word, data, window, before=30):
        for n in range(before):
            mix.next()
        case.wait_accepted()
        case.apb_write(stream_address(stream.partition, stream.slot, word), data, apply=False, guard=False)
        case.release()
        case.op(WAIT_APB_REQUEST, b=len(case.apb))
        old = case.model
        new = old.clone()
        new.now = case.time
        new.write(stream_address(stream.partition, stream.slot, word), data)
        for n in range(window):
            arrival = case.time + rng.randrange(0, 200)
            length = 64 + rng.randrange(137)
            sequence = stream.sequence + 1
            stream.sequence = sequence
            fields = dict(destination_mac=stream.mac, vlan_id=stream.vlan, pcp=rng.randrange(8), dei=0,
                          frame_length=length, ingress_port=rng.randrange(24), sequence_number=sequence & 0xFFFF,
                          sequence_present=1, frame_handle=case.handle)
            descriptor = make_descriptor(**fields)
            verdict_old = old.process(descriptor, arrival)
            case.model = new
            case.frame(time=arrival, alternative=verdict_old, guard=False, **fields)
            case.model = old
            state_old = old.partitions[stream.partition].streams[stream.slot]
            state_new = new.partitions[stream.partition].streams[stream.slot]
            assert (state_old.recovery, state_old.meter, state_old.counter) == \
                (state_new.recovery, state_new.meter, state_new.counter), "window frames must not diverge"
        case.model = new
        case.wait_apb()
        for n in range(before):
            mix.next()
        stream.parameters = new.partitions[stream.partition].streams[stream.slot].parameters
        stream.fields = parse_parameters(stream.parameters)

    # priority override and value sit in parameter word 3, bits 28 to 31
    word3 = bits(target.parameters, 127, 96)
    windowed_write(target, 3, (word3 & 0x0FFFFFFF) | (0xE << 28), 12)
    windowed_write(target, 3, (word3 & 0x0FFFFFFF) | (0x3 << 28), 6)
    # max_sdu from 1500 to 200 while the window frames are shorter
    word0 = bits(target.parameters, 31, 0)
    windowed_write(target, 0, (word0 & ~0x3FFF) | 200, 10)
    windowed_write(target, 0, (word0 & ~0x3FFF) | 1500, 10)
    mix.drain()
    case.sync()

    # a burst on one stream while software rewrites its parameters with the same values, so that its
    # frames wait behind the lock, fill the partition's contexts and hold back dispatch
    burst = streams[7]
    neighbour = [s for s in streams if s.partition == burst.partition and s is not burst]
    case.sync()
    for n in range(6):
        for word in (3, 0, 2):
            case.apb_write(stream_address(burst.partition, burst.slot, word),
                           bits(burst.parameters, 32 * word + 31, 32 * word), guard=False)
    case.release()
    case.op(MARK_START, 0)
    for n in range(260):
        s = burst if n % 9 else rng.choice(neighbour or [burst])
        s.sequence += 1
        case.stream_frame(s, s.sequence, length=rng.choice((64, 200)), guard=False)
    case.wait_accepted()
    case.op(MARK_END, 4)
    case.sync()

    for partition in range(PARTITIONS):
        locked = [s for s in streams if s.partition == partition][0]
        for word in (3, 1):
            case.apb_write(stream_address(partition, locked.slot, word),
                           bits(locked.parameters, 32 * word + 31, 32 * word), guard=False)
        case.release()
        for n in range(30):
            locked.sequence += 1
            case.stream_frame(locked, locked.sequence, length=64, guard=False)
        case.sync()

    # management must get through a partition that a single stream keeps busy
    for partition in range(PARTITIONS):
        hog, other = [s for s in streams if s.partition == partition][:2]
        first = len(case.descriptors)
        for n in range(1200):
            hog.sequence += 1
            case.stream_frame(hog, hog.sequence, length=64, time=case.time + rng.randrange(3))
        case.release()
        case.op(WAIT_ACCEPTED, b=first + 200)
        case.read_stream_word(partition, other.slot, 0)
        case.read_stream_word(partition, other.slot, 3)
        case.wait_apb()
        case.op(CHECK_PENDING, b=first + 1000)
        case.sync()

    # counters written by software while other streams carry traffic
    case.write_stream_word(quiet.partition, quiet.slot, WORD_COUNTER, 0xFFFEFFFF)
    case.write_stream_word(quiet.partition, quiet.slot, WORD_COUNTER + 1, 0xFFFFFFFF)
    for n in range(200):
        mix.next()
    case.sync()
    for n in range(4):
        quiet.sequence = n
        case.stream_frame(quiet, n if n != 2 else 1, length=64, port=0)
    case.sync()
    check_counters(case, [quiet])

    # the reorder buffer full with verdict_ready held low
    check_totals(case)
    case.sync()
    case.op(VERDICT_READY, READY_LOW)
    for n in range(48):
        mix.next()
    case.release()
    base = len(case.descriptors) - 48
    case.wait(120)
    case.op(CHECK_HELD, b=base + 32)
    held = case.model.clone()
    # the counters at this point count the frames taken, not those released
    descriptors_taken = (held.descriptor_count - 16) & MASK32
    verdicts_released = (held.verdict_count - 48) & MASK32
    case.apb_read(ADDR_DESCRIPTOR_COUNT, expected=descriptors_taken)
    case.apb_read(ADDR_VERDICT_COUNT, expected=verdicts_released)
    case.apb_read(ADDR_STATUS, expected=1 | (32 << 8))
    case.wait_apb()
    case.op(CHECK_HELD, b=base + 32)
    case.op(VERDICT_READY, READY_RANDOM, 60)
    case.sync()
    for n in range(800):
        mix.next(gap=rng.choice((0, 0, 0, 0, 3)))
    mix.drain()
    case.sync()
    case.op(VERDICT_READY, READY_HIGH)

    management_cases(case, random.Random(88))

    # source MAC keys
    case.apb_write(ADDR_CONTROL, 2)
    case.sync()
    source_streams = [case.add_stream(pack_parameters(**recovery_parameters(rng, reset_timeout=2047)))
                      for _ in range(4)]
    case.sync()
    for n in range(40):
        s = rng.choice(source_streams)
        s.sequence += 1
        case.stream_frame(s, s.sequence, destination_mac=rng.getrandbits(48))
    for n in range(10):
        s = rng.choice(streams)
        case.stream_frame(s, 5)
    case.sync()
    case.apb_write(ADDR_CONTROL, 0)
    check_totals(case)
    case.sync()
    case.write(directory)
    return case


def case_resets(directory):
    case = Case("resets", "core and APB resets alone, with traffic", 9)
    rng = case.random

    def setup():
        case.apb_write(ADDR_HASH_SEED, 0x7711)
        case.apb_write(ADDR_CONTROL, 1)
        for index in range(OVERFLOW_ENTRIES):
            case.apb_write(overflow_address(index, 0), rng.getrandbits(32))
            case.apb_write(overflow_address(index, 1), rng.getrandbits(32))
            case.apb_write(overflow_address(index, 2), rng.getrandbits(31))
        case.wait_apb()
        streams = spread_streams(case, 2, lambda: metered(rng, recovery_parameters(rng, reset_timeout=2047)))
        case.sync()
        return streams

    def core_reset(length, during=None):
        case.op(CORE_RESET)
        case.op(WAIT_CYCLES, b=8)
        if during:
            during()
            case.wait_apb()
        case.op(WAIT_CYCLES, b=length)
        case.op(CORE_RELEASE)
        case.model.core_reset()
        case.reserved = {}
        case.frames_in_flight = set()
        case.accesses_in_flight = set()

    streams = setup()
    mix = TrafficMix(case, streams, step_ns=(0, 500), spread=10)

    # core reset in mid-traffic, frames held in the reorder buffer and the partitions
    for n in range(400):
        mix.next()
    case.op(VERDICT_READY, READY_RANDOM, 70)
    for n in range(40):
        mix.next()
    case.wait_accepted()
    mix.pending = []

    def during_reset():
        case.apb_read(ADDR_CONTROL, expected=0, pslverr=1)
        case.apb_read(stream_address(2, 9, 0), expected=0, pslverr=1)
        case.apb_write(ADDR_HASH_SEED, 0x1111, pslverr=1, apply=False, guard=False)
        case.apb_write(stream_address(2, 9, 1), 0x1111, pslverr=1, apply=False, guard=False)
        case.apb_read(ADDR_ID)
        case.apb_read(0x00020)
    core_reset(60, during_reset)
    case.op(VERDICT_READY, READY_HIGH)
    # first access right after release waits for the memory clear
    case.apb_read(stream_address(streams[0].partition, streams[0].slot, 0))
    case.apb_read(ADDR_STATUS)
    case.apb_read(ADDR_HASH_SEED)
    check_totals(case)
    case.release()
    case.op(WAIT_CORE_READY)
    for index in range(OVERFLOW_ENTRIES):
        for word in range(3):
            case.apb_read(overflow_address(index, word))
    case.sync()
    for s in streams[:4]:
        case.stream_frame(s, 1)
    case.sync()
    streams = setup()
    mix = TrafficMix(case, streams, step_ns=(0, 500), spread=10)

    # APB reset alone in mid-traffic; the spare words belong to slots that carry no stream
    free = [(partition, slot) for partition in range(PARTITIONS) for slot in range(0, 256, 7)
            if not case.model.partitions[partition].ways[slot >> 2][slot & 3] >> 63]
    spare_a = free[3] + (WORD_COUNTER,)
    spare_b = free[-2] + (WORD_RECOVERY + 1,)
    case.write_stream_word(*spare_a, 0x00110022)
    case.write_stream_word(*spare_b, 0x33004400)
    case.sync()
    for n in range(200):
        mix.next()
    case.release()
    case.op(WAIT_CYCLES, b=60)
    case.op(APB_RESET)
    case.op(WAIT_CYCLES, b=30)
    case.op(APB_RELEASE)
    case.apb_read(ADDR_ID)
    case.release()
    for n in range(200):
        mix.next()
    case.release()
    case.op(APB_RESET)
    case.op(WAIT_CYCLES, b=30)
    case.op(APB_RELEASE)
    case.apb_read(ADDR_HASH_SEED)
    case.release()
    for n in range(200):
        mix.next()
    mix.drain()
    case.sync()

    # no transfer is taken while presetn is low
    for n in range(200):
        mix.next()
    case.release()
    case.apb_refused(ADDR_ID, 0, 6)
    case.apb_read(ADDR_HASH_SEED)
    case.apb_refused(stream_address(*spare_a), 1, 9)
    case.read_stream_word(*spare_a)
    case.apb_refused(ADDR_CONTROL, 1, 4)
    case.apb_read(ADDR_CONTROL)
    mix.drain()
    case.sync()

    # presetn one, two and three cycles after a request; the next access gets its own data
    for after in (1, 2, 3, 1, 2, 3):
        for n in range(50):
            mix.next()
        case.release()
        case.read_stream_word(*spare_a, reset_after=after, reset_length=2, dont_care=True, mask=0)
        case.read_stream_word(*spare_b)
        case.release()
        for n in range(50):
            mix.next()
        case.release()
        value = rng.getrandbits(32)
        old = case.model.stream_word(*spare_a)
        case.write_stream_word(*spare_a, value)
        case.apb[-1].update(reset_after=after, reset_length=3, dont_care=1)
        case.apb_read(ADDR_HASH_SEED)
        case.read_stream_word(*spare_a, alternative=old)
        case.read_stream_word(*spare_b)
        case.release()
    mix.drain()
    case.sync()

    # rst_n pulsed during a partition write; the next access returns its own data
    for delay in (1, 4, 9):
        slot = (5, 40 + delay)
        case.write_stream_word(*slot, 0, 0xABCD0000 | delay)
        case.apb[-1]["dont_care"] = 1
        case.release()
        case.op(WAIT_APB_REQUEST, b=len(case.apb))
        case.op(WAIT_CYCLES, b=delay)
        case.op(CORE_RESET)
        case.op(WAIT_CYCLES, b=4)
        case.op(CORE_RELEASE)
        case.model.core_reset()
        case.reserved = {}
        case.apb_write(ADDR_CONTROL, 2)
        case.apb_read(ADDR_CONTROL)
        case.read_stream_word(*slot, 0, alternative=0xABCD0000 | delay)
        case.apb_read(ADDR_STATUS)
        case.release()
        case.op(WAIT_CORE_READY)
        case.sync()
        case.apb_write(stream_address(*slot, 0), 0)
        case.apb_write(ADDR_CONTROL, 0)
        case.sync()

    # the first access after a core reset waits for the memory clear, and STATUS then reads ready
    case.op(CORE_RESET)
    case.op(WAIT_CYCLES, b=8)
    case.op(CORE_RELEASE)
    case.model.core_reset()
    case.reserved = {}
    case.apb_read(ADDR_STATUS)
    case.apb_read(ADDR_CONTROL)
    case.release()
    case.op(WAIT_CORE_READY)
    case.sync()

    # a core reset overtakes the first access after the memory clear, at delays that cover its response crossing
    # to pclk; the access ends with its own data or with an error, never with a stale response
    for delay in range(20, 52, 2):
        case.op(CORE_RESET)
        case.op(WAIT_CYCLES, b=8)
        case.op(CORE_RELEASE)
        case.op(WAIT_CORE_READY)
        case.model.core_reset()
        case.apb_read(ADDR_STATUS)
        case.apb[-1]["flags"] = FLAG_ERROR_ALLOWED
        case.release()
        case.op(WAIT_APB_REQUEST, b=len(case.apb))
        case.op(WAIT_CYCLES, b=delay)
        case.op(CORE_RESET)
        case.op(WAIT_CYCLES, b=8)
        case.op(CORE_RELEASE)
        case.op(WAIT_CORE_READY)
        case.model.core_reset()
        case.sync()
    case.reserved = {}

    # traffic after all that
    streams = setup()
    mix = TrafficMix(case, streams, step_ns=(0, 500), spread=10)
    for n in range(300):
        mix.next()
    mix.drain()
    case.sync()
    check_counters(case, streams[:6])
    check_totals(case)
    case.sync()
    case.write(directory)
    return case


def case_shift(directory):
    case = Case("shift", "capture and shift modes, then function", 10)
    rng = case.random
    streams = spread_streams(case, 1, lambda: metered(rng, recovery_parameters(rng, reset_timeout=2047)))
    case.sync()
    mix = TrafficMix(case, streams, step_ns=(0, 500), spread=8)
    for n in range(100):
        mix.next()
    case.sync()

    # capture mode runs the registers of both domains on scan_clk; memories are left out of it, so only
    # the top registers are used, and they must hold across scan_enable changes that bring no scan_clk edge
    case.op(CAPTURE_MODE)
    case.apb_read(ADDR_ID)
    case.apb_read(ADDR_HASH_SEED)
    case.apb_write(ADDR_CONTROL, 3)
    patterns = [rng.getrandbits(32) for _ in range(12)]
    for index in range(4):
        for word in range(3):
            case.apb_write(overflow_address(12 + index, word), patterns[3 * index + word] & ~(1 << 31))
    case.wait_apb()
    for pulse in range(3):
        case.op(SCAN_ENABLE_PULSE)
        case.apb_read(ADDR_CONTROL)
        for index in range(4):
            for word in range(3):
                case.apb_read(overflow_address(12 + index, word))
        case.wait_apb()
    # frames still pass the top in capture mode; with the memories off only their handle and partition are
    # known, and a scan_enable change while they are in flight must not move any register
    shadow = case.model.clone()
    handle_and_partition = 0xFFF | (7 << 20)
    for pulse in range(2):
        for n in range(80):
            s = rng.choice(streams)
            case.frame(destination_mac=s.mac if n % 5 else rng.getrandbits(48), vlan_id=s.vlan,
                       frame_length=rng.randrange(64, 1500), ingress_port=rng.randrange(24), model=shadow,
                       mask=handle_and_partition, guard=False, gap=rng.choice((0, 0, 0, 2)))
        case.release()
        case.op(WAIT_ACCEPTED, b=len(case.descriptors) - 50)
        case.op(SCAN_ENABLE_PULSE)
        case.sync()
    case.apb_read(ADDR_DESCRIPTOR_COUNT, expected=shadow.descriptor_count)
    case.apb_read(ADDR_VERDICT_COUNT, expected=shadow.verdict_count)
    case.op(FUNCTION_MODE)
    case.apb_read(ADDR_CONTROL)
    case.apb_read(overflow_address(13, 1))
    case.sync()

    # shift workload, then both resets and a functional check
    case.op(SHIFT, b=2400)
    case.shift_cycles = 3600
    case.op(CORE_RESET)
    case.op(APB_RESET)
    case.op(WAIT_CYCLES, b=8)
    case.op(APB_RELEASE)
    case.op(CORE_RELEASE)
    case.op(WAIT_CORE_READY)
    case.model.core_reset()
    case.reserved = {}
    case.frames_in_flight = set()
    streams = spread_streams(case, 1, lambda: metered(rng, recovery_parameters(rng, reset_timeout=2047)))
    case.sync()
    mix = TrafficMix(case, streams, step_ns=(0, 500), spread=8)
    for n in range(200):
        mix.next()
    mix.drain()
    case.sync()
    check_counters(case, streams)
    check_totals(case)
    case.sync()

    # partitions 4 and 5 sit on group 2, which no change of scan_enable may clock; a stray edge there in capture
    # loses a result that the reorder buffer is waiting for
    case.op(CAPTURE_MODE)
    shadow = case.model.clone()
    keys = []
    while len(keys) < 24:
        mac, vlan = rng.getrandbits(48), rng.randrange(4096)
        if stream_hash(stream_key(mac, vlan), shadow.hash_seed)[0] in (4, 5):
            keys.append((mac, vlan))
    first = len(case.descriptors)
    for n in range(240):
        mac, vlan = keys[n % len(keys)]
        case.frame(destination_mac=mac, vlan_id=vlan, frame_length=64, model=shadow, mask=handle_and_partition,
                   guard=False)
    case.release()
    for mark in (60, 120, 180):
        case.op(WAIT_ACCEPTED, b=first + mark)
        case.op(SCAN_ENABLE_PULSE)
    case.sync()
    case.op(FUNCTION_MODE)
    case.sync()

    # held verdicts, then a shift burst and a reset of one capture edge
    case.op(VERDICT_READY, READY_LOW)
    for n in range(12):
        s = streams[n % len(streams)]
        case.stream_frame(s, None, length=64)
    case.wait_accepted()
    case.wait(60)
    case.op(SHIFT_RESET, b=64)
    case.shift_cycles += 64
    case.op(CORE_RESET)
    case.op(APB_RESET)
    case.op(WAIT_CYCLES, b=8)
    case.op(APB_RELEASE)
    case.op(CORE_RELEASE)
    case.op(WAIT_CORE_READY)
    case.op(VERDICT_READY, READY_HIGH)
    case.model.core_reset()
    case.reserved = {}
    case.frames_in_flight = set()
    streams = spread_streams(case, 1, lambda: recovery_parameters(rng, reset_timeout=2047))
    case.sync()
    for n in range(40):
        s = rng.choice(streams)
        s.sequence += 1
        case.stream_frame(s, s.sequence)
    case.sync()
    check_totals(case)
    case.sync()
    case.write(directory)
    return case


def apb_reset_with_pready(case):
    """APB resets in the cycle in which pready is high: the access is abandoned, and the next one gets its own data."""
    # ID answers at the edge that ends the setup phase, so a reset one cycle into the wait falls in the cycle
    # in which pready is high
    for _ in range(2):
        case.apb_read(ADDR_ID, reset_after=1, reset_length=2, dont_care=True, mask=0)
        case.apb_read(ADDR_ID)
        case.apb_read(ADDR_HASH_SEED)
    case.wait_apb()
    # a core register answers some cycles after setup; a reset after each number of cycles in turn meets the
    # cycle in which its pready is high
    for after in range(1, 16):
        case.apb_read(ADDR_STATUS, reset_after=after, reset_length=2, dont_care=True, mask=0)
        case.apb_read(ADDR_HASH_SEED)
    for after in range(1, 16):
        case.apb_read(ADDR_DESCRIPTOR_COUNT, reset_after=after, reset_length=1, dont_care=True, mask=0)
        case.apb_read(ADDR_ID)
    case.wait_apb()
    check_totals(case)
    case.sync()


def case_status(directory):
    case = Case("status", "frames in flight read while descriptors and verdicts move every cycle; APB resets with "
                "pready high", 11)
    rng = case.random
    case.apb_write(ADDR_HASH_SEED, 0x2D5B)
    case.apb_write(ADDR_CONTROL, 1)
    case.wait_apb()
    streams = spread_streams(case, 2, lambda: metered(rng, recovery_parameters(rng, reset_timeout=2047)))
    case.sync()
    case.apb_read(ADDR_STATUS)
    check_totals(case)
    case.sync()

    # one descriptor a cycle, the partitions in turn, so that none holds a frame back
    case.op(VERDICT_READY, READY_HIGH)
    for stream in streams:
        stream.sequence = rng.randrange(65536)
    first = len(case.descriptors)
    burst, settled, finished = 1600, 64, 1400
    for n in range(burst):
        stream = streams[2 * (n % PARTITIONS) + (n // PARTITIONS) % 2]
        stream.sequence += 1
        case.stream_frame(stream, stream.sequence, length=rng.choice((64, 128, 512, 1500)),
                          time=case.time + rng.randrange(3), guard=False)
    case.op(MARK_START, 1)
    case.release()

    # every read lies between the settled descriptor and the finished one, so it can see only the counts
    # that the model gives for the edges in between
    gaps = [gap for _, _, gap, _ in case.descriptors[first:]]
    counts = sorted({count for taken, count in in_flight_by_edge(gaps) if settled - 1 <= taken <= finished})
    assert len(counts) == 1, "frames in flight move within the read window: %s" % counts
    case.op(WAIT_ACCEPTED, b=first + settled)
    for _ in range(8):
        case.apb_read(ADDR_STATUS, in_flight=counts[0], guard=False)
    case.wait_apb()
    case.op(CHECK_PENDING, b=first + finished)
    case.wait_accepted()
    case.op(MARK_END, 5)
    case.sync()

    check_counters(case, streams)
    check_totals(case)
    case.sync()

    # The bench's twelve runs are all taken, so the APB resets with pready high follow here, at the status run's
    # pclk of 10 ns.
    apb_reset_with_pready(case)
    case.write(directory)
    return case


def case_saturation(directory):
    case = Case("saturation", "one stream keeps a partition's contexts full", 12)
    rng = case.random
    case.apb_write(ADDR_HASH_SEED, 0x61C7)
    case.wait_apb()

    def stream_pair(partition):
        mac, vlan = key_at(case, rng, partition)
        hog = case.add_stream(plain_parameters(recovery_mode=0), mac=mac, vlan=vlan)
        while True:
            mac, vlan = key_at(case, rng, partition)
            if stream_hash(stream_key(mac, vlan), case.model.hash_seed)[1] != hog.slot >> 2:
                break
        other = case.add_stream(plain_parameters(recovery_mode=0, priority_value=3), mac=mac, vlan=vlan)
        return hog, other

    def burst(stream, count):
        first = len(case.descriptors)
        for _ in range(count):
            case.stream_frame(stream, None, length=64, port=0)
        case.released_descriptors = len(case.descriptors)
        case.op(RELEASE_DESCRIPTORS, b=case.released_descriptors)
        return first

    hog, other = stream_pair(0)
    case.sync()

    # The first access takes the context that the partition keeps for management, and the second finds only the
    # one that dispatch needs. It waits REQUEST_PATIENCE cycles for that one, and it reaches the partition only
    # after psel rose, so desc_ready holds for that long after psel.
    first = burst(hog, 1000)
    case.op(WAIT_ACCEPTED, b=first + 400)
    case.read_stream_word(other.partition, other.slot, 0)
    case.wait_apb()
    case.read_stream_word(other.partition, other.slot, 3)
    case.release()
    case.op(WAIT_APB_REQUEST, b=len(case.apb))
    case.op(MARK_START, 1)
    case.op(WAIT_CYCLES, b=REQUEST_PATIENCE)
    case.op(MARK_END, 6)
    case.wait_apb()
    case.op(CHECK_PENDING, b=first + 1000)
    case.sync()

    # With the contexts full a sweep visit can only take the one that dispatch needs, so the burst loses a cycle
    # within the window. CHECK_PENDING serves here only to count the descriptors taken.
    hog, other = stream_pair(5)
    case.sync()
    window = visit_stall_cycles() + 512
    first = burst(hog, window + 200)
    case.op(WAIT_ACCEPTED, b=first + 1)
    case.op(WAIT_CYCLES, b=window)
    case.op(CHECK_PENDING, b=first + 1 + window)
    case.sync()

    check_counters(case, [hog, other])
    check_totals(case)
    case.sync()
    case.write(directory)
    return case


CASES = [case_workload, case_latency, case_same_stream, case_recovery, case_time, case_meter, case_table,
         case_management, case_resets, case_shift, case_status, case_saturation]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for make in CASES:
        name = make.__name__[5:]
        if arguments.only and name not in arguments.only:
            continue
        case = make(arguments.out)
        line = "%-12s %6d descriptors %5d accesses %5d steps" % (case.name, len(case.descriptors), len(case.apb),
                                                                   len(case.script))
        if hasattr(case, "report"):
            line += ", " + case.report
        print(line)


if __name__ == "__main__":
    main()
