import csv

FIELDS = ["id", "file", "anchor", "before", "after", "operator", "original", "mutated", "status", "note"]


def read(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except FileNotFoundError:
        return []
    for row in rows:
        if set(row) != set(FIELDS):
            raise ValueError(f"{path}: unexpected columns {sorted(row)}")
    return rows


def write(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def locate(lines, row):
    """Index of the row's line: the anchor text, with the best-matching context."""
    candidates = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]

    def score(index):
        before = lines[index - 1].strip() if index > 0 else ""
        after = lines[index + 1].strip() if index + 1 < len(lines) else ""
        return (before == row["before"]) + (after == row["after"])

    if not candidates:
        return None
    return max(candidates, key=lambda index: (score(index), -index))
