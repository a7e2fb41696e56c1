"""The committed vectors against a fresh run of the generator."""

import subprocess
import sys
from pathlib import Path

import pytest

import config_link
import gen_vectors
import leie_model as model

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def expect_mismatches(expect_path, result):
    expect = model.read_hex(expect_path)
    assert expect[0] == len(result.llr_valid)
    count = 0
    for c, word in enumerate(expect[1:1 + expect[0]]):
        valid = word >> 12
        if valid != result.llr_valid[c] or (valid and (word & 0xFFF) != result.llr_data[c]):
            count += 1
    return count


@pytest.mark.parametrize("name", ["restart", "workload"])
def test_expect_file_matches_the_model(name):
    config, valid, data, frame_start = model.read_case(CASES / name)
    result = model.run(config, valid, data, frame_start)
    assert expect_mismatches(CASES / f"{name}.expect.hex", result) == 0


def test_expect_check_catches_a_changed_llr(tmp_path):
    config, valid, data, frame_start = model.read_case(CASES / "restart")
    result = model.run(config, valid, data, frame_start)
    lines = (CASES / "restart.expect.hex").read_text().splitlines()
    first = next(i for i, line in enumerate(lines[2:], 2) if int(line, 16) >> 12)
    lines[first] = f"{int(lines[first], 16) ^ 0x001:04x}"
    damaged = tmp_path / "restart.expect.hex"
    damaged.write_text("\n".join(lines) + "\n")
    assert expect_mismatches(damaged, result) == 1


def test_generator_reproduces_the_committed_restart_case(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", str(tmp_path),
                    "--only", "restart"], check=True, capture_output=True)
    for suffix in ("stim", "expect", "apb", "bits", "status"):
        name = f"restart.{suffix}.hex"
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def timing_seed_mismatches(link_type, writes=None):
    stem = CASES / "timing_seed"
    config, valid, data, frame_start = model.read_case(stem)
    if writes is None:
        writes = model.read_timed_writes(stem)
    loads = config_link.core_loads(config.registers(), writes, link_type)
    result = model.run(config, valid, data, frame_start, loads=loads)
    return expect_mismatches(CASES / "timing_seed.expect.hex", result)


def test_timing_seed_expect_file_matches_the_model():
    writes = model.read_timed_writes(CASES / "timing_seed")
    assert [(name, value) for _, name, value in writes] == [("CTRL", 0x01), ("TIMING_SEED", 0x2CE4)]
    assert timing_seed_mismatches(config_link.ConfigLink) == 0


def test_timing_seed_expect_file_catches_a_cleared_t_freq():
    assert timing_seed_mismatches(gen_vectors.ClearingLink) > 1000


def test_timing_seed_expect_file_needs_the_writes():
    assert timing_seed_mismatches(config_link.ConfigLink, writes=[]) > 0


def test_a_write_into_a_busy_front_end_is_refused():
    config, valid, data, frame_start = model.read_case(CASES / "timing_seed")
    loads = config_link.core_loads(config.registers(), [(1000, "TIMING_SEED", 0x2CE4)])
    with pytest.raises(ValueError, match="busy front end"):
        model.run(config, valid, data, frame_start, loads=loads)


def test_generator_reproduces_the_committed_timing_seed_case(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", str(tmp_path),
                    "--only", "timing_seed"], check=True, capture_output=True)
    for suffix in ("stim", "expect", "apb", "bits", "status", "writes"):
        name = f"timing_seed.{suffix}.hex"
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def status_mismatches(status_path, stem):
    config, valid, data, _ = model.read_case(stem)
    idle = [0] * gen_vectors.TAIL_CYCLES
    trace = model.run_front_end(config, valid + idle, data + idle)
    points = model.read_hex(status_path)
    count = 0
    for line in points[1:1 + points[0]]:
        cycle = line >> 40
        settled = cycle if cycle < len(valid) else len(trace.lock_score) - 1
        if line & ((1 << 40) - 1) != gen_vectors.status_word(trace, settled):
            count += 1
    return count


def test_status_points_match_the_model():
    assert status_mismatches(CASES / "weak.status.hex", CASES / "weak") == 0


def test_status_check_catches_a_changed_lock_score(tmp_path):
    lines = (CASES / "weak.status.hex").read_text().splitlines()
    lines[2] = f"{int(lines[2], 16) ^ 0x01:018x}"
    damaged = tmp_path / "weak.status.hex"
    damaged.write_text("\n".join(lines) + "\n")
    assert status_mismatches(damaged, CASES / "weak") == 1


def test_eco_expect_file_matches_the_revision():
    stem = CASES / "eco_control"
    config, valid, data, frame_start = model.read_case(stem)
    events = model.read_events(stem)
    assert len(events) == 3
    changes = config_link.window_start_changes(config.registers(), events)
    result = model.run(config, valid, data, frame_start, revision=model.WINDOW_START,
                       window_start_changes=changes)
    assert expect_mismatches(CASES / "eco_control.expect.hex", result) == 0

    # The same stream in the base revision, or with the events left out, differs
    base = model.run(config, valid, data, frame_start)
    assert expect_mismatches(CASES / "eco_control.expect.hex", base) > 0
    steady = model.run(config, valid, data, frame_start, revision=model.WINDOW_START)
    assert expect_mismatches(CASES / "eco_control.expect.hex", steady) > 0


def test_generator_reproduces_the_committed_eco_restart_case(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", str(tmp_path),
                    "--revision", "window_start", "--only", "eco_restart"], check=True, capture_output=True)
    for suffix in ("stim", "expect", "apb", "bits", "status"):
        name = f"eco_restart.{suffix}.hex"
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name
