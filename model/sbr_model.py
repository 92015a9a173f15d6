# Split-bearer router reference model

from collections import OrderedDict
from dataclasses import dataclass, field

BEAT_BYTES = 32
NUM_BANKS = 4
BANK_BEARERS = 128
NUM_PEERS = 64
DATA_BEARERS = 512
CONFIG_BEARER = 1023
HEADER_BYTES = 51
CIPHER_OFFSET = 51
MAX_LENGTH = 9000

WINDOW_SNS = 128
INITIAL_DBS = 32
MAX_DBS = 1023
MAX_BIF = 0xFFFF
MAX_SIZE = 63
SN_MASK = 0xFFFFFF
COUNT_MASK = 0xFFFFFFFF

OP_WRITE = 1
OP_READ = 2

TGT_SETUP = 0
TGT_UPDATE = 1
TGT_WINDOW = 2
TGT_BITMAP = 3
TGT_BANK_CNT = 4
TGT_PEER = 8
TGT_HEADER_CNT = 9
TGT_TOP_CNT = 12

WRITE_TARGETS = (TGT_SETUP, TGT_UPDATE, TGT_PEER)
READ_TARGETS = (TGT_SETUP, TGT_UPDATE, TGT_WINDOW, TGT_BITMAP, TGT_BANK_CNT,
                TGT_PEER, TGT_HEADER_CNT, TGT_TOP_CNT)

MODE_DISABLED = 0
MODE_MN_ONLY = 1
MODE_SN_ONLY = 2
MODE_SPLIT = 3

MN = 0
SN = 1
LEG_NAMES = ("MN", "SN")

BANK_COUNTERS = ("packets_dropped", "reports_ignored", "overruns", "retired_sns")
HEADER_COUNTERS = ("peer_drops", "mn_packets", "sn_packets", "responses_sent")
TOP_COUNTERS = ("bearer_drops", "config_errors", "packets_in", "reports_in")


def payload_bytes(seed, length):
    return bytes((seed + 3 * i + (i >> 5)) & 0xFF for i in range(length))


