"""Rows of the crossing table in the clock plan's section "Clock crossings"."""


def crossing_rows(text):
    """Cells of each row after the header, or a ValueError naming what is missing."""
    start = text.find("\nClock crossings\n")
    end = text.find("\nPrimitive models\n", start)
    if start < 0 or end < 0:
        raise ValueError("no section \"Clock crossings\"")
    rows, row = [], None
    for line in text[start:end].splitlines():
        stripped = line.strip()
        if stripped.startswith("* - "):
            row = [stripped[4:]]
            rows.append(row)
        elif stripped.startswith("- ") and row is not None:
            row.append(stripped[2:])
        elif stripped and row is not None and line.startswith("       "):
            row[-1] += " " + stripped
        elif stripped and row is not None and not line.startswith(" "):
            row = None
    if not rows or rows[0][0] != "No.":
        raise ValueError("the crossing table has no header row")
    return rows[1:]
