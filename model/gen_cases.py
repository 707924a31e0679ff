import argparse
import glob
import heapq
import json
import math
import os
import sys

import numpy as np

import ucix_channel as channel
import ucix_model as model
import ucix_schedule as schedule

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# clocks of the testbench
CLK_NS = 0.889
RING_NS = 5.0

# the last beat sent through a core reset is on the pins two cycles after the cycle in
# which rst_n falls, and the first beat accepted after it four cycles after the cycle
# in which rst_n rises
RESET_OUTPUT_CYCLES = 2
RESET_RELEASE_CYCLES = 4

# ring timing margins, in ring cycles, beyond which the outcome no longer depends on
# the phase of the two clocks: a write or commit is applied in the core, and a status
# change reaches the ring node
SETTLE_RING_CYCLES = 36
WRITE_GAP_RING_CYCLES = 8

KIND_BEAT = 0
KIND_CORE_RESET = 1
KIND_RING_RESET = 2
KIND_RING_FRAME = 3
KIND_RING_IDLE = 4
KIND_END = 15

MAX_GAP = 0xFFFF

OP_WRITE = 1
OP_READ = 2
OP_RESPONSE = 3

STATUS_ACCEPTED = 0x00
STATUS_BANK_LOCKED = 0x01
STATUS_CROSSING = 0x02
STATUS_READ_ONLY = 0x03

ENTRY_BYTES = 13


class ScenarioError(Exception):
    pass


def entry_address(carrier, bank, offset=0):
    return 0x20 * carrier + 0x10 * bank + offset


def dmrs_mask(value):
    if isinstance(value, int):
        return value
    mask = 0
    for symbol in value:
        mask |= 1 << symbol
    return mask


def expand_frames(frames):
    expanded = []
    for frame in frames:
        if "table" in frame:
            entry = frame["table"]
            size = entry["size"] if "size" in entry else model.size_code(entry["points"])
            mask = dmrs_mask(entry.get("dmrs", 0))
            fields = [size, entry.get("modulation", 1), mask & 0xFF, mask >> 8]
            for name in ("g_ack", "g_csi1", "g_csi2"):
                value = entry.get(name, 0)
                fields += [value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0x0F]
            for offset, value in enumerate(fields):
                address = entry_address(entry["carrier"], entry["bank"], offset)
                expanded.append({"bytes": [OP_WRITE << 6, address, value]})
        elif "commit" in frame:
            carrier = frame["commit"]["carrier"]
            expanded.append({"bytes": [OP_WRITE << 6, 0x40 + carrier, frame["commit"]["bank"]]})
        elif "write" in frame:
            address, data = frame["write"]
            expanded.append({"bytes": [OP_WRITE << 6, address, data]})
        elif "read" in frame:
            expanded.append({"bytes": [OP_READ << 6, frame["read"], 0], "expect": frame.get("expect")})
        elif "frame" in frame:
            expanded.append({"bytes": list(frame["frame"])})
        elif "idle" in frame:
            expanded.append({"idle": frame["idle"]})
        else:
            raise ScenarioError(f"unknown ring frame {frame}")
    return expanded


