#!/usr/bin/env python3

import argparse
import sys
from collections import deque

# SIZES AND CODES
GROUPS = 24
BANKS = 4
SETS = 256
WAYS = 8
JOBS_PER_BANK = 16
ALL_GROUPS = (1 << GROUPS) - 1

RDSHARED, RDOWN = 0, 1
HRSP_SHARED, HRSP_EXCLUSIVE, HRSP_REJECTED = 0, 1, 2
SNP_CUR, SNP_DATA, SNP_INV = 0, 1, 2
MEMRD, BICONFLICT = 0, 1
META_SHARED, META_ANY = 0, 1
BIRSP_I, BIRSP_S, BIRSP_E = 0, 1, 2
BISNP_CUR, BISNP_DATA, BISNP_INV = 0, 1, 2
NDR_CMP, NDR_CMP_S, NDR_CMP_E, NDR_BICONFACK = 0, 1, 2, 3
DIR_I, DIR_S, DIR_A, DIR_T, DIR_POISONED = 0, 1, 2, 3, 7

# HASH


def bank_of(addr):
    return (addr ^ (addr >> 10) ^ (addr >> 20) ^ (addr >> 30)) & 3


def set_of(addr):
    return (addr >> 2) & 0xFF


def tag_of(addr):
    return (addr >> 10) & ((1 << 30) - 1)


def line_address(bank, set_index, tag):
    upper = (tag << 10) | (set_index << 2)
    low = bank ^ ((upper >> 10) & 3) ^ ((upper >> 20) & 3) ^ ((upper >> 30) & 3)
    return upper | low


# SEC-DED
# Hamming code over the 57 data bits at the codeword positions that are not powers of two, check bits in
# word bits 62 to 57 and an overall parity bit in bit 63.
DATA_POSITIONS = [position for position in range(1, 64) if position & (position - 1)]


def check_bits(data):
    check = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            check ^= position
    return check


def parity(value):
    return bin(value).count("1") & 1


def ecc_encode(data):
    check = check_bits(data)
    overall = parity(data) ^ parity(check)
    return data | (check << 57) | (overall << 63)


def ecc_decode(word):
    data = word & ((1 << 57) - 1)
    stored = (word >> 57) & 0x3F
    syndrome = stored ^ check_bits(data)
    odd = parity(word)
    if syndrome == 0 and not odd:
        return "clean", data
    if odd:
        if syndrome in DATA_POSITIONS:
            data ^= 1 << DATA_POSITIONS.index(syndrome)
        return "corrected", data
    return "double", None


def pack_entry(tag, state, presence):
    return ecc_encode(tag | (state << 30) | (presence << 33))


def unpack_entry(data):
    return data & ((1 << 30) - 1), (data >> 30) & 7, (data >> 33) & ALL_GROUPS


def bits(mask):
    return [group for group in range(GROUPS) if (mask >> group) & 1]


# SLICE STATE


class Entry:
    def __init__(self, index, sequence, addr, group, opcode, host_tag):
        self.index = index
        self.sequence = sequence
        self.addr = addr
        self.group = group
        self.opcode = opcode
        self.host_tag = host_tag
        self.phase = "wait"          # wait, out
        self.way = None
        self.had_presence = False
        self.cmp = None              # NDR opcode once arrived
        self.data = None
        self.hrsp_sent = False
        self.handshake = False
        self.ack_pending = False
        self.cmp_before_ack = False


class Bisnp:
    def __init__(self, sequence, addr, opcode, tag):
        self.sequence = sequence
        self.addr = addr
        self.opcode = opcode
        self.tag = tag
        self.entry = None            # entry it is parked on or waits for
        self.state = "new"           # new, parked, wait_retire, wait_set, ready, job
        self.before_read = None      # entry it was ordered before


class Job:
    def __init__(self, job_id, kind, addr, way, opcode, targets, prior):
        self.job_id = job_id
        self.kind = kind             # bisnp, evict, recall
        self.addr = addr
        self.way = way
        self.opcode = opcode
        self.targets = targets
        self.waiting = targets
        self.prior = prior
        self.dirty = None
        self.bisnp = None
        self.kept_group = None
        self.writeback = False


class Bank:
    def __init__(self, number, depth):
        self.number = number
        self.depth = depth
        self.ways = [[0] * WAYS for _ in range(SETS)]
        self.entries = {}
        self.slots = [None] * JOBS_PER_BANK
        self.host_queue = deque()
        self.corrected = 0
        self.uncorrected = 0


