# Reference model tests

import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.tabor_bfu_model import (  # noqa: E402
    CUTOFF, FULL_KEEP, L_MAX, TERMINATOR, Beat, ConservationError, Credit, Cutoff, Frame,
    Model, ModelError, ResetCore, Resume, Stall, Take, check_stream, clear, compare, enable,
    main, metadata_word, pattern_beats, run_case, same_beat, subscription_mask, threshold,
)

CASES = ROOT / "tests" / "cases" / "model"
GOOD_CASES = sorted(path for path in CASES.glob("*.json") if not path.name.startswith("wrong_"))
WRONG_CASE = CASES / "wrong_drop_count.json"


def frame(length, subscriptions, beats=None, functions=16, seed=0):
    count = -(-min(length, L_MAX) // 64) if beats is None else beats
    return Frame(length, subscription_mask(subscriptions, functions), pattern_beats(seed, count))


def credits(host, ring, count):
    return Credit(host, ring, count)


def statuses(model, host):
    return [(write.frame, write.function, write.status) for write in model.writes[host]]


# Case files

@pytest.mark.parametrize("path", GOOD_CASES, ids=lambda path: path.stem)
def test_case_file(path):
    case = json.loads(path.read_text())
    model = run_case(case)
    assert compare(model, case["expect"]) == []


@pytest.mark.xfail(strict=True, reason="the case file holds a wrong drop count")
def test_wrong_case_file_fails():
    case = json.loads(WRONG_CASE.read_text())
    assert compare(run_case(case), case["expect"]) == []


def test_wrong_case_file_is_reported():
    case = json.loads(WRONG_CASE.read_text())
    mismatches = compare(run_case(case), case["expect"])
    assert len(mismatches) == 1 and mismatches[0].startswith("drops of host 0")


def test_case_runner_exit_codes(capsys):
    assert main([str(CASES / "ring_full.json")]) == 0
    assert main([str(WRONG_CASE)]) == 1
    assert "1 passed, 0 failed" in capsys.readouterr().out


# Metadata and good frames

@pytest.mark.parametrize("functions", [8, 16, 32])
def test_mask_layout(functions):
    mask = subscription_mask({3: [functions - 1], 0: [0]}, functions)
    word = metadata_word(1518, mask)
    assert word & 0xFFFF == 1518
    assert word >> 64 & 1
    assert word >> (64 + 3 * functions + functions - 1) & 1
    assert bin(word >> 64).count("1") == 2


def test_good_frame_beats():
    model = Model().run([enable(1), credits(0, 3, 1), frame(100, {0: [3]})])
    model.check()
    beats = model.stream(0)
    payload = pattern_beats(0, 2)
    assert len(beats) == 5
    assert beats[0].word() == 100 | 3 << 16 and beats[0].keep == FULL_KEEP
    assert beats[1].data == payload[0][:32] and beats[2].data == payload[0][32:]
    assert beats[3].data == payload[1][:32]
    assert beats[4].data[:4] == payload[1][32:36] and beats[4].keep == 0xF
    assert [beat.last for beat in beats] == [False] * 4 + [True]
    assert not any(beat.user for beat in beats)
    assert model.write_pointer == 3 and model.bad_frames == 0


def test_host_gets_frames_in_order_with_rotation():
    model = Model().run([enable(1)] + [credits(0, f, 10) for f in range(16)]
                        + [frame(64, {0: [1, 2, 15]}, seed=k) for k in range(3)])
    model.check()
    order = [write.function for write in model.writes[0]]
    assert order == [1, 2, 15, 1, 2, 15, 2, 15, 1]


# Bad frames

BAD_FRAMES = [
    ("length 0, tlast on metadata", 0, 0, 0, 1),
    ("length 0, tlast on a payload beat", 0, 1, 0, 1),
    ("length over L_MAX, tlast late", 2000, 32, L_MAX, 25),
    ("tlast 22 beats early", 1518, 2, 1518, 25),
    ("tlast one beat late", 64, 2, 64, 2),
    ("tlast on metadata, length 128", 128, 0, 128, 3),
]


@pytest.mark.parametrize("name, length, beats, delivered, cells", BAD_FRAMES,
                         ids=[case[0] for case in BAD_FRAMES])
def test_bad_frame(name, length, beats, delivered, cells):
    model = Model().run([enable(1), credits(0, 0, 2), frame(length, {0: [0]}, beats),
                         frame(64, {0: [0]}, seed=9)])
    model.check()
    bad, good = model.writes[0]
    assert model.bad_frames == 1
    assert model.write_pointer == cells + 2
    assert bad.status == good.status == "complete"
    assert bad.beats[0].word() & 0x3FFF == delivered
    assert len(bad.beats) == 1 + -(-delivered // 32)
    assert bad.beats[-1].last and bad.beats[-1].user
    assert not any(beat.user for beat in bad.beats[:-1])

    # Check the zero cells of an early tlast and the next frame
    data = b"".join(beat.data for beat in bad.beats[1:])
    sent = min(beats, -(-delivered // 64)) * 64
    assert not any(data[sent:])
    assert good.beats[1].data == pattern_beats(9, 1)[0][:32] and not good.beats[-1].user


def test_bad_frame_that_no_host_admits():
    model = Model().run([enable(1), frame(128, {0: [0]}, beats=1)])
    model.check()
    assert model.bad_frames == 1 and model.write_pointer == 0
    assert model.read(0x2000) == 1


# Drops

def test_ring_full_drop():
    model = Model().run([enable(1), credits(0, 2, 1), frame(64, {0: [2, 4]}),
                         frame(64, {0: [2]})])
    model.check()
    assert model.read(0x2000 + 4 * 2) == 1 and model.read(0x2000 + 4 * 4) == 1
    assert model.read(0x1000 + 4 * 2) == 0
    assert statuses(model, 0) == [(0, 2, "complete")]


def test_lag_drop():
    model = Model().run([enable(1), threshold(0, 10), credits(0, 0, 5), Stall(0)]
                        + [frame(320, {0: [0]}, seed=k) for k in range(3)])
    assert model.lag(0) == 12
    assert model.read(0x2000) == 1 and model.read(0x1000) == 3
    model.apply(Resume(0))
    model.check()
    assert statuses(model, 0) == [(0, 0, "complete"), (1, 0, "complete")]
    assert model.lag(0) == 0


def test_queue_full_drop():
    model = Model().run([enable(1), credits(0, 0, 100), Stall(0)]
                        + [frame(64, {0: [0]}, seed=k) for k in range(17)])
    assert len(model.hosts[0].queue) == 16 and model.lag(0) == 32
    assert model.read(0x2000) == 1 and model.write_pointer == 32
    model.apply(Resume(0))
    model.check()
    assert len(model.writes[0]) == 16


# Cut-off

def test_cutoff_of_stalled_host():
    events = [enable(3), credits(0, 0, 20), credits(1, 0, 20), Stall(0)]
    events += [frame(1518, {0: [0], 1: [0]}, seed=k) for k in range(10)]
    model = Model().run(events)
    assert model.read(0x20) == 1 and model.lag(0) == 0
    assert model.read(0x2000) == 10 and model.read(0x1000) == 20
    model.apply(Resume(0))
    model.check()
    assert statuses(model, 0) == [(0, 0, "cut")]
    assert model.stream(0)[1] == TERMINATOR
    assert [write.status for write in model.writes[1]] == ["complete"] * 10
    assert model.read(0x2100) == 0 and model.read(0x24) == 0


def test_cutoff_mid_copy_terminates_write():
    events = [enable(3), credits(0, 0, 20), credits(1, 0, 20), Stall(0),
              frame(1518, {0: [0]}), Take(0, 5)]
    events += [frame(1518, {1: [0]}, seed=k) for k in range(1, 11)]
    model = Model().run(events + [Resume(0)])
    model.check()
    write, = model.writes[0]
    assert write.status == "cut" and len(write.beats) == 7
    assert write.beats[-1] == TERMINATOR and not any(beat.last for beat in write.beats[:-1])
    assert model.read(0x2000) == 1 and model.read(0x1000) == 20


def test_cutoff_named_by_caller():
    model = Model().run([enable(1), credits(0, 0, 2), credits(0, 1, 2), Stall(0),
                         frame(256, {0: [0, 1]}), Take(0, 3), Cutoff(0), Resume(0)])
    model.check()
    write, = model.writes[0]
    assert write.status == "cut" and len(write.beats) == 5
    assert model.read(0x2000) == 1 and model.read(0x2004) == 1
    assert model.read(0x1000) == 2 and model.read(0x1004) == 2
    assert model.read(0x20) == 1


def test_cutoff_of_idle_host_is_refused():
    model = Model().run([enable(1)])
    with pytest.raises(ModelError):
        model.apply(Cutoff(0))


def test_lag_never_reaches_cutoff():
    model = Model().run([enable(1), credits(0, 0, 4095), Stall(0)])
    for k in range(40):
        model.apply(frame(1518, {0: [0]}, seed=k))
        assert model.lag(0) < CUTOFF
        assert model.write_pointer - model.free_pointer() < CUTOFF
    assert model.read(0x20) >= 3


# Disable

def test_disable_mid_copy():
    model = Model().run([enable(7), credits(2, 0, 4), credits(2, 3, 4), credits(1, 0, 4),
                         Stall(2), frame(128, {2: [0, 3], 1: [0]}), Take(2, 2)])
    model.apply(enable(3))
    assert model.read(0x1000 + 0x200) == 0 and model.read(0x1000 + 0x200 + 12) == 0
    model.run([credits(2, 0, 4), enable(7), credits(2, 0, 1), Resume(2),
               frame(64, {2: [0], 1: [0]}, seed=5)])
    model.check()
    assert statuses(model, 2) == [(0, 0, "cut"), (1, 0, "complete")]
    assert len(model.writes[2][0].beats) == 4
    assert model.read(0x2000 + 0x200) == 1 and model.read(0x2000 + 0x200 + 12) == 1
    assert model.read(0x1000 + 0x200) == 0 and model.read(0x28) == 0
    assert statuses(model, 1) == [(0, 0, "complete"), (1, 0, "complete")]


def test_disable_of_idle_host_sends_nothing():
    model = Model().run([enable(1), credits(0, 0, 3), frame(64, {0: [0]}), enable(0)])
    model.check()
    assert [write.status for write in model.writes[0]] == ["complete"]
    assert model.read(0x1000) == 0 and model.read(0x2000) == 0


# Credits

def test_credit_rules():
    model = Model().run([credits(0, 0, 7), enable(1), credits(0, 0, 4000), credits(0, 0, 200),
                         credits(0, 16, 5), credits(0, 1, 0)])
    assert model.read(0x1000) == 4095 and model.read(0x1004) == 0
    assert model.read(0x1000 + 64) == 0


def test_refund_saturates():
    model = Model().run([enable(3), credits(0, 0, 4095), credits(1, 0, 20), Stall(0),
                         frame(1518, {0: [0]})])
    model.apply(credits(0, 0, 1))
    model.run([frame(1518, {1: [0]}, seed=k) for k in range(1, 11)])
    model.check()
    assert model.read(0x1000) == 4095 and model.read(0x20) == 1


# Registers

def test_registers():
    model = Model(functions=16)
    assert model.read(0x0000) == 16 | 4 << 8 | 256 << 16
    assert [model.read(0x10 + 4 * h) for h in range(4)] == [248] * 4
    model.run([threshold(0, 100), threshold(1, 300), threshold(2, 0x3FF), enable(0xFF)])
    assert [model.read(0x10 + 4 * h) for h in range(3)] == [100, 248, 248]
    assert model.read(0x0004) == 0xF and model.read(0x0007) == 0xF
    model.write(0x0008, 5)
    assert model.read(0x0008) == 0 and model.read(0x000C) == 0
    assert model.read(0x0040) == 0 and model.read(0x1000 + 4 * 16) == 0
    assert model.read(0x3000) == 0


def test_clear_counters():
    model = Model().run([enable(3), credits(0, 0, 1), frame(64, {0: [0, 1], 1: [2]}),
                         frame(0, {0: [0]}, seed=1)])
    assert model.read(0x2000) == 1 and model.read(0x2004) == 1 and model.read(0x2108) == 1
    model.apply(clear(1))
    assert model.read(0x2000) == 0 and model.read(0x2004) == 0
    assert model.read(0x2108) == 1 and model.read(0x08) == 1
    model.apply(clear(0x10))
    assert model.read(0x08) == 0
    model.apply(frame(64, {0: [1]}, seed=2))
    model.check()
    assert model.read(0x2004) == 1


# Resets

def test_reset_core_abandons_write():
    model = Model().run([enable(1), credits(0, 0, 3), Stall(0), frame(128, {0: [0]}),
                         Take(0, 2), threshold(0, 50), ResetCore()])
    model.check()
    write, = model.writes[0]
    assert write.status == "abandoned" and len(write.beats) == 2
    assert model.read(0x04) == 0 and model.read(0x10) == CUTOFF and model.read(0x1000) == 0
    model.run([frame(64, {0: [0]}, seed=1), enable(1), credits(0, 0, 1), Resume(0),
               frame(64, {0: [0]}, seed=2)])
    model.check()
    assert statuses(model, 0)[1:] == [(2, 0, "complete")]
    assert model.stream(0)[0].word() == 64


# Review cases

def test_idle_host_is_not_lagging():
    model = Model().run([enable(3), threshold(1, 128), credits(0, 0, 20), credits(1, 0, 1),
                         Stall(0)] + [frame(1518, {0: [0]}, seed=k) for k in range(6)])
    assert model.write_pointer == 150 and model.lag(0) == 150 and model.lag(1) == 0
    model.apply(frame(64, {1: [0]}, seed=6))
    assert statuses(model, 1) == [(6, 0, "complete")] and model.read(0x2100) == 0


def test_unadmitted_frame_takes_no_cells():
    model = Model().run([enable(1), credits(0, 0, 1), frame(64, {0: [0]})])
    model.run([frame(1518, {0: [0]}, seed=1), frame(64, {1: [0], 2: [0]}, seed=2)])
    model.check()
    assert model.write_pointer == 2 and model.read(0x2000) == 1


def test_copy_order_rotates_per_frame():
    events = [enable(1)] + [credits(0, f, 4095) for f in range(16)] + [Stall(0)]
    for k in range(40):
        events += [frame(576, {0: list(range(16))}, seed=k), Take(0, 10)]
    model = Model().run(events + [Resume(0)])
    model.check()
    assert model.read(0x20) == 0
    firsts = [model.writes[0][16 * n].function for n in range(17)]
    assert firsts == list(range(16)) + [0]
    assert [write.frame for write in model.writes[0][16 * 16:]] == [31] * 16


def test_no_beat_after_finished_write():
    events = [enable(3), credits(0, 0, 30), credits(0, 1, 30), credits(1, 0, 30), Stall(0),
              frame(64, {0: [0, 1]}), Take(0, 2)]
    events += [frame(1518, {1: [0]}, seed=k) for k in range(1, 11)]
    model = Model().run(events)
    assert model.read(0x20) == 1 and model.hosts[0].terminate is None
    model.run([frame(64, {0: [0]}, seed=11)] + [frame(1518, {1: [0]}, seed=k)
                                                for k in range(12, 22)])
    assert model.read(0x20) == 2
    model.apply(Resume(0))
    model.check()
    assert len(model.stream(0)) == 3 and model.stream(0)[-1].last
    assert not model.stream(0)[-1].user


def test_disable_discards_credits_until_enabled():
    model = Model().run([enable(2), credits(1, 0, 8), Stall(1)]
                        + [frame(64, {1: [0]}, seed=k) for k in range(3)])
    assert model.read(0x1100) == 5
    model.run([enable(0), credits(1, 0, 8)])
    assert model.read(0x1100) == 0
    model.run([enable(2), credits(1, 0, 8), Resume(1)]
              + [frame(64, {1: [0]}, seed=k) for k in range(3, 19)])
    model.check()
    complete = [write for write in model.writes[1] if write.status == "complete"]
    assert len(complete) == 8 and model.read(0x2100) == 11


# Checks that must fail

def test_conservation_check_catches_wrong_counter():
    model = Model().run([enable(1), credits(0, 0, 1), frame(64, {0: [0]})])
    model.check()
    model.hosts[0].drops[0] += 1
    with pytest.raises(ConservationError, match="DROPS reads 1"):
        model.check()


def test_conservation_check_catches_lost_copy():
    model = Model().run([enable(1), credits(0, 0, 1), frame(64, {0: [0]})])
    model.hosts[0].ledger[0].subscribed += 1
    with pytest.raises(ConservationError, match="subscribed copies"):
        model.check()


def test_stream_check_catches_terminator_after_finished_write():
    model = Model().run([enable(1), credits(0, 0, 1), frame(64, {0: [0]})])
    beats = model.stream(0)
    assert check_stream(beats, 16)[1] == []
    problems = check_stream(beats + [TERMINATOR], 16)[1]
    assert problems and "not a header" in problems[0]


def test_stream_check_catches_wrong_tkeep():
    model = Model().run([enable(1), credits(0, 0, 1), frame(100, {0: [0]})])
    beats = model.stream(0)
    beats[-1] = Beat(beats[-1].data, FULL_KEEP, True, False)
    assert "last beat tkeep" in check_stream(beats, 16)[1][0]


def test_same_beat_ignores_bytes_outside_tkeep():
    expected = Beat(bytes(32), 0x3, True, False)
    assert same_beat(expected, Beat(bytes(2) + b"\xff" * 30, 0x3, True, False))
    assert not same_beat(expected, Beat(b"\x01" + bytes(31), 0x3, True, False))