class Generator:

    def __init__(self, scenario, name):
        self.name = name
        self.lanes = scenario.get("lanes", 2)
        self.rng = np.random.default_rng(scenario.get("seed", 1))

        self.stimulus = []
        self.expected = []
        self.symbols = []
        self.ring_expect = []
        self.meta = []

        # s_axis timeline in clk cycles, ring timeline in ns
        # next_cycle already counts the idle cycles that pending_gap will put on the next word
        self.next_cycle = 0
        self.pending_gap = 0
        self.clock_origin_ns = 0.0
        self.ring_free_ns = 0.0
        self.ring_events = []
        self.ring_sequence = 0

        # core state
        self.table = {}
        self.active = [0, 0]
        self.requested = [0, 0]
        self.drops = [0, 0]
        self.accepts = [0, 0]
        self.admission_free = None
        self.open_symbol = None
        self.resets = []

        # ring node state
        self.refused = 0
        self.last_write_end_ns = None
        self.ring_reset_end_ns = None

        # history for the race checks
        self.status_changes = []
        self.pointer_changes = {0: [], 1: []}
        self.commit_frames = {0: [], 1: []}
        self.entry_written = {}
        self.headers = {0: [], 1: []}

        self.symbol_count = 0

    # time

    def cycle_ns(self, cycle):
        return self.clock_origin_ns + cycle * CLK_NS

    def settle_ns(self):
        return SETTLE_RING_CYCLES * RING_NS

    def emit(self, kind, gap=0, tuser=0, tlast=0, data=0):
        while gap > MAX_GAP:
            self.stimulus.append((MAX_GAP, KIND_RING_IDLE, 0, 0, 0))
            gap -= MAX_GAP
        self.stimulus.append((gap, kind, tuser, tlast, data))

    def idle(self, cycles):
        self.next_cycle += cycles
        self.pending_gap += cycles

    def take_gap(self, extra=0):
        gap = self.pending_gap + extra
        self.pending_gap = 0
        return gap, self.next_cycle + extra

    # ring side

    def ring_item(self, frames):
        handed_ns = self.cycle_ns(self.next_cycle)
        for frame in expand_frames(frames):
            if "idle" in frame:
                self.emit(KIND_RING_IDLE, self.take_gap()[0], data=frame["idle"])
                self.ring_free_ns = max(self.ring_free_ns, handed_ns) + frame["idle"] * RING_NS
                continue
            data = (frame["bytes"][0] << 16) | (frame["bytes"][1] << 8) | frame["bytes"][2]
            self.emit(KIND_RING_FRAME, self.take_gap()[0], data=data)
            start = math.ceil(max(self.ring_free_ns, handed_ns) / RING_NS) * RING_NS
            end = start + 3 * RING_NS
            self.ring_free_ns = end
            self.ring_sequence += 1
            heapq.heappush(self.ring_events, (end, self.ring_sequence, "frame", frame))

            idle = WRITE_GAP_RING_CYCLES if frame["bytes"][0] >> 6 == OP_WRITE else 1
            self.emit(KIND_RING_IDLE, 0, data=idle)
            self.ring_free_ns += idle * RING_NS

    def ring_reset(self, cycles):
        handed_ns = self.cycle_ns(self.next_cycle)
        self.emit(KIND_RING_RESET, self.take_gap()[0], data=cycles)
        start = math.ceil(max(self.ring_free_ns, handed_ns) / RING_NS) * RING_NS
        self.ring_free_ns = start + (cycles + RESET_RELEASE_CYCLES) * RING_NS
        self.ring_sequence += 1
        heapq.heappush(self.ring_events, (start, self.ring_sequence, "reset", self.ring_free_ns))

    def run_ring_until(self, time_ns):
        while self.ring_events and self.ring_events[0][0] <= time_ns:
            when, _, what, frame = heapq.heappop(self.ring_events)
            if what == "reset":
                self.apply_ring_reset(when, frame)
            else:
                self.apply_frame(when, frame)

    def apply_ring_reset(self, when, end):
        if self.last_write_end_ns is not None and when - self.last_write_end_ns < self.settle_ns():
            raise ScenarioError(f"ring reset at {when:.0f} ns may cut the write that ended at "
                                f"{self.last_write_end_ns:.0f} ns; leave {SETTLE_RING_CYCLES} ring idle cycles")
        self.refused = 0
        self.ring_reset_end_ns = end

    def after_ring_reset(self, when, what):
        if self.ring_reset_end_ns is not None and when - self.ring_reset_end_ns < self.settle_ns():
            raise ScenarioError(f"{what} at {when:.0f} ns comes before the ring node has reloaded the core's "
                                f"status after the ring reset; leave {SETTLE_RING_CYCLES} ring cycles")

    def recent(self, changes, when):
        return [t for t in changes if when - self.settle_ns() <= t[1] and t[0] <= when]

    def in_core_reset(self, start, end):
        for reset_start, reset_end in self.resets:
            if start <= reset_end + self.settle_ns() and reset_start - self.settle_ns() <= end:
                return True
        return False

    def apply_frame(self, when, frame):
        op = frame["bytes"][0] >> 6
        hop = frame["bytes"][0] & 63
        address = frame["bytes"][1]
        data = frame["bytes"][2]

        if op in (OP_WRITE, OP_READ) and hop > 0:
            response = [(op << 6) | (hop - 1), address, data]
        elif op in (OP_WRITE, OP_READ):
            if op == OP_WRITE:
                status = self.ring_write(when, address, data)
            else:
                status = self.ring_read(when, address)
                expect = frame.get("expect")
                if expect is not None and expect != status:
                    raise ScenarioError(f"read of 0x{address:02x} at {when:.0f} ns: scenario expects "
                                        f"0x{expect:02x}, model gives 0x{status:02x}")
            response = [OP_RESPONSE << 6, address, status]
        else:
            response = list(frame["bytes"])

        word = (response[0] << 16) | (response[1] << 8) | response[2]
        self.ring_expect.append(word)
        self.meta.append(f"ring  {when:10.0f} ns  in {frame['bytes'][0]:02x} {address:02x} {data:02x}"
                         f"  out {response[0]:02x} {response[1]:02x} {response[2]:02x}")

    def ring_write(self, when, address, data):
        if address < 0x40:
            carrier = address >> 5
            bank = (address >> 4) & 1
            if self.in_core_reset(when - 3 * RING_NS, when + self.settle_ns()):
                raise ScenarioError(f"job-table write at {when:.0f} ns meets a core reset")
            self.after_ring_reset(when, "job-table write")
            if self.recent(self.pointer_changes[carrier], when) or \
                    any(when - self.settle_ns() <= end <= when for end in self.commit_frames[carrier]):
                raise ScenarioError(f"job-table write of carrier {carrier} at {when:.0f} ns follows a bank "
                                    f"swap or commit too closely; leave {SETTLE_RING_CYCLES} ring cycles")
            locked = bank == self.active[carrier] or self.requested[carrier] != self.active[carrier]
            if locked:
                self.refused = (self.refused + 1) & 0xFF
                return STATUS_BANK_LOCKED
            offset = address & 15
            if offset < ENTRY_BYTES:
                self.table[(carrier, bank, offset)] = data
                self.entry_written[(carrier, bank)] = when
            self.last_write_end_ns = when
            return STATUS_ACCEPTED

        if address in (0x40, 0x41):
            carrier = address & 1
            if self.in_core_reset(when - 3 * RING_NS, when + self.settle_ns()):
                raise ScenarioError(f"commit at {when:.0f} ns meets a core reset")
            for header in self.headers[carrier]:
                if when - 3 * RING_NS <= header <= when:
                    raise ScenarioError(f"commit of carrier {carrier} at {when:.0f} ns meets the header at "
                                        f"{header:.0f} ns")
            self.requested[carrier] = data & 1
            self.commit_frames[carrier].append(when)
            self.last_write_end_ns = when
            return STATUS_ACCEPTED

        self.refused = (self.refused + 1) & 0xFF
        return STATUS_READ_ONLY

    def ring_read(self, when, address):
        if 0x80 <= address <= 0x84:
            if self.recent(self.status_changes, when) or self.in_core_reset(when, when):
                raise ScenarioError(f"status read of 0x{address:02x} at {when:.0f} ns follows a change in the "
                                    f"core too closely; leave {SETTLE_RING_CYCLES} ring cycles")
            self.after_ring_reset(when, f"status read of 0x{address:02x}")
            if address == 0x80:
                pending = [int(self.requested[c] != self.active[c]) for c in (0, 1)]
                return (pending[1] << 3) | (pending[0] << 2) | (self.active[1] << 1) | self.active[0]
            if address in (0x81, 0x82):
                return self.drops[address - 0x81] & 0xFF
            return self.accepts[address - 0x83] & 0xFF
        if address == 0x85:
            return self.refused
        return 0

    # core side

    def status_change(self, cycle):
        when = self.cycle_ns(cycle)
        self.status_changes.append((when, when))

    def drop(self, symbol, cycle, reason):
        self.drops[symbol["carrier"]] += 1
        self.status_change(cycle)
        symbol["record"]["outcome"] = f"dropped, {reason}"

    def entry(self, carrier, bank, header_ns):
        values = []
        for offset in range(ENTRY_BYTES):
            value = self.table.get((carrier, bank, offset))
            if value is None:
                raise ScenarioError(f"header at {header_ns:.0f} ns reads entry carrier {carrier} bank {bank}, "
                                    f"offset {offset} of which was never written")
            values.append(value)
        written = self.entry_written[(carrier, bank)]
        if header_ns - written < self.settle_ns():
            raise ScenarioError(f"header at {header_ns:.0f} ns follows the write of its entry at {written:.0f} ns "
                                f"too closely; leave {SETTLE_RING_CYCLES} ring cycles")

        def field(first):
            return values[first] | (values[first + 1] << 8) | ((values[first + 2] & 15) << 16)

        return {"size": values[0] & 63, "modulation": values[1] & 7,
                "dmrs": values[2] | ((values[3] & 63) << 8),
                "g_ack": field(4), "g_csi1": field(7), "g_csi2": field(10)}

    def header(self, item, cycle):
        header_ns = self.cycle_ns(cycle)
        carrier = item["carrier"]
        bank = item["bank"]
        index = item["index"]

        for end in self.commit_frames[carrier]:
            if end - 3 * RING_NS <= header_ns <= end + self.settle_ns():
                raise ScenarioError(f"header of carrier {carrier} at {header_ns:.0f} ns meets the commit that "
                                    f"ended at {end:.0f} ns; leave {SETTLE_RING_CYCLES} ring cycles")
        self.headers[carrier].append(header_ns)

        if self.requested[carrier] != self.active[carrier] and bank == self.requested[carrier]:
            self.active[carrier] = bank
            self.pointer_changes[carrier].append((header_ns, header_ns))
            self.status_change(cycle)

        entry = None
        reason = None
        if bank != self.active[carrier]:
            reason = "bank not active"
        else:
            entry = self.entry(carrier, bank, header_ns)
            if index > 13:
                reason = "symbol index above 13"
            elif entry["size"] >= len(model.SIZES):
                reason = "size code invalid"
            elif entry["modulation"] > 4:
                reason = "modulation code invalid"
            elif (entry["dmrs"] >> index) & 1:
                reason = "DMRS symbol"
        return entry, reason

    def end_open_symbol(self, cycle, reason):
        symbol = self.open_symbol
        self.open_symbol = None
        if symbol is not None and symbol["state"] == "open":
            self.drop(symbol, cycle, reason)

    def admit(self, symbol, cycle):
        code = symbol["entry"]["size"]
        n = model.SIZES[code]
        record = symbol["record"]
        if self.admission_free is not None and cycle < self.admission_free:
            self.drop(symbol, cycle, f"spacing, {self.admission_free - cycle} cycles early")
            return

        latency = schedule.latency(code, self.lanes)
        self.accepts[symbol["carrier"]] += 1
        self.status_change(cycle)
        self.admission_free = cycle + latency

        entry = symbol["entry"]
        result = model.process_symbol(symbol["y_i"], symbol["y_q"], symbol["gain"], symbol["sigma2"], code,
                                      entry["modulation"], symbol["carrier"], symbol["bank"], symbol["index"],
                                      entry["dmrs"], entry["g_ack"], entry["g_csi1"], entry["g_csi2"])
        first_beat = cycle + latency - (n // 2 - 1)
        for i, word in enumerate(result["beats"]):
            self.expected.append({"cycle": first_beat + i, "word": word, "record": record})
        record.update({"outcome": "accepted", "last": cycle, "latency": latency, "beats": n // 2,
                       "weight": result["estimate"]["weight"], "distance": result["estimate"]["distance"],
                       "tags": np.bincount(result["tags"], minlength=4).tolist()})

    def subcarrier(self, cycle, tlast):
        symbol = self.open_symbol
        if symbol is None or symbol["state"] != "open":
            return
        symbol["count"] += 1
        n = model.SIZES[symbol["entry"]["size"]]
        if tlast and symbol["count"] < n:
            symbol["state"] = "ended"
            self.drop(symbol, cycle, "short")
        elif symbol["count"] == n and not tlast:
            symbol["state"] = "ended"
            self.drop(symbol, cycle, "long or tlast missing")
        elif symbol["count"] == n:
            symbol["state"] = "ended"
            self.admit(symbol, cycle)

    def symbol_item(self, item):
        self.symbol_count += 1
        carrier = item["carrier"]
        bank = item["bank"]
        index = item["index"]
        snr_db = item.get("snr_db", 30)
        sigma2 = item.get("sigma2", channel.noise_variance(snr_db))
        reserved = int(self.rng.integers(0, 1 << 26)) if item.get("reserved") == "random" else 0

        gap, cycle = self.take_gap(item.get("gap_before", 0))
        self.run_ring_until(self.cycle_ns(cycle))
        self.end_open_symbol(cycle, "short, cut by the next header")
        entry, reason = self.header(item, cycle)

        header_data = (reserved << 22) | (index << 18) | (bank << 17) | (carrier << 16) | sigma2
        self.emit(KIND_BEAT, gap, tuser=1, data=header_data)
        self.next_cycle = cycle + 1

        record = {"number": self.symbol_count, "carrier": carrier, "bank": bank, "index": index,
                  "header": cycle, "points": 0, "modulation": None, "outcome": None, "latency": 0, "beats": 0}
        self.symbols.append(record)

        n = item.get("points", 12)
        modulation = 1
        if entry is not None and entry["size"] < len(model.SIZES) and entry["modulation"] <= 4:
            n = model.SIZES[entry["size"]]
            modulation = entry["modulation"]
            record.update({"points": n, "modulation": modulation})

        length = item.get("length", "exact")
        if length == "short":
            count = n - int(self.rng.integers(1, min(8, n - 1) + 1))
        elif length == "long":
            count = n + int(self.rng.integers(1, 9))
        else:
            count = n
        if "impulse" in item:
            # every subcarrier zero but the first, all with one gain
            if length != "exact":
                raise ScenarioError("an impulse symbol has the exact length")
            impulse = item["impulse"]
            y_i = np.zeros(n, dtype=np.int64)
            y_q = np.zeros(n, dtype=np.int64)
            y_i[0], y_q[0] = impulse["first"]
            gain = np.full(n, impulse["gain"], dtype=np.int64)
            if not all(-32768 <= int(v) <= 32767 for v in impulse["first"]) or not 0 <= impulse["gain"] <= 65535:
                raise ScenarioError(f"impulse {impulse} does not fit the subcarrier fields")
        else:
            _, _, y_i, y_q, gain = channel.random_symbol(max(count, n), modulation, snr_db, self.rng)

        tlast_mode = item.get("tlast", "normal")
        if tlast_mode == "normal":
            last_index = count - 1
        elif tlast_mode == "early":
            last_index = count - 1 - int(self.rng.integers(1, min(4, count - 1) + 1))
        else:
            last_index = None

        symbol = {"carrier": carrier, "bank": bank, "index": index, "entry": entry, "sigma2": sigma2,
                  "y_i": y_i[:n], "y_q": y_q[:n], "gain": gain[:n], "count": 0, "record": record,
                  "state": "open"}
        if reason is not None:
            self.drop(symbol, cycle, reason)
            symbol["state"] = "ended"
        self.open_symbol = symbol

        random_gaps = item.get("beat_gaps", "none") == "random"
        for k in range(count):
            gap = item.get("gap_after_header", 0) if k == 0 else 0
            if random_gaps and self.rng.random() < 0.3:
                gap += int(self.rng.integers(1, 4))
            gap, cycle = self.take_gap(gap)
            self.run_ring_until(self.cycle_ns(cycle))
            tlast = 1 if k == last_index else 0
            data = ((int(gain[k]) & 0xFFFF) << 32) | ((int(y_q[k]) & 0xFFFF) << 16) | (int(y_i[k]) & 0xFFFF)
            self.emit(KIND_BEAT, gap, tlast=tlast, data=data)
            self.next_cycle = cycle + 1
            self.subcarrier(cycle, tlast)

    def core_reset(self, item):
        cycles = item["core_reset"]["cycles"]
        if cycles < 1:
            raise ScenarioError(f"core reset of {cycles} cycles")
        gap, start = self.take_gap(item["core_reset"].get("gap_before", 0))
        self.run_ring_until(self.cycle_ns(start))
        self.emit(KIND_CORE_RESET, gap, data=cycles)

        # symbol still filling
        symbol = self.open_symbol
        if symbol is not None and symbol["state"] == "open":
            symbol["state"] = "ended"
            symbol["record"]["outcome"] = "abandoned by core reset"
        self.open_symbol = None

        # accepted symbols lose every beat after the cut, whether in the output pass or still waiting
        cut = start + RESET_OUTPUT_CYCLES
        kept = []
        cut_records = []
        for beat in self.expected:
            if beat["cycle"] <= cut:
                kept.append(beat)
                continue
            record = beat["record"]
            record["beats"] -= 1
            record["latency"] = 0
            if not cut_records or cut_records[-1] is not record:
                cut_records.append(record)
        self.expected = kept
        for record in cut_records:
            if record["beats"] == 0:
                record["outcome"] = "accepted, abandoned by core reset before its output"
            else:
                record["outcome"] = (f"accepted, output cut by core reset after {record['beats']} of "
                                     f"{record['points'] // 2} beats")

        end = start + cycles + RESET_RELEASE_CYCLES
        self.resets.append((self.cycle_ns(start), self.cycle_ns(end)))
        self.status_changes.append((self.cycle_ns(start), self.cycle_ns(end)))
        for carrier in (0, 1):
            self.pointer_changes[carrier].append((self.cycle_ns(start), self.cycle_ns(end)))
        self.active = [0, 0]
        self.requested = [0, 0]
        self.drops = [0, 0]
        self.accepts = [0, 0]
        self.admission_free = None
        self.next_cycle = end
        self.meta.append(f"core reset in cycle {start} for {cycles} cycles, first beat accepted in cycle {end}")

    # scenario

    def run(self, scenario):
        initial = scenario.get("ring", [])
        if initial:
            self.ring_item(initial)
            if any("write" in frame or "table" in frame or "commit" in frame for frame in initial):
                self.emit(KIND_RING_IDLE, 0, data=SETTLE_RING_CYCLES)
                self.ring_free_ns += SETTLE_RING_CYCLES * RING_NS
        self.clock_origin_ns = self.ring_free_ns

        for item in scenario["items"]:
            if "symbol" in item:
                self.symbol_item(item["symbol"])
            elif "core_reset" in item:
                self.core_reset(item)
            elif "ring_reset" in item:
                self.ring_reset(item["ring_reset"]["cycles"])
            elif "ring" in item:
                self.ring_item(item["ring"])
            elif "idle" in item:
                self.idle(item["idle"])
            else:
                raise ScenarioError(f"unknown item {item}")

        self.emit(KIND_END, self.take_gap()[0])
        self.run_ring_until(float("inf"))

        # no later header ends it, so the block neither sends nor counts it
        symbol = self.open_symbol
        if symbol is not None and symbol["state"] == "open":
            symbol["record"]["outcome"] = "still open at the end of the stimulus"

    # files

    def write(self, directory):
        for record in self.symbols:
            if record["outcome"] is None:
                raise ScenarioError(f"symbol {record['number']} has no outcome")

        os.makedirs(directory, exist_ok=True)

        with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
            for gap, kind, tuser, tlast, data in self.stimulus:
                word = (gap << 80) | (kind << 72) | (tuser << 49) | (tlast << 48) | data
                handle.write(f"{word:024x}\n")

        with open(os.path.join(directory, "expected.hex"), "w") as handle:
            for beat in self.expected:
                w = beat["word"]
                word = (w["last"] << 182) | (w["id"] << 176) | (w["user"] << 144) | (w["keep"] << 128) | w["data"]
                handle.write(f"{word:048x}\n")

        with open(os.path.join(directory, "symbols.hex"), "w") as handle:
            for record in self.symbols:
                accepted = 1 if record["outcome"].startswith("accepted") else 0
                word = (accepted << 63) | (record["beats"] << 52) | (record["points"] << 40) | record["latency"]
                handle.write(f"{word:016x}\n")

        with open(os.path.join(directory, "ring_expect.hex"), "w") as handle:
            for word in self.ring_expect:
                handle.write(f"{word:08x}\n")

        with open(os.path.join(directory, "meta.txt"), "w") as handle:
            handle.write(f"case {self.name}, lanes {self.lanes}, {len(self.symbols)} symbols, "
                         f"{len(self.expected)} beats, {len(self.ring_expect)} ring responses\n")
            for record in self.symbols:
                modulation = "-" if record["modulation"] is None else model.MODULATION_NAMES[record["modulation"]]
                line = (f"symbol {record['number']:3d}  carrier {record['carrier']} bank {record['bank']} "
                        f"index {record['index']:2d}  header {record['header']:7d}  N {record['points']:4d} "
                        f"{modulation:9s}  {record['outcome']}")
                if record["outcome"].startswith("accepted"):
                    line += (f"  last {record['last']}  L {record['latency']}  beats {record['beats']}"
                             f"  D {record['distance']}  W {record['weight']}  tags {record['tags']}")
                handle.write(line + "\n")
            for line in self.meta:
                handle.write(line + "\n")


def generate(path, output_root):
    name = os.path.splitext(os.path.basename(path))[0]
    with open(path) as handle:
        scenario = json.load(handle)
    generator = Generator(scenario, name)
    generator.run(scenario)
    generator.write(os.path.join(output_root, name))
    accepted = sum(1 for record in generator.symbols if record["outcome"].startswith("accepted"))
    return f"{name}: {len(generator.symbols)} symbols, {accepted} accepted, {len(generator.expected)} beats"


def main():
    parser = argparse.ArgumentParser(description="turn tests/cases/*.json into vector folders")
    parser.add_argument("cases", nargs="*", help="scenario files (default every tests/cases/*.json)")
    parser.add_argument("--output", help="folder for the vector folders (default tests/cases)")
    arguments = parser.parse_args()

    cases_root = os.path.join(ROOT, "tests", "cases")
    output_root = arguments.output or cases_root
    paths = arguments.cases or sorted(glob.glob(os.path.join(cases_root, "*.json")))
    failed = False
    for path in paths:
        try:
            print(generate(path, output_root))
        except ScenarioError as error:
            failed = True
            print(f"{os.path.basename(path)}: {error}", file=sys.stderr)

    total = 0
    for folder, _, files in os.walk(output_root):
        total += sum(os.path.getsize(os.path.join(folder, f)) for f in files)
    print(f"{output_root} holds {total / 1e6:.2f} MB")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
