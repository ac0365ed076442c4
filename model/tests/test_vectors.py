import filecmp

from model.vectors import check_canceller, check_solver, write_canceller, write_solver


def corrupt(name, line_number):
    with open(name) as stream:
        lines = stream.readlines()
    fields = lines[line_number - 1].split()
    fields[-1] = "%0*x" % (len(fields[-1]), int(fields[-1], 16) ^ 1)
    lines[line_number - 1] = " ".join(fields) + "\n"
    with open(name, "w") as stream:
        stream.writelines(lines)


def test_solver_vectors_match_the_model_and_catch_a_bad_entry(tmp_path):
    name = write_solver(str(tmp_path), 24, 3, 600)
    assert check_solver(name, 24) == []
    corrupt(name, 400)
    assert check_solver(name, 24) == [400]


def test_canceller_vectors_match_the_model_and_catch_a_bad_output(tmp_path):
    main, _ = write_canceller(str(tmp_path), 26, 3, 1200, 64)
    assert check_canceller(main, 26) == []
    corrupt(main, 1000)
    assert check_canceller(main, 26) == [1000]


def test_vectors_are_deterministic_from_the_seed(tmp_path):
    first = tmp_path / "a"
    second = tmp_path / "b"
    first.mkdir()
    second.mkdir()
    one = write_solver(str(first), 24, 11, 300)
    two = write_solver(str(second), 24, 11, 300)
    assert filecmp.cmp(one, two, shallow=False)
