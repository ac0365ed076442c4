import hashlib
import os
import subprocess
import sys

import pytest

from conftest import ROOT

SCRIPT = os.path.join(ROOT, "scripts", "golden.py")

# A one-file project whose make pack copies its committed payload to
# build/flow/repeater_top.bit and counts its runs in a file outside the tree.
MAKEFILE = """BUILD ?= wrong
pack:
\tmkdir -p $(BUILD)/flow
\tcp payload.bin $(BUILD)/flow/repeater_top.bit
\techo run >> $(COUNTER)
"""
PAYLOAD = bytes(range(256)) * 16


def git(repo, *args):
    subprocess.run(["git", "-C", str(repo), *args], check=True, capture_output=True)


@pytest.fixture
def release(tmp_path):
    repo = tmp_path / "repo"
    repo.mkdir()
    counter = tmp_path / "runs.txt"
    (repo / "Makefile").write_text(MAKEFILE.replace("$(COUNTER)", str(counter)))
    (repo / "payload.bin").write_bytes(PAYLOAD)
    git(repo, "init", "-q")
    git(repo, "add", ".")
    git(repo, "-c", "user.name=test", "-c", "user.email=test@example.invalid",
        "commit", "-q", "-m", "release")
    commit = subprocess.run(["git", "-C", str(repo), "rev-parse", "HEAD"], check=True,
                            capture_output=True, text=True).stdout.strip()
    return repo, commit, counter


def table(path, commit, sha256, size=len(PAYLOAD)):
    path.write_text("image,commit,bitstream,bytes,sha256\n"
                    f"golden,{commit},build/flow/repeater_top.bit,{size},{sha256}\n")
    return path


def rebuild(repo, table_path, out):
    return subprocess.run([sys.executable, SCRIPT, "rebuild", "--table", str(table_path),
                           "--out", str(out), "--repo", str(repo)],
                          capture_output=True, text=True)


def test_rebuild_from_the_commit_then_reuse(release, tmp_path):
    repo, commit, counter = release
    good = table(tmp_path / "golden.csv", commit, hashlib.sha256(PAYLOAD).hexdigest())

    # The working tree differs from the commit and must not reach the build
    (repo / "payload.bin").write_bytes(b"working tree")
    out = tmp_path / "golden"
    result = rebuild(repo, good, out)
    assert result.returncode == 0, result.stdout
    assert (out / "repeater_top_golden.bit").read_bytes() == PAYLOAD
    assert (out / "src" / "build" / "flow" / "repeater_top.bit").exists()
    assert (out / "pack.status").read_text() == "0\n"
    assert counter.read_text() == "run\n"

    result = rebuild(repo, good, out)
    assert result.returncode == 0 and "pass reused" in result.stdout
    assert counter.read_text() == "run\n"


def test_rebuild_with_a_wrong_hash_is_refused(release, tmp_path):
    repo, commit, counter = release
    wrong = table(tmp_path / "golden.csv", commit, hashlib.sha256(b"other").hexdigest())
    out = tmp_path / "golden"
    result = rebuild(repo, wrong, out)
    assert result.returncode == 1
    assert "FAIL rebuilt bitstream" in result.stdout
    assert not (out / "repeater_top_golden.bit").exists()


def test_a_tampered_copy_is_not_reused(release, tmp_path):
    repo, commit, counter = release
    good = table(tmp_path / "golden.csv", commit, hashlib.sha256(PAYLOAD).hexdigest())
    out = tmp_path / "golden"
    assert rebuild(repo, good, out).returncode == 0
    (out / "repeater_top_golden.bit").write_bytes(PAYLOAD[:-1] + b"\x00")
    result = rebuild(repo, good, out)
    assert result.returncode == 0 and "removed" in result.stdout
    assert (out / "repeater_top_golden.bit").read_bytes() == PAYLOAD
    assert counter.read_text() == "run\n"


def test_a_folder_without_status_is_left_alone(release, tmp_path):
    repo, commit, counter = release
    good = table(tmp_path / "golden.csv", commit, hashlib.sha256(PAYLOAD).hexdigest())
    out = tmp_path / "golden"
    (out / "src").mkdir(parents=True)
    result = rebuild(repo, good, out)
    assert result.returncode == 1 and "a rebuild is running there" in result.stdout
    assert not counter.exists()


def test_a_failed_build_is_not_copied(release, tmp_path):
    repo, commit, counter = release
    good = table(tmp_path / "golden.csv", commit, hashlib.sha256(PAYLOAD).hexdigest())
    out = tmp_path / "golden"
    (out / "src").mkdir(parents=True)
    (out / "pack.status").write_text("2\n")
    result = rebuild(repo, good, out)
    assert result.returncode == 1 and "exited 2" in result.stdout


def test_an_unknown_commit_fails(release, tmp_path):
    repo, commit, counter = release
    missing = table(tmp_path / "golden.csv", "0" * 40, hashlib.sha256(PAYLOAD).hexdigest())
    result = rebuild(repo, missing, tmp_path / "golden")
    assert result.returncode == 1 and "is not in the repository" in result.stdout


def test_the_committed_table():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import golden
    row = golden.load_table(os.path.join(ROOT, "flow", "golden.csv"))
    assert row["commit"] == "a1e08da683a04a9357821f1ad76dd9e27e339611"
    assert row["bytes"] == 1843372
    assert row["sha256"] == "d421e989279eca847e082becb38f817ee336c9621725eb479469fdfa29e48dee"
