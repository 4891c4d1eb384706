# Block outcome for one sub-dataset

from dataclasses import dataclass

from .product import ROW_BYTES, ROWS, join_row, split_row
from .rs import C1, C2

SENT = 0
NOT_SENT = 1
BAD_HEADER = 2

COUNTERS = (
    "HEADER_ERRORS",
    "DUPLICATE_ROWS",
    "DROPPED_ROWS",
    "MISSING_ROWS",
    "C1_CORRECTED_BYTES",
    "C1_FAILED_ROWS",
    "C2_CORRECTED_BYTES",
    "C2_FAILED_COLUMNS",
    "SUBDATASETS_OUT",
)

WORDS_PER_ROW = ROW_BYTES // 8
BEATS = ROWS * WORDS_PER_ROW


@dataclass
class Outcome:
    rows: list
    landed: list
    flagged: list
    failed_columns: list
    counters: dict

    def defined(self, row, column):
        return self.landed[row] or not self.failed_columns[column]

    def beat(self, index):
        row, word = divmod(index, WORDS_PER_ROW)
        data = 0
        user = 0
        mask = 0
        for i in range(8):
            column = 8 * word + i
            if self.failed_columns[column]:
                user |= 1 << i
            if self.defined(row, column):
                mask |= 1 << i
                data |= self.rows[row][column] << (8 * i)
        return data, user, mask

    def beats(self):
        return [self.beat(b) for b in range(BEATS)]


def decode_c1(row):
    codewords = split_row(row)
    results = [C1.decode(codeword) for codeword in codewords]
    if not all(result.corrected for result in results):
        return None, 0
    corrected = 0
    for codeword, result in zip(codewords, results):
        for index, value in result.errors.items():
            codeword[index] ^= value
            corrected += 1
    return join_row(codewords), corrected


def run_subdataset(received, status):
    if len(received) != ROWS or len(status) != ROWS:
        raise ValueError("a sub-dataset has 64 rows")
    counters = dict.fromkeys(COUNTERS, 0)

    # Land the rows sent with a good header
    landed = [s == SENT for s in status]
    counters["HEADER_ERRORS"] = sum(s == BAD_HEADER for s in status)
    counters["MISSING_ROWS"] = ROWS - sum(landed)

    # Hold 0 in rows that did not land, as their buffer words are undefined
    rows = [list(received[r]) if landed[r] else [0] * ROW_BYTES for r in range(ROWS)]

    # Decode every landed row with C1
    flagged = [False] * ROWS
    for r in range(ROWS):
        if not landed[r]:
            continue
        corrected_row, corrected = decode_c1(rows[r])
        if corrected_row is None:
            flagged[r] = True
            counters["C1_FAILED_ROWS"] += 1
        else:
            rows[r] = corrected_row
            counters["C1_CORRECTED_BYTES"] += corrected

    # Decode every column with C2, taking erased bytes as 0
    erased = [flagged[r] or not landed[r] for r in range(ROWS)]
    erasures = [r for r in range(ROWS) if erased[r]]
    failed_columns = [False] * ROW_BYTES
    for k in range(ROW_BYTES):
        result = C2.decode([0 if erased[r] else rows[r][k] for r in range(ROWS)], erasures)
        if not result.corrected:
            failed_columns[k] = True
            counters["C2_FAILED_COLUMNS"] += 1
            continue

        # Write every erased byte, even a zero or unchanged one, and every nonzero error.
        # An erased byte entered the decoder as 0, so its error value is its decoded value.
        for r in range(ROWS):
            value = result.errors.get(r, 0)
            if erased[r]:
                rows[r][k] = value
            elif value:
                rows[r][k] ^= value
            else:
                continue
            counters["C2_CORRECTED_BYTES"] += 1

    counters["SUBDATASETS_OUT"] = 1
    return Outcome(rows, landed, flagged, failed_columns, counters)
