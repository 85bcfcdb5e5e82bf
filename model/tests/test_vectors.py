"""The committed test cases are what the generator writes, and the host's term count holds."""

import filecmp
import pathlib
import subprocess
import sys
import tempfile

from engine import Engine, expected_terms

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def differing_files(generated, committed):
    differences = []
    for folder in sorted(path for path in generated.iterdir() if path.is_dir()):
        for path in sorted(folder.iterdir()):
            other = committed / folder.name / path.name
            if not other.exists() or not filecmp.cmp(path, other, shallow=False):
                differences.append(f"{folder.name}/{path.name}")
    return differences


def regenerate(folder, release="1.0"):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", str(folder),
                    "--release", release], check=True, capture_output=True)


def test_committed_cases_are_current():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        regenerate(folder)
        # other generators keep their cases beside these; a scenario has a steps file
        assert sorted(path.name for path in folder.iterdir()) == \
            sorted(path.name for path in CASES.iterdir() if (path / "steps.hex").exists())
        assert not differing_files(folder, CASES)


def test_committed_cases_of_release_1_1_are_current():
    committed = CASES / "release_1_1"
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        regenerate(folder, "1.1")
        assert sorted(path.name for path in folder.iterdir()) == sorted(path.name for path in committed.iterdir())
        assert not differing_files(folder, committed)
        assert (folder / "slot_grid" / "steps.hex").exists()


def test_a_changed_case_is_noticed():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        regenerate(folder)
        path = folder / "burst_2p32" / "bins_t2.hex"
        lines = path.read_text().splitlines()
        lines[-1] = f"{int(lines[-1], 16) ^ 1:X}"
        path.write_text("\n".join(lines) + "\n")
        assert differing_files(folder, CASES) == ["burst_2p32/bins_t2.hex"]


def restarted_run():
    words = [(i * i * 40503 + (i >> 3) * 977) & 0xFFFFFFFF for i in range(3000)]
    model = Engine()
    model.load_n((1 << 36) - 1500)
    model.start()
    carried = (model.n, model.count)
    for position, word in enumerate(words):
        if position == 700:
            model.set_half(1)
            start = model.swap_count
        if position in (1200, 2100):
            model.restart()
        model.take(word)
    model.set_half(0)
    record = model.shadow_record
    return model, (start, model.swap_count), carried, (record.number, record.first, record.last)


def test_host_term_count_from_the_registers():
    model, interval, carried, record = restarted_run()
    assert record[0] == 2
    assert expected_terms(interval, carried, record) == model.shadow_terms()
    assert max(model.shadow_terms()) > 0


def test_a_term_count_that_skips_2m_minus_1_is_caught():
    model, interval, carried, record = restarted_run()
    wrong = expected_terms(interval, carried, record, skipped_per_lag=lambda lag: 2 * lag - 1)
    assert wrong != model.shadow_terms()
