# GF(256) arithmetic

FIELD_POLYNOMIAL = 0x11D
ALPHA = 0x02
ORDER = 255

# Build exponent and logarithm tables
EXP = [0] * (2 * ORDER)
LOG = [0] * 256
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]
del _value, _power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(256)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inverse(a):
    return div(1, a)


def power(exponent):
    return EXP[exponent % ORDER]


# Polynomials are lists of coefficients, lowest degree first

def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result


def poly_eval(p, x):
    result = 0
    for coefficient in reversed(p):
        result = mul(result, x) ^ coefficient
    return result


def poly_degree(p):
    for degree in range(len(p) - 1, -1, -1):
        if p[degree]:
            return degree
    return -1


def poly_derivative(p):
    # Keep odd terms only, because 2 = 0 in this field
    return [p[i] if i % 2 == 1 else 0 for i in range(1, len(p))] or [0]


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inverse(rows[column][column])
        rows[column] = [mul(scale, value) for value in rows[column]]
        for r in range(size):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [value ^ mul(factor, lead) for value, lead in zip(rows[r], rows[column])]
    return [rows[i][size] for i in range(size)]
