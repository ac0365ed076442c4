import os
import subprocess
import sys

import operators
import run
import table
from conftest import ROOT


def test_operators_change_the_line():
    cases = {
        "invert-condition": ("        if (wr_en && !wr_full)", "if (!(wr_en && !wr_full))"),
        "swap-add-sub": ("    wire [4:0] next = bin + 1'b1;", " - "),
        "constant-off-by-one": ("            tick <= (phase == 3'd7);", "3'd8"),
        "drop-reset-term": ("    always @(posedge clk or posedge rst)", "always @(posedge clk)"),
        "swap-and-or": ("    assign go = a && b;", "||"),
        "flip-bit-constant": ("            dst_valid <= 1'b0;", "1'b1"),
        "swap-equality": ("    assign rd_empty = (rd_gray == wr_gray_seen);", "!="),
        "lpf-frequency": ('FREQUENCY PORT "ref_clk" 30.72 MHZ;', "15.36 MHZ"),
        "lpf-io-type": ('IOBUF PORT "tx" IO_TYPE=LVDS;', "IO_TYPE=LVCMOS25"),
        "lpf-drop-locate": ('LOCATE COMP "tx" SITE "A4";', ""),
        "flow-drop-option": ("\t    --json $(1) --lpf $(FLOW_LPF) --placer $(FLOW_PLACER)", ""),
    }
    for name, (line, expected) in cases.items():
        original, mutated = operators.BY_NAME[name](line)
        changed = line.replace(original, mutated, 1)
        assert changed != line, name
        assert expected in changed or (expected == "" and len(changed) < len(line)), (name, changed)


def test_comment_lines_are_not_drawn():
    assert not operators.is_code("rtl/a.v", "    // if (a == b)")
    assert not operators.is_code("constraints/a.lpf", "# FREQUENCY PORT")


def test_a_moved_line_keeps_its_fault():
    row = {"anchor": "x <= y + 1'b1;", "before": "else", "after": "end"}
    lines = ["begin", "x <= y + 1'b1;", "other", "else", "x <= y + 1'b1;", "end"]
    assert table.locate(lines, row) == 4
    assert table.locate(["nothing here"], row) is None


def make_tree(tmp_path):
    tree = tmp_path / "tree"
    (tree / "rtl" / "common").mkdir(parents=True)
    (tree / "constraints").mkdir()
    (tree / "mk").mkdir()
    for name in ("sync_bit.v", "async_fifo.v"):
        with open(os.path.join(ROOT, "rtl", "common", name)) as handle:
            (tree / "rtl" / "common" / name).write_text(handle.read())
    with open(os.path.join(ROOT, "tests", "cases", "flow", "small_top.lpf")) as handle:
        (tree / "constraints" / "small_top.lpf").write_text(handle.read())
    return tree


def test_draw_is_seeded_and_only_adds_rows(tmp_path):
    tree = make_tree(tmp_path)
    path = str(tmp_path / "table.csv")
    draw = [sys.executable, os.path.join(ROOT, "scripts", "mutants", "draw.py"), "--root", str(tree),
            "--table", path]
    assert subprocess.run(draw + ["--seed", "5"], capture_output=True).returncode == 0
    first = table.read(path)
    assert len(first) == 3
    assert sum(not row["file"].startswith("rtl/") for row in first) == 1
    assert subprocess.run(draw + ["--seed", "6"], capture_output=True).returncode == 0
    second = table.read(path)
    assert second[:3] == first and len(second) == 6
    assert len({(row["file"], row["anchor"]) for row in second}) == 6


def test_fault_is_planted_in_a_copy(tmp_path):
    tree = make_tree(tmp_path)
    files = ["rtl/common/async_fifo.v", "rtl/common/sync_bit.v"]
    row = {"file": "rtl/common/sync_bit.v", "anchor": "stage <= {stage[0], d};",
           "before": "else", "after": "", "original": "stage[0], d", "mutated": "stage[0], 1'b0"}
    assert run.apply(str(tree), row, files) is None
    assert "stage[0], 1'b0" in (tree / "rtl" / "common" / "sync_bit.v").read_text()
    row["anchor"] = "a line that is gone;"
    assert run.apply(str(tree), row, files) == "anchor line not found"
