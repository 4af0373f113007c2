#!/usr/bin/env python3
import argparse
import sys
import traceback

import cme_model as cme
from gen_cases import Image

LIVE = 0x01
TOMBSTONE = 0x00

# merge fan-in of the block under test, set by --runs
RUNS = cme.RUNS


def record(prefix, low=0, sequence=1, kind=LIVE, pointer=0):
    return cme.make_record((prefix << 64) | low, pointer, sequence, kind)


def merge(runs, bottom=False, tag=0x10):
    image = Image()
    layout = [image.add_run(blocks) for blocks in runs]
    return cme.run(cme.merge_job(tag, layout, bottom), dict(image.words), RUNS)


def records_out(engine):
    return [data for _, _, data in engine.writes()]


def test_tie_goes_to_lower_run():
    first = record(5, sequence=7, pointer=0xA)
    second = record(5, sequence=7, pointer=0xB)
    engine = merge([[[first]], [[second]]])
    assert engine.writes() == [(True, True, first)]
    assert engine.counters["RECORDS_IN"] == 2
    assert engine.counters["RECORDS_DROPPED"] == 1


def test_newest_version_wins():
    older = record(5, sequence=3)
    newer = record(5, sequence=9)
    engine = merge([[[older]], [[newer]]])
    assert records_out(engine) == [newer]


def test_bottom_tombstone_hides_older_version():
    tombstone = record(1, sequence=9, kind=TOMBSTONE)
    kept = record(2, sequence=8)
    older = record(1, sequence=4)
    other = record(3, sequence=2)
    engine = merge([[[tombstone, kept]], [[older, other]]], bottom=True)
    assert records_out(engine) == [kept, other]
    assert engine.counters["RECORDS_DROPPED"] == 2
    assert engine.jobs[0].end_data == (0x10 << 56) | 2


def test_tombstone_kept_above_bottom():
    tombstone = record(1, sequence=9, kind=TOMBSTONE)
    older = record(1, sequence=4)
    engine = merge([[[tombstone]], [[older]]])
    assert records_out(engine) == [tombstone]


def test_pads_and_order_error():
    block = [record(10), record(30), record(20), record(40)]
    engine = merge([[block]], bottom=True)
    assert records_out(engine) == [record(10), record(30), record(40)]
    assert engine.counters["ORDER_ERRORS"] == 1
    assert engine.events["ORDER"]
    assert engine.jobs[0].end_data == (0x10 << 56) | (1 << 53) | 3


def test_passed_block_closes_open_block():
    # run 0 block 1 covers prefixes 10 to 12, outside run 1's range of 2 to 5
    run0 = [[record(1), record(2, low=1), record(3)], [record(10), record(11), record(12)]]
    run1 = [[record(2, low=2), record(4), record(5)]]
    engine = merge([run0, run1])
    assert [prefix >> 192 for prefix in records_out(engine)] == [1, 2, 2, 3, 4, 5]
    assert records_out(engine)[1] == record(2, low=1)
    assert engine.descriptors() == [
        (cme.REBUILT, 1),
        (cme.PASSED, 0x001),
        (cme.JOB_END, (0x10 << 56) | 6),
    ]
    assert engine.counters["BLOCKS_FETCHED"] == 2
    assert engine.counters["BLOCKS_PASSED"] == 1


def test_block_closes_at_128_records():
    records = [record(prefix) for prefix in range(100, 230)]
    engine = merge([[records[:128], records[128:]]], bottom=True)
    flags = [(first, last) for first, last, _ in engine.writes()]
    assert len(flags) == 130
    assert flags[0] == (True, False) and flags[127] == (False, True)
    assert flags[128] == (True, False) and flags[129] == (False, True)
    assert engine.descriptors()[:2] == [(cme.REBUILT, 100), (cme.REBUILT, 228)]
    assert engine.counters["BLOCKS_WRITTEN"] == 2


def test_single_run_passes_every_block():
    blocks = [[record(1)], [record(5)], [record(9)]]
    engine = merge([blocks])
    assert engine.writes() == []
    assert [kind for kind, _ in engine.descriptors()] == [cme.PASSED] * 3 + [cme.JOB_END]
    assert engine.counters["BLOCKS_FETCHED"] == 0


def test_every_run_of_the_widest_job():
    # equal records in every run, and one block of the last run apart from the rest
    runs = [[[record(5, sequence=7, pointer=index)]] for index in range(RUNS)]
    runs[-1].append([record(90)])
    engine = merge(runs)
    assert records_out(engine) == [record(5, sequence=7, pointer=0)]
    assert engine.counters["RECORDS_DROPPED"] == RUNS - 1
    assert engine.descriptors() == [
        (cme.REBUILT, 5),
        (cme.PASSED, ((RUNS - 1) << 8) | 1),
        (cme.JOB_END, (0x10 << 56) | 1),
    ]


def test_run_count_limit():
    image = Image()
    layout = [image.add_run([[record(index)]]) for index in range(RUNS + 1)]
    widest = cme.merge_job(0x71, layout[:RUNS], bottom=True)
    beyond = cme.merge_job(0x72, layout)
    engine = cme.run(widest + beyond, dict(image.words), RUNS)
    assert [job.malformed for job in engine.jobs] == [False, True]
    assert engine.jobs[0].end_data == (0x71 << 56) | RUNS
    # the malformed header's run beats are then discarded one by one
    assert engine.counters["MALFORMED_BEATS"] == 1 + 2 * (RUNS + 1)


def test_score_lowest_count_lowest_index():
    image = Image()
    candidates = image.add_table([(10, 20), (30, 40), (50, 60), (71, 80)])
    next_level = image.add_table([(0, 10), (20, 30), (45, 49), (61, 70)])
    beats = [cme.score_header(0x5A, 4, 4, candidates, next_level)]
    engine = cme.run(beats, dict(image.words))
    assert engine.jobs[0].end_data == (0x5A << 56) | (1 << 55) | 2
    assert engine.score_register == 0x80000002


def test_score_counts_closed_ranges():
    image = Image()
    candidates = image.add_table([(10, 20), (30, 40)])
    next_level = image.add_table([(0, 10), (20, 30), (40, 40)])
    beats = [cme.score_header(0x5B, 2, 3, candidates, next_level)]
    engine = cme.run(beats, dict(image.words))
    assert engine.jobs[0].score == (0, 2)


def test_malformed_beats_and_jobs():
    beats = [
        cme.run_address(0, 1, 0, 0),
        cme.merge_header(9, 0x33),
        cme.merge_header(2, 0x34),
        cme.run_address(0, 0, 0, 0),
        cme.run_last(0, 7),
        cme.score_header(0x35, 0, 1, 0, 0),
        cme.merge_header(1, 0x36),
        cme.run_address(1, 1, 0, 0),
    ]
    # an empty memory image, so any read would raise
    engine = cme.run(beats, {})
    assert engine.descriptors() == [
        (cme.JOB_END, (0x33 << 56) | (1 << 54)),
        (cme.JOB_END, (0x34 << 56) | (1 << 54)),
        (cme.JOB_END, (0x35 << 56) | (1 << 55) | (1 << 54)),
        (cme.JOB_END, (0x36 << 56) | (1 << 54)),
    ]
    assert engine.counters["MALFORMED_BEATS"] == 6
    assert engine.counters["JOBS"] == 4


def main():
    global RUNS
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default=cme.RUNS, type=int, choices=(6, 8))
    RUNS = parser.parse_args().runs

    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed at {RUNS} runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