class Slice:
    def __init__(self, depth=96, victim=None, reads_first=True):
        self.depth = depth
        self.victim_choice = victim or (lambda candidates: candidates[0])
        self.reads_first = reads_first
        self.out = []
        self.enable = False
        self.base = 0
        self.limit = 0
        self.sequence = 0
        self.banks = [Bank(number, depth) for number in range(BANKS)]
        self.bisnps = {}             # line address to its BISnps in arrival order
        self.jobs = {}
        self.replays = []
        self.ecc_log = None
        self.flushing = []

    # CONFIGURATION

    def configure(self, enable, base, limit):
        self.enable = enable
        self.base = base
        self.limit = limit

    def core_reset(self):
        self.__init__(self.depth, self.victim_choice, self.reads_first)

    def emit(self, *message):
        self.out.append(message)

    def take(self, kind):
        found = [message for message in self.out if message[0] == kind]
        self.out = [message for message in self.out if message[0] != kind]
        return found

    def next_sequence(self):
        self.sequence += 1
        return self.sequence

    # DIRECTORY ACCESS

    def lookup(self, bank, set_index):
        found = []
        errors = []
        for way in range(WAYS):
            status, data = ecc_decode(bank.ways[set_index][way])
            if status == "corrected":
                bank.ways[set_index][way] = ecc_encode(data)
                bank.corrected += 1
                errors.append((False, way))
            elif status == "double":
                bank.ways[set_index][way] = pack_entry(0, DIR_POISONED, 0)
                bank.uncorrected += 1
                errors.append((True, way))
            found.append(unpack_entry(bank.ways[set_index][way] & ((1 << 57) - 1)))

        # One lookup logs one error, a double one ahead of a single one, then the highest way.
        if errors:
            double, way = max(errors)
            self.ecc_log = (True, double, bank.number, way, set_index)
        return found

    def write_way(self, bank, set_index, way, tag, state, presence):
        bank.ways[set_index][way] = pack_entry(tag, state, presence)

    def find_line(self, ways, tag):
        for way, (way_tag, state, _presence) in enumerate(ways):
            if state in (DIR_S, DIR_A, DIR_T) and way_tag == tag:
                return way
        return None

    def poisoned_set(self, ways):
        return any(state == DIR_POISONED for _tag, state, _presence in ways)

    def line_busy(self, addr):
        return any(job.addr == addr for job in self.jobs.values())

    def free_slot(self, bank):
        for slot, job in enumerate(bank.slots):
            if job is None:
                return slot
        return None

    def start_job(self, bank, kind, addr, way, opcode, targets, prior):
        slot = self.free_slot(bank)
        job = Job(bank.number * JOBS_PER_BANK + slot, kind, addr, way, opcode, targets, prior)
        bank.slots[slot] = job
        self.jobs[job.job_id] = job
        if way is not None:
            tag, _state, presence = unpack_entry(bank.ways[set_of(addr)][way] & ((1 << 57) - 1))
            self.write_way(bank, set_of(addr), way, tag, DIR_T, presence)
        self.emit("snp_req", addr, targets, opcode, job.job_id)
        return job

    # HOST READS

    def host_read(self, addr, group, opcode, host_tag):
        outside = addr < self.base or addr > self.limit
        if not self.enable or outside or group >= GROUPS:
            self.emit("hrsp", host_tag, group, HRSP_REJECTED, 0)
            return
        bank = self.banks[bank_of(addr)]
        bank.host_queue.append((self.next_sequence(), addr, group, opcode, host_tag))
        self.settle()

    def allocate(self, bank):
        while bank.host_queue and len(bank.entries) < bank.depth:
            sequence, addr, group, opcode, host_tag = bank.host_queue.popleft()
            index = min(set(range(bank.depth)) - set(bank.entries))
            entry = Entry(index, sequence, addr, group, opcode, host_tag)
            bank.entries[index] = entry
            self.read_lookup(bank, entry)

    def older_read(self, bank, entry):
        return any(other is not entry and other.addr == entry.addr and other.sequence < entry.sequence
                   for other in bank.entries.values())

    def read_in_flight(self, bank, set_index, way):
        return any(other.phase == "out" and set_of(other.addr) == set_index and other.way == way
                   for other in bank.entries.values())

    def read_lookup(self, bank, entry):
        entry.phase = "wait"
        if self.older_read(bank, entry) or self.line_busy(entry.addr):
            return
        set_index = set_of(entry.addr)
        tag = tag_of(entry.addr)
        ways = self.lookup(bank, set_index)
        way = self.find_line(ways, tag)

        # Reads in a set that lost a way to a double error treat their line as held by every group.
        if way is None and self.poisoned_set(ways):
            free = [index for index, (_t, state, _p) in enumerate(ways) if state == DIR_I]
            if free:
                way = free[0]
                self.write_way(bank, set_index, way, tag, DIR_A, ALL_GROUPS)
                ways[way] = (tag, DIR_A, ALL_GROUPS)

        if way is not None:
            _tag, state, presence = ways[way]
            if state == DIR_T:
                return
            others = presence & ~(1 << entry.group)
            if others and (entry.opcode == RDOWN or state == DIR_A):
                if self.free_slot(bank) is None:
                    return
                self.start_job(bank, "recall", entry.addr, way, SNP_INV, others, state)
                return
            self.send_memrd(bank, entry, way, state, presence)
            return

        free = [index for index, (_t, state, _p) in enumerate(ways) if state == DIR_I]
        if free:
            self.send_memrd(bank, entry, free[0], DIR_I, 0)
            return

        candidates = [index for index, (_t, state, _p) in enumerate(ways)
                      if state in (DIR_S, DIR_A) and not self.read_in_flight(bank, set_index, index)]
        if not candidates or self.free_slot(bank) is None:
            return
        victim = self.victim_choice(candidates)
        victim_tag, victim_state, victim_presence = ways[victim]
        victim_addr = line_address(bank.number, set_index, victim_tag)
        self.start_job(bank, "evict", victim_addr, victim, SNP_INV, victim_presence, victim_state)

    def send_memrd(self, bank, entry, way, state, presence):
        bit = 1 << entry.group
        entry.phase = "out"
        entry.way = way
        entry.had_presence = bool(presence & bit)
        new_state = DIR_A if entry.opcode == RDOWN or state == DIR_A else DIR_S
        self.write_way(bank, set_of(entry.addr), way, tag_of(entry.addr), new_state, presence | bit)
        meta = META_ANY if entry.opcode == RDOWN else META_SHARED
        self.emit("m2s_req", MEMRD, meta, entry.addr, (bank.number << 7) | entry.index)

    # DEVICE MESSAGES

    def entry_of(self, tag):
        bank = self.banks[(tag >> 7) & 3]
        return bank, bank.entries.get(tag & 0x7F)

    def ndr(self, opcode, tag):
        if opcode == NDR_CMP:
            self.writeback_cmp(tag)
            return
        bank, entry = self.entry_of(tag)
        if entry is None:
            return
        if opcode == NDR_BICONFACK:
            entry.ack_pending = False
            self.conflict_resolved(bank, entry)
        else:
            entry.cmp = opcode
            if entry.ack_pending:
                entry.cmp_before_ack = True
            self.try_response(entry)
        self.try_retire(bank, entry)
        self.settle()

    def drs(self, tag, data):
        _bank, entry = self.entry_of(tag)
        if entry is not None:
            entry.data = data
            self.try_response(entry)

    def try_response(self, entry):
        if entry.cmp is None or entry.data is None or entry.hrsp_sent:
            return
        entry.hrsp_sent = True
        exclusive = entry.cmp == NDR_CMP_E and entry.opcode == RDOWN
        status = HRSP_EXCLUSIVE if exclusive else HRSP_SHARED
        self.emit("hrsp", entry.host_tag, entry.group, status, entry.data)

    def hrsp_taken(self, host_tag):
        for bank in self.banks:
            for entry in list(bank.entries.values()):
                if entry.host_tag == host_tag and entry.hrsp_sent:
                    entry.handshake = True
                    self.try_retire(bank, entry)
        self.settle()

    def try_retire(self, bank, entry):
        if not entry.handshake or entry.ack_pending:
            return
        del bank.entries[entry.index]
        for queue in self.bisnps.values():
            for bisnp in queue:
                if bisnp.entry is entry and bisnp.state in ("wait_retire", "parked"):
                    bisnp.entry = None
                    self.release(bisnp)
        self.release_reads(bank, lambda other: other.addr == entry.addr or set_of(other.addr) == set_of(entry.addr))

    def conflict_resolved(self, bank, entry):
        for queue in self.bisnps.values():
            for bisnp in queue:
                if bisnp.entry is entry and bisnp.state == "parked":
                    if entry.cmp_before_ack:
                        bisnp.state = "wait_retire"
                    else:
                        bisnp.before_read = entry
                        bisnp.entry = None
                        self.release(bisnp)

    # BISNPS

    def bisnp(self, addr, opcode, tag):
        queue = self.bisnps.setdefault(addr, deque())
        queue.append(Bisnp(self.next_sequence(), addr, opcode, tag))
        if len(queue) == 1:
            self.release(queue[0])
        self.settle()

    def release(self, bisnp):
        bisnp.state = "ready"
        self.replays.append(bisnp)

    def release_reads(self, bank, condition):
        for entry in bank.entries.values():
            if entry.phase == "wait" and condition(entry) and entry not in self.replays:
                self.replays.append(entry)

    def finish_bisnp(self, bisnp, opcode):
        self.emit("m2s_birsp", opcode, bisnp.tag)
        queue = self.bisnps[bisnp.addr]
        queue.popleft()
        if queue:
            self.release(queue[0])
        else:
            del self.bisnps[bisnp.addr]

    def bisnp_lookup(self, bisnp):
        bank = self.banks[bank_of(bisnp.addr)]

        # read in flight
        for entry in bank.entries.values():
            if entry.addr != bisnp.addr or entry.phase != "out" or entry is bisnp.before_read:
                continue
            bisnp.entry = entry
            if entry.cmp is None:
                bisnp.state = "parked"
                entry.ack_pending = True
                entry.cmp_before_ack = False
                self.emit("m2s_req", BICONFLICT, META_SHARED, bisnp.addr, (bank.number << 7) | entry.index)
            else:
                bisnp.state = "wait_retire"
            return

        if self.line_busy(bisnp.addr):
            bisnp.state = "wait_set"
            return
        set_index = set_of(bisnp.addr)
        ways = self.lookup(bank, set_index)
        way = self.find_line(ways, tag_of(bisnp.addr))
        snoop_opcode = {BISNP_CUR: SNP_CUR, BISNP_DATA: SNP_DATA, BISNP_INV: SNP_INV}[bisnp.opcode]

        if way is None:
            if self.poisoned_set(ways):
                if self.free_slot(bank) is None:
                    bisnp.state = "wait_set"
                    return
                job = self.start_job(bank, "bisnp", bisnp.addr, None, snoop_opcode, ALL_GROUPS, DIR_A)
                job.bisnp = bisnp
                bisnp.state = "job"
                return
            self.finish_bisnp(bisnp, BIRSP_I)
            return

        _tag, state, presence = ways[way]
        if state == DIR_T:
            bisnp.state = "wait_set"
            return
        targets = presence
        kept = None
        if bisnp.before_read is not None:
            kept = bisnp.before_read.group
            if not bisnp.before_read.had_presence:
                targets &= ~(1 << kept)
        if not targets:
            self.finish_bisnp(bisnp, BIRSP_I)
            return
        if state == DIR_S and bisnp.opcode != BISNP_INV:
            self.finish_bisnp(bisnp, BIRSP_S)
            return
        if self.free_slot(bank) is None:
            bisnp.state = "wait_set"
            return
        job = self.start_job(bank, "bisnp", bisnp.addr, way, snoop_opcode, targets, state)
        job.bisnp = bisnp
        job.kept_group = kept
        bisnp.state = "job"

    # SNOOP ENGINE

    def snoop_response(self, job_id, group, dirty=False, data=0):
        job = self.jobs[job_id]
        job.waiting &= ~(1 << group)
        if dirty:
            job.dirty = data
        if job.waiting:
            return
        if job.dirty is not None:
            job.writeback = True
            self.emit("m2s_rwd", job.addr, job_id, job.dirty)
            return
        self.complete(job)
        self.settle()

    def writeback_cmp(self, job_id):
        job = self.jobs.get(job_id)
        if job is not None and job.writeback:
            self.complete(job)

    def complete(self, job):
        bank = self.banks[job.job_id // JOBS_PER_BANK]
        set_index = set_of(job.addr)
        tag = tag_of(job.addr)
        presence = 0
        if job.way is not None:
            _tag, _state, presence = unpack_entry(bank.ways[set_index][job.way] & ((1 << 57) - 1))
        state = job.prior

        # final state
        if job.kind == "evict":
            state, presence = DIR_I, 0
        elif job.kind == "recall":
            presence &= ~job.targets
        elif job.bisnp.opcode == BISNP_INV:
            presence &= (1 << job.kept_group) if job.kept_group is not None else 0
        elif job.bisnp.opcode == BISNP_DATA and job.kept_group is None:
            state = DIR_S
        if job.way is not None:
            if not presence:
                state, tag = DIR_I, 0
            self.write_way(bank, set_index, job.way, tag, state, presence)

        if job.kind == "bisnp":
            opcode = {BISNP_CUR: BIRSP_E, BISNP_DATA: BIRSP_S, BISNP_INV: BIRSP_I}[job.bisnp.opcode]
            self.finish_bisnp(job.bisnp, opcode)
        bank.slots[job.job_id % JOBS_PER_BANK] = None
        del self.jobs[job.job_id]

        # wake the set and the slot waiters
        for queue in self.bisnps.values():
            if queue[0].state == "wait_set" and bank_of(queue[0].addr) == bank.number:
                self.release(queue[0])
        self.release_reads(bank, lambda entry: True)
        self.settle()

    # FLUSH AND INJECTION

    def flush(self):
        if self.enable:
            return
        for bank in self.banks:
            for set_index in range(SETS):
                self.flushing.append((bank, set_index))
        self.settle()

    def flush_step(self, bank, set_index):
        ways = self.lookup(bank, set_index)
        for way, (tag, state, presence) in enumerate(ways):
            if state == DIR_T:
                return False
            if state in (DIR_S, DIR_A):
                if self.free_slot(bank) is None:
                    return False
                addr = line_address(bank.number, set_index, tag)
                self.start_job(bank, "evict", addr, way, SNP_INV, presence, state)
        return True

    def inject(self, bank_number, set_index, way, double):
        self.banks[bank_number].ways[set_index][way] ^= 3 if double else 1

    def idle(self):
        for bank in self.banks:
            if bank.entries or bank.host_queue or any(bank.slots):
                return False
            for set_index in range(SETS):
                for word in bank.ways[set_index]:
                    if unpack_entry(word & ((1 << 57) - 1))[1] in (DIR_S, DIR_A, DIR_T):
                        return False
        return not self.bisnps and not self.flushing

    # REPLAYS

    def settle(self):
        progress = True
        while progress:
            progress = False
            for bank in self.banks:
                if bank.host_queue and len(bank.entries) < bank.depth:
                    self.allocate(bank)
                    progress = True
            if self.replays:
                batch = sorted(self.replays, key=lambda item: (isinstance(item, Bisnp) == self.reads_first,
                                                                item.sequence))
                self.replays = []
                for item in batch:
                    if isinstance(item, Bisnp):
                        if item.state == "ready":
                            self.bisnp_lookup(item)
                    else:
                        bank = self.banks[bank_of(item.addr)]
                        if bank.entries.get(item.index) is item and item.phase == "wait":
                            self.read_lookup(bank, item)
                progress = True
            while self.flushing:
                bank, set_index = self.flushing[0]
                if not self.flush_step(bank, set_index):
                    break
                self.flushing.pop(0)
                progress = True


# SELF-TEST


class Check:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def equal(self, name, seen, expected):
        self.count += 1
        if seen != expected:
            self.failures += 1
            print(f"FAIL {name}: seen {seen!r}, expected {expected!r}")


def window_slice():
    model = Slice()
    model.configure(True, 0, (1 << 40) - 1)
    return model


def read_done(model, addr, group, opcode, host_tag, cmp=NDR_CMP_E, data=0x55):
    model.host_read(addr, group, opcode, host_tag)
    request = model.take("m2s_req")[-1]
    model.ndr(cmp, request[4])
    model.drs(request[4], data)
    model.take("hrsp")
    model.hrsp_taken(host_tag)
    return request[4]


def test_hash(check):
    addr = 0x40000C01
    check.equal("bank", bank_of(addr), 3)
    check.equal("set", set_of(addr), 0)
    check.equal("tag", tag_of(addr), 0x100003)
    check.equal("line from fields", line_address(3, 0, 0x100003), addr)
    check.equal("set of 0x3FC", set_of(0x3FC), 0xFF)


def test_ecc(check):
    word = pack_entry(0x2AAAAAAA, DIR_A, 0x00F00F)
    check.equal("clean", ecc_decode(word)[0], "clean")
    singles = {ecc_decode(word ^ (1 << bit)) for bit in range(64)}
    check.equal("every single error corrected", singles, {("corrected", word & ((1 << 57) - 1))})
    check.equal("double error", ecc_decode(word ^ 0x3)[0], "double")
    check.equal("zero word is a codeword", ecc_encode(0), 0)


def test_window(check):
    model = Slice()
    model.configure(True, 0x1000, 0x1FFF)
    model.host_read(0x0FFF, 0, RDSHARED, 1)
    model.host_read(0x1000, 24, RDSHARED, 2)
    model.configure(False, 0x1000, 0x1FFF)
    model.host_read(0x1000, 0, RDSHARED, 3)
    check.equal("rejections", [m[1:4] for m in model.take("hrsp")],
                [(1, 0, HRSP_REJECTED), (2, 24, HRSP_REJECTED), (3, 0, HRSP_REJECTED)])
    check.equal("nothing to the device", model.take("m2s_req"), [])


def test_read(check):
    model = window_slice()
    addr = 0x123456789
    model.host_read(addr, 4, RDSHARED, 7)
    request = model.take("m2s_req")
    check.equal("MemRd", request, [("m2s_req", MEMRD, META_SHARED, addr, (bank_of(addr) << 7) | 0)])
    tag = request[0][4]
    model.drs(tag, 0xAB)
    check.equal("DRS held until Cmp", model.take("hrsp"), [])
    model.ndr(NDR_CMP_E, tag)
    check.equal("RdShared stays shared on Cmp-E", model.take("hrsp"), [("hrsp", 7, 4, HRSP_SHARED, 0xAB)])
    model.hrsp_taken(7)
    check.equal("entry retired", model.banks[bank_of(addr)].entries, {})
    model.host_read(addr + 4, 5, RDOWN, 8)
    check.equal("index reused", model.take("m2s_req")[0][4], tag)


def held_line(model, addr, groups, opcode):
    for number, group in enumerate(groups):
        read_done(model, addr, group, opcode, 100 + number)


def test_outcomes(check):
    expected = {
        ("none", BISNP_CUR): ([], BIRSP_I), ("none", BISNP_DATA): ([], BIRSP_I), ("none", BISNP_INV): ([], BIRSP_I),
        ("S", BISNP_CUR): ([], BIRSP_S), ("S", BISNP_DATA): ([], BIRSP_S), ("S", BISNP_INV): ([SNP_INV], BIRSP_I),
        ("A", BISNP_CUR): ([SNP_CUR], BIRSP_E), ("A", BISNP_DATA): ([SNP_DATA], BIRSP_S),
        ("A", BISNP_INV): ([SNP_INV], BIRSP_I),
    }
    for (state, opcode), (snoops, birsp) in expected.items():
        model = window_slice()
        addr = 0x0ABCDE00
        if state == "S":
            held_line(model, addr, [1, 2], RDSHARED)
        if state == "A":
            held_line(model, addr, [3], RDOWN)
        model.bisnp(addr, opcode, 0x321)
        requests = model.take("snp_req")
        check.equal(f"snoop for {state} {opcode}", [m[3] for m in requests], snoops)
        for request in requests:
            for group in bits(request[2]):
                model.snoop_response(request[4], group)
        check.equal(f"BIRsp for {state} {opcode}", model.take("m2s_birsp"), [("m2s_birsp", birsp, 0x321)])


def test_dirty_writeback(check):
    model = window_slice()
    addr = 0x777000
    held_line(model, addr, [9], RDOWN)
    model.bisnp(addr, BISNP_DATA, 5)
    job = model.take("snp_req")[0][4]
    model.snoop_response(job, 9, dirty=True, data=0xD1)
    check.equal("RwD", model.take("m2s_rwd"), [("m2s_rwd", addr, job, 0xD1)])
    check.equal("BIRsp waits for the write Cmp", model.take("m2s_birsp"), [])
    model.ndr(NDR_CMP, job)
    check.equal("BIRsp after Cmp", model.take("m2s_birsp"), [("m2s_birsp", BIRSP_S, 5)])
    model.bisnp(addr, BISNP_CUR, 6)
    check.equal("state S after BISnpData", model.take("m2s_birsp"), [("m2s_birsp", BIRSP_S, 6)])


def conflict(model, addr, group, opcode, ack_first):
    model.host_read(addr, group, opcode, 50)
    tag = model.take("m2s_req")[0][4]
    model.bisnp(addr, BISNP_INV, 0x44)
    conflicts = model.take("m2s_req")
    if ack_first:
        model.ndr(NDR_BICONFACK, tag)
        model.ndr(NDR_CMP_E, tag)
    else:
        model.ndr(NDR_CMP_E, tag)
        model.ndr(NDR_BICONFACK, tag)
    return tag, conflicts


def test_conflicts(check):
    addr = 0x31337000

    # early: ordered before the read, group left out
    model = window_slice()
    tag, conflicts = conflict(model, addr, 2, RDOWN, ack_first=True)
    check.equal("BIConflict", conflicts, [("m2s_req", BICONFLICT, META_SHARED, addr, tag)])
    check.equal("early conflict answered at once", model.take("m2s_birsp"), [("m2s_birsp", BIRSP_I, 0x44)])
    check.equal("early conflict snoops nobody", model.take("snp_req"), [])
    model.drs(tag, 1)
    model.take("hrsp")
    model.hrsp_taken(50)
    model.bisnp(addr, BISNP_INV, 0x45)
    check.equal("group kept its bit", [m[2] for m in model.take("snp_req")], [1 << 2])

    # early with no target left: BIRspI whatever the opcode
    model = window_slice()
    model.host_read(addr, 3, RDSHARED, 51)
    tag = model.take("m2s_req")[0][4]
    model.bisnp(addr, BISNP_CUR, 0x48)
    model.take("m2s_req")
    model.ndr(NDR_BICONFACK, tag)
    check.equal("early BISnpCur with no target", model.take("m2s_birsp"), [("m2s_birsp", BIRSP_I, 0x48)])

    # late: ordered after the read, waits for hrsp_ and snoops the group
    model = window_slice()
    tag, _ = conflict(model, addr, 2, RDOWN, ack_first=False)
    check.equal("late conflict waits", model.take("m2s_birsp") + model.take("snp_req"), [])
    model.drs(tag, 1)
    check.equal("still waits for the handshake", model.take("snp_req"), [])
    model.take("hrsp")
    model.hrsp_taken(50)
    requests = model.take("snp_req")
    check.equal("late conflict snoops the group", [(m[2], m[3]) for m in requests], [(1 << 2, SNP_INV)])

    # Cmp already arrived: no BIConflict
    model = window_slice()
    model.host_read(addr, 2, RDOWN, 50)
    tag = model.take("m2s_req")[0][4]
    model.ndr(NDR_CMP_E, tag)
    model.bisnp(addr, BISNP_INV, 0x46)
    check.equal("no BIConflict after Cmp", model.take("m2s_req"), [])
    model.drs(tag, 1)
    model.take("hrsp")
    model.hrsp_taken(50)
    check.equal("snoops after the handshake", [m[2] for m in model.take("snp_req")], [1 << 2])


def test_earlier_holder(check):
    addr = 0x5A5A000
    model = window_slice()
    held_line(model, addr, [5], RDSHARED)
    tag, _ = conflict(model, addr, 5, RDOWN, ack_first=True)
    requests = model.take("snp_req")
    check.equal("earlier holder snooped", [(m[2], m[3]) for m in requests], [(1 << 5, SNP_INV)])
    model.snoop_response(requests[0][4], 5)
    check.equal("BIRspI after the snoop", model.take("m2s_birsp"), [("m2s_birsp", BIRSP_I, 0x44)])
    model.drs(tag, 1)
    model.take("hrsp")
    model.hrsp_taken(50)
    model.bisnp(addr, BISNP_CUR, 0x47)
    check.equal("group keeps its new bit", [m[2] for m in model.take("snp_req")], [1 << 5])


def test_retirement(check):
    addr = 0x600000
    model = window_slice()
    model.host_read(addr, 1, RDOWN, 60)
    tag = model.take("m2s_req")[0][4]
    model.bisnp(addr, BISNP_INV, 0x50)
    model.take("m2s_req")
    model.drs(tag, 3)
    model.ndr(NDR_CMP_E, tag)
    model.take("hrsp")
    model.hrsp_taken(60)
    model.host_read(addr + 0x1000, 2, RDSHARED, 61)
    check.equal("index held until BIConflictAck", model.take("m2s_req")[0][4] != tag, True)
    model.ndr(NDR_BICONFACK, tag)
    check.equal("late ack snoops the reader", [m[2] for m in model.take("snp_req")], [1 << 1])


def test_replay_match(check):
    addr = 0x7000000
    model = window_slice()
    model.host_read(addr, 1, RDOWN, 70)
    first = model.take("m2s_req")[0][4]
    model.host_read(addr, 2, RDOWN, 71)
    check.equal("second read waits", model.take("m2s_req"), [])
    model.ndr(NDR_CMP_E, first)
    model.bisnp(addr, BISNP_INV, 0x60)
    model.drs(first, 1)
    model.take("hrsp")
    model.hrsp_taken(70)
    messages = model.take("m2s_req")
    requests = model.take("snp_req")
    check.equal("replayed read recalls group 1 first", [(m[2], m[3]) for m in requests], [(1 << 1, SNP_INV)])
    model.snoop_response(requests[0][4], 1)
    messages += model.take("m2s_req")
    second = messages[0][4]
    check.equal("replayed BISnp meets the new read", [m[1] for m in messages], [MEMRD, BICONFLICT])
    check.equal("conflict names the new read", messages[1][4], second)


def test_victims(check):
    model = window_slice()
    base = 0x100
    set_lines = [base + (way << 12) for way in range(WAYS)]
    tags = []
    for number, addr in enumerate(set_lines):
        model.host_read(addr, 0, RDSHARED, 200 + number)
        tags.append(model.take("m2s_req")[0][4])
    read_index = 7
    for number, tag in enumerate(tags):
        if number == read_index:
            continue
        model.ndr(NDR_CMP_S, tag)
        model.drs(tag, 0)
        model.take("hrsp")
        model.hrsp_taken(200 + number)
    model.host_read(base + (8 << 12), 1, RDSHARED, 300)
    evictions = model.take("snp_req")
    check.equal("victim skips the way with a read", [m[1] for m in evictions], [set_lines[0]])

    model = window_slice()
    for number, addr in enumerate(set_lines):
        model.host_read(addr, 0, RDSHARED, 200 + number)
    tags = [m[4] for m in model.take("m2s_req")]
    model.host_read(base + (8 << 12), 1, RDSHARED, 300)
    check.equal("no victim while all ways have reads", model.take("snp_req"), [])
    model.ndr(NDR_CMP_S, tags[3])
    model.drs(tags[3], 0)
    model.take("hrsp")
    model.hrsp_taken(203)
    check.equal("retirement frees a victim", [m[1] for m in model.take("snp_req")], [set_lines[3]])


def test_recall(check):
    addr = 0x8800000
    model = window_slice()
    held_line(model, addr, [1], RDOWN)
    model.host_read(addr, 2, RDSHARED, 80)
    requests = model.take("snp_req")
    check.equal("RdShared recalls the A holder", [(m[2], m[3]) for m in requests], [(1 << 1, SNP_INV)])
    check.equal("MemRd waits for the recall", model.take("m2s_req"), [])
    model.snoop_response(requests[0][4], 1)
    check.equal("MemRd after the recall", [m[1:3] for m in model.take("m2s_req")], [(MEMRD, META_SHARED)])

    model = window_slice()
    held_line(model, addr, [5, 6], RDSHARED)
    model.host_read(addr, 5, RDOWN, 81)
    requests = model.take("snp_req")
    check.equal("upgrade recalls the other sharer", [m[2] for m in requests], [1 << 6])
    model.snoop_response(requests[0][4], 6)
    check.equal("upgrade MemRd", [m[1:3] for m in model.take("m2s_req")], [(MEMRD, META_ANY)])
    bank = model.banks[bank_of(addr)]
    entry = next(iter(bank.entries.values()))
    check.equal("reader kept its earlier bit", entry.had_presence, True)


def test_flush(check):
    model = window_slice()
    lines = [0x1000, 0x2404, 0x93008]
    for number, addr in enumerate(lines):
        read_done(model, addr, number, RDSHARED, 400 + number)
    model.flush()
    check.equal("flush refused while enabled", model.take("snp_req"), [])
    model.configure(False, 0, (1 << 40) - 1)
    check.equal("not idle with lines held", model.idle(), False)
    model.flush()
    requests = model.take("snp_req")
    check.equal("every line evicted", sorted(m[1] for m in requests), sorted(lines))
    for request in requests:
        model.snoop_response(request[4], bits(request[2])[0])
    check.equal("idle after the flush", model.idle(), True)


def test_ecc_outcomes(check):
    addr = 0xC0FFEE00
    bank = bank_of(addr)
    model = window_slice()
    held_line(model, addr, [6], RDOWN)
    model.inject(bank, set_of(addr), 0, double=False)
    model.bisnp(addr, BISNP_INV, 0x70)
    check.equal("corrected entry still hits", [m[2] for m in model.take("snp_req")], [1 << 6])
    check.equal("corrected count", model.banks[bank].corrected, 1)
    check.equal("log", model.ecc_log, (True, False, bank, 0, set_of(addr)))

    model = window_slice()
    held_line(model, addr, [6], RDOWN)
    model.inject(bank, set_of(addr), 0, double=True)
    model.bisnp(addr, BISNP_DATA, 0x71)
    requests = model.take("snp_req")
    check.equal("poisoned set snoops all groups", [(m[2], m[3]) for m in requests], [(ALL_GROUPS, SNP_DATA)])
    check.equal("uncorrected count", model.banks[bank].uncorrected, 1)
    for group in range(GROUPS):
        model.snoop_response(requests[0][4], group)
    check.equal("BIRsp as for state A", model.take("m2s_birsp"), [("m2s_birsp", BIRSP_S, 0x71)])
    model.host_read(addr, 2, RDOWN, 500)
    requests = model.take("snp_req")
    check.equal("read in a poisoned set recalls the others", [m[2] for m in requests], [ALL_GROUPS & ~(1 << 2)])


def self_test():
    check = Check()
    for test in (test_hash, test_ecc, test_window, test_read, test_outcomes, test_dirty_writeback, test_conflicts,
                 test_earlier_holder, test_retirement, test_replay_match, test_recall, test_victims, test_flush,
                 test_ecc_outcomes):
        test(check)
    print(f"{check.count} checks, {check.failures} failed")
    return 1 if check.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
