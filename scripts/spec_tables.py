# Tables of the project documents
import os
import re

DELAY_TABLE = "Insertion delay of the transaction layers' tree"


# Read a list-table
def list_table(path, title):
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    lines = open(path).read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.strip() == f".. list-table:: {title}"]
    if len(starts) != 1:
        return None, f"{path} has {len(starts)} tables named '{title}'"
    cells = []
    for line in lines[starts[0] + 1:]:
        if line and not line[0].isspace():
            break
        match = re.match(r"\s+(\*)?\s*- (.*)$", line)
        if match:
            if match[1]:
                cells.append([])
            if not cells:
                return None, f"{path}: a cell before the first row of '{title}'"
            cells[-1].append(match[2].strip())
    return cells, ""


# Read the insertion delay and tolerance of each corner
def stated_figures(path, corners):
    cells, problem = list_table(path, DELAY_TABLE)
    if cells is None:
        return None, problem
    figures = {}
    for row in cells[1:]:
        number = re.fullmatch(r"\d+(\.\d+)?", row[1]) if len(row) == 3 else None
        tolerance = re.fullmatch(r"\+/- (\d+(\.\d+)?)", row[2]) if len(row) == 3 else None
        if row[:1] == ["Corner"] or not number or not tolerance or row[0] not in corners:
            return None, f"{path}: unparsed row {row} in '{DELAY_TABLE}'"
        figures[row[0]] = (float(row[1]), float(tolerance[1]))
    absent = [corner for corner in corners if corner not in figures]
    if absent:
        return None, f"{path}: no row for {', '.join(absent)} in '{DELAY_TABLE}'"
    return figures, ""
