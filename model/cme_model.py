from dataclasses import dataclass, field

RUNS = 6
SLOTS = 128
WORD_BYTES = 32
BLOCK_WORDS = 4096 // WORD_BYTES
PAD = (1 << 256) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

BEAT_MERGE = 1
BEAT_RUN_ADDRESS = 2
BEAT_RUN_LAST = 3
BEAT_SCORE = 4

REBUILT = 0
PASSED = 1
JOB_END = 2
RESET = 3

COUNTERS = (
    "JOBS",
    "RECORDS_IN",
    "RECORDS_OUT",
    "RECORDS_DROPPED",
    "BLOCKS_PASSED",
    "BLOCKS_FETCHED",
    "BLOCKS_WRITTEN",
    "STALE_BEATS",
    "EXCESS_BEATS",
    "MALFORMED_BEATS",
    "ORDER_ERRORS",
)

EVENTS = ("DONE", "MALFORMED", "STALE", "EXCESS", "ORDER")


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def word(byte_address):
    return byte_address >> 5


def record_key(record):
    return record >> 128


def record_prefix(record):
    return record >> 192


def record_type(record):
    return record & 0xFF


def merge_rank(record):
    # key ascending, then bits 63:0 descending
    return (record >> 128, -(record & MASK64))


def make_record(key, pointer, sequence, kind):
    return (key << 128) | (pointer << 64) | (sequence << 8) | kind


def overlap(low, high, other_low, other_high):
    return low <= other_high and other_low <= high


@dataclass
class Run:
    fence_address: int
    block_address: int
    blocks: int
    last: int = 0


@dataclass
class JobResult:
    kind: str
    tag: int
    malformed: bool = False
    order_error: bool = False
    writes: list = field(default_factory=list)
    descriptors: list = field(default_factory=list)
    end_data: int = 0
    score: tuple = None
    passed: list = field(default_factory=list)