def size_units(length):
    return min(MAX_SIZE, (length + BEAT_BYTES - 1) // BEAT_BYTES)


def fold(value):
    while value >> 16:
        value = (value & 0xFFFF) + (value >> 16)
    return value


def partial_checksum(tos, ttl, src_addr, dst_addr):
    words = [0x4500 | tos, 0, 0x4000, ttl * 256 + 17,
             src_addr >> 16, src_addr & 0xFFFF, dst_addr >> 16, dst_addr & 0xFFFF]
    return fold(sum(words))


def header_checksum(partial, total_length):
    return ~fold(partial + total_length) & 0xFFFF


def pack_counters(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * position)
    return word


# Word formats

@dataclass
class Policy:
    mode: int = MODE_DISABLED
    peer: list = field(default_factory=lambda: [0, 0])
    base_delay: list = field(default_factory=lambda: [0, 0])
    rate_shift: list = field(default_factory=lambda: [0, 0])

    @classmethod
    def from_word(cls, word):
        return cls(mode=word & 3,
                   peer=[(word >> 2) & 0x3F, (word >> 8) & 0x3F],
                   base_delay=[(word >> 14) & 0x1F, (word >> 23) & 0x1F],
                   rate_shift=[(word >> 19) & 0xF, (word >> 28) & 0xF])

    def word(self):
        return (self.mode | self.peer[MN] << 2 | self.peer[SN] << 8
                | self.base_delay[MN] << 14 | self.rate_shift[MN] << 19
                | self.base_delay[SN] << 23 | self.rate_shift[SN] << 28)


@dataclass
class Window:
    next_sn: int = 0
    delivered: int = 0xFF
    bif: int = 0
    dbs: int = INITIAL_DBS
    mean: int = 0

    def in_flight(self):
        return (self.next_sn - self.delivered - 1) % 256

    def is_open(self):
        return self.in_flight() < WINDOW_SNS

    def word(self):
        return (self.next_sn | self.delivered << 24 | self.bif << 32
                | self.dbs << 48 | self.mean << 58)


@dataclass
class Peer:
    src_addr: int = 0
    dst_addr: int = 0
    src_port: int = 0
    dst_port: int = 0
    tos: int = 0
    ttl: int = 64
    partial_checksum: int | None = None

    def __post_init__(self):
        if self.partial_checksum is None:
            self.partial_checksum = partial_checksum(self.tos, self.ttl,
                                                     self.src_addr, self.dst_addr)

    @classmethod
    def from_word(cls, word):
        return cls(src_addr=word & 0xFFFFFFFF,
                   dst_addr=(word >> 32) & 0xFFFFFFFF,
                   src_port=(word >> 64) & 0xFFFF,
                   dst_port=(word >> 80) & 0xFFFF,
                   tos=(word >> 96) & 0xFF,
                   ttl=(word >> 104) & 0xFF,
                   partial_checksum=(word >> 112) & 0xFFFF)

    def word(self):
        return (self.src_addr | self.dst_addr << 32 | self.src_port << 64
                | self.dst_port << 80 | self.tos << 96 | self.ttl << 104
                | self.partial_checksum << 112)


def setup_data(next_count, policy, mn_teid, sn_teid):
    return (next_count & COUNT_MASK) | policy.word() << 32 | mn_teid << 64 | sn_teid << 96


def config_word(opcode, target, index, tag=0, data=0):
    return (opcode & 0xF) | (target & 0xF) << 4 | (index & 0x3FF) << 8 | (tag & 0xFF) << 24 | data << 64


def report_word(bearer, leg, sn, dbs_bytes):
    return (bearer & 0x1FF) | (leg & 1) << 9 | (sn & SN_MASK) << 10 | (dbs_bytes & 0x3FFFFFFF) << 34


# Egress records

@dataclass
class Egress:
    stream: str
    bearer: int
    count: int
    offset: int
    data: bytes
    seed: int = 0
    paylen: int = 0
    defined: bool = True

    @property
    def total(self):
        return len(self.data)

    def head(self):
        return self.data[:min(self.total, HEADER_BYTES)]

    def line(self):
        if not self.defined:
            raise ValueError("expected output depends on undefined memory contents")
        return "E %s %d %08x %d %d %s %d %d" % (self.stream, self.bearer, self.count, self.offset,
                                                self.total, self.head().hex(), self.seed, self.paylen)


@dataclass
class Assignment:
    leg: int
    count: int
    sn: int
    rule: str
    overrun: bool = False
    retired: bool = False


@dataclass
class ReportResult:
    accepted: bool
    delivered: int = 0
    outstanding: int = 0


# Bearer and bank state

class Bearer:
    def __init__(self):
        self.configured = False
        self.next_count = 0
        self.policy = Policy()
        self.teid = [0, 0]
        self.windows = [Window(), Window()]
        self.bitmaps = [0, 0]
        self.outstanding = [OrderedDict(), OrderedDict()]
        self.lengths_seen = [set(), set()]

    def setup(self, data):
        self.configured = True
        self.next_count = data & COUNT_MASK
        self.update(data)
        self.windows = [Window(), Window()]
        self.bitmaps = [0, 0]
        self.outstanding = [OrderedDict(), OrderedDict()]
        self.lengths_seen = [set(), set()]

    def update(self, data):
        self.policy = Policy.from_word((data >> 32) & 0xFFFFFFFF)
        self.teid = [(data >> 64) & 0xFFFFFFFF, (data >> 96) & 0xFFFFFFFF]

    def context_word(self):
        return setup_data(self.next_count, self.policy, self.teid[MN], self.teid[SN])

    def exact_bif(self, leg):
        return sum(self.outstanding[leg].values())

    def bif_error(self, leg):
        return self.windows[leg].bif - self.exact_bif(leg)

    def set_bit(self, leg, sn):
        self.bitmaps[leg] |= 1 << (sn & 0x7F)

    def clear_bit(self, leg, sn):
        self.bitmaps[leg] &= ~(1 << (sn & 0x7F))

    # Drop the oldest outstanding SN, which must be the one being delivered or retired.
    def forget_oldest(self, leg, sn):
        oldest, _ = self.outstanding[leg].popitem(last=False)
        assert oldest & 0xFF == sn & 0xFF, "outstanding SN list out of step with the window"


class Bank:
    def __init__(self):
        self.bearers = [Bearer() for _ in range(BANK_BEARERS)]
        self.counters = dict.fromkeys(BANK_COUNTERS, 0)

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def choose_leg(self, bearer, size):
        policy = bearer.policy
        windows = bearer.windows
        open_legs = [leg for leg in (MN, SN) if windows[leg].is_open()]
        eligible = [leg for leg in open_legs
                    if windows[leg].bif + size <= windows[leg].dbs * 64]
        estimate = [policy.base_delay[leg] * 64 + (windows[leg].bif >> policy.rate_shift[leg])
                    for leg in (MN, SN)]

        def lower(legs):
            if len(legs) == 1:
                return legs[0]
            return MN if estimate[MN] <= estimate[SN] else SN

        # Single-leg modes
        if policy.mode != MODE_SPLIT:
            leg = MN if policy.mode == MODE_MN_ONLY else SN
            overrun = leg in open_legs and leg not in eligible
            return leg, "single", overrun

        # Split mode, in rule order
        full_legs = [leg for leg in (MN, SN) if leg not in open_legs]
        if bearer.next_count & 0xFF == 0xFF and len(full_legs) == 1:
            return full_legs[0], "probe", False
        if eligible:
            return lower(eligible), "eligible", False
        if open_legs:
            return lower(open_legs), "open", True
        return lower([MN, SN]), "full", False

    def assign(self, local, length):
        bearer = self.bearers[local]
        if not bearer.configured or bearer.policy.mode == MODE_DISABLED:
            self.count("packets_dropped")
            return None

        size = size_units(length)
        leg, rule, overrun = self.choose_leg(bearer, size)
        window = bearer.windows[leg]
        if overrun:
            self.count("overruns")

        # Retire the oldest SN of a full window
        retired = not window.is_open()
        if retired:
            window.delivered = (window.delivered + 1) & 0xFF
            bearer.clear_bit(leg, window.delivered)
            window.bif = max(0, window.bif - window.mean)
            bearer.forget_oldest(leg, window.delivered)
            self.count("retired_sns")

        # Assign COUNT and SN
        count = bearer.next_count
        sn = window.next_sn
        bearer.next_count = (count + 1) & COUNT_MASK
        window.next_sn = (sn + 1) & SN_MASK
        window.bif = min(MAX_BIF, window.bif + size)
        bearer.set_bit(leg, sn)
        if window.mean == 0:
            window.mean = size
        else:
            settle = 3 if size > window.mean else 0
            window.mean = (3 * window.mean + size + settle) >> 2
        bearer.outstanding[leg][sn] = size
        bearer.lengths_seen[leg].add(size)
        return Assignment(leg, count, sn, rule, overrun, retired)

    def report(self, local, leg, sn, dbs_bytes):
        bearer = self.bearers[local]
        if not bearer.configured:
            self.count("reports_ignored")
            return ReportResult(False)

        window = bearer.windows[leg]
        in_flight = window.in_flight()
        outstanding = (window.next_sn - 1 - sn) & SN_MASK
        if outstanding > in_flight:
            self.count("reports_ignored")
            return ReportResult(False)

        # Deliver the newly confirmed SNs
        delivered = (sn - window.delivered) & 0xFF
        for step in range(1, delivered + 1):
            confirmed = (window.delivered + step) & 0xFF
            bearer.clear_bit(leg, confirmed)
            bearer.forget_oldest(leg, confirmed)
        window.delivered = sn & 0xFF
        window.dbs = min(MAX_DBS, dbs_bytes >> 11)
        window.bif = min(MAX_BIF, outstanding * window.mean)
        return ReportResult(True, delivered, outstanding)


# Whole router

class Router:
    def __init__(self):
        self.banks = [Bank() for _ in range(NUM_BANKS)]
        self.peers = [Peer() for _ in range(NUM_PEERS)]
        self.peer_valid = [False] * NUM_PEERS
        self.header_counters = dict.fromkeys(HEADER_COUNTERS, 0)
        self.top_counters = dict.fromkeys(TOP_COUNTERS, 0)
        self.assignments = []

    # Core reset and memory test both leave this state.
    def reset(self):
        for bank in self.banks:
            bank.counters = dict.fromkeys(BANK_COUNTERS, 0)
            for bearer in bank.bearers:
                bearer.configured = False
        self.peer_valid = [False] * NUM_PEERS
        self.header_counters = dict.fromkeys(HEADER_COUNTERS, 0)
        self.top_counters = dict.fromkeys(TOP_COUNTERS, 0)

    def bearer(self, number):
        return self.banks[number & 3].bearers[number >> 2]

    def count_top(self, name):
        self.top_counters[name] = (self.top_counters[name] + 1) & 0xFFFFFFFF

    def count_header(self, name):
        self.header_counters[name] = (self.header_counters[name] + 1) & 0xFFFFFFFF

    # Ingress packet

    def packet(self, bearer, length, seed=0):
        if bearer == CONFIG_BEARER:
            raise ValueError("configuration packets go through config()")
        if bearer >= DATA_BEARERS:
            self.count_top("bearer_drops")
            return []
        if not 1 <= length <= MAX_LENGTH:
            self.count_top("config_errors")
            return []
        self.count_top("packets_in")

        bank = self.banks[bearer & 3]
        assignment = bank.assign(bearer >> 2, length)
        if assignment is None:
            return []
        self.assignments.append((bearer, length, assignment))

        context = bank.bearers[bearer >> 2]
        peer_index = context.policy.peer[assignment.leg]
        if not self.peer_valid[peer_index]:
            self.count_header("peer_drops")
            return []

        stream = LEG_NAMES[assignment.leg]
        self.count_header("mn_packets" if assignment.leg == MN else "sn_packets")
        header = self.outer_header(self.peers[peer_index], length, context.teid[assignment.leg],
                                   assignment.sn, assignment.count)
        data = header + payload_bytes(seed, length)
        return [Egress(stream, bearer, assignment.count, CIPHER_OFFSET, data, seed, length)]

    def outer_header(self, peer, length, teid, sn, count):
        total = HEADER_BYTES + length
        header = bytearray(HEADER_BYTES)

        # IPv4
        header[0] = 0x45
        header[1] = peer.tos
        header[2:4] = total.to_bytes(2, "big")
        header[6:8] = (0x4000).to_bytes(2, "big")
        header[8] = peer.ttl
        header[9] = 17
        header[10:12] = header_checksum(peer.partial_checksum, total).to_bytes(2, "big")
        header[12:16] = peer.src_addr.to_bytes(4, "big")
        header[16:20] = peer.dst_addr.to_bytes(4, "big")

        # UDP
        header[20:22] = peer.src_port.to_bytes(2, "big")
        header[22:24] = peer.dst_port.to_bytes(2, "big")
        header[24:26] = (31 + length).to_bytes(2, "big")

        # GTP-U with NR RAN container
        header[28] = 0x34
        header[29] = 0xFF
        header[30:32] = (15 + length).to_bytes(2, "big")
        header[32:36] = teid.to_bytes(4, "big")
        header[39] = 0x84
        header[40] = 2
        header[43:46] = sn.to_bytes(3, "big")

        # PDCP data PDU, 18-bit SN
        header[48] = 0x80 | ((count >> 16) & 3)
        header[49] = (count >> 8) & 0xFF
        header[50] = count & 0xFF
        return bytes(header)

    # Configuration packet, one operation per beat

    def config_packet(self, words, length):
        responses = []
        for number, word in enumerate(words):
            if number == len(words) - 1 and length != BEAT_BYTES * len(words):
                self.count_top("config_errors")
            else:
                responses += self.config(word)
        return responses

    def config(self, word):
        opcode = word & 0xF
        target = (word >> 4) & 0xF
        index = (word >> 8) & 0x3FF
        tag = (word >> 24) & 0xFF
        data = (word >> 64) & ((1 << 128) - 1)

        if not self.config_legal(opcode, target, index):
            self.count_top("config_errors")
            return []

        if opcode == OP_WRITE:
            self.config_write(target, index, data)
            return []

        status, value = self.config_read(target, index)
        beat = OP_READ | target << 4 | index << 8 | tag << 24 | status << 32
        defined = value is not None
        if defined:
            beat |= value << 128
        self.count_header("responses_sent")
        return [Egress("MN", CONFIG_BEARER, 0, 0, beat.to_bytes(BEAT_BYTES, "little"),
                       defined=defined)]

    @staticmethod
    def config_legal(opcode, target, index):
        if opcode == OP_WRITE:
            targets = WRITE_TARGETS
        elif opcode == OP_READ:
            targets = READ_TARGETS
        else:
            return False
        if target not in targets:
            return False
        if target in (TGT_SETUP, TGT_UPDATE, TGT_WINDOW):
            return index < DATA_BEARERS
        if target == TGT_BANK_CNT:
            return index < NUM_BANKS
        if target == TGT_PEER:
            return index < NUM_PEERS
        if target in (TGT_HEADER_CNT, TGT_TOP_CNT):
            return index == 0
        return True

    def config_write(self, target, index, data):
        if target == TGT_PEER:
            self.peers[index] = Peer.from_word(data)
            self.peer_valid[index] = True
            return
        bearer = self.bearer(index)
        if target == TGT_SETUP:
            bearer.setup(data)
        elif bearer.configured:
            bearer.update(data)
        else:
            self.banks[index & 3].count("packets_dropped")

    # Return the status bit and the read data, 0 when the status bit is set.
    def config_read(self, target, index):
        if target == TGT_BANK_CNT:
            counters = self.banks[index & 3].counters
            return 0, pack_counters(counters[name] for name in BANK_COUNTERS)
        if target == TGT_HEADER_CNT:
            return 0, pack_counters(self.header_counters[name] for name in HEADER_COUNTERS)
        if target == TGT_TOP_CNT:
            return 0, pack_counters(self.top_counters[name] for name in TOP_COUNTERS)
        if target == TGT_PEER:
            if not self.peer_valid[index]:
                return 1, 0
            return 0, self.peers[index].word()

        bearer = self.bearer(index & 0x1FF)
        if not bearer.configured:
            return 1, 0
        if target == TGT_WINDOW:
            return 0, bearer.windows[MN].word() | bearer.windows[SN].word() << 64
        if target == TGT_BITMAP:
            return 0, bearer.bitmaps[(index >> 9) & 1]
        return 0, bearer.context_word()

    # Feedback report

    def report(self, word):
        self.count_top("reports_in")
        bearer = word & 0x1FF
        leg = (word >> 9) & 1
        sn = (word >> 10) & SN_MASK
        dbs_bytes = (word >> 34) & 0x3FFFFFFF
        return self.banks[bearer & 3].report(bearer >> 2, leg, sn, dbs_bytes)

    # Estimate error

    def bif_error(self, bearer, leg):
        context = self.bearer(bearer)
        return context.windows[leg].bif, context.exact_bif(leg)

    def error_bound(self, bearer, leg):
        sizes = self.bearer(bearer).lengths_seen[leg]
        if not sizes:
            return 0
        return WINDOW_SNS * (max(sizes) - min(sizes) + 1)
