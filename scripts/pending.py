"""Verdicts of the project's own checks against signoff/pending"""

import sys
from pathlib import Path


def pending_rows(path="signoff/pending"):
    rows = {}
    file = Path(path)
    if not file.exists():
        return rows
    for line in file.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def verdict(key, failures, checked):
    """Print the outcome of one check and return its exit status."""
    rows = pending_rows()
    for item in checked:
        print(f"{key}: checked {item}")
    # A row waives only the failures that it quotes, figures included
    row = rows.get(key)
    unlisted = [failure for failure in failures if row is None or failure not in row]
    for failure in failures:
        print(f"{key}: {'FAIL' if failure in unlisted else 'pending'} {failure}")
    if failures and not unlisted:
        print(f"{key}: pending, {row}")
        return 0
    if failures:
        print(f"{key}: {len(unlisted)} failed{', which signoff/pending does not quote' if row is not None else ''}")
        return 1
    if key in rows:
        print(f"{key}: passes but signoff/pending still lists it; remove the row")
        return 1
    print(f"{key}: passed")
    return 0


def exit_with(key, failures, checked):
    sys.exit(verdict(key, failures, checked))
