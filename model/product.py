# Sub-dataset product code

from .rs import C1, C2

ROWS = 64
ROW_BYTES = 480
DATA_ROWS = ROWS - C2.parity
DATA_COLUMNS = ROW_BYTES - 2 * C1.parity


def split_row(row):
    return [list(row[0::2]), list(row[1::2])]


def join_row(codewords):
    row = [0] * ROW_BYTES
    row[0::2] = codewords[0]
    row[1::2] = codewords[1]
    return row


def encode_row(data):
    if len(data) != DATA_COLUMNS:
        raise ValueError(f"row data of {len(data)} bytes, expected {DATA_COLUMNS}")
    return join_row([C1.encode(codeword) for codeword in split_row(data)])


def encode_subdataset(data):
    if len(data) != DATA_ROWS:
        raise ValueError(f"{len(data)} data rows, expected {DATA_ROWS}")

    # Add the C2 parity rows under the data columns
    rows = [list(row) for row in data]
    rows += [[0] * DATA_COLUMNS for _ in range(C2.parity)]
    for column in range(DATA_COLUMNS):
        codeword = C2.encode([rows[r][column] for r in range(DATA_ROWS)])
        for r in range(DATA_ROWS, ROWS):
            rows[r][column] = codeword[r]

    # Add the C1 parity columns to every row
    return [encode_row(row) for row in rows]


def column(rows, index):
    return [row[index] for row in rows]
