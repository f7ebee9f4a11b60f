# ============================================================================
# table.py    result table and verdict line of the project checks
# ============================================================================

import sys


class Table:

    def __init__(self, check, columns):
        self.check = check
        self.columns = columns
        self.rows = []
        self.failures = []

    def row(self, passed, *values):
        self.rows.append(("PASS" if passed else "FAIL",) + tuple(str(value) for value in values))
        if not passed:
            self.failures.append(str(values[0]))

    def note(self, *values):
        """A row that is shown and judged elsewhere: it neither passes nor fails."""
        self.rows.append(("NOTE",) + tuple(str(value) for value in values))

    def fail(self, item, reason):
        self.row(False, item, *([""] * (len(self.columns) - 2)), reason)

    def finish(self):
        header = ("",) + tuple(self.columns)
        rows = [header] + self.rows
        widths = [max(len(row[index]) for row in rows if index < len(row)) for index in range(len(header))]
        for row in rows:
            print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if not self.rows:
            self.failures.append("nothing was checked")
        if self.failures:
            print(f"{self.check}: FAIL ({', '.join(self.failures[:6])})")
            sys.exit(1)
        print(f"{self.check}: PASS")
        sys.exit(0)
