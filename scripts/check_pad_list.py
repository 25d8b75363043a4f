#!/usr/bin/env python3
"""Compares the pad list written from the routed database with the pad table in the documents."""

import argparse
import csv
import re
import sys
from pathlib import Path


def list_tables(text):
    """Rows of every list-table in a reStructuredText file, each row a list of cell texts."""
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            line = lines[index].strip()
            index += 1
            if line.startswith("* -"):
                rows.append([line[3:].strip()])
            elif line.startswith("- ") or line == "-":
                if not rows:
                    raise ValueError(f"cell outside a row: {line}")
                rows[-1].append(line[1:].strip())
            elif rows and line and not line.startswith(":"):
                rows[-1][-1] = f"{rows[-1][-1]} {line}".strip()
        tables.append(rows)
    return tables


def plain(cell):
    return re.sub(r"``([^`]*)``", r"\1", cell).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pads", type=Path, help="pad list (CSV) from scripts/handoff_views.tcl")
    parser.add_argument("doc", type=Path, help="document with the pad table")
    args = parser.parse_args()

    with args.pads.open(newline="") as stream:
        built = list(csv.reader(stream))
    header = built[0]

    matches = [rows for rows in list_tables(args.doc.read_text())
               if rows and [plain(cell) for cell in rows[0]] == header]
    if len(matches) != 1:
        print(f"error: {len(matches)} tables in {args.doc} with the columns {','.join(header)}, one expected")
        return 1
    documented = [[plain(cell) for cell in row] for row in matches[0]]

    def by_lead(rows, source):
        table = {}
        for row in rows[1:]:
            if len(row) != len(header):
                raise SystemExit(f"error: {source} row {row} has {len(row)} columns, {len(header)} expected")
            if row[0] in table:
                raise SystemExit(f"error: lead {row[0]} twice in {source}")
            table[row[0]] = row
        return table

    in_database = by_lead(built, args.pads)
    in_doc = by_lead(documented, args.doc)

    leads = sorted(set(in_database) | set(in_doc), key=lambda lead: int(lead) if lead.isdigit() else 0)
    differences = 0
    for lead in leads:
        database_row = in_database.get(lead)
        doc_row = in_doc.get(lead)
        if database_row == doc_row:
            continue
        differences += 1
        print(f"lead {lead}:")
        print(f"  database: {','.join(database_row) if database_row else '(missing)'}")
        print(f"  document: {','.join(doc_row) if doc_row else '(missing)'}")

    if differences:
        print(f"pad list FAIL: {differences} leads differ between {args.pads} and {args.doc}")
        return 1
    print(f"pad list PASS: {len(leads)} leads agree with {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