class Engine:
    def __init__(self, dram, runs=RUNS):
        self.dram = dram
        self.runs = runs
        self.counters = {name: 0 for name in COUNTERS}
        self.events = {name: False for name in EVENTS}
        self.score_register = 0
        self.jobs = []
        self.incomplete = []

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    def read(self, address):
        if address not in self.dram:
            raise KeyError(f"dram word 0x{address:x} read but never written")
        return self.dram[address]

    # intake

    def run_beats(self, beats):
        position = 0
        while position < len(beats):
            beat = beats[position]
            position += 1
            kind = bits(beat, 127, 124)
            if kind == BEAT_MERGE:
                position = self.take_merge(beat, beats, position)
            elif kind == BEAT_SCORE:
                self.take_score(beat)
            else:
                self.count("MALFORMED_BEATS")
        return self

    def take_merge(self, header, beats, position):
        tag = bits(header, 119, 112)
        run_count = bits(header, 123, 120)
        bottom = bool(bits(header, 104, 104))
        if run_count == 0 or run_count > self.runs:
            self.end_malformed("merge", tag)
            return position

        runs = []
        for index in range(run_count):
            for expected in (BEAT_RUN_ADDRESS, BEAT_RUN_LAST):
                if position >= len(beats):
                    self.incomplete.append(tag)
                    return position
                beat = beats[position]
                position += 1
                good = bits(beat, 127, 124) == expected and bits(beat, 122, 120) == index
                if expected == BEAT_RUN_ADDRESS:
                    blocks = bits(beat, 112, 104)
                    good = good and 1 <= blocks <= 256
                if not good:
                    self.end_malformed("merge", tag)
                    return position
                if expected == BEAT_RUN_ADDRESS:
                    runs.append(Run(bits(beat, 95, 48), bits(beat, 47, 0), blocks))
                else:
                    runs[index].last = bits(beat, 63, 0)

        self.merge(tag, bottom, runs)
        return position

    def take_score(self, header):
        tag = bits(header, 119, 112)
        candidates = bits(header, 110, 104)
        next_files = bits(header, 102, 96)
        if not 1 <= candidates <= 64 or next_files > 64:
            self.end_malformed("score", tag)
            return
        self.score(tag, candidates, next_files, bits(header, 95, 48), bits(header, 47, 0))

    def end_malformed(self, kind, tag):
        self.count("MALFORMED_BEATS")
        self.events["MALFORMED"] = True
        job = JobResult(kind, tag, malformed=True)
        self.finish(job)

    def finish(self, job):
        end = (job.tag << 56) | (int(job.kind == "score") << 55)
        end |= int(job.malformed) << 54
        end |= int(job.order_error) << 53
        if job.kind == "merge":
            end |= len(job.writes) & MASK32
        elif job.score is not None:
            index, overlaps = job.score
            end |= (overlaps << 8) | index
        job.end_data = end
        job.descriptors.append((JOB_END, end))
        self.count("JOBS")
        self.events["DONE"] = True
        self.jobs.append(job)

    # merge job

    def fences(self, run):
        table = []
        for beat in range((run.blocks + 3) // 4):
            value = self.read(word(run.fence_address) + beat)
            for entry in range(4):
                table.append(bits(value, 64 * entry + 63, 64 * entry))
        return table[:run.blocks]

    def decide(self, runs, bottom):
        tables = [self.fences(run) for run in runs]
        ranges = [(table[0], run.last) for table, run in zip(tables, runs)]
        decisions = []
        for index, (run, table) in enumerate(zip(runs, tables)):
            row = []
            for block in range(run.blocks):
                low = table[block]
                high = table[block + 1] if block + 1 < run.blocks else run.last
                met = any(
                    overlap(low, high, *ranges[other])
                    for other in range(len(runs))
                    if other != index
                )
                row.append(not bottom and not met)
            decisions.append(row)
        return tables, decisions

    def unpack(self, job, index, run, fences, passes):
        # a marker carries the fence as key, run and block in the pointer, zero low bits
        tokens = []
        previous = None
        for block in range(run.blocks):
            if passes[block]:
                marker = (fences[block] << 192) | (index << 72) | (block << 64)
                tokens.append(("marker", marker, index, block))
                continue
            self.count("BLOCKS_FETCHED")
            base = word(run.block_address) + BLOCK_WORDS * block
            for slot in range(SLOTS):
                record = self.read(base + slot)
                if record == PAD:
                    continue
                if previous is not None and merge_rank(record) <= merge_rank(previous):
                    self.count("ORDER_ERRORS")
                    self.events["ORDER"] = True
                    job.order_error = True
                    continue
                previous = record
                tokens.append(("record", record, index, block))
        return tokens

    def merge(self, tag, bottom, runs):
        job = JobResult("merge", tag)
        fences, decisions = self.decide(runs, bottom)
        streams = [
            self.unpack(job, index, run, fences[index], decisions[index])
            for index, run in enumerate(runs)
        ]

        heads = [0] * len(streams)
        last_key = None
        open_block = []

        def close():
            for slot, record in enumerate(open_block):
                job.writes.append((slot == 0, slot == len(open_block) - 1, record))
            job.descriptors.append((REBUILT, record_prefix(open_block[0])))
            self.count("BLOCKS_WRITTEN")
            self.count("RECORDS_OUT", len(open_block))
            open_block.clear()

        while True:
            waiting = [i for i in range(len(streams)) if heads[i] < len(streams[i])]
            if not waiting:
                break
            winner = min(waiting, key=lambda i: (merge_rank(streams[i][heads[i]][1]), i))
            kind, data, index, block = streams[winner][heads[winner]]
            heads[winner] += 1

            if kind == "marker":
                if open_block:
                    close()
                job.descriptors.append((PASSED, (index << 8) | block))
                job.passed.append((index, block))
                self.count("BLOCKS_PASSED")
                continue

            self.count("RECORDS_IN")
            key = record_key(data)
            shadowed = last_key is not None and key == last_key
            last_key = key
            if shadowed or (bottom and record_type(data) == 0):
                self.count("RECORDS_DROPPED")
                continue
            open_block.append(data)
            if len(open_block) == SLOTS:
                close()

        if open_block:
            close()
        self.finish(job)

    # score job

    def score(self, tag, candidates, next_files, candidate_address, next_address):
        def table(address, count):
            entries = []
            for index in range(count):
                entry = self.read(word(address) + index)
                entries.append((entry & ((1 << 128) - 1), entry >> 128))
            return entries

        chosen = None
        next_level = table(next_address, next_files)
        for index, (low, high) in enumerate(table(candidate_address, candidates)):
            overlaps = sum(1 for other_low, other_high in next_level
                           if low <= other_high and other_low <= high)
            if chosen is None or overlaps < chosen[1]:
                chosen = (index, overlaps)

        job = JobResult("score", tag, score=chosen)
        self.score_register = (1 << 31) | (chosen[1] << 8) | chosen[0]
        self.finish(job)

    # port view

    def writes(self):
        return [beat for job in self.jobs for beat in job.writes]

    def descriptors(self):
        return [entry for job in self.jobs for entry in job.descriptors]


def run(beats, dram, runs=RUNS):
    return Engine(dram, runs).run_beats(beats)


# job beat encoders

def merge_header(run_count, tag, bottom=False):
    return (BEAT_MERGE << 124) | (run_count << 120) | (tag << 112) | (int(bottom) << 104)


def run_address(index, blocks, fence_address, block_address):
    return ((BEAT_RUN_ADDRESS << 124) | (index << 120) | ((blocks & 0x1FF) << 104)
            | (fence_address << 48) | block_address)


def run_last(index, prefix):
    return (BEAT_RUN_LAST << 124) | (index << 120) | prefix


def score_header(tag, candidates, next_files, candidate_address, next_address):
    return ((BEAT_SCORE << 124) | (tag << 112) | (candidates << 104) | (next_files << 96)
            | (candidate_address << 48) | next_address)


def merge_job(tag, runs, bottom=False):
    beats = [merge_header(len(runs), tag, bottom)]
    for index, run in enumerate(runs):
        beats.append(run_address(index, run.blocks, run.fence_address, run.block_address))
        beats.append(run_last(index, run.last))
    return beats
