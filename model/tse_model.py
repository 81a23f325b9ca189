#!/usr/bin/env python3
# =============================================================================
# tse_model.py : reference model of frames, demapping and read scheduling
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Shared constants
# -----------------------------------------------------------------------------
PKG_PATH = Path(__file__).resolve().parent.parent / "rtl" / "tse_pkg.sv"


def read_package(path=PKG_PATH):
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
    values = {name: int(value) for name, value in pattern.findall(path.read_text())}
    needed = ["NUM_INSTANCES", "NUM_LANES", "NUM_SLOTS", "ROW_WORDS", "FRAME_ROWS",
              "FRAME_WORDS", "MF_FRAMES", "MF_ROUNDS", "RING_DEPTH",
              "DSK_AVAIL_MIN", "DSK_TO_REQUEST", "READ_LATENCY"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise SystemExit(f"{path}: missing {', '.join(missing)}")
    return values


PKG = read_package()
INSTANCES = PKG["NUM_INSTANCES"]
LANES = PKG["NUM_LANES"]
SLOTS = PKG["NUM_SLOTS"]
ROW_WORDS = PKG["ROW_WORDS"]
ROWS = PKG["FRAME_ROWS"]
FRAME_WORDS = PKG["FRAME_WORDS"]
MF_FRAMES = PKG["MF_FRAMES"]
MF_ROUNDS = PKG["MF_ROUNDS"]
RING_DEPTH = PKG["RING_DEPTH"]
DSK_AVAIL_MIN = PKG["DSK_AVAIL_MIN"]
DSK_TO_REQUEST = PKG["DSK_TO_REQUEST"]
READ_LATENCY = PKG["READ_LATENCY"]

ROW_PAYLOAD = ROW_WORDS - 1
MF_PAYLOAD = ROW_PAYLOAD * ROWS * MF_FRAMES
WORD_RATE = 0.8223
WINDOW = 4
STATUS_LOOP = 3

assert MF_PAYLOAD == MF_ROUNDS * SLOTS

# -----------------------------------------------------------------------------
# Overhead fields
# -----------------------------------------------------------------------------
OA1 = 0xF6
OA2 = 0x28
CTRL_IDLE, CTRL_ADD, CTRL_REMOVE, CTRL_NORM = range(4)


def crc6(data16):
    """CRC-6 of JC1 and JC2, x^6 + x^3 + x^2 + x + 1, zero start, MSB first."""
    crc = 0
    for bit in range(15, -1, -1):
        feedback = ((data16 >> bit) & 1) ^ ((crc >> 5) & 1)
        crc = (crc << 1) & 0x3F
        if feedback:
            crc ^= 0x0F
    return crc


def cm_bytes(cm, ii=0, di=0):
    jc1 = (cm >> 2) & 0xFF
    jc2 = ((cm & 3) << 6) | (ii << 5) | (di << 4)
    jc3 = crc6((jc1 << 8) | jc2) << 2
    return jc1, jc2, jc3


def resize_bytes(ctrl=CTRL_IDLE, tpid=0, tscc=0, ncs=0, tsgs=0, bwr=0, rp=0):
    jc4 = (ctrl << 6) | (tpid & 0x3F)
    jc5 = (tscc << 7) | (ncs << 6) | (tsgs << 5) | (bwr << 4) | (rp << 3)
    return jc4, jc5


def is_data(entity, cm):
    """GMP decision for entity 1 to 952 of a multiframe."""
    return (entity * cm) % MF_ROUNDS < cm


def words_to_int(byte_list):
    return int.from_bytes(bytes(byte_list), "big")


# -----------------------------------------------------------------------------
# Owner map and channel configuration
# -----------------------------------------------------------------------------
class OwnerMap:
    """Channel and lane of every (slot, instance) pair."""

    def __init__(self, entries=None):
        self.entries = dict(entries or {})

    @classmethod
    def from_json(cls, items):
        return cls({(item["slot"], item["instance"]): (item["lane"], item["channel"])
                    for item in items})

    def lane_list(self, lane):
        pairs = [pair for pair, (owner_lane, _) in self.entries.items() if owner_lane == lane]
        return sorted(pairs)

    def channel_of(self, slot, instance):
        owner = self.entries.get((slot, instance))
        return None if owner is None else owner[1]

    def channels(self):
        return sorted({channel for _, channel in self.entries.values()})

    def cm_slot(self, channel):
        pairs = [pair for pair, (_, owner) in self.entries.items() if owner == channel]
        return max(pairs) if pairs else None

    def check(self, num_channels):
        errors = []
        for lane in range(LANES):
            pairs = self.lane_list(lane)
            channels = {self.entries[pair][1] for pair in pairs}
            if len(pairs) > SLOTS:
                errors.append(f"lane {lane} carries {len(pairs)} slots")
            if len(channels) > num_channels // 4:
                errors.append(f"lane {lane} carries {len(channels)} channels")
        return errors


class ChannelPlan:
    """Cm of every channel in every multiframe, and the resize overhead sent."""

    def __init__(self, cm_by_mf, cm_init=None, resize=None, crc_errors=None):
        self.cm_by_mf = cm_by_mf
        self.cm_init = cm_init or {}
        self.resize = resize or {}
        self.crc_errors = set(crc_errors or [])

    def cm(self, channel, mf):
        values = self.cm_by_mf[channel]
        return values[min(mf, len(values) - 1)]

    def cm_applied(self, channel, mf):
        """Cm that the transmitter applies in multiframe mf."""
        if mf == 0:
            return self.cm_init.get(channel)
        return self.cm(channel, mf)


# -----------------------------------------------------------------------------
# Frame generation
# -----------------------------------------------------------------------------
def client_word(channel, count):
    return (0xC0DE << 112) | (channel << 96) | count


STUFF_WORD = 0x5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A


def generate_lines(owner_map, plan, multiframes, start_mfas=0):
    """Word streams of every instance, frame aligned, from multiframe 0."""
    lines = [[] for _ in range(INSTANCES)]
    counters = {channel: 0 for channel in owner_map.channels()}

    for mf in range(multiframes):
        # payload of the multiframe: words[round][slot][instance]
        payload = {}
        for round_number in range(MF_ROUNDS):
            for slot in range(SLOTS):
                for instance in range(INSTANCES):
                    channel = owner_map.channel_of(slot, instance)
                    cm = None if channel is None else plan.cm_applied(channel, mf)
                    if channel is not None and cm is not None and is_data(round_number + 1, cm):
                        payload[(round_number, slot, instance)] = client_word(channel, counters[channel])
                        counters[channel] += 1
                    else:
                        payload[(round_number, slot, instance)] = STUFF_WORD

        # frames of every instance
        for frame in range(MF_FRAMES):
            mfas = (start_mfas + mf * MF_FRAMES + frame) % 256
            for instance in range(INSTANCES):
                overhead = [[0] * 16 for _ in range(ROWS)]
                overhead[0][0:3] = [OA1] * 3
                overhead[0][3:6] = [OA2] * 3
                overhead[0][6] = mfas
                overhead[3][15] = frame

                owner = owner_map.channel_of(frame, instance)
                if owner is not None and owner_map.cm_slot(owner) == (frame, instance):
                    jc1, jc2, jc3 = cm_bytes(plan.cm(owner, mf + 1))
                    if (owner, mf) in plan.crc_errors:
                        jc3 ^= 0x04
                    overhead[0][15] = jc1
                    overhead[1][15] = jc2
                    overhead[2][15] = jc3

                jc4, jc5 = resize_bytes(**plan.resize.get((mf, frame, instance), {}))
                overhead[0][14] = jc4
                overhead[1][14] = jc5

                for row in range(ROWS):
                    lines[instance].append(words_to_int(overhead[row]))
                    base = ((frame * ROWS) + row) * ROW_PAYLOAD
                    for column in range(ROW_PAYLOAD):
                        index = base + column
                        lines[instance].append(payload[(index // SLOTS, index % SLOTS, instance)])
    return lines


def shift_bytes(words, offset, fill=0x00):
    """Stream delayed by offset bytes, as the aligner receives it."""
    data = bytes([fill] * offset) + b"".join(word.to_bytes(16, "big") for word in words)
    data = data[: len(data) - len(data) % 16]
    return [int.from_bytes(data[i:i + 16], "big") for i in range(0, len(data), 16)]


# -----------------------------------------------------------------------------
# Reference demapper
# -----------------------------------------------------------------------------
def find_alignment(words):
    """Byte offset of the first frame whose successor also has FAS and OMFI 0."""
    data = b"".join(word.to_bytes(16, "big") for word in words)
    fas = bytes([OA1] * 3 + [OA2] * 3)
    frame_bytes = FRAME_WORDS * 16
    start = data.find(fas)
    while start >= 0:
        follow = data[start + frame_bytes:start + frame_bytes + 6]
        omfi = data[start + 3 * ROW_WORDS * 16 + 15] & 0x1F if start + frame_bytes <= len(data) else None
        if follow == fas and omfi == 0:
            return start
        start = data.find(fas, start + 1)
    raise ValueError("no multiframe start found")


def realign(words):
    offset = find_alignment(words)
    data = b"".join(word.to_bytes(16, "big") for word in words)[offset:]
    data = data[: len(data) - len(data) % 16]
    return [int.from_bytes(data[i:i + 16], "big") for i in range(0, len(data), 16)]


def demap(lines, owner_map, cm_init=None, multiframes=None):
    """Words each lane delivers, as (channel, word), in client order."""
    cm_init = cm_init or {}
    aligned = [realign(words) for words in lines]
    mf_words = MF_FRAMES * FRAME_WORDS
    complete = min(len(words) for words in aligned) // mf_words
    if multiframes is None:
        multiframes = complete
    if multiframes > complete:
        raise ValueError(f"{complete} complete multiframes, {multiframes} asked")

    cm_now = dict(cm_init)
    lanes = {lane: [] for lane in range(LANES)}
    stats = {"crc_errors": 0, "cm_reports": 0}
    lane_lists = {lane: owner_map.lane_list(lane) for lane in range(LANES)}

    for mf in range(multiframes):
        base = mf * mf_words
        grid = {}
        cm_next = dict(cm_now)
        for instance, words in enumerate(aligned):
            for frame in range(MF_FRAMES):
                frame_base = base + frame * FRAME_WORDS
                rows = [words[frame_base + row * ROW_WORDS].to_bytes(16, "big") for row in range(ROWS)]
                owner = owner_map.channel_of(frame, instance)
                if owner is not None and owner_map.cm_slot(owner) == (frame, instance):
                    jc1, jc2, jc3 = rows[0][15], rows[1][15], rows[2][15]
                    stats["cm_reports"] += 1
                    if crc6((jc1 << 8) | jc2) == jc3 >> 2:
                        cm_next[owner] = (jc1 << 2) | (jc2 >> 6)
                    else:
                        stats["crc_errors"] += 1
                for row in range(ROWS):
                    row_base = frame_base + row * ROW_WORDS + 1
                    index_base = (frame * ROWS + row) * ROW_PAYLOAD
                    for column in range(ROW_PAYLOAD):
                        index = index_base + column
                        grid[(index // SLOTS, index % SLOTS, instance)] = words[row_base + column]

        for lane, pairs in lane_lists.items():
            for round_number in range(MF_ROUNDS):
                for slot, instance in pairs:
                    channel = owner_map.channel_of(slot, instance)
                    cm = cm_now.get(channel)
                    if cm is not None and is_data(round_number + 1, cm):
                        lanes[lane].append((channel, grid[(round_number, slot, instance)]))
        cm_now = cm_next
    return lanes, stats


def expected_lanes(owner_map, plan, multiframes):
    """Words each lane must deliver, straight from the channel plan."""
    lanes = {lane: [] for lane in range(LANES)}
    counters = {channel: 0 for channel in owner_map.channels()}
    for mf in range(multiframes):
        for round_number in range(MF_ROUNDS):
            for slot in range(SLOTS):
                for instance in range(INSTANCES):
                    owner = owner_map.entries.get((slot, instance))
                    if owner is None:
                        continue
                    lane, channel = owner
                    cm = plan.cm_applied(channel, mf)
                    if cm is not None and is_data(round_number + 1, cm):
                        lanes[lane].append((channel, client_word(channel, counters[channel])))
                        counters[channel] += 1
    return lanes


# -----------------------------------------------------------------------------
# Input patterns and the common deskew read
# -----------------------------------------------------------------------------
def smooth_arrivals(cycles, rate=WORD_RATE):
    return [int((t + 1) * rate) - int(t * rate) for t in range(cycles)]


def bounded_arrivals(cycles, rate=WORD_RATE, bound=16):
    """Full-rate bursts and gaps that keep every window within the bound."""
    pattern = []
    excess = 0.0
    burst = True
    for _ in range(cycles):
        if burst and excess + 1 - rate > bound:
            burst = False
        elif not burst and excess - rate < 0:
            burst = True
        word = 1 if burst else 0
        excess += word - rate
        pattern.append(word)
    return pattern


def long_burst_arrivals(cycles, burst_cycles=500, rate=WORD_RATE):
    """Full-rate bursts of burst_cycles, then a gap back to the mean."""
    pattern = []
    excess = 0.0
    run = 0
    burst = True
    for _ in range(cycles):
        if burst and run == burst_cycles:
            burst = False
        elif not burst and excess - rate < 0:
            burst = True
            run = 0
        word = 1 if burst else 0
        run += word
        excess += word - rate
        pattern.append(word)
    return pattern


def window_excess(pattern, rate=WORD_RATE):
    """Largest deviation from the mean over any window of the pattern."""
    level = 0.0
    low = high = 0.0
    worst = 0.0
    for word in pattern:
        level += word - rate
        worst = max(worst, level - low, high - level)
        low = min(low, level)
        high = max(high, level)
    return worst


def deskew_reads(arrivals):
    """dsk_read of the common read for arrivals of the latest instance."""
    reads = []
    seen = [0] * (STATUS_LOOP + 1)
    arrived = 0
    read = 0
    for word in arrivals:
        arrived += word
        seen.append(arrived)
        visible = seen[-1 - STATUS_LOOP]
        take = 1 if visible - read >= DSK_AVAIL_MIN else 0
        read += take
        reads.append(take)
    return reads


# -----------------------------------------------------------------------------
# Read scheduler
# -----------------------------------------------------------------------------
def payload_position(payload_index):
    """Deskew read index of a payload word counted from the first multiframe."""
    return (payload_index // ROW_PAYLOAD) * ROW_WORDS + payload_index % ROW_PAYLOAD + 1


class ReadScheduler:
    """Lane windows, two-pass oldest-first matching and resequencing."""

    def __init__(self, lane_pairs, window=WINDOW, latency=READ_LATENCY,
                 to_request=DSK_TO_REQUEST, ring_depth=RING_DEPTH):
        self.lists = [sorted(pairs) for pairs in lane_pairs]
        self.window = window
        self.latency = latency
        self.to_request = to_request
        self.ring_depth = ring_depth

    def word(self, lane, number):
        pairs = self.lists[lane]
        round_number, entry = divmod(number, len(pairs))
        slot, instance = pairs[entry]
        key = (round_number * SLOTS + slot) * INSTANCES + instance
        position = payload_position(round_number * SLOTS + slot)
        return key, instance, position, round_number, slot

    def run(self, reads, warmup=0):
        cycles = len(reads)
        read_total = [0] * (cycles + 1)
        for t, take in enumerate(reads):
            read_total[t + 1] = read_total[t] + take

        def reads_through(t):
            return read_total[max(0, min(t, cycles - 1) + 1)] if t >= 0 else 0

        lanes = [lane for lane in range(LANES) if self.lists[lane]]
        head = {lane: 0 for lane in lanes}
        arrival = {lane: [None] * self.window for lane in lanes}
        cache = {lane: {} for lane in lanes}

        def info(lane, number):
            table = cache[lane]
            if number not in table:
                if len(table) > 4 * self.window:
                    for old in [n for n in table if n < head[lane]]:
                        del table[old]
                table[number] = self.word(lane, number)
            return table[number]

        granted_total = 0
        granted_after_warmup = 0
        delivered = 0
        peak_lag = 0
        overruns = 0
        first_overrun = None

        for t in range(cycles):
            written = reads_through(t - self.to_request)

            # candidates in window order, which is client order
            candidates = {}
            for lane in lanes:
                slots = arrival[lane]
                found = []
                for w in range(self.window):
                    number = head[lane] + w
                    if slots[number % self.window] is not None:
                        continue
                    key, instance, position, _, _ = info(lane, number)
                    if position < written:
                        found.append((key, instance, number))
                candidates[lane] = found

            # pass 1, then pass 2 on slices that granted nothing
            grants = {}
            busy = set()
            for step in (1, 2):
                offers = {}
                for lane in lanes:
                    if lane in grants:
                        continue
                    for key, instance, number in candidates[lane]:
                        if step == 1 or instance not in busy:
                            offer = offers.get(instance)
                            if offer is None or key < offer[0]:
                                offers[instance] = (key, lane, number)
                            break
                for instance, (key, lane, number) in offers.items():
                    grants[lane] = number
                    busy.add(instance)

            # requests leave, and the ring lag is taken at the SRAM read
            sram_written = reads_through(t + 2 - self.to_request - 1)
            for lane, number in grants.items():
                arrival[lane][number % self.window] = t + self.latency
                _, _, position, round_number, slot = info(lane, number)
                granted_total += 1
                if t >= warmup:
                    granted_after_warmup += 1
                newest = self.newest_round(sram_written, slot)
                lag = newest - round_number
                peak_lag = max(peak_lag, lag)
                if lag >= self.ring_depth:
                    overruns += 1
                    if first_overrun is None:
                        first_overrun = t

            # drain one word a lane in order
            for lane in lanes:
                slot_index = head[lane] % self.window
                ready = arrival[lane][slot_index]
                if ready is not None and ready <= t:
                    arrival[lane][slot_index] = None
                    head[lane] += 1
                    delivered += 1

        measured = cycles - warmup
        return {
            "cycles": cycles,
            "reads": read_total[cycles],
            "granted": granted_total,
            "delivered": delivered,
            "words_per_kcycle": 1000.0 * granted_after_warmup / measured if measured else 0.0,
            "peak_lag_rounds": peak_lag,
            "overruns": overruns,
            "first_overrun": first_overrun,
        }

    @staticmethod
    def newest_round(read_count, slot):
        """Newest round of the slot written in the first read_count reads."""
        if read_count <= 0:
            return -1
        rows, column = divmod(read_count, ROW_WORDS)
        payload = rows * ROW_PAYLOAD + max(0, column - 1)
        if payload <= slot:
            return -1
        return (payload - 1 - slot) // SLOTS


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def default_setup(multiframes):
    """Four channels of unequal size over two instances, Cm near full rate."""
    entries = {}
    sizes = {0: 10, 1: 6, 2: 3, 3: 1}
    slot = 0
    for channel, size in sizes.items():
        for _ in range(size):
            instance, index = divmod(slot, SLOTS)
            entries[(index, instance)] = (channel % LANES, channel)
            slot += 1
    owner_map = OwnerMap(entries)
    cm_by_mf = {channel: [940 + 3 * channel - 5 * (mf % 3) for mf in range(multiframes + 1)]
                for channel in sizes}
    plan = ChannelPlan(cm_by_mf, cm_init={channel: values[0] for channel, values in cm_by_mf.items()})
    return owner_map, plan


def command_demap(args):
    owner_map, plan = default_setup(args.multiframes)
    if args.config:
        config = json.loads(Path(args.config).read_text())
        owner_map = OwnerMap.from_json(config["map"])
        plan = ChannelPlan({int(k): v for k, v in config["cm"].items()},
                           cm_init={int(k): v for k, v in config.get("cm_init", {}).items()})
    if args.crc_error is not None:
        plan.crc_errors.add((args.crc_error, 0))
    lines = generate_lines(owner_map, plan, args.multiframes + 1)
    lines = [shift_bytes(words, (3 * instance + args.offset) % 16, 0x00)
             for instance, words in enumerate(lines)]
    got, stats = demap(lines, owner_map, plan.cm_init, args.multiframes)
    want = expected_lanes(owner_map, plan, args.multiframes)
    failures = 0
    for lane in range(LANES):
        same = got[lane] == want[lane]
        failures += 0 if same else 1
        print(f"lane {lane}: {len(got[lane])} words, expected {len(want[lane])}, "
              f"{'match' if same else 'MISMATCH'}")
    print(f"Cm reports {stats['cm_reports']}, CRC errors {stats['crc_errors']}")
    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for instance, words in enumerate(lines):
            (out / f"line{instance}.hex").write_text("".join(f"{w:032x}\n" for w in words))
        for lane in range(LANES):
            (out / f"lane{lane}.hex").write_text(
                "".join(f"{channel:02x} {word:032x}\n" for channel, word in want[lane]))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Barreleye-TSE reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    demap_parser = sub.add_parser("demap", help="generate frames, demap them and compare")
    demap_parser.add_argument("--multiframes", type=int, default=3)
    demap_parser.add_argument("--offset", type=int, default=5)
    demap_parser.add_argument("--crc-error", type=int, metavar="CHANNEL",
                              help="corrupt the CRC of the channel's first Cm report")
    demap_parser.add_argument("--config")
    demap_parser.add_argument("--out")
    args = parser.parse_args(argv)
    if args.command == "demap":
        return command_demap(args)
    return 2


if __name__ == "__main__":
    sys.exit(main())
