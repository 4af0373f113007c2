#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import cme_model as cme

GENERATOR = "model/gen_cases.py"
WORD_LIMIT = 1 << 16


class Image:
    def __init__(self, start=0x40):
        self.words = {}
        self.next = start
        self.records = 0

    def allocate(self, count):
        address = self.next
        self.next += count
        assert self.next <= WORD_LIMIT
        return address

    def store(self, address, value):
        assert address not in self.words
        self.words[address] = value

    def add_run(self, blocks):
        fence_word = self.allocate((len(blocks) + 3) // 4)
        block_word = self.allocate(cme.BLOCK_WORDS * len(blocks))

        fences = []
        for index, block in enumerate(blocks):
            assert len(block) <= cme.SLOTS
            records = [slot for slot in block if slot != cme.PAD]
            fences.append(cme.record_prefix(records[0]))
            last = cme.record_prefix(records[-1])
            slots = block + [cme.PAD] * (cme.SLOTS - len(block))
            for slot, value in enumerate(slots):
                self.store(block_word + cme.BLOCK_WORDS * index + slot, value)
                self.records += value != cme.PAD

        fences += [0] * (-len(fences) % 4)
        for beat in range(len(fences) // 4):
            value = 0
            for entry in range(4):
                value |= fences[4 * beat + entry] << (64 * entry)
            self.store(fence_word + beat, value)

        return cme.Run(fence_word * cme.WORD_BYTES, block_word * cme.WORD_BYTES, len(blocks), last)

    def add_table(self, entries):
        address = self.allocate(len(entries))
        for index, (low, high) in enumerate(entries):
            self.store(address + index, (high << 128) | low)
        return address * cme.WORD_BYTES


class Source:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.sequence = 1000

    def sequence_number(self):
        self.sequence += self.random.randrange(1, 5)
        return self.sequence

    def live_type(self):
        return self.random.randrange(1, 0xFF)

    def keys(self, low, high, count):
        # prefixes are drawn from a narrow span so that neighbours share them
        chosen = set()
        while len(chosen) < count:
            chosen.add((self.random.randrange(low, high + 1) << 64) | self.random.getrandbits(64))
        return sorted(chosen)

    def records(self, keys, tombstones=0.0, versions=0.0):
        records = []
        for key in keys:
            newest = self.sequence_number()
            kind = 0 if self.random.random() < tombstones else self.live_type()
            records.append(cme.make_record(key, self.random.getrandbits(64), newest, kind))
            if self.random.random() < versions:
                older = newest - self.random.randrange(1, 900)
                kind = 0 if self.random.random() < tombstones else self.live_type()
                records.append(cme.make_record(key, self.random.getrandbits(64), older, kind))
        return records


def split(records, sizes):
    assert sum(sizes) == len(records), (sum(sizes), len(records))
    blocks = []
    start = 0
    for size in sizes:
        blocks.append(records[start:start + size])
        start += size
    return blocks


def sizes_for(count, pattern):
    sizes = []
    while count > 0:
        size = min(count, pattern[len(sizes) % len(pattern)])
        sizes.append(size)
        count -= size
    return sizes


def newer_copies(source, records, share):
    # newer versions of some keys of another run, for shadowing across runs
    picked = [record for record in records if source.random.random() < share]
    return [cme.make_record(cme.record_key(record), source.random.getrandbits(64),
                            source.sequence_number() + 5000, source.live_type())
            for record in picked]


def merged(records):
    return sorted(records, key=cme.merge_rank)


def case_merge_mixed(runs):
    source = Source(11)
    image = Image()

    base = source.records(source.keys(1000, 5000, 1150), tombstones=0.05, versions=0.04)
    dense = source.records(source.keys(2000, 2600, 380), versions=0.1)
    shared = [record for record in base if 2000 <= cme.record_prefix(record) <= 2600]
    dense = merged(dense + newer_copies(source, shared, 0.3))
    middle = source.records(source.keys(2400, 3200, 300), versions=0.05)
    lonely = source.records(source.keys(6000, 6800, 300))
    low = source.records(source.keys(800, 1200, 300), versions=0.05)

    base_blocks = split(base, sizes_for(len(base), [128, 100, 128, 60]))
    dense_blocks = split(dense, sizes_for(len(dense), [128, 90]))

    # out-of-order records in the middle of a fetched block
    target = next(block for block in dense_blocks if 75 <= len(block) <= cme.SLOTS - 2)
    target.insert(40, target[39])
    target.insert(71, target[60])

    layout = [
        image.add_run(base_blocks),
        image.add_run(dense_blocks),
        image.add_run(split(middle, sizes_for(len(middle), [70, 128]))),
        image.add_run(split(lonely, [128, 100, len(lonely) - 228])),
        image.add_run(split(low, [100, 100, len(low) - 200])),
    ]

    if runs == 8:
        # a thin run over the base run, one that cuts into the lonely run's
        # last block, and one beyond every other run that passes whole
        thin = merged(source.records(source.keys(1200, 4800, 240), versions=0.1)
                      + newer_copies(source, base, 0.05))
        edge = source.records(source.keys(6700, 7000, 200), tombstones=0.1)
        apart = source.records(source.keys(9000, 9600, 260))
        layout += [
            image.add_run(split(thin, sizes_for(len(thin), [30, 60, 128]))),
            image.add_run(split(edge, sizes_for(len(edge), [128]))),
            image.add_run(split(apart, sizes_for(len(apart), [128, 128]))),
        ]
    return cme.merge_job(0x21, layout), image


def case_merge_bottom(runs):
    source = Source(23)
    image = Image()

    oldest = source.records(source.keys(500, 900, 420), tombstones=0.1, versions=0.05)
    middle = merged(source.records(source.keys(500, 900, 280), tombstones=0.2, versions=0.1)
                    + newer_copies(source, oldest, 0.2))
    tombstones = [cme.make_record(cme.record_key(record), 0, source.sequence_number() + 9000, 0)
                  for record in oldest + middle if source.random.random() < 0.15]
    newest = merged(source.records(source.keys(450, 950, 150), tombstones=0.3)
                    + list({cme.record_key(record): record for record in tombstones}.values()))

    layout = [
        image.add_run(split(newest, sizes_for(len(newest), [50, 128]))),
        image.add_run(split(middle, sizes_for(len(middle), [70, 128]))),
        image.add_run(split(oldest, sizes_for(len(oldest), [128]))),
    ]

    if runs == 8:
        # seven runs: an older level under the others, tombstones over it, a
        # run that meets no other but is still fetched at the bottom level,
        # and ties with the oldest run that the lower run wins
        older = source.records(source.keys(450, 950, 300), tombstones=0.1, versions=0.1)
        buried = [cme.make_record(cme.record_key(record), 0, source.sequence_number() + 9000, 0)
                  for record in older if source.random.random() < 0.3]
        covering = merged(source.records(source.keys(400, 600, 120), versions=0.05)
                          + list({cme.record_key(record): record for record in buried}.values()))
        alone = source.records(source.keys(2000, 2200, 200), tombstones=0.3)
        ties = merged([(record & ~(cme.MASK64 << 64)) | (source.random.getrandbits(64) << 64)
                       for record in oldest if source.random.random() < 0.2])
        layout += [
            image.add_run(split(older, sizes_for(len(older), [128, 90]))),
            image.add_run(split(covering, sizes_for(len(covering), [128]))),
            image.add_run(split(alone, sizes_for(len(alone), [128]))),
            image.add_run(split(ties, sizes_for(len(ties), [40]))),
        ]
    return cme.merge_job(0x42, layout, bottom=True), image


def key_range(source, low, high):
    first = source.random.randrange(low, high)
    last = first + source.random.randrange(0, (high - low) // 4)
    return (first << 100, last << 100)


def case_score_basic(runs):
    source = Source(37)
    image = Image()

    candidates = [key_range(source, 0, 400) for _ in range(10)]
    next_level = [key_range(source, 0, 400) for _ in range(17)]
    # candidate 7 meets file 3 at one key only
    candidates[7] = (next_level[3][1], next_level[3][1] + 1)
    beats = [cme.score_header(0x61, len(candidates), len(next_level),
                              image.add_table(candidates), image.add_table(next_level))]

    candidates = [key_range(source, 0, 4000) for _ in range(64)]
    next_level = sorted(key_range(source, 0, 4000) for _ in range(64))
    beats.append(cme.score_header(0x62, len(candidates), len(next_level),
                                  image.add_table(candidates), image.add_table(next_level)))
    return beats, image


def rewrite(image, job, runs):
    # lay the job's output out as one run: rebuilt blocks erased past their
    # records, passed blocks copied unchanged from where they were
    blocks = []
    writes = iter(job.writes)
    for kind, data in job.descriptors:
        if kind == cme.REBUILT:
            block = []
            while True:
                first, last, record = next(writes)
                block.append(record)
                if last:
                    break
            assert cme.record_prefix(block[0]) == data
            blocks.append(("rebuilt", block))
        elif kind == cme.PASSED:
            run = runs[(data >> 8) & 7]
            base = cme.word(run.block_address) + cme.BLOCK_WORDS * (data & 0xFF)
            slots = [image.words[base + slot] for slot in range(cme.SLOTS)]
            blocks.append(("passed", slots))

    return image.add_run([slots for _, slots in blocks]), blocks


def case_remerge(runs):
    source = Source(53)
    image = Image()

    wide = source.records(source.keys(100, 4000, 850), versions=0.03)
    shared = [record for record in wide if 1500 <= cme.record_prefix(record) <= 1800]
    inner = merged(source.records(source.keys(1500, 1800, 300)) + newer_copies(source, shared, 0.2))
    far = source.records(source.keys(2800, 3000, 150), tombstones=0.1)
    first_runs = [
        image.add_run(split(wide, sizes_for(len(wide), [90, 70, 110, 60]))),
        image.add_run(split(inner, sizes_for(len(inner), [128]))),
        image.add_run(split(far, [100, len(far) - 100])),
    ]
    if runs == 8:
        # five more runs, three of them apart from the rest, so that the
        # output holds passed blocks of runs 3, 6 and 7
        apart = source.records(source.keys(5000, 5400, 300))
        inside = source.records(source.keys(2000, 2300, 200), versions=0.05)
        near = source.records(source.keys(3500, 3700, 160), tombstones=0.1)
        tail = source.records(source.keys(6000, 6200, 180))
        last = source.records(source.keys(7000, 7300, 220))
        first_runs += [
            image.add_run(split(apart, sizes_for(len(apart), [128]))),
            image.add_run(split(inside, sizes_for(len(inside), [100, 128]))),
            image.add_run(split(near, sizes_for(len(near), [128]))),
            image.add_run(split(tail, sizes_for(len(tail), [60]))),
            image.add_run(split(last, sizes_for(len(last), [128, 90]))),
        ]
    first_beats = cme.merge_job(0x81, first_runs)
    first = cme.run(first_beats, dict(image.words), runs).jobs[0]

    output, blocks = rewrite(image, first, first_runs)
    fresh = source.records(source.keys(1400, 2000, 260), tombstones=0.05)
    shadowing = newer_copies(source, [record for _, _, record in first.writes
                                      if 1400 <= cme.record_prefix(record) <= 2000], 0.15)
    fresh = merged(fresh + shadowing)
    second_runs = [output, image.add_run(split(fresh, sizes_for(len(fresh), [128, 64])))]
    if runs == 8:
        # seven runs in the second job: one inside the first job's passed
        # blocks, newer copies of records that it rebuilt, one over its short
        # blocks, and two that meet nothing
        inner = source.records(source.keys(5100, 5200, 90))
        rebuilt = [record for _, _, record in first.writes if 2000 <= cme.record_prefix(record) <= 2300]
        newer = merged(newer_copies(source, rebuilt, 0.3))
        small = source.records(source.keys(3100, 3650, 40))
        beyond = source.records(source.keys(8000, 8100, 150))
        farthest = source.records(source.keys(9000, 9100, 70))
        second_runs += [
            image.add_run(split(inner, [len(inner)])),
            image.add_run(split(newer, sizes_for(len(newer), [128]))),
            image.add_run(split(small, [len(small)])),
            image.add_run(split(beyond, sizes_for(len(beyond), [128]))),
            image.add_run(split(farthest, [len(farthest)])),
        ]
    second_beats = cme.merge_job(0x82, second_runs)

    engine = cme.run(first_beats + second_beats, dict(image.words), runs)
    second = engine.jobs[1]
    short = {index for index, (kind, slots) in enumerate(blocks)
             if kind == "rebuilt" and len(slots) < cme.SLOTS}
    fetched = {index for index in range(len(blocks)) if (0, index) not in second.passed}
    assert short & fetched, "no short rebuilt block is fetched again"
    assert second.passed, "no block passes in the second job"
    return first_beats + second_beats, image


CASES = {
    "merge_mixed": case_merge_mixed,
    "merge_bottom": case_merge_bottom,
    "score_basic": case_score_basic,
    "remerge": case_remerge,
}


def write_case(folder, beats, image, runs):
    engine = cme.run(beats, dict(image.words), runs)
    writes = engine.writes()
    descriptors = engine.descriptors()
    folder.mkdir(parents=True, exist_ok=True)
    command = GENERATOR if runs == cme.RUNS else f"{GENERATOR} --runs {runs}"
    header = f"// generated by {command}\n"

    lines = [f"{beat:032x}" for beat in beats]
    (folder / "job.hex").write_text(header + "\n".join(lines) + "\n")

    lines = []
    previous = None
    for address in sorted(image.words):
        if address != previous:
            lines.append(f"@{address:x}")
        lines.append(f"{image.words[address]:064x}")
        previous = address + 1
    (folder / "dram.hex").write_text(header + "\n".join(lines) + "\n")

    lines = [f"{(int(first) << 257) | (int(last) << 256) | data:065x}"
             for first, last, data in writes]
    (folder / "wr.hex").write_text(header + "".join(line + "\n" for line in lines))

    lines = [f"{(kind << 64) | data:017x}" for kind, data in descriptors]
    (folder / "desc.hex").write_text(header + "".join(line + "\n" for line in lines))

    counts = (len(beats), len(writes), len(descriptors))
    (folder / "counts.hex").write_text(header + "".join(f"{value:08x}\n" for value in counts))
    return engine


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default=cme.RUNS, type=int, choices=(6, 8))
    parser.add_argument("--out", type=Path)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args()

    # the six-run cases stay at the top of tests/cases, the eight-run ones below it
    out = options.out
    if out is None:
        out = Path(__file__).resolve().parent.parent / "tests" / "cases"
        if options.runs != cme.RUNS:
            out = out / f"runs{options.runs}"

    for name in options.cases:
        beats, image = CASES[name](options.runs)
        engine = write_case(out / name, beats, image, options.runs)
        print(f"{name}: {len(beats)} job beats, {image.records} records, "
              f"{len(image.words)} dram words, "
              f"{len(engine.writes())} write beats, {len(engine.descriptors())} descriptors")


if __name__ == "__main__":
    main()
